# SCAN PATTERNS
# Stuck-at patterns and their fault grade on the routed netlist, and the patterns applied serially
# through the chains in the simulator.
.PHONY: scan-patterns scan-grade scan-capture scan-capture-final

PATTERN_DIR := build/patterns
SCAN_TOOL := $(PATTERN_DIR)/scan_patterns
SCAN_TOOL_SOURCES := $(sort $(wildcard scripts/scan_patterns/*.cpp scripts/scan_patterns/*.h))
SCAN_NETLIST ?= $(LAYOUT_DIR)/final.v
SCAN_CHAIN_DIR ?= $(LAYOUT_DIR)/reports
SCAN_SEED ?= 1
SCAN_FAULTS ?= 20000
SCAN_THREADS ?= $(THREADS)
# Generation is bounded by counts only, so that the files do not depend on the machine or the
# thread count: blocks of 64 random and weighted captures, faults given to the solver and the
# solver's resource limit for each, and memory patterns.
SCAN_BLOCKS ?= 4000
SCAN_TOPUP_TARGETS ?= 2000
SCAN_SOLVER_RLIMIT ?= 20000000
SCAN_MEMORY_PATTERNS ?= 16
SCAN_SOLVER ?= z3
# The plan's target for fault coverage (detected over all sampled faults), set before the first
# grade. scan-grade fails below it.
SCAN_TARGET := 90.0
# Patterns run serially by scan-capture-final: the scan file puts six captures first, then a reset
# and a chip-select reset, and the memory patterns last, which run after the memory BIST. The chain
# test has a file of its own.
SCAN_CAPTURE_COUNT ?= 8
SCAN_CAPTURE_MEMORY_COUNT ?= all
SCAN_CHAIN_TEST_COUNT ?= 4
SCAN_LIBERTY = $(subst $(space),$(comma),$(strip $(LIBERTY_SLOW)))

$(SCAN_TOOL): $(SCAN_TOOL_SOURCES)
	@mkdir -p $(@D)
	g++ -O2 -std=c++17 -pthread -o $@ $(filter %.cpp,$^)

# The generator exits 1 when the grade misses the target, which scan-grade reports; any other
# failure stops here.
$(PATTERN_DIR)/inputs.sha: $(SCAN_NETLIST) FORCE
	@scripts/stamp.sh $@ "$(SCAN_SEED) $(SCAN_FAULTS) $(SCAN_BLOCKS) $(SCAN_TOPUP_TARGETS) $(SCAN_SOLVER_RLIMIT) \
	  $(SCAN_MEMORY_PATTERNS) $(SCAN_TARGET) $$($(SCAN_SOLVER) --version)" $(SCAN_NETLIST) $(SCAN_CHAIN_DIR)/scan_chains.txt $(SCAN_CHAIN_DIR)/scan_chains_order.txt $(LIBERTY_SLOW) $(SCAN_TOOL_SOURCES)

$(PATTERN_DIR)/fault_grade.txt: $(PATTERN_DIR)/inputs.sha $(SCAN_TOOL)
	rm -f $@ $(PATTERN_DIR)/$(TOP).patterns $(PATTERN_DIR)/$(TOP)_chain.patterns $(PATTERN_DIR)/fault_classes.tsv
	$(SCAN_TOOL) --netlist $(SCAN_NETLIST) --liberty $(SCAN_LIBERTY) --chains $(SCAN_CHAIN_DIR)/scan_chains.txt \
	  --order $(SCAN_CHAIN_DIR)/scan_chains_order.txt --patterns $(PATTERN_DIR)/$(TOP).patterns \
	  --chain-patterns $(PATTERN_DIR)/$(TOP)_chain.patterns --generate \
	  --report $@.new --class-list $(PATTERN_DIR)/fault_classes.tsv --seed $(SCAN_SEED) --faults $(SCAN_FAULTS) \
	  --threads $(SCAN_THREADS) --max-blocks $(SCAN_BLOCKS) --solver $(SCAN_SOLVER) \
	  --topup-targets $(SCAN_TOPUP_TARGETS) --solver-rlimit $(SCAN_SOLVER_RLIMIT) \
	  --memory-patterns $(SCAN_MEMORY_PATTERNS) --target $(SCAN_TARGET) \
	  > $(PATTERN_DIR)/generate.log 2>&1; \
	  status=$$?; tail -n 4 $(PATTERN_DIR)/generate.log; test $$status -le 1 && test -s $@.new
	mv $@.new $@
	mkdir -p $(HANDOFF_DIR)/patterns
	cp $(PATTERN_DIR)/$(TOP).patterns $(PATTERN_DIR)/$(TOP)_chain.patterns $@ $(HANDOFF_DIR)/patterns/
	cp doc/scan_patterns.rst $(HANDOFF_DIR)/patterns/

scan-patterns: $(PATTERN_DIR)/fault_grade.txt

scan-grade: $(PATTERN_DIR)/fault_grade.txt
	@grep -h '^scan grade: ' $< || { echo "scan-grade: $< has no verdict"; exit 2; }
	@grep -q '^scan grade: PASS' $<

scan-capture-final: $(PATTERN_DIR)/fault_grade.txt
	SIMULATE='$(simulate)' tclsh tests/scan_capture/run.tcl $(SCAN_NETLIST) $(PATTERN_DIR)/$(TOP).patterns \
	  $(SCAN_CAPTURE_COUNT) $(TEST_DIR)/scan_capture_final $(SCAN_CAPTURE_MEMORY_COUNT)
	SIMULATE='$(simulate)' tclsh tests/scan_capture/run.tcl $(SCAN_NETLIST) $(PATTERN_DIR)/$(TOP)_chain.patterns \
	  $(SCAN_CHAIN_TEST_COUNT) $(TEST_DIR)/scan_capture_final_chain

# CI: a capture, a reset, a chip-select reset, one memory pattern and one chain-test pattern
# generated on the placed netlist, without a grade, and run serially on it.
SCAN_CI_NETLIST ?= $(LAYOUT_DIR)/2_place.v
SCAN_CI_DIR := $(PATTERN_DIR)/ci

$(SCAN_CI_DIR)/inputs.sha: $(SCAN_CI_NETLIST) FORCE
	@scripts/stamp.sh $@ "$(SCAN_SEED) $(SCAN_SOLVER_RLIMIT) $$($(SCAN_SOLVER) --version)" $(SCAN_CI_NETLIST) \
	  $(SCAN_CHAIN_DIR)/scan_chains.txt $(SCAN_CHAIN_DIR)/scan_chains_order.txt $(LIBERTY_SLOW) $(SCAN_TOOL_SOURCES)

$(SCAN_CI_DIR)/$(TOP).patterns: $(SCAN_CI_DIR)/inputs.sha $(SCAN_TOOL)
	$(SCAN_TOOL) --netlist $(SCAN_CI_NETLIST) --liberty $(SCAN_LIBERTY) --chains $(SCAN_CHAIN_DIR)/scan_chains.txt \
	  --order $(SCAN_CHAIN_DIR)/scan_chains_order.txt --patterns $@.new \
	  --chain-patterns $(SCAN_CI_DIR)/$(TOP)_chain.patterns --generate --seed $(SCAN_SEED) \
	  --faults 0 --capture-limit 1 --memory-patterns 1 --solver $(SCAN_SOLVER) --solver-rlimit $(SCAN_SOLVER_RLIMIT) \
	  --threads $(SCAN_THREADS) > $(SCAN_CI_DIR)/generate.log 2>&1 \
	  || { tail -n 5 $(SCAN_CI_DIR)/generate.log; exit 1; }
	mv $@.new $@

scan-capture: $(SCAN_CI_DIR)/$(TOP).patterns
	SIMULATE='$(simulate)' tclsh tests/scan_capture/run.tcl $(SCAN_CI_NETLIST) $< 3 $(TEST_DIR)/scan_capture 1
	SIMULATE='$(simulate)' tclsh tests/scan_capture/run.tcl $(SCAN_CI_NETLIST) $(SCAN_CI_DIR)/$(TOP)_chain.patterns 1 \
	  $(TEST_DIR)/scan_capture_chain
