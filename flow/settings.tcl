# Flow settings

# Design and kit
set design elc_top
set build_dir build/flow
if {[info exists ::env(FLOW_BUILD)]} {
  set build_dir $::env(FLOW_BUILD)
}
set pdk_dir $::env(PDK_ROOT)/sky130A
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set tech_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
set cell_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
set cell_lib_dir $pdk_dir/libs.ref/sky130_fd_sc_hd/lib
set site unithd
set row_height 2.72
set site_width 0.46
set sdc_func constraints/func.sdc

# SRAM views
# The flow reads run-time copies made by make: the Liberty without the 0.04 ns
# pin slew limit, which no driver meets at the slow corner, and the LEF with an
# antenna gate area on every input, which the kit's LEF lacks.
set sram_master sky130_sram_2kbyte_1rw1r_32x512_8
set sram_lef $build_dir/sram/$sram_master.lef
set sram_lib $build_dir/sram/${sram_master}_TT_1p8V_25C.lib

# Corners
# The SRAM has only a typical view, so it is read at every corner and its
# paths are estimates.
set corners {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}
set slow_corner ss_100C_1v60
set fast_corner ff_n40C_1v95

# Synthesis
set synth_lib $cell_lib_dir/sky130_fd_sc_hd__$slow_corner.lib
set synth_threads 4
# ABC maps for delay against 10 ns, which leaves the core period's uncertainty,
# derate and wire delay out of the logic's share.
set abc_delay_ps 10000
set synth_dont_use {
  sky130_fd_sc_hd__probe*
  sky130_fd_sc_hd__lpflow_*
  sky130_fd_sc_hd__sdf*
  sky130_fd_sc_hd__sedf*
  sky130_fd_sc_hd__edf*
  sky130_fd_sc_hd__dfbb*
  sky130_fd_sc_hd__dfrbp*
  sky130_fd_sc_hd__dfsbp*
  sky130_fd_sc_hd__dfxbp*
  sky130_fd_sc_hd__dlx*
  sky130_fd_sc_hd__dlr*
  sky130_fd_sc_hd__mux2i_*
}
set tie_cell {sky130_fd_sc_hd__conb_1 HI LO}

# Scan
set scan_max_chains 8
set scan_clock_mixing clock_mix

# Floorplan
# The die was sized at RTL freeze for 45% starting utilization, with its
# west-east side 1.6 times its north-south side and its area under the
# 5,053,260 um2 goal. The core takes the most whole sites and rows that
# leave at least 10 um to the die edge on every side.
set die_width 2843.2
set die_height 1777.0
set aspect_ratio 1.6
set core_margin 10.0
set core_x0 [expr {ceil($core_margin / $site_width) * $site_width}]
set core_y0 [expr {ceil($core_margin / $row_height) * $row_height}]
set core_width [expr {floor(($die_width - 2 * $core_x0) / $site_width) * $site_width}]
set core_height [expr {floor(($die_height - 2 * $core_y0) / $row_height) * $row_height}]
set utilization_range {0.42 0.50}
set sram_width 683.1
set sram_height 416.54
# Inner channels carry about twice the wires of an edge channel, so the height
# left over by the macro rows is split 55 to 40.
set channel_weight_inner 55.0
set channel_weight_edge 40.0
set channel_min_edge 30.0
# SRAM top edges sit 0.8 um above a multiple of 6.9 um, where their pins met
# the router's tracks.
set sram_top_pitch 6.9
set sram_top_offset 0.8
set macro_halo 5.0
set sram_strap_inset 1.15
# East band for the merger and framer, never narrower than this
set east_band_min 150.0
set east_prefixes {u_merger u_framer}
set pin_pitch_lane 2.72
set pin_pitch_uplink 6.8
set pin_pitch_register 4.6
set pin_pitch_south 9.2
set tap_cell sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14
set tracks {
  li1  0.23 0.46 0.17 0.34
  met1 0.17 0.34 0.17 0.34
  met2 0.23 0.46 0.23 0.46
  met3 0.34 0.68 0.34 0.68
  met4 0.46 0.92 0.46 0.92
  met5 1.70 3.40 1.70 3.40
}
set signal_layers met1-met4
set clock_layers met3-met4
set horizontal_pin_layer met3
set vertical_pin_layer met2

# Power grid
set rail_width 0.48
set met4_strap_width 1.6
set met4_strap_pitch 27.14
set met4_strap_offset 13.57
set met5_strap_width 1.6
set met5_strap_pitch 27.2
set met5_strap_offset 13.6
set sram_grid_halo 2.0

# Placement
# The probe cells carry their output on met5 and the low-power cells need
# supplies that this block does not have, so repair never uses them.
set repair_dont_use {
  sky130_fd_sc_hd__probe*
  sky130_fd_sc_hd__lpflow_*
}
set place_threads 8
set place_density 0.55
set place_pad 1
set max_wire_length 800

# Global route
# Half of met1 goes to the cell rails and pins, and the SRAM buses crowd met2
# and met3 at the macro edges, so the lower layers are derated most.
set groute_threads 8
set groute_adjustments {met1 0.45 met2 0.35 met3 0.10 met4 0.10}

# Scan stitching
set port_buffer sky130_fd_sc_hd__buf_4

# Clock tree, repair and antennas
set cts_threads 8
set hold_margin 0.05
# The core tree's delay buffers drive only the next buffer of a chain, where
# a clkbuf_2 gives about the delay of a clkbuf_8 (0.25 ns at ss) for a
# third of its internal power.
set pad_buffer_cell sky130_fd_sc_hd__clkbuf_2
set antenna_diode sky130_fd_sc_hd__diode_2
set antenna_margin 30

# Detailed route
set route_threads 8
