# Bhiwandi-ELC sign-off configuration
include = "signoff/elc_top.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

# Modes and their constraints
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# SRAM model with the kit's timing and a write probe for the testbench
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/elc_tb_probe_pkg.sv", "tb/sram_model.sv"]

# The locked planned size (72,000 cells) is twice the specification's 36,000,
# so the synthesized netlist is held to 1.5 times 36,000 here.
[limits]
size_ratio = 0.75
