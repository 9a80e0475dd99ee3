# Bhiwandi-ELC build

SHELL := /bin/bash
.DELETE_ON_ERROR:
export TMPDIR := /tmp
export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow
FLOW := build/flow
OPENROAD := openroad -no_init -no_splash -exit
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
export RTL_FILES
SRAM := sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_VIEWS := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
FLOW_SCRIPTS := flow/settings.tcl flow/load.tcl flow/legalize.tcl

.PHONY: synth scan floorplan pdn place stitch cts groute route eco final gds signoff pictures test count-lanes check-floorplan check-floorplan-fails FORCE

synth: $(FLOW)/synth.v
scan: $(FLOW)/2_scan.odb
floorplan: $(FLOW)/3_floorplan.odb
pdn: $(FLOW)/4_pdn.odb
place: $(FLOW)/5_place.odb
stitch: $(FLOW)/6_stitch.odb
cts: $(FLOW)/8_shift.odb
groute: $(FLOW)/9_groute.odb
route: $(FLOW)/10_route.odb
eco: $(FLOW)/11_eco.odb
final: $(FLOW)/final.odb
gds: $(FLOW)/final.gds

# Stage inputs, hashed by content
# Each stamp is rewritten only when the hash of its inputs changes, so a stage
# reruns on a change of content and never on a date alone.
define stamp
	@mkdir -p $(dir $@)
	@cat $(filter-out FORCE,$^) | sha256sum > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@
endef

$(FLOW)/synth.hash: flow/synth.tcl flow/settings.tcl $(RTL_FILES) $(FLOW)/sram/$(SRAM)_TT_1p8V_25C.lib FORCE
	$(stamp)
$(FLOW)/scan.hash: flow/scan.tcl $(FLOW_SCRIPTS) $(FLOW)/synth.v FORCE
	$(stamp)
$(FLOW)/floorplan.hash: flow/floorplan.tcl $(FLOW_SCRIPTS) constraints/func.sdc $(FLOW)/2_scan.odb FORCE
	$(stamp)
$(FLOW)/pdn.hash: flow/pdn.tcl $(FLOW_SCRIPTS) $(FLOW)/3_floorplan.odb FORCE
	$(stamp)
$(FLOW)/place.hash: flow/place.tcl $(FLOW_SCRIPTS) constraints/func.sdc $(FLOW)/4_pdn.odb FORCE
	$(stamp)
$(FLOW)/stitch.hash: flow/stitch.tcl $(FLOW_SCRIPTS) constraints/func.sdc $(FLOW)/5_place.odb FORCE
	$(stamp)
$(FLOW)/cts.hash: flow/cts.tcl flow/clock_tree.tcl $(FLOW_SCRIPTS) constraints/func.sdc $(FLOW)/6_stitch.odb FORCE
	$(stamp)
$(FLOW)/shift.hash: flow/shift.tcl $(FLOW_SCRIPTS) constraints/shift.sdc $(FLOW)/7_cts.odb FORCE
	$(stamp)
$(FLOW)/groute.hash: flow/groute.tcl flow/clock_tree.tcl flow/sram_inputs.tcl $(FLOW_SCRIPTS) constraints/func.sdc $(FLOW)/8_shift.odb FORCE
	$(stamp)
$(FLOW)/route.hash: flow/route.tcl $(FLOW_SCRIPTS) $(FLOW)/9_groute.odb FORCE
	$(stamp)
$(FLOW)/eco.hash: flow/eco.tcl flow/eco_extract.tcl flow/clock_tree.tcl $(FLOW_SCRIPTS) constraints/func.sdc constraints/func_scan.sdc constraints/shift.sdc $(FLOW)/10_route.odb FORCE
	$(stamp)
$(FLOW)/final.hash: flow/final.tcl $(FLOW_SCRIPTS) $(FLOW)/11_eco.odb FORCE
	$(stamp)
$(FLOW)/gds.hash: flow/stream.py $(FLOW)/final.def $(FLOW)/sram/$(SRAM).lef FORCE
	$(stamp)
FORCE:

# Run-time SRAM views
$(FLOW)/sram/$(SRAM)_TT_1p8V_25C.lib: $(SRAM_VIEWS)/lib/$(SRAM)_TT_1p8V_25C.lib
	@mkdir -p $(dir $@)
	sed '/max_transition *: *0\.04 *;/d' $< > $@
$(FLOW)/sram/$(SRAM).lef: $(SRAM_VIEWS)/lef/$(SRAM).lef
	@mkdir -p $(dir $@)
	awk '/^ *DIRECTION INPUT/ { print; print "      ANTENNAGATEAREA 0.06 ;"; next } { print }' $< > $@

# Stages
define run_stage
	@mkdir -p $(FLOW)/logs
	@echo "== $(1)"
	@start=$$(date +%s); $(2) 2>&1 | tee $(FLOW)/logs/$(1).log; status=$${PIPESTATUS[0]}; \
	  echo "$(1): $$(( $$(date +%s) - start )) s, exit $$status" | tee $(FLOW)/logs/$(1).time; exit $$status
endef

