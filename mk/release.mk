# RELEASE TABLE
# Release 1.5 against release 1.4. A column is a run's report.json, its layout folder, its per-unit
# power table, its clock tree report at the slow corner and a name for the run, joined by commas,
# and RELEASE_BEFORE gives these for the earlier run.
.PHONY: release-table

RELEASE_BEFORE ?=
RELEASE_RUN ?= make signoff on $(LAYOUT_COMMIT)
RELEASE_UNITS ?= $(POWER_UNITS_TABLE)
RELEASE_CLOCK_TREE ?= $(CLOCK_TREE_DIR)/reports/clock_tree_slow.txt
RELEASE_TABLE ?= runs/release_1_5_table.rst

# Targets of release 1.5 beside the rows they bind
RELEASE_ESTIMATES ?= \
  --estimate 'Setup and hold, func, slow (ns)=setup at least +0.25' \
  --estimate 'Setup and hold, bist, slow (ns)=setup at least +0.25' \
  --estimate 'Core power, total less pads (mW)=within 3% of 1.4' \
  --estimate 'Cell area (um2)=within 3% of 1.4' \
  --estimate 'Hold cells, share of cell area=under 8%' \
  --estimate 'SRAM pin slack, func, slow (ns)=at least 0.420' \
  --estimate 'core_clk skew, slow corner, clock tree report (ns)=at most 0.40' \
  --estimate 'Fault coverage, 95% interval (%)=at least 90.0 (plan)'

release-table:
	@test -n '$(RELEASE_BEFORE)' || { echo "release-table: RELEASE_BEFORE names no earlier run"; exit 1; }
	$${PYTHON_EXE:-python3} scripts/release_table.py --column '1.4=$(RELEASE_BEFORE)' \
	  --column '1.5=$(SIGNOFF_DIR)/$(TOP)/report.json,$(LAYOUT_DIR),$(RELEASE_UNITS),$(RELEASE_CLOCK_TREE),$(RELEASE_RUN)' \
	  $(RELEASE_ESTIMATES) --output $(RELEASE_TABLE)
