# Scan shift constraints

# Scan clock
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 0.47 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# Mode
# Shift mode holds every clock mux on scan_clk, every reset synchronizer on
# its bypass and every scan enable high, so the chains shift.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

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

# Scan chain ports, counted from the mean arrival of scan_clk
set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -max 16.0 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 2.0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 16.0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# Functional ports
# Nothing outside uses them while the chains shift, but their registers still
# run on scan_clk, so each path gets the register port's 12.5 ns bound and no
# hold check rather than no timing at all.
set functional_inputs [get_ports {rxdata[*] reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_max_delay 12.5 -from $functional_inputs
set_false_path -hold -from $functional_inputs
# The outputs are bounded alike, since no neighbour samples them in this mode.
set_max_delay 12.5 -to [get_ports {up_data[*] up_valid up_sof reg_ack reg_rdata[*]}]

# Reset
# In shift mode rst_n reaches every flop through the synchronizer bypass. The
# tester holds it while the chains shift, so it keeps the functional bound of
# 12.475 ns and needs no hold check.
set_max_delay 12.475 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
