# Cell and power budget of a layout

# Measure the working build unless another flow and sign-off folder are named
BUDGET_FLOW ?= $(FLOW)
BUDGET_SIGNOFF ?= build/signoff/elc_top
BUDGET_OUT ?= build/budget

# Stage databases in flow order, and the mode of each hold repair
# Release 1.2 repaired shift-mode hold on the global routes, in a stage of
# its own (9_groute_shift.odb). The current flow does it in an ECO round on
# the extracted wires (eco/10_shift.odb). BUDGET_RELEASE=1.2 measures a
# build of release 1.2's flow.
BUDGET_STAGES_1.2 := synth.v 2_scan.odb 3_floorplan.odb 4_pdn.odb 5_place.odb 6_stitch.odb 7_cts.odb 8_shift.odb \
  9_groute.odb 9_groute_shift.odb 10_route.odb eco/10_balance.odb 11_eco.odb final.odb
BUDGET_HOLD_1.2 := 7_cts.odb=functional 8_shift.odb=shift 9_groute.odb=functional 9_groute_shift.odb=shift \
  11_eco.odb=functional
BUDGET_STAGES_1.3 := synth.v 2_scan.odb 3_floorplan.odb 4_pdn.odb 5_place.odb 6_stitch.odb 7_cts.odb 8_shift.odb \
  9_groute.odb 10_route.odb eco/10_balance.odb eco/10_shift.odb 11_eco.odb final.odb
BUDGET_HOLD_1.3 := 7_cts.odb=functional 8_shift.odb=shift 9_groute.odb=functional eco/10_shift.odb=shift \
  11_eco.odb=functional
BUDGET_RELEASE ?= 1.3
BUDGET_STAGES ?= $(BUDGET_STAGES_$(BUDGET_RELEASE))
BUDGET_HOLD ?= $(BUDGET_HOLD_$(BUDGET_RELEASE))

# Output folder of an earlier budget, for a before-and-after table
BUDGET_BEFORE ?=

.PHONY: budget

# Dump every stage's instances, compute the power groups, then sum by cause
# The databases are read where they lie, never rebuilt, so the target has no
# prerequisite on them. Old tables are removed first, so none can be read in
# place of a missing one.
budget: scripts/stage_cells.tcl scripts/power_groups.tcl scripts/cell_budget.py
	@if [ -z "$(strip $(BUDGET_STAGES))" ]; then echo "budget: no stage list for release '$(BUDGET_RELEASE)'"; exit 1; fi
	@if [ -n "$(BUDGET_BEFORE)" ] && [ ! -f $(BUDGET_BEFORE)/summary.json ]; then \
	  echo "budget: $(BUDGET_BEFORE)/summary.json does not exist"; exit 1; fi
	@rm -rf $(BUDGET_OUT)/stages $(BUDGET_OUT)/power.tsv $(BUDGET_OUT)/budget.rst $(BUDGET_OUT)/instances.tsv \
	  $(BUDGET_OUT)/summary.json $(BUDGET_OUT)/before_after.rst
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
	@set -o pipefail; python3 scripts/cell_budget.py --stages $(BUDGET_OUT)/stages \
	  --databases $(BUDGET_STAGES) --hold $(BUDGET_HOLD) $(if $(BUDGET_BEFORE),--before $(BUDGET_BEFORE)) \
	  --signoff $(BUDGET_SIGNOFF) --power $(BUDGET_OUT)/power.tsv --limits signoff/elc_top.limits.toml \
	  --out $(BUDGET_OUT) | tee $(BUDGET_OUT)/budget.log

# Clock gate candidates of a layout, from its budget and its workload activity
# The budget comes first (make budget with the same folders).
.PHONY: gate-candidates
gate-candidates: scripts/register_clocks.tcl scripts/gate_candidates.py
	@if [ ! -f $(BUDGET_OUT)/instances.tsv ]; then echo "gate-candidates: $(BUDGET_OUT)/instances.tsv does not exist, run make budget"; exit 1; fi
	@set -o pipefail; ODB=$(BUDGET_FLOW)/final.odb OUT=$(BUDGET_OUT)/register_clocks.tsv \
	  $(OPENROAD) -threads 1 scripts/register_clocks.tcl 2>&1 | tee $(BUDGET_OUT)/register_clocks.log | grep -E '^(register_clocks:|Error)'
	python3 scripts/gate_candidates.py --instances $(BUDGET_OUT)/instances.tsv \
	  --activity $(BUDGET_SIGNOFF)/activity/activity.tcl --clocks $(BUDGET_OUT)/register_clocks.tsv \
	  --out $(BUDGET_OUT)/gate_candidates.rpt
