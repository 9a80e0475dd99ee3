# Gray-bus and clock reports

REPORTS := build/reports
ODB ?= $(FLOW)/final.odb
SPEF_DIR ?= build/signoff/elc_top/parasitics
PARASITICS ?= spef
LAYOUT_TIMING := ODB=$(ODB) SPEF_DIR=$(SPEF_DIR) PARASITICS=$(PARASITICS) $(OPENROAD)
LAYOUT_TIMING_SCRIPTS := flow/settings.tcl flow/load.tcl scripts/layout_timing.tcl

.PHONY: gray-report gray-report-fails clock-report clock-report-fails clock-levels sram-pin-slew sram-pin-slew-fails

# Run a report and keep its log
define run_report
	@mkdir -p $(REPORTS)
	set -o pipefail; $(LAYOUT_TIMING) scripts/$(1).tcl 2>&1 | tee $(REPORTS)/$(1).log
endef

gray-report: scripts/gray_report.tcl $(LAYOUT_TIMING_SCRIPTS)
	$(call run_report,gray_report)

clock-report: scripts/clock_report.tcl $(LAYOUT_TIMING_SCRIPTS)
	$(call run_report,clock_report)

# Arrival at each level of the core clock tree, which judges nothing
clock-levels: scripts/clock_levels.tcl $(LAYOUT_TIMING_SCRIPTS)
	$(call run_report,clock_levels)

# Slew at every SRAM input against the design limit of 0.3 ns
sram-pin-slew: scripts/sram_pin_slew.tcl $(LAYOUT_TIMING_SCRIPTS)
	$(call run_report,sram_pin_slew)

# Check that each report fails a figure over its limit
# The limits are set far below any layout's figures: 0.1 ns for the write
# pointer delay, 1 ps for the core clock skew.
gray-report-fails: scripts/gray_report.tcl $(LAYOUT_TIMING_SCRIPTS)
	@mkdir -p $(REPORTS)
	@if REPORT=$(REPORTS)/gray_buses_fails.rpt GRAY_WRITE_DELAY_LIMIT=0.1 $(LAYOUT_TIMING) scripts/gray_report.tcl \
	    > $(REPORTS)/gray_report_fails.log 2>&1; then \
	  echo "gray_report passed write pointers held to 0.1 ns"; exit 1; \
	elif grep "FAIL lane 0 write at .*: delay .* over 0.100 ns" $(REPORTS)/gray_report_fails.log; then \
	  echo "gray_report failed the write pointers held to 0.1 ns, as it must"; \
	else \
	  tail -5 $(REPORTS)/gray_report_fails.log; echo "gray_report ended without judging the write pointer delay"; exit 1; \
	fi

clock-report-fails: scripts/clock_report.tcl $(LAYOUT_TIMING_SCRIPTS)
	@mkdir -p $(REPORTS)
	@if REPORT=$(REPORTS)/clocks_fails.rpt CORE_SKEW_LIMIT=0.001 $(LAYOUT_TIMING) scripts/clock_report.tcl \
	    > $(REPORTS)/clock_report_fails.log 2>&1; then \
	  echo "clock_report passed a core clock skew limit of 1 ps"; exit 1; \
	elif grep "FAIL clk_core at .*: skew .* over 0.001 ns" $(REPORTS)/clock_report_fails.log; then \
	  echo "clock_report failed the core clock skew limit of 1 ps, as it must"; \
	else \
	  tail -5 $(REPORTS)/clock_report_fails.log; echo "clock_report ended without judging the core clock skew"; exit 1; \
	fi

sram-pin-slew-fails: scripts/sram_pin_slew.tcl $(LAYOUT_TIMING_SCRIPTS)
	@mkdir -p $(REPORTS)
	@if REPORT=$(REPORTS)/sram_pin_slew_fails.rpt SRAM_SLEW_LIMIT=0.001 $(LAYOUT_TIMING) scripts/sram_pin_slew.tcl \
	    > $(REPORTS)/sram_pin_slew_fails.log 2>&1; then \
	  echo "sram_pin_slew passed an SRAM input slew limit of 1 ps"; exit 1; \
	elif grep "FAIL .* SRAM inputs over 0.001 ns" $(REPORTS)/sram_pin_slew_fails.log; then \
	  echo "sram_pin_slew failed the SRAM input slew limit of 1 ps, as it must"; \
	else \
	  tail -5 $(REPORTS)/sram_pin_slew_fails.log; echo "sram_pin_slew ended without judging the SRAM inputs"; exit 1; \
	fi

# Worst slack of the clock gate enables and the SRAM pins in every mode and
# corner, read from sign-off's timing tables; it judges nothing
GATE_TIMING_DIR ?= build/signoff/elc_top/timing
.PHONY: gate-timing
gate-timing: scripts/gate_timing.py
	python3 scripts/gate_timing.py --timing $(GATE_TIMING_DIR) --out $(REPORTS)/gate_timing.rpt
