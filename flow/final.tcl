# Fill and final views
source flow/settings.tcl
source flow/load.tcl
set_thread_count $route_threads

read_db $build_dir/11_eco.odb

# Fill the rows
# Plain fill cells only: decap cells added after routing can break spacing
# to the wires over them.
set fill_cells {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
filler_placement $fill_cells
global_connect
check_placement -verbose
puts "final: rows filled"

# Write the database, the DEF for streaming and the netlist
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v
puts "final: wrote final.odb, final.def and final.v"
