# Channel clearing

# Move logic out of the channels
# The global placer leaves some cells in the soft channel blockages, mostly
# beside SRAM pins, and the legalizer ignores soft blockages. Each such cell
# is moved to the nearest side of its channel that is neither a macro nor the
# core edge. Repeaters that repair adds, and antenna diodes, may stay.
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
    # Antenna diodes stay beside the pins that they protect
    if {[string match *__diode_* $master]} continue
    # Leave the SRAM wrappers' read registers beside their macro's pins, and
    # the clock muxes beside their clock pins
    if {[string match {g_sram\[*} [string map {\\ {}} [$inst getName]]]} continue
    if {[string match *clock_mux.u_mux [$inst getName]]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach blockage [$block getBlockages] {
      if {![$blockage isSoft]} continue
      set area [$blockage getBBox]
      # A cell counts as in the channel when any part of it overlaps the
      # blockage, as the floorplan check counts it. Judged by its centre,
      # an a222oi_1 that reached 0.92 um into inner channel 1 at its east
      # end stayed there to the final layout (release candidate D).
      if {[$box xMax] <= [$area xMin] || [$box xMin] >= [$area xMax] || [$box yMax] <= [$area yMin] || [$box yMin] >= [$area yMax]} continue
      # The ends of the channel are also tried with the cell moved clear of
      # the macros' halos along the channel. A cell within a halo of a
      # row channel's edge found both ends inside a halo at its own y, so it
      # stayed: an a222oi_1 of the read mux sat 5 um above SRAM 3 to the
      # final layout (release run 5).
      set clear_y [expr {min(max([$box yMin], [$area yMin] + $halo + $margin), [$area yMax] - $halo - $margin - [$box getDY])}]
      set exits {}
      foreach {distance new_x new_y} [list \
        [expr {$x - [$area xMin]}] [expr {[$area xMin] - $margin - [$box getDX]}] [$box yMin] \
        [expr {[$area xMax] - $x}] [expr {[$area xMax] + $margin}] [$box yMin] \
        [expr {$y - [$area yMin]}] [$box xMin] [expr {[$area yMin] - $margin - [$box getDY]}] \
        [expr {[$area yMax] - $y}] [$box xMin] [expr {[$area yMax] + $margin}] \
        [expr {$x - [$area xMin] + abs($clear_y - [$box yMin])}] [expr {[$area xMin] - $margin - [$box getDX]}] $clear_y \
        [expr {[$area xMax] - $x + abs($clear_y - [$box yMin])}] [expr {[$area xMax] + $margin}] $clear_y] {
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

# Legalize again where cells were pushed back into a channel
# Each legalization can push a few cells back, so the two steps repeat until
# the channels stay clear.
proc clear_channels {} {
  for {set round 1} {$round <= 4} {incr round} {
    set moved [move_out_of_channels]
    if {!$moved} break
    puts "legalize: moved $moved cells out of the channels after legalizing, round $round"
    detailed_placement
  }
}

# Put each clock mux beside its clock pin
# The global placer draws a clock mux towards its thousands of sinks, which
# leaves the clock port driving a wire across the die. Beside the pin, the
# port net stays short and the tree starts at the mux.
proc place_clock_muxes {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set inset [expr {round(2 * [$block getDefUnits])}]
  foreach port [get_ports {clk_core rxclk[*]}] {
    set bterm [$block findBTerm [get_full_name $port]]
    set pin [$bterm getBBox]
    foreach iterm [[$bterm getNet] getITerms] {
      set inst [$iterm getInst]
      if {![string match *clock_mux.u_mux [$inst getName]]} continue
      set width [[$inst getMaster] getWidth]
      set height [[$inst getMaster] getHeight]
      set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin] + $inset), [$core xMax] - $width - $inset)}]
      set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin] + $inset), [$core yMax] - $height - $inset)}]
      $inst setLocation $x $y
    }
  }
}
