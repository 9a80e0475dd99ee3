# Timing ECO on the routed database
source flow/settings.tcl
source flow/load.tcl
source flow/legalize.tcl
source flow/clock_tree.tcl

# ECO settings
set eco_threads 4
set eco_setup_margin 0.12
set eco_shift_hold_margin 0.08
set eco_antenna_rounds 3
# Nets within eco_near_limit percent of a slew or capacitance limit on the
# extracted wires get a repair of their own, eco_near_margin percent inside
# the limits on the repair's view of the wires
set eco_near_limit 3
set eco_near_margin 15
set eco_constraints {
  clock {constraints/func.sdc constraints/func_scan.sdc}
  func {constraints/func.sdc constraints/func_scan.sdc}
  setup {constraints/func.sdc constraints/func_scan.sdc}
  shift {constraints/shift.sdc}
}
set_thread_count $eco_threads

set mode $::env(ECO_MODE)
set stage eco-$mode
file mkdir $::env(ECO_REPORTS)
open_database $::env(ECO_INPUT)

# Rename each net that shares its name with a cell
# The clock tree stage named the SRAM leaf buffers and their nets alike. A
# SPEF node of such a net reads as a pin of the cell, so the net is renamed
# here as the final stage would, before its wires are extracted or read.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
    incr renamed
  }
}
puts "$stage: $renamed nets renamed apart from their cells"

# Read the extracted wires of every corner, then the mode's constraints
# The SPEF comes from a session of its own, because extraction in this one
# would reorder the routed wires, and the detailed router then misreads a
# turn onto a wire extension as a diagonal wire (DRT-1010).
# The SPEF is read first because the uplink budgets count from the register
# nearest the mean clock arrival, and that register is chosen when the
# constraints are read. Chosen on unextracted wires, it read the uplink
# output hold at ff 0.08 ns better than sign-off did (+0.049 against -0.033
# ns on the release layout), so the repair left those outputs alone.
foreach corner $corners {
  read_spef -corner $corner $::env(ECO_PARASITICS)/$corner.spef
}
set files [dict get $eco_constraints $mode]
read_tree_constraints [lindex $files 0]
foreach sdc [lrange $files 1 end] {
  read_constraints $sdc
}
set_propagated_clock [all_clocks]

# Report slack per corner and the slew and capacitance misses
proc report_eco_figures {label} {
  global corners slow_corner
  foreach corner $corners {
    set scene [sta::find_scene $corner]
    puts [format "%s: %-13s setup worst %7.3f ns  TNS %9.3f ns  hold worst %7.3f ns  TNS %9.3f ns" $label $corner \
      [expr {[sta::worst_slack_scene $scene max] * 1e9}] \
      [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}] \
      [expr {[sta::worst_slack_scene $scene min] * 1e9}] \
      [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e9}]]
  }
  foreach check {max_slew max_capacitance} {
    set path $::env(ECO_REPORTS)/${check}_$::mode.rpt
    report_check_types -scenes $slow_corner -violators -$check > $path
    set report [open $path]
    puts "$label: $slow_corner $check misses [regexp -all {\(VIOLATED\)} [read $report]]"
    close $report
  }
}
report_eco_figures $stage-before

# Report only, when no output is named
if {![info exists ::env(ECO_OUTPUT)]} {
  report_checks -path_delay max -scenes $slow_corner -group_path_count 5 -digits 3 > $::env(ECO_REPORTS)/setup_$mode.rpt
  report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end -digits 3 > $::env(ECO_REPORTS)/hold_$mode.rpt
  exit
}

