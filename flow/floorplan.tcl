# Floorplan
source flow/settings.tcl
source flow/load.tcl
set_thread_count 4

read_db $build_dir/2_scan.odb
read_corners
read_constraints $sdc_func
check_constraints
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Find the SRAMs
# Each wrapper g_sram[i] holds one macro, and quad q owns SRAMs 2q and 2q+1.
set srams {}
set cell_area 0.0
set east_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    if {![regexp {^g_sram\\?\[(\d+)\\?\]\.} [$inst getName] -> index]} {
      error "floorplan: macro [$inst getName] is not inside a g_sram wrapper"
    }
    dict set srams $index $inst
    set macro_area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  foreach prefix $east_prefixes {
    if {[string match "$prefix.*" [$inst getName]]} {
      set east_area [expr {$east_area + $area}]
    }
  }
}
set sram_count [dict size $srams]
if {$sram_count == 0 || $sram_count % 2} {
  error "floorplan: found $sram_count SRAMs, expected pairs"
}
set macro_rows [expr {$sram_count / 2}]
puts [format "floorplan: %.0f um2 of cells, %d SRAMs of %.0f um2, %d macro rows" \
  $cell_area $sram_count $macro_area $macro_rows]

# Lay out the outline
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um, utilization %.1f%%" \
  $die_width $die_height $core_width $core_height \
  [expr {100.0 * ($cell_area + $sram_count * $macro_area) / ($core_width * $core_height)}]]

# Make the routing tracks
foreach {layer x_offset x_pitch y_offset y_pitch} $tracks {
  make_tracks $layer -x_offset $x_offset -x_pitch $x_pitch -y_offset $y_offset -y_pitch $y_pitch
}

# Share the spare height between the channels
set spare [expr {$core_height - $macro_rows * $sram_height}]
set weights [expr {($macro_rows - 1) * $channel_weight_inner + 2 * $channel_weight_edge}]
set inner_channel [expr {$spare * $channel_weight_inner / $weights}]
set edge_channel [expr {$spare * $channel_weight_edge / $weights}]
if {$edge_channel < $channel_min_edge} {
  error [format "floorplan: edge channels of %.1f um are below %.1f um" $edge_channel $channel_min_edge]
}
puts [format "floorplan: channels %.1f um inner, %.1f um at the edges" $inner_channel $edge_channel]

# Put the macro field between the lane band and the east band
# The east band takes the merger and framer share of the cell area, so both
# bands fill to the same density. The column step is a whole number of met4
# strap pitches, and each SRAM's west edge sits just west of a strap, so every
# macro meets the core grid alike and gets its vias to the met5 straps.
set column_step [expr {ceil(($sram_width + $inner_channel) / $met4_strap_pitch) * $met4_strap_pitch}]
set column_channel [expr {$column_step - $sram_width}]
set field_width [expr {$column_step + $sram_width}]
set free_width [expr {$core_width - $field_width}]
set east_band [expr {max($east_band_min, $free_width * $east_area / $cell_area)}]
set field_x0 [expr {$core_x1 - $east_band - $field_width}]
set strap_phase [expr {$core_x0 + $met4_strap_offset - $sram_strap_inset}]
set field_x0 [expr {$strap_phase + floor(($field_x0 - $strap_phase) / $met4_strap_pitch) * $met4_strap_pitch}]
set field_x1 [expr {$field_x0 + $field_width}]
puts [format "floorplan: macro field from x %.2f to %.2f, column channel %.1f um, east band %.1f um" \
  $field_x0 $field_x1 $column_channel [expr {$core_x1 - $field_x1}]]

