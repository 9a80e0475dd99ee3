# Hand-off views
# Run once per corner (VIEW_CORNER), since with several corners loaded a
# timing model takes the slow corner's delays at every corner. The first
# run also writes the corner-free views.
source flow/settings.tcl
source flow/load.tcl
set corner $::env(VIEW_CORNER)
set view_dir build/views
file mkdir $view_dir

read_db $build_dir/final.odb
define_corners $corner
read_liberty -corner $corner $cell_lib_dir/sky130_fd_sc_hd__$corner.lib
read_liberty -corner $corner $sram_lib
set ::clock_tree_built 1
read_constraints $sdc_func
set_propagated_clock [all_clocks]

# Extract the routed wires, or read them back
set spef $view_dir/$design.spef
if {![file exists $spef]} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
  write_verilog $view_dir/$design.v
  file copy -force $sdc_func $view_dir/$design.func.sdc
  file copy -force constraints/shift.sdc $view_dir/$design.shift.sdc
  puts "views: wrote the SPEF, LEF, netlist and constraints"
} else {
  read_spef $spef
}

# Write the timing model of this corner
write_timing_model $view_dir/${design}_$corner.lib
puts "views: wrote ${design}_$corner.lib"
