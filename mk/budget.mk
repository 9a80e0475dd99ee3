# Cell and power budget of a layout

# Measure the working build unless another flow and sign-off folder are named
BUDGET_FLOW ?= $(FLOW)
BUDGET_SIGNOFF ?= build/signoff/elc_top
BUDGET_OUT ?= build/budget
BUDGET_STAGES := synth.v 2_scan.odb 3_floorplan.odb 4_pdn.odb 5_place.odb 6_stitch.odb 7_cts.odb 8_shift.odb \
  9_groute.odb 9_groute_shift.odb 10_route.odb eco/10_balance.odb 11_eco.odb final.odb

.PHONY: budget

# Dump every stage's instances, compute the power groups, then sum by cause
# The databases are read where they lie, never rebuilt, so the target has no
# prerequisite on them. Old tables are removed first, so none can be read in
# place of a missing one.
budget: scripts/stage_cells.tcl scripts/power_groups.tcl scripts/cell_budget.py
	@rm -rf $(BUDGET_OUT)/stages $(BUDGET_OUT)/power.tsv
	@mkdir -p $(BUDGET_OUT)/stages
	@set -o pipefail; for stage in $(BUDGET_STAGES); do \
	  table=$$(echo $${stage%.*} | tr / _); \
	  STAGE_INPUT=$(BUDGET_FLOW)/$$stage STAGE_TSV=$(BUDGET_OUT)/stages/$$table.tsv \
	    $(OPENROAD) -threads 1 scripts/stage_cells.tcl > $(BUDGET_OUT)/stages/$$table.log 2>&1 \
	    || { tail -5 $(BUDGET_OUT)/stages/$$table.log; echo "budget: dump of $$stage failed"; exit 1; }; \
	  tail -1 $(BUDGET_OUT)/stages/$$table.log; \
	done
	@set -o pipefail; POWER_DB=$(BUDGET_FLOW)/final.odb \
	  POWER_SPEF=$(BUDGET_SIGNOFF)/parasitics/tt_025C_1v80.spef \
	  POWER_PORTS=$(BUDGET_SIGNOFF)/power/ports.sdc \
	  POWER_ACTIVITY=$(BUDGET_SIGNOFF)/activity/activity.tcl \
	  POWER_TSV=$(BUDGET_OUT)/power.tsv \
	  $(OPENROAD) -threads 1 scripts/power_groups.tcl 2>&1 | tee $(BUDGET_OUT)/power.log | grep -E '^(power_groups:|Error)'
	@set -o pipefail; python3 scripts/cell_budget.py --stages $(BUDGET_OUT)/stages --signoff $(BUDGET_SIGNOFF) \
	  --power $(BUDGET_OUT)/power.tsv --limits signoff/elc_top.limits.toml --out $(BUDGET_OUT) \
	  | tee $(BUDGET_OUT)/budget.log