# Place one row of SRAMs per quad, quad 0 at the north
# Each top edge is moved down onto the 6.9 um grid, so a channel can lose up
# to that much against its share.
set row_tops {}
for {set row 0} {$row < $macro_rows} {incr row} {
  set top [expr {$core_y1 - $edge_channel - $row * ($sram_height + $inner_channel)}]
  set top [expr {floor(($top - $sram_top_offset) / $sram_top_pitch) * $sram_top_pitch + $sram_top_offset}]
  lappend row_tops $top
  set y [expr {$top - $sram_height}]
  foreach column {0 1} {
    set inst [dict get $srams [expr {2 * $row + $column}]]
    set x [expr {$field_x0 + $column * $column_step}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
    $inst setPlacementStatus FIRM
    puts [format "floorplan: %s at (%.2f, %.2f) R0" [$inst getName] $x $y]
  }
}

# Check the macros against each other, the core and the grid
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
foreach index [dict keys $srams] {
  set box [[dict get $srams $index] getBBox]
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    error "floorplan: SRAM $index is off the manufacturing grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "floorplan: SRAM $index lies outside the core"
  }
  foreach other [dict keys $srams] {
    if {$other <= $index} continue
    set box2 [[dict get $srams $other] getBBox]
    if {[$box xMin] < [$box2 xMax] && [$box2 xMin] < [$box xMax] && [$box yMin] < [$box2 yMax] && [$box2 yMin] < [$box yMax]} {
      error "floorplan: SRAMs $index and $other overlap"
    }
  }
}

# Keep the channels for wiring and repeaters
# Soft blockages keep the global placer out, and still let repair buffers be
# legalized into the channels.
proc soft_blockage {block x0 y0 x1 y1} {
  set dbu [$block getDefUnits]
  set blockage [odb::dbBlockage_create $block \
    [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
  $blockage setSoft
}
set bottom [expr {[lindex $row_tops end] - $sram_height}]
soft_blockage $block $field_x0 [lindex $row_tops 0] $field_x1 $core_y1
soft_blockage $block $field_x0 $core_y0 $field_x1 $bottom
for {set row 1} {$row < $macro_rows} {incr row} {
  soft_blockage $block $field_x0 [lindex $row_tops $row] $field_x1 [expr {[lindex $row_tops [expr {$row - 1}]] - $sram_height}]
}
# The column channel lies between macros along its whole length, so a cell
# legalized into it has no short way out. It gets a hard blockage, and its
# few repeaters sit in the row channels instead.
set column [odb::dbBlockage_create $block \
  [expr {round(($field_x0 + $sram_width) * $dbu)}] [expr {round($core_y0 * $dbu)}] \
  [expr {round(($field_x1 - $sram_width) * $dbu)}] [expr {round($core_y1 * $dbu)}]]

# Place the pins by edge
proc pin_row {pins layer edge start pitch} {
  global die_width die_height
  set along $start
  foreach pin $pins {
    switch $edge {
      west  { set location [list 0 $along] }
      east  { set location [list $die_width $along] }
      north { set location [list $along $die_height] }
      south { set location [list $along 0] }
    }
    if {$edge in {west east}} {
      set size {1.0 0.3}
      set along [expr {$along - $pitch}]
    } else {
      set size {0.14 1.0}
      set along [expr {$along + $pitch}]
    }
    place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -force_to_die_boundary
  }
}

# Put the lanes on the west edge, lane 0 at the north, each clock amid its data
set lanes [llength [get_ports {rxclk[*]}]]
set lane_slot [expr {$core_height / $lanes}]
for {set lane 0} {$lane < $lanes} {incr lane} {
  set pins {}
  for {set bit 9} {$bit >= 5} {incr bit -1} {
    lappend pins "rxdata\[[expr {10 * $lane + $bit}]\]"
  }
  lappend pins "rxclk\[$lane\]"
  for {set bit 4} {$bit >= 0} {incr bit -1} {
    lappend pins "rxdata\[[expr {10 * $lane + $bit}]\]"
  }
  set middle [expr {$core_y1 - ($lane + 0.5) * $lane_slot}]
  set start [expr {$middle + 5 * $pin_pitch_lane}]
  set start [expr {0.34 + round(($start - 0.34) / 0.68) * 0.68}]
  pin_row $pins $horizontal_pin_layer west $start $pin_pitch_lane
}

# Put the uplink on the east edge, centred
set pins {up_sof up_valid}
for {set bit 63} {$bit >= 0} {incr bit -1} {
  lappend pins "up_data\[$bit\]"
}
set start [expr {($core_y0 + $core_y1) / 2 + ([llength $pins] - 1) * $pin_pitch_uplink / 2}]
set start [expr {0.34 + round(($start - 0.34) / 0.68) * 0.68}]
pin_row $pins $horizontal_pin_layer east $start $pin_pitch_uplink

# Put the register port on the north edge above the lane band
set pins {reg_req reg_ack reg_write}
foreach {name width} {reg_addr 8 reg_wdata 16 reg_rdata 16} {
  for {set bit [expr {$width - 1}]} {$bit >= 0} {incr bit -1} {
    lappend pins "$name\[$bit\]"
  }
}
set start [expr {($core_x0 + $field_x0) / 2 - ([llength $pins] - 1) * $pin_pitch_register / 2}]
set start [expr {0.23 + round(($start - 0.23) / 0.46) * 0.46}]
pin_row $pins $vertical_pin_layer north $start $pin_pitch_register

# Put the core clock on the south edge under the lane band, reset and scan
# beside it
# Most of the core clock's registers stand in the lane band, so the pin sits
# below their middle and the clock trunk starts close to them.
set west_pins {}
for {set bit 0} {$bit < 8} {incr bit} {
  lappend west_pins "scan_in\[$bit\]"
}
lappend west_pins scan_mode rst_n
set east_pins {scan_clk scan_en}
for {set bit 0} {$bit < 8} {incr bit} {
  lappend east_pins "scan_out\[$bit\]"
}
set pins [concat $west_pins clk_core $east_pins]
set middle [expr {0.23 + round((($core_x0 + $field_x0) / 2 - 0.23) / 0.46) * 0.46}]
set start [expr {$middle - [llength $west_pins] * $pin_pitch_south}]
pin_row $pins $vertical_pin_layer south $start $pin_pitch_south

# Check that every port has its pin
set unplaced {}
foreach bterm [$block getBTerms] {
  set placed 0
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] ne "NONE"} {
      set placed 1
    }
  }
  if {!$placed} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "floorplan: ports without a pin: [lrange $unplaced 0 9]"
}
puts "floorplan: placed [llength [$block getBTerms]] pins"

