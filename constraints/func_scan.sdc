# Functional mode constraints of the scan ports

# Scan ports
# The chains are stitched after placement, so these ports reach flops only
# in the final netlist. In this mode scan_en is low and no flop takes SCD,
# and scan_out only repeats a chain's last flop, so each path gets a core
# period as its bound and no hold check rather than no timing at all.
set scan_inputs [get_ports {scan_in[*]}]
set_max_delay 12.475 -from $scan_inputs
set_false_path -hold -from $scan_inputs
set scan_outputs [get_ports {scan_out[*]}]
set_max_delay 12.475 -to $scan_outputs
set_false_path -hold -to $scan_outputs
