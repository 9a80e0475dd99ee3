# Global route
source flow/settings.tcl
source flow/load.tcl
set_thread_count $groute_threads

read_db $build_dir/5_place.odb
read_corners
read_wire_model
read_constraints $sdc_func

# Derate the routing resources per layer
foreach {layer adjustment} $groute_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Route and report congestion
global_route -congestion_report_file $build_dir/6_groute_congestion.rpt -verbose
write_db $build_dir/6_groute.odb

# Report timing on the global routes at the slow corner
estimate_parasitics -global_routing
report_clock_slack groute
report_tns -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -corner $slow_corner -group_path_count 5 -digits 3 > $build_dir/6_groute_setup.rpt