# Find the nets near a slew or capacitance limit on the extracted wires
# Repair judges the nets on its own estimate of the wires, which read two
# pins of the release layout under the slew limit that extraction put at
# 1.514 ns, and one pin under the capacitance limit at 20.16 fF. Each net
# with a pin within eco_near_limit percent of a limit here is therefore
# repaired again with a margin, after the general repair. Clock nets, held
# nets and nets that a macro drives are left out and listed.
proc pin_net {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    return NULL
  }
  if {[$pin is_top_level_port]} {
    return [[$pin term] net]
  }
  return [$pin net]
}
proc left_out_reason {net} {
  if {[$net getSigType] eq "CLOCK"} {
    return "clock net"
  } elseif {[$net isDoNotTouch]} {
    return "held net"
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
      return "driven by a macro"
    }
  }
  return ""
}
proc near_limit_pins {} {
  global slow_corner eco_near_limit stage
  set found [dict create]
  set pins [dict create]
  foreach check {max_slew max_capacitance} {
    # The command is built here, since its body runs outside this procedure.
    sta::with_output_to_variable report [list report_check_types -scenes $slow_corner -$check -max_count 5000 -digits 5]
    set parsed 0
    set near 0
    foreach line [split $report "\n"] {
      if {![regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> name limit value slack]} continue
      incr parsed
      set near [expr {$limit > 0 && $slack < $limit * $eco_near_limit / 100.0}]
      if {!$near} continue
      set net [pin_net $name]
      if {$net eq "NULL"} {
        error "$stage: no net found for $name in the $check report"
      }
      set ratio [expr {$value / $limit}]
      set key [get_full_name $net]
      dict lappend pins $key $name
      if {![dict exists $found $key] || [dict get $found $key ratio] < $ratio} {
        dict set found $key [dict create ratio $ratio pin $name check $check]
      }
    }
    if {!$parsed} {
      error "$stage: no line of the $check report was read"
    }
    if {$parsed == 5000 && $near} {
      error "$stage: more than 5000 pins near the $check limit"
    }
  }
  set kept {}
  dict for {name entry} $found {
    set reason [left_out_reason [sta::sta_to_db_net [sta::find_net $name]]]
    puts [format "%s: near limit %-50s %-16s %5.3f of the limit at %s%s" $stage $name [dict get $entry check] \
      [dict get $entry ratio] [dict get $entry pin] [expr {$reason eq "" ? "" : ", left out: $reason"}]]
    if {$reason eq ""} {
      lappend kept {*}[dict get $pins $name]
    } elseif {$reason eq "driven by a macro"} {
      lappend ::macro_near_nets $name
    }
  }
  return $kept
}

# Drive a macro output's net from beside the pin
# Repair leaves a net that a macro drives alone. A read data net whose first
# cell lies 95 um from the SRAM pin had 28.48 fF against the pin's 27.56 fF
# on the extracted wires of one layout (release candidate C), so each such
# net near a limit gets a buffer straight out from the pin, as the SRAM
# inputs do, which then drives all of the net's other pins. A pin whose
# buffer would stand in a channel without rows is left as it is and listed.
set macro_output_buffer sky130_fd_sc_hd__buf_4
set macro_output_offset 8.0
proc buffer_macro_outputs {names} {
  global macro_output_buffer macro_output_offset stage
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set cell [lindex [get_lib_cells */$macro_output_buffer] 0]
  set master [[ord::get_db] findMaster $macro_output_buffer]
  set width [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
  set buffered 0
  foreach name $names {
    set net [sta::sta_to_db_net [sta::find_net $name]]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      error "$stage: $name has no macro driver"
    }
    set box [[$driver getInst] getBBox]
    set pin [$driver getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $dbu}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2.0 / $dbu}]
    if {[$pin xMin] == [$box xMin]} {
      set location [list [expr {[$box xMin] / double($dbu) - $macro_output_offset - $width}] [expr {$y - $height / 2}]]
    } elseif {[$pin xMax] == [$box xMax]} {
      set location [list [expr {[$box xMax] / double($dbu) + $macro_output_offset}] [expr {$y - $height / 2}]]
    } elseif {[$pin yMin] == [$box yMin]} {
      set location [list [expr {$x - $width / 2}] [expr {[$box yMin] / double($dbu) - $macro_output_offset - $height}]]
    } else {
      set location [list [expr {$x - $width / 2}] [expr {[$box yMax] / double($dbu) + $macro_output_offset}]]
    }
    lassign $location x0 y0
    set blocked 0
    foreach blockage [$block getBlockages] {
      if {[$blockage isSoft]} continue
      set area [$blockage getBBox]
      if {$x0 * $dbu < [$area xMax] && ($x0 + $width) * $dbu > [$area xMin] && $y0 * $dbu < [$area yMax] && ($y0 + $height) * $dbu > [$area yMin]} {
        set blocked 1
      }
    }
    if {$blocked} {
      puts "$stage: $name left as it is: a buffer beside its pin would stand in a channel without rows"
      continue
    }
    insert_buffer -buffer_cell $cell -net [sta::find_net $name] -location $location \
      -buffer_name macro_output_buffer -net_name macro_output_net
    incr buffered
  }
  puts "$stage: $buffered macro output nets near a limit driven from beside the pin"
}

