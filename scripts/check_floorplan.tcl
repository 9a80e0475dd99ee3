# Floorplan check
source flow/settings.tcl
set database $::env(CHECK_DB)
read_db $database
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set failures 0
puts "check_floorplan: reading $database"

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc um {value} {
  global dbu
  expr {double($value) / $dbu}
}

# Strip the escapes that the database keeps in bus names
proc plain {name} {
  string map {\\ {}} $name
}

# Check utilization
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used 0.0
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  # Fill cells of the final layout take no placement space
  if {[$master getType] eq "CORE_SPACER"} continue
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend srams $inst
  }
}
set utilization [expr {$used / $core_area}]
lassign $utilization_range low high
if {$utilization < $low || $utilization > $high} {
  fail [format "utilization %.1f%% is outside %.0f%% to %.0f%%" [expr {100 * $utilization}] [expr {100 * $low}] [expr {100 * $high}]]
} else {
  puts [format "check_floorplan: utilization %.1f%%" [expr {100 * $utilization}]]
}

# Check the outline
# The die is the outline of the LEF and the GDS, so its sides carry the
# ratio, to within one manufacturing grid step on the west-east side.
set die_box [$block getDieArea]
set grid [expr {[[ord::get_db_tech] getManufacturingGrid] / double($dbu)}]
if {abs([um [$die_box dx]] - $die_width) > 0.0005 || abs([um [$die_box dy]] - $die_height) > 0.0005} {
  fail [format "die is %.3f x %.3f um, expected %.3f x %.3f um" [um [$die_box dx]] [um [$die_box dy]] $die_width $die_height]
}
if {abs([um [$die_box dx]] - $aspect_ratio * [um [$die_box dy]]) > $grid} {
  fail [format "die aspect ratio %.5f, expected %.2f" [expr {double([$die_box dx]) / [$die_box dy]}] $aspect_ratio]
} else {
  puts [format "check_floorplan: die %.3f x %.3f um, aspect ratio %.5f, %.0f um2" [um [$die_box dx]] [um [$die_box dy]] \
    [expr {double([$die_box dx]) / [$die_box dy]}] [expr {[um [$die_box dx]] * [um [$die_box dy]]}]]
}
if {abs([um [$core dx]] - $core_width) > 0.005 || abs([um [$core dy]] - $core_height) > 0.005} {
  fail [format "core is %.2f x %.2f um, expected %.2f x %.2f um" [um [$core dx]] [um [$core dy]] $core_width $core_height]
}

# Check the macro rows
# Row q holds g_sram[2q] in the west column and g_sram[2q+1] east of it, in
# R0, rows from quad 0 at the north down.
set by_index {}
foreach inst $srams {
  if {![regexp {^g_sram\[(\d+)\]\.} [plain [$inst getName]] -> index]} {
    fail "macro [plain [$inst getName]] is outside a g_sram wrapper"
    continue
  }
  dict set by_index $index $inst
  if {[$inst getOrient] ne "R0"} {
    fail "macro g_sram\[$index\] is [$inst getOrient], not R0"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro g_sram\[$index\] is not fixed"
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro g_sram\[$index\] lies outside the core"
  }
}
set rows [expr {[dict size $by_index] / 2}]
if {[dict size $by_index] != 2 * $rows || $rows == 0} {
  fail "found [dict size $by_index] SRAMs, expected pairs"
}
set previous_bottom ""
set row_boxes {}
for {set row 0} {$row < $rows} {incr row} {
  if {![dict exists $by_index [expr {2 * $row}]] || ![dict exists $by_index [expr {2 * $row + 1}]]} {
    fail "row $row lacks an SRAM"
    continue
  }
  set west [[dict get $by_index [expr {2 * $row}]] getBBox]
  set east [[dict get $by_index [expr {2 * $row + 1}]] getBBox]
  if {[$west yMin] != [$east yMin]} {
    fail "the SRAMs of row $row are not level"
  }
  if {[$west xMax] >= [$east xMin]} {
    fail "g_sram\[[expr {2 * $row}]\] is not west of g_sram\[[expr {2 * $row + 1}]\]"
  }
  if {$previous_bottom ne "" && [$west yMax] >= $previous_bottom} {
    fail "row $row is not south of row [expr {$row - 1}]"
  }
  set previous_bottom [$west yMin]
  lappend row_boxes [list [$west xMin] [$west yMin] [$east xMax] [$west yMax] [$west xMax] [$east xMin]]
}

