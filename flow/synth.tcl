# Synthesis
source flow/settings.tcl
set rtl_files $::env(RTL_FILES)
puts "synth: [llength $rtl_files] RTL files, mapping to [file tail $synth_lib]"

# Read the kit cells and the SRAM as black boxes
yosys read_liberty -lib $synth_lib
yosys read_liberty -lib $sram_lib

# Elaborate the RTL
# A lane count from the environment overrides the RTL default, for sizing runs
set parameters {}
if {[info exists ::env(LANES)]} {
  set parameters [list -G LANES=$::env(LANES)]
}
yosys read_slang --threads $synth_threads --top $design {*}$parameters {*}$rtl_files
yosys hierarchy -check -top $design

# Run the coarse and fine steps flat, leaving mapping to ABC below
# Flattening leaves a register's net with the names of every port it passes,
# but the cleanup keeps the wire that the register drives directly. The flop
# therefore keeps its register's own name, which the constraints and the
# equivalence check look for, with no attribute to mark it.
yosys synth -flatten -top $design -noabc -run :fine

# Map carry chains to prefix adders
# The default ripple carry maps to chains of maj3 cells of about 0.9 ns a bit
# at the slow corner, which the window distances and pointers cannot afford.
yosys techmap -map +/techmap.v -map +/choices/sklansky.v
yosys synth -top $design -noabc -run fine:

# Drop assertions, which are for simulation
# chformal also takes the $check cells of immediate assertions. The RTL has no
# $display, and a $print cell would stop the mapped-netlist check below.
yosys chformal -remove

# Name every flop after its register bit
# The wires that splitnets and the renaming leave came in another order from
# one run of the same inputs to the next, and ABC maps a netlist in another
# order differently (45,074 or 45,078 cells from one commit). Sorting the
# design's objects by name after each splitnets made 16 runs in a row give
# the same netlist (run record Sign-off runs 3 to 5).
yosys splitnets
yosys rename -wire -move-to-cell {t:$_*DFF*}
yosys sort

# Map flops with the slow corner's Liberty
set dont_use {}
foreach pattern $synth_dont_use {
  lappend dont_use -dont_use $pattern
}
yosys dfflibmap -liberty $synth_lib {*}$dont_use
yosys opt

# Map the logic for delay
yosys setundef -zero
yosys abc -liberty $synth_lib -D $abc_delay_ps {*}$dont_use
yosys splitnets
yosys sort
yosys opt_clean -purge

# Tie constants
yosys hilomap -singleton -hicell [lindex $tie_cell 0] [lindex $tie_cell 1] -locell [lindex $tie_cell 0] [lindex $tie_cell 2]

# Check and write the netlist
yosys tee -o $build_dir/synth_check.txt check -assert -mapped
yosys tee -o $build_dir/synth_stat.txt stat -liberty $synth_lib -liberty $sram_lib
yosys write_verilog -noattr -noexpr -nohex -nodec $build_dir/synth.v
puts "synth: wrote $build_dir/synth.v"
