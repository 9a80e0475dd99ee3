# Placement
source flow/settings.tcl
source flow/load.tcl
set_thread_count $place_threads

read_db $build_dir/4_pdn.odb
read_corners
read_wire_model
read_constraints $sdc_func
check_constraints
foreach pattern $repair_dont_use {
  set_dont_use [get_lib_cells */$pattern]
}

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
      # A cell where the column channel meets a row channel may have no exit
      # from one of the two blockages, so the other is tried
      if {[llength $exits]} {
        lassign [lindex [lsort -integer -index 0 $exits] 0] - new_x new_y
        $inst setLocation $new_x $new_y
        incr moved
        break
      }
    }
  }
  return $moved
}
puts "place: moved [move_out_of_channels] cells out of the channels"

# Repair slew, capacitance and fanout
# The resizer leaves nets under case analysis alone, so the scan mode and
# enable nets, constant in this mode but not in shift, are freed for it.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_mode scan_en}]
repair_design -max_wire_length $max_wire_length
set_case_analysis 0 [get_ports {scan_mode scan_en}]
repair_tie_fanout -separation 5 [lindex $tie_cell 0]/[lindex $tie_cell 1]
repair_tie_fanout -separation 5 [lindex $tie_cell 0]/[lindex $tie_cell 2]
puts "place: design repaired"

# Legalize
# The tie cell breaks the nwell rule beside some cells, so it gets a site
# of padding on either side.
set_placement_padding -masters [lindex $tie_cell 0] -left 1 -right 1
detailed_placement

# Legalize again where cells were pushed back into a channel
# Each legalization can push a few cells back, so the two steps repeat until
# the channels stay clear.
proc clear_channels {} {
  for {set round 1} {$round <= 4} {incr round} {
    set moved [move_out_of_channels]
    if {!$moved} break
    puts "place: moved $moved cells out of the channels after legalizing, round $round"
    detailed_placement
  }
}
clear_channels

# Repair again the nets of the moved cells, and the setup paths
# A cell moved out of a channel can be left driving a long wire, so the
# repair runs once more on the legal placement.
estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length
repair_timing -setup -setup_margin $place_setup_margin -skip_pin_swap
detailed_placement
clear_channels
optimize_mirroring
check_placement -verbose
puts "place: detailed placement is legal"
write_db $build_dir/5_place.odb

# Report timing at the slow corner
estimate_parasitics -placement
report_design_area
report_clock_slack place
report_checks -path_delay max -corner $slow_corner -group_path_count 1 -format full_clock_expanded -digits 3 > $build_dir/5_place_setup.rpt
report_checks -path_delay min -corner $fast_corner -group_path_count 1 -digits 3 > $build_dir/5_place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/5_place_electrical.rpt

