# Scan shift simulation

SCAN_SIM := build/scan_sim
SCAN_NETLIST := $(if $(filter command line environment%,$(origin NETLIST)),$(NETLIST),$(FLOW)/final.v)
SCAN_LIBERTY := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
SCAN_TRACE := python3 scripts/scan_chains.py --liberty $(SCAN_LIBERTY) --macro $(SRAM) --chains 8
SCAN_BENCH := tb/sram_shift_model.sv tb/sky130_clock_gate_model.sv tb/scan_shift_tb.sv
SCAN_SIMULATOR ?= verilator
SCAN_SEED ?= 1
SCAN_TIMEOUT := 600
SCAN_SPOILED_CHAIN := 0
# Simulator lines after the verdict, dropped from the logs
SCAN_CHATTER := '^(- |%|\[[0-9]+\] %|Aborting|FATAL: |  +Time: )| called at '

.PHONY: scan-sim scan-sim-fails

# Cell models from the kit's Liberty
# Yosys leaves out the clock gates, whose Liberty has no function, so they
# come from tb/sky130_clock_gate_model.sv.
$(SCAN_SIM)/cells.v: $(SCAN_LIBERTY)
	@mkdir -p $(dir $@)
	yosys -q -p "read_liberty -ignore_miss_func $<; write_verilog -noattr $@"

# Build and run the testbench on one netlist
# $(1) names the run, $(2) is the netlist and $(3) the chain table. Verilator
# starts every flop from a random value, so that a bit which the shift never
# replaced shows up as a mismatch as an unknown would in Icarus.
ifeq ($(SCAN_SIMULATOR),icarus)
scan_shift = iverilog -g2012 -s scan_shift_tb -o $(SCAN_SIM)/$(1).vvp \
  $(SCAN_SIM)/cells.v $(SCAN_SIM)/stubs.v $(SCAN_BENCH) $(2) \
  && timeout $(SCAN_TIMEOUT) vvp -n -N $(SCAN_SIM)/$(1).vvp +chains=$(3) 2>&1 | grep -Ev $(SCAN_CHATTER) > $(SCAN_SIM)/$(1).log
else
scan_shift = { verilator --binary --timing --timescale 1ns/1ps -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
  --x-assign unique --x-initial unique -j 4 --build-jobs 4 --top-module scan_shift_tb \
  --Mdir $(SCAN_SIM)/$(1) -o scan_shift_tb $(SCAN_SIM)/cells.v $(SCAN_SIM)/stubs.v $(SCAN_BENCH) $(2) \
  > $(SCAN_SIM)/$(1)_build.log 2>&1 || { tail -20 $(SCAN_SIM)/$(1)_build.log; false; }; } \
  && timeout $(SCAN_TIMEOUT) $(SCAN_SIM)/$(1)/scan_shift_tb +chains=$(3) \
  +verilator+rand+reset+2 +verilator+seed+$(SCAN_SEED) 2>&1 | grep -Ev $(SCAN_CHATTER) > $(SCAN_SIM)/$(1).log
endif