# Repair again the nets that hold the pins near a limit
# The general repair may have split a listed net with a buffer, so each pin
# is followed to the net that holds it now, and every such net is repaired.
proc repair_near_limit_pins {pins} {
  global eco_near_margin stage
  set nets [dict create]
  foreach name $pins {
    set net [pin_net $name]
    if {$net eq "NULL"} continue
    set key [get_full_name $net]
    if {[dict exists $nets $key]} continue
    set reason [left_out_reason [sta::sta_to_db_net $net]]
    if {$reason ne ""} {
      puts "$stage: near limit $key after repair, left out: $reason"
      continue
    }
    dict set nets $key $net
  }
  set max_length [rsz::check_max_wire_length 0 false]
  dict for {key net} $nets {
    rsz::repair_net_cmd $net $max_length $eco_near_margin $eco_near_margin
  }
  puts "$stage: [llength $pins] pins near a limit on [dict size $nets] nets after the general repair, each repaired with a margin of $eco_near_margin%"
}

# Record the placement and connections before the repair
remove_fillers
proc placement {inst} {
  list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]
}
set placed [dict create]
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [placement $inst]
}
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
}
set connected [dict create]
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    dict set connected [$net getName] [net_pins $net]
  }
}

# Keep repair off the clock inputs of the other mode
# In functional mode the scan clock is a plain net, and in shift mode the
# functional clocks are. Left free, repair_design put a clkbuf_1 ahead of the
# core clock mux, which cost 5.2 ns of hold in shift mode. Every net and
# buffer from those ports to the clock muxes is therefore held as it is.
proc hold_clock_inputs {net} {
  set held [list $net]
  $net setDoNotTouch 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || ![regexp {__(clk)?(buf|inv)} [[$inst getMaster] getName]]} continue
    $inst setDoNotTouch 1
    lappend held $inst
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend held {*}[hold_clock_inputs [$output getNet]]
      }
    }
  }
  return $held
}
set held {}
foreach port [get_ports [dict get {clock scan_clk func scan_clk setup scan_clk shift {clk_core rxclk[*]}} $mode]] {
  lappend held {*}[hold_clock_inputs [[$block findBTerm [get_full_name $port]] getNet]]
}
puts "$stage: [llength $held] nets and buffers of the other mode's clock inputs held"

# Count the clock nets that keep their spaced rule
set spaced 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    incr spaced
  }
}
puts "$stage: $spaced clock nets keep their spaced rule and routes"

