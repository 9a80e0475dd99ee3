# Clock tree synthesis
source flow/settings.tcl
source flow/load.tcl
source flow/legalize.tcl
source flow/clock_tree.tcl
set_thread_count $cts_threads

open_database $build_dir/6_stitch.odb
read_constraints $sdc_func
set block [ord::get_db_block]

# Strip the buffers that placement repair put on the clock nets
# The tree is built on bare nets, so buffers that repair left on them would
# stand as extra levels. The search runs from the clock ports through the
# clock muxes and clock gates.
set clock_buffers {}
set nets [lmap port [get_ports {clk_core rxclk[*]}] { [$block findBTerm [get_full_name $port]] getNet }]
while {[llength $nets]} {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {__(clk)?buf_} $master]} {
      lappend clock_buffers [$inst getName]
      lappend nets [[$inst findITerm X] getNet]
    } elseif {[string match *__mux2_* $master]} {
      lappend nets [[$inst findITerm X] getNet]
    } elseif {[string match *__sdlclkp_* $master]} {
      lappend nets [[$inst findITerm GCLK] getNet]
    }
  }
}
if {[llength $clock_buffers]} {
  remove_buffers {*}$clock_buffers
}
puts "cts: removed [llength $clock_buffers] buffers from the clock nets"

# Put the clock muxes back beside their pins, at full strength
# The muxes are then locked, so that no later legalization or repair takes
# them away from their pins.
set cts_mux sky130_fd_sc_hd__mux2_8
set cts_gate sky130_fd_sc_hd__sdlclkp_4
place_clock_muxes
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match *clock_mux.u_mux $name]} {
    replace_cell [get_cells $name] [lindex [get_lib_cells */$cts_mux] 0]
  } elseif {[string match *clock_gate.u_gate $name]} {
    replace_cell [get_cells $name] [lindex [get_lib_cells */$cts_gate] 0]
  }
}
puts "cts: clock muxes beside their pins, muxes and gates resized"

# Gather the core clock's sinks
# The core clock mux drives the registers and the clock gates, the lane core
# gates and the SRAM port gates. A gate's sinks form a branch of their own.
set dbu [$block getDefUnits]
set core_mux [$block findInst u_core_clock_mux.u_mux]
set core_net [[$core_mux findITerm X] getNet]
set core_gates {}
set core_registers {}
foreach iterm [$core_net getITerms] {
  if {[$iterm isOutputSignal]} continue
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    error "cts: [$inst getName] [[$iterm getMTerm] getName] is on the core clock net, not behind its port gate"
  } elseif {[string match *__sdlclkp_* $master]} {
    lappend core_gates $inst
  } else {
    lappend core_registers $iterm
  }
}
puts "cts: clk_core drives [llength $core_registers] registers and [llength $core_gates] clock gates"

