# Detailed route
source flow/settings.tcl
source flow/load.tcl
set_thread_count $route_threads

read_db $build_dir/9_groute.odb
read_corners
read_wire_model
if {![grt::have_routes]} {
  error "route: the database holds no global routes"
}

# Route on met1 to met4
detailed_route \
  -output_drc $build_dir/10_route_drc.rpt -verbose 1

# Repair the antennas that the detailed routes still break
# Each round adds diodes and routes their nets again. On detailed routes the
# repair takes one iteration a round, as the tool asks (GRT-0121): with five,
# its third incremental global route stopped on the sorted netlist's layout
# with GRT-0232 (routing congestion too high) after 149 diodes.
for {set round 1} {$round <= 3 && [check_antennas -report_file $build_dir/10_route_antenna.rpt]} {incr round} {
  puts "route: antenna repair, round $round"
  repair_antennas $antenna_diode -iterations 1 -ratio_margin $antenna_margin
  detailed_route \
    -output_drc $build_dir/10_route_drc.rpt -verbose 1
}
write_db $build_dir/10_route.odb
