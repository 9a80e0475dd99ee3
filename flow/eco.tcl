# Timing ECO on the routed database
source flow/settings.tcl
source flow/load.tcl
source flow/legalize.tcl
set_thread_count $route_threads

open_database $build_dir/10_route.odb
read_tree_constraints $sdc_func

# Extract the routed wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
report_clock_slack eco-before
report_worst_slack -min -digits 3
report_tns -digits 3

# Repair what the routed wires break
# The changed nets lose their wires and are routed again, the rest stay.
set setup_slack [sta::worst_slack -max]
set hold_slack [sta::worst_slack -min]
if {$setup_slack < 0.0 || $hold_slack < 0.0} {
  global_route -start_incremental
  repair_timing -setup -skip_pin_swap -skip_gate_cloning
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement
  clear_channels
  global_route -end_incremental
  detailed_route \
    -output_drc $build_dir/11_eco_drc.rpt -verbose 1
  if {[check_antennas -report_file $build_dir/11_eco_antenna.rpt]} {
    repair_antennas $antenna_diode -iterations 5 -ratio_margin $antenna_margin
    detailed_route \
      -output_drc $build_dir/11_eco_drc.rpt -verbose 1
  }
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
} else {
  puts "eco: nothing to repair"
}
write_db $build_dir/11_eco.odb

# Report the routed timing
report_clock_slack eco
report_worst_slack -min -digits 3
report_tns -digits 3
report_checks -path_delay max -corner $slow_corner -group_path_count 5 -digits 3 > $build_dir/11_eco_setup.rpt
report_checks -path_delay min -corner $fast_corner -group_path_count 5 -digits 3 > $build_dir/11_eco_hold.rpt
