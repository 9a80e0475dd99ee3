# Placed standard-cell area check

# The bound is release 1.2's placed standard-cell area, 636,141.36 um2 without
# fill and tap cells, less 3%, so 617,057.11 um2. The database is the final
# one unless CHECK_DB is given, as for the other checks of the sign-off target.
CELL_AREA_BOUND_UM2 := 617057.11
CELL_AREA_DB := $(if $(filter command line environment%,$(origin CHECK_DB)),$(CHECK_DB),$(FLOW)/final.odb)
CELL_AREA_LOGS := build/reports
CELL_AREA := $(OPENROAD) scripts/cell_area.tcl

.PHONY: cell-area cell-area-fails

cell-area: scripts/cell_area.tcl flow/settings.tcl
	@mkdir -p $(CELL_AREA_LOGS)
	set -o pipefail; CHECK_DB=$(CELL_AREA_DB) CELL_AREA_BOUND_UM2=$(CELL_AREA_BOUND_UM2) $(CELL_AREA) 2>&1 | tee $(CELL_AREA_LOGS)/cell_area.log

# Check that the area check fails a bound far below any layout's area
cell-area-fails: scripts/cell_area.tcl flow/settings.tcl
	@mkdir -p $(CELL_AREA_LOGS)
	@if CHECK_DB=$(CELL_AREA_DB) CELL_AREA_BOUND_UM2=1000 $(CELL_AREA) > $(CELL_AREA_LOGS)/cell_area_fails.log 2>&1; then \
	  echo "cell_area passed a bound of 1,000 um2"; exit 1; \
	elif grep "^FAIL placed standard-cell area .* over the bound of 1000.00 um2" $(CELL_AREA_LOGS)/cell_area_fails.log; then \
	  echo "cell_area failed a bound of 1,000 um2, as it must"; \
	else \
	  tail -5 $(CELL_AREA_LOGS)/cell_area_fails.log; echo "cell_area ended without judging the area"; exit 1; \
	fi
