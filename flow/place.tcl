# Placement
source flow/settings.tcl
source flow/load.tcl
set_thread_count $place_threads

read_db $build_dir/4_pdn.odb
read_corners
read_wire_model
read_constraints $sdc_func
check_constraints

# Place globally, driven by timing and routability
set_placement_padding -global -left $place_pad -right $place_pad
global_placement -timing_driven -routability_driven -density $place_density
puts "place: global placement done"

# Move logic out of the channels
# The global placer leaves some cells in the soft channel blockages, mostly
# beside SRAM pins, and the legalizer ignores soft blockages. Each such cell
# is moved to the nearest side of its channel that is neither a macro nor the
# core edge. Repeaters that repair adds may stay.
proc blocked_exit {macro_boxes x y width height} {
  set core [[ord::get_db_block] getCoreArea]
  if {$x < [$core xMin] || $y < [$core yMin] || $x + $width > [$core xMax] || $y + $height > [$core yMax]} {
    return 1
  }
  foreach box $macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x < $x1 && $x + $width > $x0 && $y < $y1 && $y + $height > $y0} {
      return 1
    }
  }
  return 0
}
proc move_out_of_channels {} {
  global macro_halo
  set block [ord::get_db_block]
  set margin [expr {2 * [$block getDefUnits]}]
  set halo [expr {round(($macro_halo + 1) * [$block getDefUnits])}]
  set macro_boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
  }
  set moved 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {FIRM LOCKED}} continue
    if {[regexp {__(buf|clkbuf|inv|clkinv|dlygate|clkdlybuf)_} $master]} continue
    # Leave the SRAM wrappers' read registers beside their macro's pins
    if {[string match {g_sram\[*} [string map {\\ {}} [$inst getName]]]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach blockage [$block getBlockages] {
      if {![$blockage isSoft]} continue
      set area [$blockage getBBox]
      if {$x < [$area xMin] || $x > [$area xMax] || $y < [$area yMin] || $y > [$area yMax]} continue
      set exits {}
      foreach {distance new_x new_y} [list \
        [expr {$x - [$area xMin]}] [expr {[$area xMin] - $margin - [$box getDX]}] [$box yMin] \
        [expr {[$area xMax] - $x}] [expr {[$area xMax] + $margin}] [$box yMin] \
        [expr {$y - [$area yMin]}] [$box xMin] [expr {[$area yMin] - $margin - [$box getDY]}] \
        [expr {[$area yMax] - $y}] [$box xMin] [expr {[$area yMax] + $margin}]] {
        if {![blocked_exit $macro_boxes $new_x $new_y [$box getDX] [$box getDY]]} {
          lappend exits [list $distance $new_x $new_y]
        }
      }
      if {[llength $exits]} {
        lassign [lindex [lsort -integer -index 0 $exits] 0] - new_x new_y
        $inst setLocation $new_x $new_y
        incr moved
      }
      break
    }
  }
  return $moved
}
puts "place: moved [move_out_of_channels] cells out of the channels"

# Repair slew, capacitance and fanout
estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length
repair_tie_fanout -separation 5 [lindex $tie_cell 0]/[lindex $tie_cell 1]
repair_tie_fanout -separation 5 [lindex $tie_cell 0]/[lindex $tie_cell 2]
puts "place: design repaired"

# Legalize
# The tie cell breaks the nwell rule beside some cells, so it gets a site
# of padding on either side.
set_placement_padding -masters [lindex $tie_cell 0] -left 1 -right 1
detailed_placement

# Legalize again where cells were pushed back into a channel
set moved [move_out_of_channels]
if {$moved} {
  puts "place: moved $moved cells out of the channels after legalizing"
  detailed_placement
}
optimize_mirroring
check_placement -verbose
puts "place: detailed placement is legal"
write_db $build_dir/5_place.odb

# Report timing at the slow corner
estimate_parasitics -placement
report_design_area
set failing {}
foreach end [find_timing_paths -corner $slow_corner -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0.0] {
  set clock [$end target_clk]
  set name [expr {$clock eq "NULL" ? "unclocked" : [get_name $clock]}]
  dict lappend failing $name [$end slack]
}
foreach clock [lsort -dictionary [concat [lmap clock [all_clocks] { get_name $clock }] unclocked]] {
  set slacks [expr {[dict exists $failing $clock] ? [dict get $failing $clock] : {}}]
  if {[llength $slacks]} {
    set worst [tcl::mathfunc::min {*}$slacks]
  } elseif {$clock eq "unclocked"} {
    continue
  } else {
    set worst [[lindex [find_timing_paths -to [get_clocks $clock] -corner $slow_corner -path_delay max] 0] slack]
  }
  puts [format "place: %-10s WNS %8.3f ns  TNS %10.3f ns  %d failing endpoints" $clock \
    [sta::time_sta_ui $worst] [sta::time_sta_ui [tcl::mathop::+ 0.0 {*}$slacks]] [llength $slacks]]
}
report_checks -path_delay max -corner $slow_corner -group_path_count 1 -format full_clock_expanded -digits 3 > $build_dir/5_place_setup.rpt
report_checks -path_delay min -corner $fast_corner -group_path_count 1 -digits 3 > $build_dir/5_place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/5_place_electrical.rpt