# Insert the well taps
# Rows are cut around each macro with its halo, which keeps cells off the
# macro edges.
tapcell -distance $tap_distance -tapcell_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Cut the rows under the column channel's hard blockage
# No cell can stand there, so the rows and their taps are removed, and the
# tap rule then judges only rows that can hold cells.
set column_box [$column getBBox]
set removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $tap_cell} continue
  lassign [$inst getLocation] x y
  if {$x >= [$column_box xMin] && $x < [$column_box xMax] && $y >= [$column_box yMin] && $y < [$column_box yMax]} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
set cut 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] <= [$column_box xMin] || [$box xMin] >= [$column_box xMax]} continue
  set site [$row getSite]
  set site_width [$site getWidth]
  set name [$row getName]
  set orient [$row getOrient]
  set x0 [$box xMin]
  set x1 [$box xMax]
  set y [$box yMin]
  odb::dbRow_destroy $row
  set west_sites [expr {([$column_box xMin] - $x0) / $site_width}]
  if {$west_sites > 0} {
    odb::dbRow_create $block ${name}_west $site $x0 $y $orient HORIZONTAL $west_sites $site_width
  }
  set east_x [expr {$x0 + int(ceil(double([$column_box xMax] - $x0) / $site_width)) * $site_width}]
  set east_sites [expr {($x1 - $east_x) / $site_width}]
  if {$east_sites > 0} {
    odb::dbRow_create $block ${name}_east $site $east_x $y $orient HORIZONTAL $east_sites $site_width
  }
  incr cut
}
puts "floorplan: cut $cut rows under the column channel"
puts "floorplan: removed $removed taps under the column channel"

write_db $build_dir/3_floorplan.odb