# Check the channel keep-outs
# Every channel between and around the macro rows, and the column channel,
# must lie under placement blockages, and hold nothing but repeaters and taps.
set channels {}
if {[llength $row_boxes] == $rows && $rows > 0} {
  lassign [lindex $row_boxes 0] x0 - x1 top
  lappend channels [list north $x0 $top $x1 [$core yMax]]
  lassign [lindex $row_boxes end] x0 bottom x1
  lappend channels [list south $x0 [$core yMin] $x1 $bottom]
  for {set row 1} {$row < $rows} {incr row} {
    lassign [lindex $row_boxes $row] x0 - x1 top
    lassign [lindex $row_boxes [expr {$row - 1}]] - bottom
    lappend channels [list "inner $row" $x0 $top $x1 $bottom]
  }
  lassign [lindex $row_boxes 0] - - - - west_edge east_edge
  lappend channels [list column $west_edge [$core yMin] $east_edge [$core yMax]]
}
proc covered {block x0 y0 x1 y1} {
  # Sample the channel on a 5 um grid.
  set dbu [$block getDefUnits]
  set step [expr {5 * $dbu}]
  for {set x [expr {$x0 + $step / 2}]} {$x < $x1} {incr x $step} {
    for {set y [expr {$y0 + $step / 2}]} {$y < $y1} {incr y $step} {
      set inside 0
      foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
          set inside 1
          break
        }
      }
      if {!$inside} {
        return [list $x $y]
      }
    }
  }
  return {}
}
foreach channel $channels {
  lassign $channel name x0 y0 x1 y1
  set gap [covered $block $x0 $y0 $x1 $y1]
  if {[llength $gap]} {
    fail [format "the %s channel has no blockage at (%.1f, %.1f)" $name [um [lindex $gap 0]] [um [lindex $gap 1]]]
  }
  set logic 0
  set examples {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] in {CORE_SPACER CORE_ANTENNACELL}} continue
    lassign [$inst getLocation] x y
    if {$x < $x0 || $x >= $x1 || $y < $y0 || $y >= $y1} continue
    # The SRAM wrappers' own registers and port clock gates belong beside the
    # macro pins, and the clock muxes beside their clock pins or at their
    # trees' roots
    if {[string match {g_sram\[*} [plain [$inst getName]]]} continue
    if {[string match *clock_mux.u_mux [$inst getName]]} continue
    if {![regexp {__(buf|clkbuf|inv|clkinv|tapvpwrvgnd|dlygate|clkdlybuf|conb)} [[$inst getMaster] getName]]} {
      incr logic
      if {[llength $examples] < 5} {
        lappend examples "[plain [$inst getName]] ([[$inst getMaster] getName])"
      }
    }
  }
  if {$logic} {
    fail "the $name channel holds $logic logic cells: [join $examples {, }]"
  }
  puts [format "check_floorplan: %s channel %.1f um across" $name [um [expr {$name eq "column" ? $x1 - $x0 : $y1 - $y0}]]]
}

# Check the pin sides
set die [$block getDieArea]
set sides {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [plain [$bterm getName]]
  set bpins [$bterm getBPins]
  if {![llength $bpins]} {
    fail "port $name has no pin"
    continue
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  if {![regexp {^met[1-4]$} $layer]} {
    fail "port $name is on $layer, above the signal layers"
  }
  if {[$box xMin] <= [$die xMin]} {
    set side west
  } elseif {[$box xMax] >= [$die xMax]} {
    set side east
  } elseif {[$box yMax] >= [$die yMax]} {
    set side north
  } elseif {[$box yMin] <= [$die yMin]} {
    set side south
  } else {
    fail "port $name is not on the die edge"
    continue
  }
  switch -regexp -- $name {
    {^rx}                            { set wanted west }
    {^up_}                           { set wanted east }
    {^reg_}                          { set wanted north }
    {^(clk_core|rst_n|scan_.*)$}     { set wanted south }
    default                          { set wanted unknown }
  }
  if {$side ne $wanted} {
    fail "port $name is on the $side edge, expected $wanted"
  }
  dict lappend sides $side [list $name [expr {([$box yMin] + [$box yMax]) / 2}] [expr {([$box xMin] + [$box xMax]) / 2}]]
}

# Check the lane order on the west edge
# From the north, lane 0 first, each lane's clock amid its ten data pins.
set expected {}
set lanes [llength [lsearch -all -regexp [lmap pin [dict get $sides west] { lindex $pin 0 }] {^rxclk}]]
for {set lane 0} {$lane < $lanes} {incr lane} {
  set group {}
  for {set bit 9} {$bit >= 0} {incr bit -1} {
    lappend group "rxdata\[[expr {10 * $lane + $bit}]\]"
  }
  lappend expected {*}[linsert $group 5 "rxclk\[$lane\]"]
}
set west_order [lmap pin [lsort -integer -decreasing -index 1 [dict get $sides west]] { lindex $pin 0 }]
if {$west_order ne $expected} {
  for {set at 0} {$at < [llength $expected]} {incr at} {
    if {[lindex $west_order $at] ne [lindex $expected $at]} break
  }
  fail "west pin $at from the north is [lindex $west_order $at], expected [lindex $expected $at]"
} else {
  puts "check_floorplan: $lanes lanes in order on the west edge"
}

# Check the core clock on the south edge below the middle of the lane band
set field_west [tcl::mathfunc::min {*}[lmap inst $srams { [$inst getBBox] xMin }]]
foreach pin [dict get $sides south] {
  if {[lindex $pin 0] eq "clk_core"} {
    set offset [um [expr {[lindex $pin 2] - ([$core xMin] + $field_west) / 2}]]
    if {abs($offset) > 10.0} {
      fail [format "clk_core is %.1f um from the middle of the lane band" $offset]
    }
  }
}

# Check the routing layers
if {$signal_layers ne "met1-met4"} {
  fail "signal layers are $signal_layers, expected met1-met4"
}
set tech [ord::get_db_tech]
set top_level [[$tech findLayer met4] getRoutingLevel]
set max_level [$block getMaxRoutingLayer]
if {$max_level != $top_level} {
  fail "the database routes signals up to routing level $max_level, expected met4 ($top_level)"
}
set high 0
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $decoder begin $wire
  while {[set step [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$step in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
      if {[[$decoder getLayer] getRoutingLevel] > $top_level} {
        incr high
        break
      }
    }
  }
}
if {$high} {
  fail "$high signal nets are wired above met4"
}
foreach net_name {VDD VSS} {
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    fail "$net_name has no supply pin"
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne "met5"} {
        fail "$net_name has a pin on [[$box getTechLayer] getName]"
      }
    }
  }
}

