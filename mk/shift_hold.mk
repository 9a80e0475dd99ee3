# Shift-mode hold cells that the routed layout needs

SHIFT_HOLD_DB ?= $(FLOW)/final.odb
SHIFT_HOLD_SPEF_DIR ?= $(FLOW)/eco/final
SHIFT_HOLD_MARGIN ?= 0.05
SHIFT_HOLD_REPORT ?= build/reports/shift_hold_need.rpt
# Stage, input and output database of each shift-mode repair, beside the
# database. Release 1.2 repaired shift-mode hold on the global routes, and the
# current flow does it in an ECO round. SHIFT_HOLD_RELEASE=1.2 measures a build
# of release 1.2's flow.
SHIFT_HOLD_REPAIRS_1.2 := groute_shift 9_groute 9_groute_shift shift 7_cts 8_shift
SHIFT_HOLD_REPAIRS_1.3 := eco_shift eco/10_balance eco/10_shift shift 7_cts 8_shift
SHIFT_HOLD_RELEASE ?= 1.3
SHIFT_HOLD_REPAIRS ?= $(SHIFT_HOLD_REPAIRS_$(SHIFT_HOLD_RELEASE))

.PHONY: shift-hold-need

# Time the layout in shift mode with and without the cells of the repairs
shift-hold-need: scripts/shift_hold_need.tcl $(FLOW_SCRIPTS) constraints/shift.sdc
	@if [ -z "$(strip $(SHIFT_HOLD_REPAIRS))" ]; then echo "shift-hold-need: no repairs for release '$(SHIFT_HOLD_RELEASE)'"; exit 1; fi
	@mkdir -p $(dir $(SHIFT_HOLD_REPORT))
	set -o pipefail; FLOW_BUILD=$(FLOW) SHIFT_HOLD_DB=$(SHIFT_HOLD_DB) SHIFT_HOLD_SPEF_DIR=$(SHIFT_HOLD_SPEF_DIR) \
	  SHIFT_HOLD_MARGIN=$(SHIFT_HOLD_MARGIN) SHIFT_HOLD_REPORT=$(SHIFT_HOLD_REPORT) SHIFT_HOLD_THREADS=2 \
	  SHIFT_HOLD_REPAIRS="$(SHIFT_HOLD_REPAIRS)" $(OPENROAD) scripts/shift_hold_need.tcl 2>&1 | tee $(basename $(SHIFT_HOLD_REPORT)).log