# Repair the mode's misses
# Shift mode repairs hold only. Its misses are functional D paths between
# the lane and core trees, which capture data in shift mode too, so they get
# delay cells rather than an exception.
if {$mode eq "func"} {
  set ::macro_near_nets {}
  set near_pins [near_limit_pins]
}
global_route -start_incremental
if {$mode eq "func"} {
  buffer_macro_outputs $::macro_near_nets
  # Repair judges slew and capacitance on its own view of the wires, which
  # found 23 slew misses where the extracted report of the same database
  # had 199, and left 30 pins up to 5% over the limits (clock tree 19).
  # Repairing to 10% inside the limits also put buffers on the SRAM read
  # data nets beside the macro pins, where the detailed router then left
  # 453 shorts and 66 spacing markers, so repair keeps the limits.
  # Repair also counts a net's antenna diodes against the SRAM view's
  # default fanout limit of 4: it split a read data net with eight diodes
  # between two clkdlybuf4s15_1 that the legalizer put 400 um from the pin,
  # which left the pin at 106 fF against 27.56 fF (release 1.3 trial). The
  # macro output nets are therefore held through it, and a macro output
  # near a limit gets its buffer beside the pin above.
  set held_macro_nets {}
  foreach net [$block getNets] {
    if {[$net isDoNotTouch] || [left_out_reason $net] ne "driven by a macro"} continue
    $net setDoNotTouch 1
    lappend held_macro_nets $net
  }
  repair_design
  foreach net $held_macro_nets {
    $net setDoNotTouch 0
  }
  puts "$stage: [llength $held_macro_nets] macro output nets held through the general repair"
  # Repair buffered a 640 um scan net with 18 antenna diodes by a clkbuf_1
  # (sign-off run 4), so each buf_1, buf_2, clkbuf_1 and clkbuf_2 on a
  # signal net whose pins span more than 250 um becomes a buf_4, by the
  # rule of the global route stage. The rule is written out here rather
  # than shared, so that the stages before routing stay as they are.
  set repeater [lindex [get_lib_cells */sky130_fd_sc_hd__buf_4] 0]
  set strengthened 0
  foreach inst [$block getInsts] {
    if {![regexp {__(clk)?buf_[12]$} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
    set box [$net getTermBBox]
    if {[$box dx] + [$box dy] > 250 * [$block getDefUnits]} {
      replace_cell [get_cells [string map {\\ {}} [$inst getName]]] $repeater
      incr strengthened
    }
  }
  puts "$stage: $strengthened weak buffers on long nets made buf_4"
  repair_near_limit_pins $near_pins
  # Setup is repaired by sizing alone. A buffer that the repair inserts
  # drives a new net that has no extracted wire, which the timer then takes
  # from the wire load model (EST-0027). On the extracted layout of release
  # candidate C a split-load buf_1 that the round read at +0.133 ns came out
  # at 0.966 ns of delay and left -0.245 ns at ss; resizing the same paths
  # reached +0.139 ns on the extracted wires of the same layout.
  repair_timing -setup -setup_margin $eco_setup_margin -sequence "sizedown,sizeup"
}
if {$mode eq "setup"} {
  # Resize the paths that the functional round left short
  # That round times every net that its repairs touch from the wire load
  # model: it read a path of the release 1.3 working build at -0.010 ns
  # that came out at -0.379 ns on the extracted wires. This round repairs
  # nothing else, so every net that it times keeps its extracted wires.
  repair_timing -setup -setup_margin $eco_setup_margin -sequence "sizedown,sizeup"
}
if {$mode eq "clock"} {
  # Balance the core tree's leaves on the extracted wires
  # The global route stage balanced them on its own estimates, which put
  # the extracted sinks of a layout up to 0.2 ns off in either direction.
  # The resizer legalizes each new delay buffer with the detailed placer,
  # which stops on a division by zero until it has run once in the session,
  # so it runs first with every cell locked. The tie cells' padding is set
  # ahead of that run, so that every placement of the round keeps it.
  set dbu [$block getDefUnits]
  set pad_buffer [lindex [get_lib_cells */$pad_buffer_cell] 0]
  set_placement_padding -masters [lindex $tie_cell 0] -left 1 -right 1
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  report_leaf_spread "$stage: extracted"
  balance_leaves "$stage: balance" e 0.3
} elseif {$mode eq "shift"} {
  # The wires are extracted here, so the margin over the registers' 0.05 ns
  # only has to cover the new cells' own wires, which the round estimates.
  repair_timing -hold -hold_margin $eco_shift_hold_margin
} else {
  repair_timing -hold -hold_margin $hold_margin
}

# Take out the buffers that drive only antenna diodes
# The split-load move of repair_timing can hand a net's diodes alone to a new
# buffer, which then drives its long wire with no sink. On a trial layout
# such a clkbuf_1 had 2.32 ns of slew and 0.13 pF, which the slew and
# capacitance repairs leave alone, so the diodes go back to the net ahead.
set idle {}
foreach inst [$block getInsts] {
  if {![regexp {__(clk)?buf_} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
  set output [[$inst findITerm X] getNet]
  if {$output eq "NULL" || [$output getSigType] ne "SIGNAL" || [llength [$output getBTerms]]} continue
  set sinks [lmap iterm [$output getITerms] {
    expr {[$iterm isInputSignal] && ![string match *__diode_* [[[$iterm getInst] getMaster] getName]] ? 1 : [continue]}
  }]
  if {![llength $sinks]} {
    lappend idle $inst
  }
}
foreach inst $idle {
  puts "$stage: [$inst getName] drives only antenna diodes, taken out"
  bypass_buffer $inst
}

# Legalize the new and resized cells and the tie cells
# Every other placed cell is locked, so the legalizer and the channel
# clearing move nothing that the router has already joined. The taps are
# locked already and stay so. The tie cells stay free because some were
# placed without the padding that keeps them off npc.2, and the legalizer
# moves those.
proc lock_cells {free} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $free [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}
proc unlock_cells {locked} {
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
set free [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $placed $name] || [dict get $placed $name] ne [placement $inst] || [[$inst getMaster] getName] eq [lindex $tie_cell 0]} {
    dict set free $name 1
  }
}
set locked [lock_cells $free]
set_placement_padding -masters [lindex $tie_cell 0] -left 1 -right 1
detailed_placement
clear_channels
unlock_cells $locked
check_placement -verbose
set moved [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $placed $name] || [dict get $placed $name] ne [placement $inst]} {
    dict set moved $name 1
  }
}
set kinds [dict create new 0 resized 0 moved 0]
dict for {name -} $moved {
  if {![dict exists $placed $name]} {
    dict incr kinds new
  } elseif {[lindex [dict get $placed $name] 0] ne [[[$block findInst $name] getMaster] getName]} {
    dict incr kinds resized
  } else {
    dict incr kinds moved
  }
}
puts "$stage: [dict get $kinds new] new, [dict get $kinds resized] resized and [dict get $kinds moved] moved cells, [llength $locked] cells kept in place"

# Drop the wires of every net whose pins changed or moved
set dropped 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set name [$net getName]
  set pins [net_pins $net]
  set stale [expr {![dict exists $connected $name] || [dict get $connected $name] ne $pins}]
  foreach pin $pins {
    if {[dict exists $moved [lindex $pin 0]]} {
      set stale 1
    }
  }
  if {$stale} {
    odb::dbWire_destroy $wire
    incr dropped
  }
}
puts "$stage: wires of $dropped nets dropped for rerouting"

