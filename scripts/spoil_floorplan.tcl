# Spoiled floorplan for the floorplan check
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
puts "spoil_floorplan: reading $::env(CHECK_DB)"

# Move the north die edge out, off the ratio
set die [$block getDieArea]
set spoiled_die [odb::Rect]
$spoiled_die init [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] + 4600}]
$block setDieArea $spoiled_die
puts "spoil_floorplan: moved the north die edge out by 4.6 um"

# Mirror one SRAM
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match {g_sram?\[1?\]*} [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient MX
    $inst setPlacementStatus FIRM
    puts "spoil_floorplan: mirrored [$inst getName]"
  }
}

# Swap the pins of two lanes' clocks
set first [lindex [[$block findBTerm {rxclk[0]}] getBPins] 0]
set second [lindex [[$block findBTerm {rxclk[1]}] getBPins] 0]
set first_box [lindex [$first getBoxes] 0]
set second_box [lindex [$second getBoxes] 0]
set first_shape [list [$first_box getTechLayer] [$first_box xMin] [$first_box yMin] [$first_box xMax] [$first_box yMax]]
set second_shape [list [$second_box getTechLayer] [$second_box xMin] [$second_box yMin] [$second_box xMax] [$second_box yMax]]
odb::dbBox_destroy $first_box
odb::dbBox_destroy $second_box
odb::dbBox_create $first {*}$second_shape
odb::dbBox_create $second {*}$first_shape
puts "spoil_floorplan: swapped rxclk\[0\] and rxclk\[1\]"

# Drop the first channel blockage
odb::dbBlockage_destroy [lindex [$block getBlockages] 0]
puts "spoil_floorplan: removed one channel blockage"

# Break one scan chain
set flop [$block findInst scan_lockup_0_0]
[$flop findITerm D] disconnect
puts "spoil_floorplan: cut the chain at scan_lockup_0_0"

write_db $::env(SPOILED_DB)
