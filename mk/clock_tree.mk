# CLOCK TREE REPORT
# Insertion delay, skew on the worst paths and the spread of each sink class, on the finished
# layout with the finish stage's extracted parasitics, in one router session a corner.
.PHONY: clock-tree-report

CLOCK_TREE_DIR ?= $(LAYOUT_DIR)
CLOCK_TREE_MODE ?= func
CLOCK_TREE_CLOCKS ?=
CLOCK_TREE_PATHS ?= 20
# A file of paths to follow, one a line: launch instance and endpoint pin, joined by a comma.
CLOCK_TREE_NAMED_PATHS ?=
CLOCK_TREE_NAME = $(if $(filter func,$(CLOCK_TREE_MODE)),,$(CLOCK_TREE_MODE)_)

# The report reads a finished layout and must never start a flow stage, so the database and its
# parasitics are checked for here rather than named as prerequisites.
clock-tree-report:
	@for file in $(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/parasitics/final_slow.spef \
	  $(LAYOUT_DIR)/parasitics/final_fast.spef; do \
	  test -s $$file || { echo "clock-tree-report: no $$file, run the finish stage first"; exit 1; }; \
	done
	@mkdir -p $(CLOCK_TREE_DIR)/reports $(CLOCK_TREE_DIR)/logs
	@status=0; \
	for corner in slow fast; do \
	  log=$(CLOCK_TREE_DIR)/logs/clock_tree_$(CLOCK_TREE_MODE)_$$corner.log; \
	  report=$(CLOCK_TREE_DIR)/reports/clock_tree_$(CLOCK_TREE_NAME)$$corner.txt; \
	  rm -f $$report; \
	  CORNER=$$corner MODE='$(CLOCK_TREE_MODE)' CLOCKS='$(CLOCK_TREE_CLOCKS)' PATH_COUNT='$(CLOCK_TREE_PATHS)' \
	    DATABASE='$(LAYOUT_DIR)/final.odb' SPEF="$(LAYOUT_DIR)/parasitics/final_$$corner.spef" \
	    CLOCK_TREE_REPORT=$$report NAMED_PATHS="$(if $(CLOCK_TREE_NAMED_PATHS),$$(cat $(CLOCK_TREE_NAMED_PATHS)))" \
	    $(call route,scripts/clock_tree_report.tcl,$$log) \
	    || status=1; \
	  grep -h -e '^FAIL' -e '^clock tree report: ' $$log \
	    || { status=2; echo "clock-tree-report: the $$corner run ended without a verdict"; tail -n 5 $$log; }; \
	done; \
	exit $$status

# The same report on the tree as the tree stage left it, at the slow corner, with placement
# estimates of the wires and the clock wire estimate that the tree was built with.
.PHONY: clock-tree-report-cts

clock-tree-report-cts:
	@test -s $(LAYOUT_DIR)/3_cts.odb || { echo "clock-tree-report-cts: no $(LAYOUT_DIR)/3_cts.odb, run the tree stage first"; exit 1; }
	@mkdir -p $(CLOCK_TREE_DIR)/reports $(CLOCK_TREE_DIR)/logs
	@log=$(CLOCK_TREE_DIR)/logs/clock_tree_cts_$(CLOCK_TREE_MODE)_slow.log; \
	report=$(CLOCK_TREE_DIR)/reports/clock_tree_cts_$(CLOCK_TREE_NAME)slow.txt; \
	rm -f $$report; status=0; \
	CORNER=slow MODE='$(CLOCK_TREE_MODE)' CLOCKS='$(CLOCK_TREE_CLOCKS)' PATH_COUNT='$(CLOCK_TREE_PATHS)' \
	  DATABASE='$(LAYOUT_DIR)/3_cts.odb' PARASITICS=placement CLOCK_TREE_REPORT=$$report \
	  NAMED_PATHS="$(if $(CLOCK_TREE_NAMED_PATHS),$$(cat $(CLOCK_TREE_NAMED_PATHS)))" \
	  $(call route,scripts/clock_tree_report.tcl,$$log) || status=1; \
	grep -h -e '^FAIL' -e '^clock tree report: ' $$log \
	  || { status=2; echo "clock-tree-report-cts: the run ended without a verdict"; tail -n 5 $$log; }; \
	exit $$status
