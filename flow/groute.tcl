# Global route
source flow/settings.tcl
source flow/load.tcl
source flow/legalize.tcl
source flow/clock_tree.tcl
source flow/sram_inputs.tcl
set_thread_count $groute_threads

open_database $build_dir/8_shift.odb
read_tree_constraints $sdc_func

# Derate the routing resources per layer
foreach {layer adjustment} $groute_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Route and report congestion
global_route -congestion_report_file $build_dir/9_groute_congestion.rpt -verbose
estimate_parasitics -global_routing
report_clock_slack groute-first
report_worst_slack -min -digits 3

# Balance the core tree's leaves on the global routes
# The tree stage balanced them on placement estimates, whose error grows
# with a net's length, so the leaves are balanced again here on their own
# routes, in two rounds, before any repair. Each round routes its changes
# before the next one reads the arrivals.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set pad_buffer [lindex [get_lib_cells */$pad_buffer_cell] 0]
set balance_rounding 0.25
set_placement_padding -global -left $place_pad -right $place_pad
set_placement_padding -masters [lindex $tie_cell 0] -left 1 -right 1
# The resizer legalizes each new delay buffer with the detailed placer,
# which stops on a division by zero (signal 8) until it has run once in the
# session, so it runs first on the legal placement.
detailed_placement
report_leaf_spread groute-built
for {set round 1} {$round <= 2} {incr round} {
  global_route -start_incremental
  balance_leaves "groute: balance round $round" g$round $balance_rounding
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  report_leaf_spread "groute: balance round $round"
}
report_clock_slack groute-balanced

# Repair slew, capacitance and timing on the global routes
# Long nets get buffers before antenna repair, so that no diode loads a
# long wire. The scan mode and enable nets are freed for the resizer as at
# placement. The changed nets are routed again incrementally, so the
# congestion of the final routes is the one reported.
set groute_setup_margin 0.05
global_route -start_incremental
unset_case_analysis [get_ports {scan_mode scan_en}]
repair_design -max_wire_length $max_wire_length
set_case_analysis 0 [get_ports {scan_mode scan_en}]

# Drive the SRAM inputs from beside their pins
# The SRAM view's input slew table ends at 0.04 ns, and a long net into an
# SRAM input collects antenna diodes at routing, which gave up to 1.43 ns of
# slew at ss on the release 1.1 layout. Each input gets a strong buffer
# beside its pin unless its whole net is already short.
drive_sram_inputs

# Strengthen the weak repeaters on long nets
# The repeaters that repair puts on long nets at placement are mostly buf_2,
# which take 0.5 to 1.0 ns each at ss on 300 um and more: four of them cost
# the path into quiet 3.0 ns (clock tree 19). Each buf_1 and buf_2 that
# drives more than 250 um becomes a buf_4.
set repeater [lindex [get_lib_cells */sky130_fd_sc_hd__buf_4] 0]
set strengthened 0
foreach inst [$block getInsts] {
  if {![regexp {__buf_[12]$} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL"} continue
  set box [$net getTermBBox]
  if {[$box dx] + [$box dy] > 250 * $dbu} {
    replace_cell [get_cells [string map {\\ {}} [$inst getName]]] $repeater
    incr strengthened
  }
}
puts "groute: $strengthened repeaters on long nets made buf_4"
repair_timing -setup -setup_margin $groute_setup_margin -skip_pin_swap -skip_gate_cloning
repair_timing -hold -hold_margin $hold_margin
detailed_placement
clear_channels
global_route -end_incremental -congestion_report_file $build_dir/9_groute_congestion_repaired.rpt

# Protect the gates from antenna charge
# Each long net gets a diode where the ratio is within the margin of the
# limit, since detailed routing can lengthen a net.
repair_antennas $antenna_diode -iterations 5 -ratio_margin $antenna_margin

# Clear the channels again after the diodes
# Placing the diodes moves their neighbours, and the legalizer ignores the
# soft channel blockages: in sign-off run 2 it pushed one logic cell into
# inner channel 1. The cells moved out are routed again.
global_route -start_incremental
clear_channels
global_route -end_incremental -congestion_report_file $build_dir/9_groute_congestion_antenna.rpt
check_placement -verbose
write_db $build_dir/9_groute.odb

# Report timing on the global routes at the slow corner
estimate_parasitics -global_routing
report_clock_slack groute
report_tns -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -corner $slow_corner -group_path_count 5 -digits 3 > $build_dir/9_groute_setup.rpt
report_checks -path_delay min -corner $fast_corner -group_path_count 5 -digits 3 > $build_dir/9_groute_hold.rpt