$(FLOW)/synth.v: $(FLOW)/synth.hash
	$(call run_stage,synth,yosys -q -l $(FLOW)/logs/synth.yosys.log -c flow/synth.tcl)
$(FLOW)/2_scan.odb: $(FLOW)/scan.hash $(FLOW)/sram/$(SRAM).lef
	$(call run_stage,scan,$(OPENROAD) flow/scan.tcl)
$(FLOW)/3_floorplan.odb: $(FLOW)/floorplan.hash
	$(call run_stage,floorplan,$(OPENROAD) flow/floorplan.tcl)
$(FLOW)/4_pdn.odb: $(FLOW)/pdn.hash
	$(call run_stage,pdn,$(OPENROAD) flow/pdn.tcl)
$(FLOW)/5_place.odb: $(FLOW)/place.hash
	$(call run_stage,place,$(OPENROAD) flow/place.tcl)
$(FLOW)/6_stitch.odb: $(FLOW)/stitch.hash
	$(call run_stage,stitch,$(OPENROAD) flow/stitch.tcl)
$(FLOW)/7_cts.odb: $(FLOW)/cts.hash
	$(call run_stage,cts,$(OPENROAD) flow/cts.tcl)
$(FLOW)/8_shift.odb: $(FLOW)/shift.hash
	$(call run_stage,shift,$(OPENROAD) flow/shift.tcl)
$(FLOW)/9_groute.odb: $(FLOW)/groute.hash
	$(call run_stage,groute,$(OPENROAD) flow/groute.tcl)
$(FLOW)/10_route.odb: $(FLOW)/route.hash
	$(call run_stage,route,$(OPENROAD) flow/route.tcl)
# ECO rounds
# Each round reads the SPEF of its input, extracted in sessions of their own.
# The first balances the core tree's leaves, the second repairs hold in shift
# mode, the third repairs the functional mode and the fourth resizes for
# setup on the third's extracted wires. The last sessions extract the result
# and report both modes on it.
ECO := $(FLOW)/eco
ECO_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
eco_extract = for corner in $(ECO_CORNERS); do ECO_DB=$(1) ECO_CORNER=$$corner ECO_SPEF=$(2)/$$corner.spef $(OPENROAD) flow/eco_extract.tcl || exit 1; done

$(FLOW)/11_eco.odb: $(FLOW)/eco.hash
	$(call run_stage,eco_extract_route,$(call eco_extract,$(FLOW)/10_route.odb,$(ECO)/route))
	$(call run_stage,eco_clock,ECO_MODE=clock ECO_INPUT=$(FLOW)/10_route.odb ECO_OUTPUT=$(ECO)/10_balance.odb ECO_PARASITICS=$(ECO)/route ECO_REPORTS=$(ECO)/clock $(OPENROAD) flow/eco.tcl)
	$(call run_stage,eco_extract_balance,$(call eco_extract,$(ECO)/10_balance.odb,$(ECO)/balance))
	$(call run_stage,eco_shift,ECO_MODE=shift ECO_INPUT=$(ECO)/10_balance.odb ECO_OUTPUT=$(ECO)/10_shift.odb ECO_PARASITICS=$(ECO)/balance ECO_REPORTS=$(ECO)/shift $(OPENROAD) flow/eco.tcl)
	$(call run_stage,eco_extract_shift,$(call eco_extract,$(ECO)/10_shift.odb,$(ECO)/shift))
	$(call run_stage,eco_func,ECO_MODE=func ECO_INPUT=$(ECO)/10_shift.odb ECO_OUTPUT=$(ECO)/10_func.odb ECO_PARASITICS=$(ECO)/shift ECO_REPORTS=$(ECO)/func $(OPENROAD) flow/eco.tcl)
	$(call run_stage,eco_extract_func,$(call eco_extract,$(ECO)/10_func.odb,$(ECO)/repaired))
	$(call run_stage,eco_setup,ECO_MODE=setup ECO_INPUT=$(ECO)/10_func.odb ECO_OUTPUT=$@ ECO_PARASITICS=$(ECO)/repaired ECO_REPORTS=$(ECO)/setup $(OPENROAD) flow/eco.tcl)
	$(call run_stage,eco_extract_final,$(call eco_extract,$@,$(ECO)/final))
	$(call run_stage,eco_report_func,ECO_MODE=func ECO_INPUT=$@ ECO_PARASITICS=$(ECO)/final ECO_REPORTS=$(ECO)/final $(OPENROAD) flow/eco.tcl)
	$(call run_stage,eco_report_shift,ECO_MODE=shift ECO_INPUT=$@ ECO_PARASITICS=$(ECO)/final ECO_REPORTS=$(ECO)/final $(OPENROAD) flow/eco.tcl)
$(FLOW)/final.odb $(FLOW)/final.def $(FLOW)/final.v: $(FLOW)/final.hash
	$(call run_stage,final,$(OPENROAD) flow/final.tcl)

# GDS, streamed by KLayout from the final DEF with the kit's cell layouts
# and the SRAM's, through a layer technology whose LEF paths are absolute
$(FLOW)/final.gds: $(FLOW)/gds.hash
	$(call run_stage,gds,klayout -zz -rd build_dir=$(FLOW) -rd pdk_root=$(PDK_ROOT) -rd flow_home=$(FLOW_HOME) -r flow/stream.py)

