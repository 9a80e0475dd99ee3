# Power grid
source flow/settings.tcl
source flow/load.tcl
set_thread_count 4

read_db $build_dir/3_floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Connect the supplies
add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VDD -pin_pattern {^vccd1$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VSS -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid
# met1 rails under the rows, met4 straps upright and met5 straps across.
# The met5 straps reach the die edge, where their ends become the pins.
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_stripe -grid core_grid -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer met4 -width $met4_strap_width -pitch $met4_strap_pitch -offset $met4_strap_offset
add_pdn_stripe -grid core_grid -layer met5 -width $met5_strap_width -pitch $met5_strap_pitch -offset $met5_strap_offset -extend_to_boundary
add_pdn_connect -grid core_grid -layers {met1 met4}
add_pdn_connect -grid core_grid -layers {met4 met5}

# Join the SRAM rings
# The SRAM supplies are met4 bars at both sides of each macro, inside its
# met3 and met4 rings, and the met5 straps cross them.
define_pdn_grid -name sram_grid -macro -cells $sram_master -voltage_domains CORE \
  -halo [list $sram_grid_halo $sram_grid_halo $sram_grid_halo $sram_grid_halo] -grid_over_boundary
add_pdn_connect -grid sram_grid -layers {met4 met5}

pdngen

# Make the supply pins at both ends of every met5 strap
# Feeding at the west and east ends only, rather than along the whole strap,
# keeps the drop analysis honest about the straps' resistance.
set pin_length 4.0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  $bterm setSpecial
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  set ends 0
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "met5"} continue
      if {[$wire getDir] != 0 && [$wire getDX] < [$wire getDY]} continue
      set y0 [$wire yMin]
      set y1 [$wire yMax]
      set x0 [$wire xMin]
      set x1 [$wire xMax]
      set length [expr {round($pin_length * $dbu)}]
      foreach {pin_x0 pin_x1} [list $x0 [expr {$x0 + $length}] [expr {$x1 - $length}] $x1] {
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin [$wire getTechLayer] $pin_x0 $y0 $pin_x1 $y1
        $bpin setPlacementStatus FIRM
        incr ends
      }
    }
  }
  puts "pdn: $net_name has $ends pins on met5 strap ends"
  if {$ends == 0} {
    error "pdn: $net_name has no met5 strap"
  }
}

# Check that every supply pin reaches the grid
foreach net_name {VDD VSS} {
  check_power_grid -net $net_name
  puts "pdn: $net_name passes check_power_grid"
}

write_db $build_dir/4_pdn.odb
