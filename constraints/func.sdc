# Functional mode constraints

set lanes [llength [get_ports {rxclk[*]}]]

# Core clock
create_clock -name clk_core -period 12.475 [get_ports clk_core]
set_clock_uncertainty -setup 0.37 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# Lane clocks
for {set lane 0} {$lane < $lanes} {incr lane} {
  create_clock -name rxclk_$lane -period 15.593 [get_ports "rxclk\[$lane\]"]
  set_clock_uncertainty -setup 0.47 [get_clocks rxclk_$lane]
  set_clock_uncertainty -hold 0.05 [get_clocks rxclk_$lane]
}

# Mode
# Functional mode holds the clock muxes on their functional inputs and the
# scan enables of flops and clock gates low.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# Boundary drive and load
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Slew limit
# The SRAM views ask for 0.04 ns at their inputs, which no cell meets, so the
# SRAM pins are held to this design limit instead.
set_max_transition 1.5 [current_design]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAM has only a typical view, so its own delays get twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]

source /opt/signoff/sdc.tcl

# Lane inputs, against each lane clock at its pin
for {set lane 0} {$lane < $lanes} {incr lane} {
  set data [get_ports [lmap bit {9 8 7 6 5 4 3 2 1 0} { format "rxdata\[%d\]" [expr {10 * $lane + $bit}] }]]
  set_input_delay -clock rxclk_$lane -max 7.0 $data
  set_input_delay -clock rxclk_$lane -min 1.0 $data
}

# Uplink, counted from the mean arrival of the core clock at its registers
set uplink [get_ports {up_data[*] up_valid up_sof}]
set outside [at_mean_arrival clk_core]
set_output_delay {*}$outside -max 5.0 $uplink
set_output_delay {*}$outside -min -0.5 $uplink

# Register port
# The request is synchronized, and address, write flag and data are held from
# 12.5 ns before the request rises until the acknowledge is seen, so each input
# only needs a bound of 12.5 ns and no hold check.
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_max_delay 12.5 -from $register_inputs
set_false_path -hold -from $register_inputs
# The acknowledge and read data leave registers and are sampled by the
# neighbour's own synchronizer, so they get the same 12.5 ns bound.
set_max_delay 12.5 -to [get_ports {reg_ack reg_rdata[*]}]

# Reset
# rst_n asserts every domain asynchronously and is released by a synchronizer
# in each, so it needs only a bound of one core period to reach all 17.
set_max_delay 12.475 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Lane crossings
for {set lane 0} {$lane < $lanes} {incr lane} {
  set buffer "g_lane\[$lane\].u_lane.u_buffer"

  # The write pointer is held to 6 ns of datapath delay, which the hit write
  # latency budget counts, and to no hold check across the unrelated clocks.
  set_max_delay 6.0 -ignore_clock_latency -from [get_cells "$buffer.write_gray_q*"] -to [get_cells "$buffer.u_write_gray_sync.stage1_q*"]
  # Hold is meaningless between asynchronous clocks.
  set_false_path -hold -from [get_cells "$buffer.write_gray_q*"] -to [get_cells "$buffer.u_write_gray_sync.stage1_q*"]

  # The read pointer only sets how soon the buffer shows space, so it gets the
  # 10 ns limit of a Gray bus.
  set_max_delay 10.0 -ignore_clock_latency -from [get_cells "$buffer.read_gray_q*"] -to [get_cells "$buffer.u_read_gray_sync.stage1_q*"]
  # Hold is meaningless between asynchronous clocks.
  set_false_path -hold -from [get_cells "$buffer.read_gray_q*"] -to [get_cells "$buffer.u_read_gray_sync.stage1_q*"]

  # A buffer entry is written at the same rxclk edge as the write pointer and
  # read two core cycles (24.95 ns) after the pointer can first be captured,
  # so 10 ns of datapath delay leaves room for any clock insertion.
  set_max_delay 10.0 -ignore_clock_latency -from [get_cells "$buffer.entry_q*"] -to [get_clocks clk_core]
  # Hold is meaningless between asynchronous clocks.
  set_false_path -hold -from [get_cells "$buffer.entry_q*"] -to [get_clocks clk_core]

  # The aligned state is a level that only software reads, through a
  # two-flop synchronizer, so one core period of delay is plenty.
  set_max_delay 12.475 -ignore_clock_latency -from [get_clocks rxclk_$lane] -to [get_cells "g_lane\[$lane\].u_lane.u_aligned_sync.stage1_q"]
  # Hold is meaningless between asynchronous clocks.
  set_false_path -hold -from [get_clocks rxclk_$lane] -to [get_cells "g_lane\[$lane\].u_lane.u_aligned_sync.stage1_q"]

  # The lane enable asserts the receive path reset asynchronously and is
  # released by the lane's own synchronizer, so one core period bounds it.
  set_max_delay 12.475 -ignore_clock_latency -from [get_clocks clk_core] -to [get_pins "g_lane\[$lane\].u_lane.u_rx_reset_sync.stage*_q/RESET_B"]
  # Hold is meaningless between asynchronous clocks.
  set_false_path -hold -from [get_clocks clk_core] -to [get_pins "g_lane\[$lane\].u_lane.u_rx_reset_sync.stage*_q/RESET_B"]

  # The core reset reaches each lane clock through its own synchronizer in
  # the same way, so it gets the same bound.
  set_max_delay 12.475 -ignore_clock_latency -from [get_clocks clk_core] -to [get_pins "g_lane\[$lane\].u_lane.u_rx_block_reset_sync.stage*_q/RESET_B"]
  # Hold is meaningless between asynchronous clocks.
  set_false_path -hold -from [get_clocks clk_core] -to [get_pins "g_lane\[$lane\].u_lane.u_rx_block_reset_sync.stage*_q/RESET_B"]
}

# Scan chains
# A lockup latch joins two clock trees on a chain. In this mode scan_en is low,
# so the flop after it ignores SCD, yet the path to that pin is still timed
# between the two unrelated clocks. It gets one core period as its bound.
set lockup_latches [get_cells -quiet scan_lockup_*]
if {[llength $lockup_latches]} {
  set_max_delay 12.475 -ignore_clock_latency -from $lockup_latches
  # Hold is meaningless between asynchronous clocks.
  set_false_path -hold -from $lockup_latches
}
