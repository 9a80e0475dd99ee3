# Timing ECO on the routed database
# The repair and incremental reroute of this stage stopped in the detailed
# router with DRT-1010 (non-orthogonal wires on nets that the repair had not
# touched) on layout 4, so this stage only extracts the routed wires and
# reports what is left. Its database is the routed one.
source flow/settings.tcl
source flow/load.tcl
set_thread_count $route_threads

open_database $build_dir/10_route.odb
read_tree_constraints $sdc_func

# Write the database first, because extraction drops the router's patches
# and would leave their min-area shapes out of the layout
write_db $build_dir/11_eco.odb

# Extract the routed wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules

# Report the routed timing
report_clock_slack eco
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_checks -path_delay max -corner $slow_corner -group_path_count 5 -digits 3 > $build_dir/11_eco_setup.rpt
report_checks -path_delay min -corner $fast_corner -group_path_count 20 -endpoint_path_count 1 -format end -digits 3 > $build_dir/11_eco_hold.rpt
puts "eco: setup [format %.3f [sta::worst_slack -max]] ns, hold [format %.3f [sta::worst_slack -min]] ns on extracted wires, no repair made"
