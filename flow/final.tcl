# Fill and final views
source flow/settings.tcl
source flow/load.tcl
set_thread_count $route_threads

read_db $build_dir/11_eco.odb

# Rename each net that shares its name with a cell
# The clock tree stage named the SRAM leaf buffers and their nets alike, and
# Verilog readers refuse a netlist in which a wire and a cell share a name.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
    incr renamed
  }
}
puts "final: $renamed nets renamed apart from their cells"

# Fill the rows
# Plain fill cells only: decap cells added after routing can break spacing
# to the wires over them.
set fill_cells {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
filler_placement $fill_cells

# Release the held cells before joining the supplies
# global_connect skips a cell marked dont_touch (ODB-0383), which left the
# supply pins of the 311 SRAM input buffers on no net. No repair follows
# this stage, so the hold is no longer needed.
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
  }
}
global_connect
check_placement -verbose
puts "final: rows filled"

# Write the database, the DEF for streaming and the netlist
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v
puts "final: wrote final.odb, final.def and final.v"