# Layout pictures for the run records
# The pictures are drawn at 2,000 pixels, where the cells show, and kept at
# 1,000 with 64 colours (ImageMagick's convert).
pictures: $(FLOW)/final.odb
	QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui scripts/pictures.tcl
	mkdir -p runs/pictures
	for picture in layout placement congestion; do \
	  convert $(FLOW)/pictures/$$picture.png -resize 1000x -colors 64 runs/pictures/$$picture.png; \
	done

# Floorplan check
CHECK_DB ?= $(FLOW)/6_stitch.odb
check-floorplan: $(CHECK_DB)
	CHECK_DB=$(CHECK_DB) $(OPENROAD) scripts/check_floorplan.tcl

# Check that the floorplan check fails on a spoiled database
check-floorplan-fails: $(FLOW)/6_stitch.odb
	CHECK_DB=$(FLOW)/6_stitch.odb SPOILED_DB=$(FLOW)/spoiled.odb $(OPENROAD) scripts/spoil_floorplan.tcl
	@if CHECK_DB=$(FLOW)/spoiled.odb $(OPENROAD) scripts/check_floorplan.tcl > $(FLOW)/logs/check_spoiled.log 2>&1; then \
	  echo "check_floorplan passed a spoiled database"; exit 1; \
	else \
	  grep "^FAIL" $(FLOW)/logs/check_spoiled.log; echo "check_floorplan failed the spoiled database, as it must"; \
	fi

# Own checks of the timing reports and simulations
include $(wildcard mk/*.mk)

# Test command of the README, run by CI
# Three groups run side by side, each with its output kept together: the
# function checks, the flow to the stitched placement with its checks and the
# early sign-off run on that database, and the synthesis repeat check beside
# its failing case. The run-time SRAM views are made first, since two groups
# read them. The goals are left to the full run, because the die area goal
# needs the final layout and a run without it fails the goals check for the
# missing figure.
SIGNOFF_JOBS ?= 8
TEST_SIGNOFF_JOBS ?= 4
.PHONY: test test-function test-layout test-synth
test: $(FLOW)/sram/$(SRAM)_TT_1p8V_25C.lib $(FLOW)/sram/$(SRAM).lef
	$(MAKE) -j3 --output-sync=target test-function test-layout test-synth

test-function:
	python3 tests/test_model.py
	python3 tests/gen_cases.py --check
	signoff run signoff/elc_top.toml --only lock,design,bench,coverage,mutants -j $(TEST_SIGNOFF_JOBS) --out build/signoff/test_function

test-layout:
	$(MAKE) check-floorplan check-floorplan-fails
	$(MAKE) cell-area-fails CHECK_DB=$(FLOW)/6_stitch.odb
	signoff run signoff/elc_top.toml --early $(FLOW)/6_stitch.odb -j $(TEST_SIGNOFF_JOBS) --out build/signoff/test_early

test-synth:
	$(MAKE) -j2 synth-repeat synth-repeat-fails

# Full sign-off
# The layout is rebuilt from the committed files, the sign-off command runs
# every check and records its figures, and then the project's own checks run.
# Every step runs even when an earlier one fails, and the target fails at the
# end if any did.
SIGNOFF_OUT := build/signoff/elc_top
OWN_CHECKS := gray-report clock-report clock-levels sram-pin-slew cell-area check-floorplan scan-sim reset-sim
signoff: $(FLOW)/final.gds $(FLOW)/final.v
	@mkdir -p build/logs
	@failed=""; \
	signoff run signoff/elc_top.toml -j $(SIGNOFF_JOBS) --record --out $(SIGNOFF_OUT) 2>&1 | tee build/logs/signoff_run.log; \
	tail -1 build/logs/signoff_run.log | grep -q "^SIGNOFF PASS" || failed="$$failed signoff"; \
	for check in $(OWN_CHECKS); do \
	  echo "== $$check"; \
	  $(MAKE) --no-print-directory $$check NETLIST=$(FLOW)/final.v CHECK_DB=$(FLOW)/final.odb 2>&1 | tee build/logs/$$check.log; \
	  [ $${PIPESTATUS[0]} -eq 0 ] || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: not passed:$$failed"; exit 1; fi; \
	echo "signoff: every check passed"

# Sizing runs of the synthesis at each accepted lane count
count-lanes: $(FLOW)/sram/$(SRAM)_TT_1p8V_25C.lib
	@for lanes in 12 16 20; do \
	  mkdir -p build/count/$$lanes/logs; \
	  cp -r $(FLOW)/sram build/count/$$lanes/; \
	  LANES=$$lanes FLOW_BUILD=build/count/$$lanes yosys -q -l build/count/$$lanes/logs/synth.log -c flow/synth.tcl > /dev/null || exit 1; \
	  echo "count-lanes: LANES=$$lanes $$(grep -E '^ +[0-9]+ +[0-9.E+]+ +cells$$' build/count/$$lanes/synth_stat.txt | tail -1)"; \
	done