# Route the changed nets
# The router can stop with DRT-1231 on a pin of a net that the repair did not
# touch, when that pin gets no access point in this run. Such a net loses its
# wires as well, and the route runs again from its guides.
proc route_changes {report} {
  set block [ord::get_db_block]
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $report -verbose 1} message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $log]
    if {$attempt == 4 || ![llength $pins]} {
      error $message
    }
    foreach {- pin} $pins {
      set slash [string last / $pin]
      set iterm [[$block findInst [string range $pin 0 $slash-1]] findITerm [string range $pin $slash+1 end]]
      set net [$iterm getNet]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      puts "eco: wires of [$net getName] dropped for its pin $pin, route attempt [expr {$attempt + 1}]"
    }
  }
}
global_route -end_incremental -congestion_report_file $::env(ECO_REPORTS)/congestion_$mode.rpt
route_changes $::env(ECO_REPORTS)/drc_$mode.rpt

# Repair the antennas that the new routes break
# The diodes go beside locked cells, so only they and their nets change.
# The repair keeps each diode off the locked cells' outlines but not off
# their padding, and fixes it in place, so no legalizer moves it later. On
# the 45,078-cell netlist's layout a diode placed against a tie cell failed
# the final placement check (DPL-0011), so the site on either side of each
# tie cell is blocked while the repair runs.
set pad_width [expr {round($site_width * [$block getDefUnits])}]
for {set round 1} {$round <= $eco_antenna_rounds && [check_antennas -report_file $::env(ECO_REPORTS)/antenna_$mode.rpt]} {incr round} {
  puts "$stage: antenna repair, round $round"
  set locked [lock_cells {}]
  set blockages {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne [lindex $tie_cell 0]} continue
    set box [$inst getBBox]
    lappend blockages [odb::dbBlockage_create $block [expr {[$box xMin] - $pad_width}] [$box yMin] [$box xMin] [$box yMax]]
    lappend blockages [odb::dbBlockage_create $block [$box xMax] [$box yMin] [expr {[$box xMax] + $pad_width}] [$box yMax]]
  }
  puts "$stage: [expr {[llength $blockages] / 2}] tie cells blocked on either side"
  repair_antennas $antenna_diode -iterations 5 -ratio_margin $antenna_margin
  foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
  }
  unlock_cells $locked
  route_changes $::env(ECO_REPORTS)/drc_$mode.rpt
}
set antenna_nets [check_antennas -report_file $::env(ECO_REPORTS)/antenna_$mode.rpt]
set markers [regexp -all {violation type:} [read [set report [open $::env(ECO_REPORTS)/drc_$mode.rpt]]][close $report]]
foreach object $held {
  $object setDoNotTouch 0
}
check_placement -verbose
write_db $::env(ECO_OUTPUT)
puts "$stage: wrote [file tail $::env(ECO_OUTPUT)] with $markers router markers and $antenna_nets antenna nets"
