# Scan flop replacement
source flow/settings.tcl
source flow/load.tcl
set_thread_count 4

# Link the synthesized netlist
read_lefs
read_corners
read_verilog $build_dir/synth.v
link_design $design

# Swap every flop for its scan twin
# The chains are stitched after placement. The clock gates already carry
# their test enable from the RTL.
set_dft_config -max_chains $scan_max_chains -clock_mixing $scan_clock_mixing
report_dft_config
scan_replace

# Count what was replaced
set plain 0
set scan 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {__sdf} $master]} {
    incr scan
  } elseif {[regexp {__df} $master]} {
    incr plain
  }
}
puts "scan: $scan scan flops, $plain plain flops left"
if {$plain > 0} {
  error "scan: $plain flops have no scan twin"
}

write_db $build_dir/2_scan.odb