# Check the scan chains
# Each chain is traced from scan_in to scan_out through buffers, scan flops
# and lockup latches. A lockup latch must stand wherever the chain moves to
# another clock tree, and no run of one tree may end on a synchronizer's
# first stage.
source flow/load.tcl
proc chain_next {net} {
  # Follow buffers from a net to the scan pins and ports that it reaches
  set reached {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend reached [list port [plain [$bterm getName]]]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [[$inst getMaster] getName]
      if {$pin eq "SCD"} {
        lappend reached [list flop $inst]
      } elseif {[string match *__dlxtn_* $master] && $pin eq "D"} {
        lappend reached [list latch $inst]
      } elseif {[regexp {__(buf|clkbuf|dlygate|dlymetal|clkdlybuf)} $master]} {
        lappend nets [[$inst findITerm X] getNet]
      }
    }
  }
  return $reached
}
proc first_stage {inst} {
  regexp {sync[^.]*\.stage1_q} [plain [$inst getName]]
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    incr scan_flops
  }
}
set chained {}
set lengths {}
for {set chain 0} {$chain < $scan_max_chains} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  if {$scan_in eq "NULL"} {
    fail "scan_in\[$chain\] is missing"
    continue
  }
  set net [$scan_in getNet]
  set previous ""
  set previous_root ""
  set latched 0
  set length 0
  set latches 0
  while {1} {
    set next [chain_next $net]
    if {[llength $next] != 1} {
      fail "chain $chain breaks after [expr {$previous eq "" ? "scan_in" : [plain [$previous getName]]}]: [llength $next] scan loads"
      break
    }
    lassign [lindex $next 0] kind object
    if {$kind eq "port"} {
      if {$object ne "scan_out\[$chain\]"} {
        fail "chain $chain ends on $object"
      }
      if {$previous ne "" && [first_stage $previous]} {
        fail "chain $chain ends on the synchronizer first stage [plain [$previous getName]]"
      }
      break
    }
    if {$kind eq "latch"} {
      if {$previous ne "" && [first_stage $previous]} {
        fail "chain $chain leaves a clock tree on the synchronizer first stage [plain [$previous getName]]"
      }
      set latched 1
      incr latches
      set net [[$object findITerm Q] getNet]
      continue
    }
    if {[dict exists $chained $object]} {
      fail "chain $chain passes [plain [$object getName]] twice or shares it"
      break
    }
    dict set chained $object $chain
    incr length
    set root [clock_root [[$object findITerm CLK] getNet]]
    if {$previous_root ne "" && $root ne $previous_root && !$latched} {
      fail "chain $chain moves from $previous_root to $root at [plain [$object getName]] without a lockup latch"
    }
    set previous $object
    set previous_root $root
    set latched 0
    set net [[$object findITerm Q] getNet]
    if {$net eq "NULL"} {
      fail "chain $chain stops at [plain [$object getName]], whose Q is open"
      break
    }
  }
  lappend lengths $length
  puts "check_floorplan: scan chain $chain has $length flops and $latches lockup latches"
}
if {[dict size $chained] != $scan_flops} {
  fail "[expr {$scan_flops - [dict size $chained]}] of $scan_flops scan flops are on no chain"
}
if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > [tcl::mathfunc::max {*}$lengths] / 50} {
  fail "scan chain lengths differ by more than 2%: $lengths"
}

if {$failures} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: pass"
