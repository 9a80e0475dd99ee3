# SRAM input drivers

# Buffer beside each SRAM input
# Each buffer is placed 8 um out from the macro edge, which the legalizer
# takes to the first or second row past the 5 um halo. The buffers of
# neighbouring pins take turns between three depths two rows apart, so
# that no row in front of a pin bus fills with them. Such a buffer drives
# only the pin and a few microns of wire, where a buf_4 gives about 0.1 ns
# of slew at ss, well inside the 0.3 ns that the SRAM inputs are held to.
# The buffer's input gate also ends the long net ahead of it, and a buf_2
# there took 1,589 more antenna diodes than a buf_4 on the same placement,
# 3,976 um2 against the 673 um2 that the smaller buffers save (release 1.3
# trial).
set sram_input_buffer sky130_fd_sc_hd__buf_4
regexp {_([0-9]+)$} $sram_input_buffer -> sram_input_strength
set sram_input_offset 8.0
set sram_input_step 5.44
set sram_input_reach 40.0

# Buffer at the column channel
# A pin that faces the column channel is driven from the row channel, 100
# to 230 um away, where a buf_8 left three pins at 0.31 to 0.33 ns on the
# global routes, so these pins get a buf_16.
set sram_corner_buffer sky130_fd_sc_hd__buf_16

# Test whether a cell box overlaps a placement blockage that admits no cell
proc in_hard_blockage {x0 y0 x1 y1} {
  foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage isSoft]} continue
    set area [$blockage getBBox]
    if {$x0 < [$area xMax] && $x1 > [$area xMin] && $y0 < [$area yMax] && $y1 > [$area yMin]} {
      return 1
    }
  }
  return 0
}

# Drive every SRAM data, address and control input from beside its pin
# A net whose pins all lie within the reach already has its driver beside
# the pin and is left alone, and so is a tie cell. Every other input gets a
# buffer of its own, held against repair so that the pin keeps its short net.
proc drive_sram_inputs {} {
  global sram_input_buffer sram_input_strength sram_corner_buffer sram_input_offset sram_input_step sram_input_reach tie_cell
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set buffer_cell [lindex [get_lib_cells */$sram_input_buffer] 0]
  set master [[ord::get_db] findMaster $sram_input_buffer]
  set width [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
  set inserted 0
  set beside 0
  set tied 0
  set cornered 0
  foreach sram [$block getInsts] {
    if {![[$sram getMaster] isBlock]} continue
    set box [$sram getBBox]
    lassign [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($dbu)} }] left bottom right top
    set slots [dict create west 0 east 0 south 0 north 0 corner 0]
    foreach iterm [$sram getITerms] {
      set pin_name [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || [string match clk* $pin_name] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue

      # Skip tied pins and pins whose driver is already beside them
      set driver ""
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driver [[$other getInst] getMaster]
        }
      }
      if {$driver ne "" && [$driver getName] eq [lindex $tie_cell 0]} {
        incr tied
        continue
      }
      # A driver within the reach is kept only if it is a buffer at least as
      # strong as the input buffer: an or2_0 30 um from an address pin gave
      # it 0.478 ns at ss (release candidate D).
      set span [$net getTermBBox]
      if {[$net getBTerms] eq "" && [$span dx] + [$span dy] <= $sram_input_reach * $dbu
          && $driver ne "" && [regexp {__(clk)?buf_([0-9]+)$} [$driver getName] -> - strength] && $strength >= $sram_input_strength} {
        incr beside
        continue
      }

      # Find the pin's edge and its slot on that edge
      set pin [$iterm getBBox]
      set x [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $dbu}]
      set y [expr {([$pin yMin] + [$pin yMax]) / 2.0 / $dbu}]
      if {[$pin xMin] == [$box xMin]} {
        set edge west
      } elseif {[$pin xMax] == [$box xMax]} {
        set edge east
      } elseif {[$pin yMin] == [$box yMin]} {
        set edge south
      } else {
        set edge north
      }
      set slot [dict get $slots $edge]
      dict incr slots $edge
      set depth [expr {$sram_input_offset + ($slot % 3) * $sram_input_step}]

      # Put the buffer straight out from the pin
      switch $edge {
        west { set location [list [expr {$left - $depth - $width}] [expr {$y - $height / 2}]] }
        east { set location [list [expr {$right + $depth}] [expr {$y - $height / 2}]] }
        south { set location [list [expr {$x - $width / 2}] [expr {$bottom - $depth - $height}]] }
        north { set location [list [expr {$x - $width / 2}] [expr {$top + $depth}]] }
      }
      set cell $buffer_cell

      # Move a buffer that would stand in the column channel to the corner
      # The column channel has no rows, so a pin that faces it is driven
      # from the row channel below or above the macro, whichever is nearer.
      lassign $location x0 y0
      if {[in_hard_blockage [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round(($x0 + $width) * $dbu)}] [expr {round(($y0 + $height) * $dbu)}]]} {
        set slot [dict get $slots corner]
        dict incr slots corner
        incr cornered
        set cell [lindex [get_lib_cells */$sram_corner_buffer] 0]
        set corner_width [expr {[[[ord::get_db] findMaster $sram_corner_buffer] getWidth] / double($dbu)}]
        set depth [expr {$sram_input_offset + ($slot % 3) * $sram_input_step}]
        set along [expr {($slot / 3) * ($corner_width + $sram_input_step)}]
        set x0 [expr {$edge eq "west" ? $left + $along : $right - $corner_width - $along}]
        set y0 [expr {$y - $bottom < $top - $y ? $bottom - $depth - $height : $top + $depth}]
        set location [list $x0 $y0]
      }

      # Insert the buffer and hold it
      insert_buffer -buffer_cell $cell -load_pins [get_pins "[string map {\\ {}} [$sram getName]]/$pin_name"] \
        -location $location -buffer_name sram_input_buffer -net_name sram_input_net
      foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} {
          [$other getInst] setDoNotTouch 1
        }
      }
      incr inserted
    }
  }
  puts "groute: $inserted SRAM inputs driven by a buffer beside the pin ($cornered of them from the column channel corners), $beside already driven from beside the pin, $tied tied"
  return $inserted
}
