# Placed standard-cell area
source flow/settings.tcl

# Check the inputs
foreach name {CHECK_DB CELL_AREA_BOUND_UM2} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
set database $::env(CHECK_DB)
set bound $::env(CELL_AREA_BOUND_UM2)
if {![string is double -strict $bound] || $bound <= 0} {
  error "CELL_AREA_BOUND_UM2 is $bound, expected an area in um2"
}
if {![file exists $database]} {
  error "database $database does not exist"
}

puts "cell_area: reading $database"
read_db $database
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Find the cells that drive clock nets
# The clock tree stages mark the nets of every tree, so the muxes, gates,
# buffers and inverters of the trees are found whatever their master.
set clock_cells {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set clock_cells [[$iterm getInst] getName] 1
    }
  }
}

# Sort the instances into classes
# Fill, decap and tap cells and the SRAMs are counted apart and take no part
# in the area.
set classes {logic registers buffers {clock cells} {delay cells} diodes}
foreach class [concat $classes {fill tap macros}] {
  dict set count $class 0
  dict set area $class 0.0
}
set unplaced {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set type [$master getType]
  if {[$master isBlock]} {
    set class macros
  } elseif {$type eq "CORE_SPACER" || [regexp {__(fill|decap)_} $name]} {
    set class fill
  } elseif {$type eq "CORE_WELLTAP" || [string match *__tapvpwrvgnd_* $name]} {
    set class tap
  } elseif {$type eq "CORE_ANTENNACELL" || [string match *__diode_* $name]} {
    set class diodes
  } elseif {[dict exists $clock_cells [$inst getName]] || [regexp {__s?dlclkp_} $name]} {
    set class {clock cells}
  } elseif {[regexp {__(dlygate|dlymetal|clkdlybuf)} $name]} {
    set class {delay cells}
  } elseif {[regexp {__(s?e?df|dl[xr])} $name]} {
    set class registers
  } elseif {[regexp {__(clk)?buf_} $name]} {
    set class buffers
  } else {
    set class logic
  }
  if {$class in $classes && ![$inst isPlaced]} {
    lappend unplaced [$inst getName]
  }
  dict incr count $class
  dict set area $class [expr {[dict get $area $class] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Report the classes
set total_count 0
set total_area 0.0
foreach class $classes {
  incr total_count [dict get $count $class]
  set total_area [expr {$total_area + [dict get $area $class]}]
}
if {$total_count == 0} {
  error "no standard cell found in $database"
}
puts [format "%-12s %8s %12s %7s" class cells "area um2" share]
foreach class $classes {
  puts [format "%-12s %8d %12.2f %6.1f%%" $class [dict get $count $class] [dict get $area $class] \
    [expr {100.0 * [dict get $area $class] / $total_area}]]
}
puts [format "%-12s %8d %12.2f" total $total_count $total_area]
foreach class {fill tap macros} {
  puts [format "%-12s %8d %12.2f  left out" $class [dict get $count $class] [dict get $area $class]]
}

# Judge the area
if {[llength $unplaced]} {
  puts "FAIL [llength $unplaced] standard cells are not placed, the first [lindex $unplaced 0]"
  exit 1
}
if {$total_area > $bound} {
  puts [format "FAIL placed standard-cell area %.2f um2 is over the bound of %.2f um2" $total_area $bound]
  exit 1
}
puts [format "cell_area: placed standard-cell area %.2f um2 is within the bound of %.2f um2" $total_area $bound]
