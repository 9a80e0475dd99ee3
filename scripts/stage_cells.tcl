# Instances of one stage
source flow/settings.tcl
source flow/load.tcl

# Check the inputs
foreach name {STAGE_INPUT STAGE_TSV} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "stage_cells: $name is not set"
  }
}
set input $::env(STAGE_INPUT)
set output $::env(STAGE_TSV)
if {![file exists $input]} {
  error "stage_cells: $input does not exist"
}

# Read a database, or link the synthesized netlist on the kit's views
# The netlist takes the SRAM view from the flow folder that it came from.
if {[file extension $input] eq ".v"} {
  set sram_lef [file dirname $input]/sram/$sram_master.lef
  if {![file exists $sram_lef]} {
    error "stage_cells: $sram_lef does not exist"
  }
  suppress_message ORD 2011
  read_lefs
  read_verilog $input
  link_design $design
} else {
  read_db $input
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "stage_cells: $input holds no design"
}
puts "stage_cells: read $input"

# Write one line per instance, sizes in microns
# The part file is renamed only when complete, so a stopped run leaves no
# table behind.
set dbu [$block getDbUnitsPerMicron]
set channel [open $output.part w]
puts $channel "instance\tmaster\tclass\twidth_um\theight_um"
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  puts $channel [join [list [$inst getName] [$master getName] [$master getType] \
    [format %.4f [expr {[$master getWidth] / double($dbu)}]] \
    [format %.4f [expr {[$master getHeight] / double($dbu)}]]] \t]
  incr count
}
close $channel
file rename -force $output.part $output
puts "stage_cells: $count instances written to $output"
