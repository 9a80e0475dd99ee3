# Four-state reset simulation

RESET_SIM := build/reset_sim
NETLIST ?= $(FLOW)/synth.v
RESET_SIM_LANES ?= $(if $(LANES),$(LANES),12)
RESET_SIM_NAME := $(basename $(notdir $(NETLIST)))
RESET_SIM_TIMEOUT := 300
CELL_MODELS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v \
  $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
RESET_SIM_BENCH := tb/elc_reset_x_sram.sv tb/elc_reset_x_tb.sv
ICARUS := iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY= -s elc_reset_x_tb -P elc_reset_x_tb.LANES=$(RESET_SIM_LANES)

# The flop that reset-sim-fails cuts from its reset. It holds its value while
# the merger is idle, so an unknown start reaches up_valid.
SPOILED_REGISTER := u_merger.read_active

.PHONY: reset-sim reset-sim-rtl reset-sim-fails

# Run the testbench on one build, $(1) naming its files
# The simulator's own closing line is dropped, so the verdict comes last.
define run_reset_sim
	set -o pipefail; timeout $(RESET_SIM_TIMEOUT) vvp -n -N $(RESET_SIM)/$(1).vvp \
	  | grep -v ' called at ' | tee $(RESET_SIM)/$(1).log
	@tail -1 $(RESET_SIM)/$(1).log | grep -q '^PASS'
endef

reset-sim: $(NETLIST) $(RESET_SIM_BENCH)
	@mkdir -p $(RESET_SIM)
	@echo "reset-sim: $(NETLIST), $(RESET_SIM_LANES) lanes"
	$(ICARUS) -o $(RESET_SIM)/$(RESET_SIM_NAME).vvp $(CELL_MODELS) $(RESET_SIM_BENCH) $(NETLIST)
	$(call run_reset_sim,$(RESET_SIM_NAME))

reset-sim-rtl: $(RTL_FILES) $(RESET_SIM_BENCH)
	@mkdir -p $(RESET_SIM)
	@echo "reset-sim-rtl: $(words $(RTL_FILES)) RTL files"
	$(ICARUS) -o $(RESET_SIM)/rtl.vvp $(CELL_MODELS) $(RESET_SIM_BENCH) $(RTL_FILES)
	$(call run_reset_sim,rtl)

# Check that the testbench fails a netlist with one reset cut
reset-sim-fails: $(NETLIST) $(RESET_SIM_BENCH) scripts/spoil_reset.py
	@mkdir -p $(RESET_SIM)
	python3 scripts/spoil_reset.py $(NETLIST) $(RESET_SIM)/spoiled.v $(SPOILED_REGISTER)
	$(ICARUS) -o $(RESET_SIM)/spoiled.vvp $(CELL_MODELS) $(RESET_SIM_BENCH) $(RESET_SIM)/spoiled.v
	@if timeout $(RESET_SIM_TIMEOUT) vvp -n -N $(RESET_SIM)/spoiled.vvp > $(RESET_SIM)/spoiled.log 2>&1; then \
	  echo "reset-sim passed a netlist in which $(SPOILED_REGISTER) has no reset"; exit 1; \
	elif grep -q "unknown control output" $(RESET_SIM)/spoiled.log && grep "^FAIL" $(RESET_SIM)/spoiled.log; then \
	  echo "reset-sim failed the spoiled netlist, as it must"; \
	else \
	  tail -5 $(RESET_SIM)/spoiled.log; echo "reset-sim ended without finding the unknown output"; exit 1; \
	fi
