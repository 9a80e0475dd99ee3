# Clock tree synthesis
source flow/settings.tcl
source flow/load.tcl
source flow/legalize.tcl
set_thread_count $cts_threads

open_database $build_dir/6_stitch.odb
read_constraints $sdc_func
set block [ord::get_db_block]

# Tree settings
# Leaves drive at most 30 sinks within 80 um, which keeps the core tree to
# the fewest levels that the die's size allows. A run with tree buffers at
# most 250 um apart and the clock muxes taken back to their pins after the
# build, with buffered trunks, raised the core insertion delay from 6.3 to
# 8.3 ns (placement estimate, slow corner), so neither is used.
set cts_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set cts_root_buffer sky130_fd_sc_hd__clkbuf_16
set cts_mux sky130_fd_sc_hd__mux2_8
set cts_gate sky130_fd_sc_hd__sdlclkp_4
set cts_cluster_size 30
set cts_cluster_diameter 80
set cts_setup_margin 0.1

# Strip the buffers that placement repair put on the clock nets
# The tree builder would take each buffered net as a tree of its own and
# leave the branches unbalanced. The search runs from the clock ports through
# the clock muxes and clock gates.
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
# The clock muxes and gates come from the RTL at a small drive, and they
# now drive the roots of the trees.
place_clock_muxes
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match *clock_mux.u_mux $name]} {
    replace_cell [get_cells $name] [lindex [get_lib_cells */$cts_mux] 0]
  } elseif {[string match *clock_gate.u_gate $name]} {
    replace_cell [get_cells $name] [lindex [get_lib_cells */$cts_gate] 0]
  }
}
detailed_placement
puts "cts: clock muxes beside their pins, muxes and gates resized"

# Detach the SRAM clock pins
# Left on the tree, the macros would get a cluster of their own and be
# clocked apart from the registers that they talk to.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin {clk0 clk1} {
    set iterm [$inst findITerm $pin]
    lappend sram_clock_pins [list $iterm [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
puts "cts: [llength $sram_clock_pins] SRAM clock pins detached"

# Build the trees of the core clock and the lane clocks
# The tree builder's dummy loads are left out, since it fails to find a
# layout for the inverter that it picks (CTS-0118).
set_placement_padding -global -left $place_pad -right $place_pad
set_placement_padding -masters [lindex $tie_cell 0] -left 1 -right 1
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter -balance_levels -repair_clock_nets -dont_use_dummy_load

# Give each SRAM clock pin a leaf buffer of its own
# The new buffer hangs beside the pin from the net that feeds the nearest
# register leaf, so the macro sits at the same depth of the tree as its
# registers without a long wire from a leaf among them.
proc pin_centre {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc root_net {net} {
  # Follow tree buffers back to the net that the tree was built on
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![regexp {__(clk)?buf_} [[[$driver getInst] getMaster] getName]]} {
      return [$net getName]
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}
set leaves {}
foreach inst [$block getInsts] {
  if {![string match *__clkbuf_* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [[$iterm getInst] findITerm SCD] ne "NULL"} {
      dict lappend leaves [root_net $net] $inst
      break
    }
  }
}
set dbu [$block getDefUnits]
set offset [expr {round(4 * $dbu)}]
set core [$block getCoreArea]
foreach entry $sram_clock_pins {
  lassign $entry iterm old_net
  if {![dict exists $leaves $old_net]} {
    error "cts: no register leaf was built on $old_net"
  }
  lassign [pin_centre $iterm] pin_x pin_y
  set best ""
  foreach leaf [dict get $leaves $old_net] {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set sram [$iterm getInst]
  set pin [[$iterm getMTerm] getName]
  set name "clkbuf_sram_[string map {\\ {} [ _ ] _ . _} [$sram getName]]_$pin"
  set buffer [odb::dbInst_create $block [$best getMaster] $name]
  set box [$sram getBBox]
  set x [expr {min(max($pin_x, [$core xMin]), [$core xMax] - [[$best getMaster] getWidth])}]
  set y [expr {$pin_y > ([$box yMin] + [$box yMax]) / 2 ? [$box yMax] + $offset : $pin_y}]
  if {$x <= [$box xMin]} {
    set x [expr {[$box xMin] - $offset - [[$best getMaster] getWidth]}]
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  [$buffer findITerm X] connect $net
  $iterm connect $net
  puts [format "cts: %s/%s has leaf %s beside it, fed with %s (%.1f um away)" [$sram getName] $pin $name [$best getName] [expr {$best_distance / double($dbu)}]]
}
global_connect

# Read the constraints again on the built tree
# The port budgets count from the mean clock arrival at the registers, which
# the constraints compute only once the tree exists.
read_tree_constraints $sdc_func
estimate_parasitics -placement
report_clock_slack cts-built

# Repair setup, then hold at every corner
repair_timing -setup -setup_margin $cts_setup_margin -skip_pin_swap -skip_gate_cloning
repair_timing -hold -hold_margin $hold_margin
detailed_placement
clear_channels
check_placement -verbose
puts "cts: placement is legal"
write_db $build_dir/7_cts.odb

# Report the trees and the slack
estimate_parasitics -placement
report_clock_skew -digits 3
report_clock_slack cts
report_worst_slack -min -digits 3
report_checks -path_delay max -corner $slow_corner -group_path_count 1 -format full_clock_expanded -digits 3 > $build_dir/7_cts_setup.rpt
report_checks -path_delay min -corner $fast_corner -group_path_count 1 -format full_clock_expanded -digits 3 > $build_dir/7_cts_hold.rpt