# Tree settings
# Each leaf drives about 26 clock pins, which keeps their slew under 150 ps
# at the typical corner. Above the leaves each level is sized so that a
# cell drives about 0.2 pF of wire and pins, where a clkbuf_16 takes about
# 0.5 ns at the slow corner and a clkinv_16 about 0.3 ns. The taps and both
# trunk levels are inverters, and with the root they make four inversions,
# so every leaf sees the clock's own phase. Leaves and taps in the sparse
# parts of the die get fewer pins, so that their nets stay as short as
# those of the dense parts. A leaf of 26 pins whose net was estimated at
# 446 um drove 0.138 pF and gave 152 ps at tt, and every leaf over 135 ps
# was estimated above 380 um (release 1.3 trial). A leaf held to 380 um
# here grew to 390 um on the final sink places and gave 151.65 ps (release
# run 4), because legalization and the ECO move sinks after the tree, so
# leaf nets are held to 350 um.
set tree_buffer [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
set trunk_inverter [[ord::get_db] findMaster sky130_fd_sc_hd__clkinv_16]
set tap_inverter [[ord::get_db] findMaster sky130_fd_sc_hd__clkinv_8]
set leaf_size 26
set leaf_wire 350
set region_size 500
set level_fanouts {8 4 3}
set tap_wire 600
set trunk_wire 1000
set upper_trunk_wire 1500

# Group nodes under new buffers at their centres
# A node is a location and the pin that the new buffer drives. The new
# buffers come back as the nodes of the next level.
proc build_level {nodes fanout max_wire prefix {master ""} {grouping split_points_evenly}} {
  global tree_buffer dbu
  if {$master eq ""} {
    set master $tree_buffer
  }
  set groups [$grouping $nodes [expr {int(ceil([llength $nodes] / double($fanout)))}]]

  # Split each group whose net would be too long, or that is too large
  # Groups in the sparse parts of the die would otherwise load their
  # buffers with far more wire than the dense ones. A net's length is taken
  # as the larger of its half perimeter and 0.8 sqrt(n A), the length of a
  # Steiner tree over n points spread on an area A. Grouping by place alone
  # gave an upper trunk inverter 9 loads and 0.38 pF, so no group keeps more
  # than one node over the fanout.
  set limit [expr {$max_wire * $dbu}]
  set next [expr {[tcl::mathfunc::max {*}$groups] + 1}]
  for {set group 0} {$group < $next} {incr group} {
    set indices {}
    set index 0
    foreach member $groups {
      if {$member == $group} {
        lappend indices $index
      }
      incr index
    }
    if {[llength $indices] < 2} continue
    set members [lmap index $indices { lindex $nodes $index }]
    set xs [lmap member $members { lindex $member 0 }]
    set ys [lmap member $members { lindex $member 1 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set wire [expr {max($width + $height, 0.8 * sqrt([llength $members] * double($width) * $height))}]
    if {$wire <= $limit && [llength $members] <= $fanout + 1} continue
    foreach index $indices half [split_points $members 2] {
      if {$half} {
        lset groups $index $next
      }
    }
    incr next
    incr group -1
  }
  set buffers {}
  for {set group 0} {$group <= [tcl::mathfunc::max {*}$groups]} {incr group} {
    set members {}
    foreach node $nodes member $groups {
      if {$member == $group} {
        lappend members $node
      }
    }
    if {![llength $members]} continue
    set buffer [clock_buffer $master ${prefix}_$group [centre_of $members]]
    drive_pins $buffer [lmap member $members { lindex $member 2 }]
    lappend buffers [list {*}[$buffer getLocation] [$buffer findITerm A]]
  }
  return $buffers
}

# Cluster a branch's registers under leaves
proc build_leaves {iterms prefix} {
  global leaf_size leaf_wire
  set nodes [lmap iterm $iterms { list {*}[iterm_location $iterm] $iterm }]
  build_level $nodes $leaf_size $leaf_wire $prefix
}

# Build the leaves of the ungated registers, region by region
set points [lmap iterm $core_registers { iterm_location $iterm }]
set region_count [expr {max(1, round([llength $points] / double($region_size)))}]
set regions [split_points $points $region_count]
set leaves {}
for {set region 0} {$region < $region_count} {incr region} {
  set members {}
  foreach iterm $core_registers member $regions {
    if {$member == $region} {
      lappend members $iterm
    }
  }
  if {[llength $members]} {
    lappend leaves {*}[build_leaves $members clkbuf_core_leaf_$region]
  }
}
puts "cts: [llength $leaves] leaves in $region_count regions"

# Place each gate at the centre of its sinks and give it leaves
# The gate drives one clkbuf_16 beside it, and that buffer drives the
# gate's leaves. Driving its four to ten leaves over the lane itself, a
# lane gate left its net with 0.5 to 0.87 ns of slew at ss and took 0.83 to
# 1.07 ns, and its leaves another 0.5 to 0.65 ns, which made the gated
# registers the latest sinks of the tree (sign-off run 2). An SRAM port
# gate has one sink, so it goes to the nearest free place outside the
# macro's halo, with its driver and a leaf of its own.
set gated_leaves 0
foreach gate $core_gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  set pins [lmap iterm [$gated_net getITerms] { expr {[$iterm isOutputSignal] ? [continue] : $iterm} }]
  lassign [free_location {*}[centre_of [lmap iterm $pins { iterm_location $iterm }]] \
    [[$gate getMaster] getWidth] [[$gate getMaster] getHeight]] x y
  $gate setLocation $x $y
  set suffix [string map {\\ {} [ _ ] _ . _} [$gate getName]]
  set leaves_of_gate [build_leaves $pins clkbuf_gated_$suffix]
  set gate_driver [clock_buffer $tree_buffer clkbuf_gate_drive_$suffix [list [expr {$x + [[$gate getMaster] getWidth]}] $y]]
  [$gate_driver findITerm A] connect $gated_net
  drive_pins $gate_driver [lmap leaf $leaves_of_gate { lindex $leaf 2 }]
  incr gated_leaves [llength $leaves_of_gate]
}
puts "cts: [llength $core_gates] clock gates, each with a driver and $gated_leaves leaves in all"

# Build the taps over the leaves
set taps [build_level $leaves [lindex $level_fanouts 0] $tap_wire clkinv_core_tap $tap_inverter]
puts "cts: [llength $taps] taps"

# Build the trunk over the taps and gates
# The gates hang on the upper trunk, one level above the taps, because a
# gate, its driver and its leaves take about as long as a lower trunk
# inverter, a tap and a leaf, and the gates there see the clock's own phase
# after the root and the upper trunk. An SRAM port gate is thereby reached
# two levels ahead of its macro's clock pin, so the macro stays balanced
# with the register leaves. The upper trunk groups its nodes by place alone, so
# that the sparse east of the die gets branches of its own.
set nodes [build_level $taps [lindex $level_fanouts 1] $trunk_wire clkinv_core_trunk_0 $trunk_inverter]
puts "cts: lower trunk has [llength $nodes] inverters"
lappend nodes {*}[lmap gate $core_gates { list {*}[$gate getLocation] [$gate findITerm CLK] }]
set nodes [build_level $nodes [lindex $level_fanouts 2] $upper_trunk_wire clkinv_core_trunk_1 $trunk_inverter split_points]
puts "cts: upper trunk has [llength $nodes] inverters"

# Drive every branch from beside the mux
# The mux drove the root and the east root (0.155 pF, 0.59 ns at ss), and
# the two roots drove three branches each on one net (0.43 and 0.36 pF,
# with 0.48 and 0.40 ns of slew), which slowed every level below them
# (release 1.1 layout, extracted). The mux now drives a single root
# inverter beside it, and the root drives one clkbuf_16 for each branch,
# whose inputs load it little, so each branch starts on a net of its own.
lassign [$core_mux getLocation] mux_x mux_y
set root [clock_buffer $trunk_inverter clkinv_core_root [list [expr {$mux_x + round(20 * $dbu)}] $mux_y]]
set pins [list [$root findITerm A]]

# Repeat the long branches
# A branch gets a clkbuf_16 repeater for every 1,800 um of its distance from
# the mux, placed along the straight line. A repeater every 1,200 um made the
# east 0.3 ns later on estimates, since a repeater costs more than the wire
# that it splits, and a pair of clkinv_16 in place of each clkbuf_16 was no
# faster on the global routes.
set repeaters 0
set heads {}
foreach node $nodes {
  lassign $node node_x node_y pin
  set distance [expr {abs($node_x - $mux_x) + abs($node_y - $mux_y)}]
  set count [expr {int(floor($distance / (1800.0 * $dbu)))}]
  set load $pin
  for {set step $count} {$step >= 1} {incr step -1} {
    set fraction [expr {double($step) / ($count + 1)}]
    set repeater [clock_buffer $tree_buffer clkbuf_core_repeater_$repeaters \
      [list [expr {round($mux_x + $fraction * ($node_x - $mux_x))}] [expr {round($mux_y + $fraction * ($node_y - $mux_y))}]]]
    drive_pins $repeater [list $load]
    set load [$repeater findITerm A]
    incr repeaters
  }
  lappend heads $load
}
set branch 0
foreach head $heads {
  set driver [clock_buffer $tree_buffer clkbuf_core_branch_$branch \
    [list [expr {$mux_x + round((40 + 10 * $branch) * $dbu)}] [expr {$mux_y + round(2.72 * $dbu)}]]]
  drive_pins $driver [list $head]
  drive_pins $root [list [$driver findITerm A]]
  incr branch
}
puts "cts: the root drives $branch branch drivers, $repeaters repeaters on the long branches"
drive_pins $core_mux $pins
if {[llength [$core_net getITerms]] != [llength $pins] + 1} {
  error "cts: the core clock mux still drives [expr {[llength [$core_net getITerms]] - [llength $pins] - 1}] pins besides the roots"
}

# Build the lane clock trees
# The tree builder builds the lane trees alone, with the core clock mux
# parted from its net for the time, so that it never reaches the core tree.
# Given the lane nets by name instead, it leaves each lane's reset
# synchronizers a nanosecond ahead of its gated registers. It leaves out its
# dummy loads, since it fails to find a layout for the inverter that it
# picks (CTS-0118). A lane tree's leaves drive 60 fF at most, so every buffer
# is a clkbuf_8 or smaller. Built from clkbuf_16 with clusters up to 80 um
# across, each lane had 26 of them and leaves of 4 to 13 registers, which
# took 5.2 mW on the workload (release 1.2).
set core_driver [$core_mux findITerm X]
$core_driver disconnect
set_placement_padding -global -left $place_pad -right $place_pad
set_placement_padding -masters [lindex $tie_cell 0] -left 1 -right 1
clock_tree_synthesis \
  -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8} \
  -root_buf sky130_fd_sc_hd__clkbuf_8 -tree_buf sky130_fd_sc_hd__clkbuf_8 \
  -sink_clustering_buffer sky130_fd_sc_hd__clkbuf_8 \
  -sink_clustering_enable -sink_clustering_size 30 \
  -sink_clustering_max_diameter 120 -repair_clock_nets -dont_use_dummy_load
$core_driver connect $core_net
$core_mux setPlacementStatus LOCKED
global_connect
detailed_placement
$core_mux setPlacementStatus PLACED
puts "cts: trees built and legalized"

# Read the constraints again on the built tree
# The port budgets count from the mean clock arrival at the registers, which
# the constraints compute only once the tree exists.
read_tree_constraints $sdc_func
estimate_parasitics -placement
report_clock_slack cts-built

# Balance the leaves on placement estimates
# The clock wires are taken as met4, which followed the extracted arrivals
# at the leaves more closely than the stock wire model's met3 (spread 0.053
# against 0.089 ns, sign-off run 2). The balance here is coarse, and the
# global route stage balances the leaves again on the routes themselves.
# Each round reads the arrivals that the last one left.
set pad_buffer [lindex [get_lib_cells */$pad_buffer_cell] 0]
set_wire_rc -clock -layer met4
estimate_parasitics -placement
for {set round 1} {$round <= 2} {incr round} {
  balance_leaves "cts: balance round $round" c$round 0.5
  detailed_placement
  estimate_parasitics -placement
  report_leaf_spread "cts: balance round $round"
}
read_wire_model
estimate_parasitics -placement

# Repair slew and capacitance, then setup and hold at every corner
# The scan mode and enable nets are freed for the resizer as at placement.
unset_case_analysis [get_ports {scan_mode scan_en}]
repair_design -max_wire_length $max_wire_length
set_case_analysis 0 [get_ports {scan_mode scan_en}]
set cts_setup_margin 0.1
repair_timing -setup -setup_margin $cts_setup_margin -skip_pin_swap -skip_gate_cloning
repair_timing -hold -hold_margin $hold_margin
detailed_placement
clear_channels
check_placement -verbose
puts "cts: placement is legal"

# Space the clock trunk and the lane tree roots on met3 and met4
# The rule takes the place of the tree builder's own on the lane trees, and
# it keeps the default width and the default spacing on li1 to met2. A
# router that reads the routed database again, as the ECO stage does, marks
# the builder's double spacing at the pins on li1 to met2 and the jogs of a
# met3 wire twice as wide, and its repair of those markers left every trunk
# net of twice the width open (sign-off run 2).
create_ndr -name clock_trunk \
  -width {li1 0.17 met1 0.14 met2 0.14 met3 0.3 met4 0.3 met5 1.6} \
  -spacing {li1 0.17 met1 0.14 met2 0.14 met3 0.6 met4 0.6 met5 1.6}
set trunk_rule [$block findNonDefaultRule clock_trunk]
set spaced_nets [list $core_net]
foreach inst [$block getInsts] {
  if {[regexp {^(clkinv_core_(root|trunk)|clkbuf_core_(branch|repeater))} [$inst getName]]} {
    lappend spaced_nets [[output_iterm $inst] getNet]
  }
}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    lappend spaced_nets $net
  }
}
set spaced_nets [lsort -unique $spaced_nets]
foreach net $spaced_nets {
  $net setNonDefaultRule $trunk_rule
}
puts "cts: [llength $spaced_nets] trunk and lane root nets spaced on met3 and met4"
write_db $build_dir/7_cts.odb

# Report the trees and the slack
estimate_parasitics -placement
report_clock_skew -digits 3
report_clock_slack cts
report_worst_slack -min -digits 3
report_checks -path_delay max -corner $slow_corner -group_path_count 1 -format full_clock_expanded -digits 3 > $build_dir/7_cts_setup.rpt
report_checks -path_delay min -corner $fast_corner -group_path_count 1 -format full_clock_expanded -digits 3 > $build_dir/7_cts_hold.rpt
