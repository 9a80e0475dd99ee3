# Synthesis repeat check

SYNTH_REPEAT := build/synth_repeat
SYNTH_REPEAT_LIBERTY := $(FLOW)/sram/$(SRAM)_TT_1p8V_25C.lib
SYNTH_REPEAT_CHECK := scripts/synth_repeat.sh

.PHONY: synth-repeat synth-repeat-fails

synth-repeat: flow/synth.tcl flow/settings.tcl $(RTL_FILES) $(SYNTH_REPEAT_LIBERTY) $(SYNTH_REPEAT_CHECK)
	@$(SYNTH_REPEAT_CHECK) flow/synth.tcl $(SYNTH_REPEAT)/synth $(SYNTH_REPEAT_LIBERTY)

# Spoiled synthesis script
# After the first sort the private names are scrambled with a seed taken from
# the build folder and the design is sorted again, so that each run hands ABC
# the logic in another order, as the unsorted script did now and then.
$(SYNTH_REPEAT)/spoiled_synth.tcl: flow/synth.tcl mk/synth_repeat.mk
	@mkdir -p $(dir $@)
	sed '/^yosys rename -wire -move-to-cell/a yosys sort\nyosys rename -scramble-name -seed [expr {[zlib crc32 $$build_dir] % 1000000 + 1}] {w:$$*} {c:$$*}' $< > $@
	@grep -q '^yosys rename -scramble-name' $@ || { echo "synth-repeat-fails: $< has no renaming step to spoil"; rm -f $@; exit 1; }

# Check that the repeat check fails the spoiled script
synth-repeat-fails: $(SYNTH_REPEAT)/spoiled_synth.tcl flow/settings.tcl $(RTL_FILES) $(SYNTH_REPEAT_LIBERTY) $(SYNTH_REPEAT_CHECK)
	@set -o pipefail; if $(SYNTH_REPEAT_CHECK) $< $(SYNTH_REPEAT)/spoiled $(SYNTH_REPEAT_LIBERTY) | tee $(SYNTH_REPEAT)/spoiled.log; then \
	  echo "synth_repeat.sh passed the spoiled script"; exit 1; \
	elif grep -q '^synth-repeat: FAIL, the netlists differ' $(SYNTH_REPEAT)/spoiled.log; then \
	  echo "synth_repeat.sh failed the spoiled script's two netlists, as it must"; \
	else \
	  echo "synth_repeat.sh ended without comparing the spoiled netlists"; exit 1; \
	fi