# Trace every chain, then shift through all of them
# The simulation runs whenever every chain reaches its scan output, even when
# the trace finds other faults, and the target fails if either step does.
scan-sim: $(SCAN_NETLIST) $(SCAN_SIM)/cells.v scripts/scan_chains.py $(SCAN_BENCH)
	@mkdir -p $(SCAN_SIM)
	@rm -f $(SCAN_SIM)/chains.hex $(SCAN_SIM)/shift.log
	@start=$$(date +%s); \
	echo "scan-sim: tracing $(SCAN_NETLIST)"; \
	$(SCAN_TRACE) --netlist $(SCAN_NETLIST) --table $(SCAN_SIM)/chains.hex --listing $(SCAN_SIM)/chains.list \
	  --stubs $(SCAN_SIM)/stubs.v trace | tee $(SCAN_SIM)/trace.log; \
	trace=$${PIPESTATUS[0]}; \
	echo "scan-sim: trace done after $$(( $$(date +%s) - start )) s"; \
	if [ -s $(SCAN_SIM)/chains.hex ]; then \
	  echo "scan-sim: building and running the testbench with $(SCAN_SIMULATOR)"; \
	  $(call scan_shift,shift,$(SCAN_NETLIST),$(SCAN_SIM)/chains.hex); \
	  cat $(SCAN_SIM)/shift.log 2>/dev/null; \
	  tail -n 20 $(SCAN_SIM)/shift.log 2>/dev/null | grep -q '^PASS scan shift' && shift=0 || shift=1; \
	else \
	  echo "scan-sim: no simulation, since the chains are broken"; shift=1; \
	fi; \
	echo "scan-sim: $$(( $$(date +%s) - start )) s in all"; \
	if [ $$trace -ne 0 ] || [ $$shift -ne 0 ]; then \
	  echo "scan-sim: FAIL (trace exit $$trace, simulation $$( [ $$shift -eq 0 ] && echo passed || echo failed ))"; exit 1; \
	fi; \
	echo "scan-sim: PASS"

# Check that the trace and the simulation both fail a netlist in which two
# flops of one chain have swapped scan inputs
# The spoiled netlist is shifted with the chain table of the good one.
scan-sim-fails: $(SCAN_NETLIST) $(SCAN_SIM)/cells.v scripts/scan_chains.py $(SCAN_BENCH)
	@mkdir -p $(SCAN_SIM)
	$(SCAN_TRACE) --netlist $(SCAN_NETLIST) --table $(SCAN_SIM)/spoiled_chains.hex --stubs $(SCAN_SIM)/stubs.v \
	  spoil --chain $(SCAN_SPOILED_CHAIN) --output $(SCAN_SIM)/spoiled.v
	@if $(SCAN_TRACE) --netlist $(SCAN_SIM)/spoiled.v trace > $(SCAN_SIM)/spoiled_trace.log 2>&1; then \
	  echo "scan_chains.py passed the spoiled netlist"; exit 1; \
	elif grep -q "scan flops are in no chain" $(SCAN_SIM)/spoiled_trace.log; then \
	  grep "FAIL" $(SCAN_SIM)/spoiled_trace.log; \
	  echo "scan_chains.py failed the spoiled netlist, as it must"; \
	else \
	  tail -5 $(SCAN_SIM)/spoiled_trace.log; echo "scan_chains.py missed the flops cut off by the swap"; exit 1; \
	fi
	@echo "scan-sim-fails: shifting the spoiled netlist with $(SCAN_SIMULATOR)"
	@rm -f $(SCAN_SIM)/spoiled.log; \
	$(call scan_shift,spoiled,$(SCAN_SIM)/spoiled.v,$(SCAN_SIM)/spoiled_chains.hex); \
	if [ ! -s $(SCAN_SIM)/spoiled.log ]; then \
	  echo "scan_shift_tb did not run on the spoiled netlist"; exit 1; \
	elif tail -n 20 $(SCAN_SIM)/spoiled.log | grep -q '^PASS scan shift'; then \
	  echo "scan_shift_tb passed the spoiled netlist"; exit 1; \
	elif grep -Eq '^scan_shift_tb: chain $(SCAN_SPOILED_CHAIN): .* [1-9][0-9]* mismatches' $(SCAN_SIM)/spoiled.log; then \
	  grep -E '^scan_shift_tb: chain $(SCAN_SPOILED_CHAIN): |^FAIL' $(SCAN_SIM)/spoiled.log; \
	  echo "scan_shift_tb failed the spoiled chain $(SCAN_SPOILED_CHAIN), as it must"; \
	else \
	  tail -5 $(SCAN_SIM)/spoiled.log; echo "scan_shift_tb ended without a mismatch on chain $(SCAN_SPOILED_CHAIN)"; exit 1; \
	fi
