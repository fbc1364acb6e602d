# SCAN CAPTURE ON THE RTL
# The expected unload of the first patterns, checked on the RTL with every register set to the
# pattern's load. The memory patterns, which follow the others, run in file order from macros
# cleared as the memory BIST leaves them, so a count that reaches them runs them. A run is stamped
# by the content of its patterns, the netlist that they name, the RTL and the test, and is
# repeated only when one of them changes.
.PHONY: scan-capture-rtl scan-capture-rtl-ci

SCAN_RTL_PATTERNS ?= build/patterns/$(TOP).patterns
SCAN_RTL_COUNT ?= 4000
# The CI patterns are those of the pattern generator's CI run on the placed netlist.
SCAN_RTL_CI_PATTERNS ?= build/patterns/ci/$(TOP).patterns
SCAN_RTL_CI_COUNT ?= all
SCAN_RTL_FILES := tests/scan_capture_rtl/run.tcl tests/scan_capture_rtl/scan_capture_rtl_tb.sv \
  tests/scan_capture_rtl/register_list_tb.sv scripts/simulation.tcl design.json

# $(call scan_rtl_run,target,work folder,pattern file,pattern count)
define scan_rtl_run
$(TEST_DIR)/$(2)/inputs.sha: $(3) FORCE
	@netlist=$$$$(sed -n -e '/^pattern /q' -e 's/^netlist //p' $(3)); \
	test -n "$$$$netlist" || { echo "$(1): $(3) names no netlist"; exit 1; }; \
	scripts/stamp.sh $$@ "$$(tool_versions) $(4)" $(3) $$$$netlist $$(RTL) $$(SCAN_RTL_FILES)

$(TEST_DIR)/$(2)/verdict.txt: $(TEST_DIR)/$(2)/inputs.sha
	@rm -f $$@
	@SIMULATE='$$(simulate)' tclsh tests/scan_capture_rtl/run.tcl $(3) $(4) design.json $(TEST_DIR)/$(2) > $$@.new \
	  && mv $$@.new $$@ || { cat $$@.new; exit 1; }

$(1): $(TEST_DIR)/$(2)/verdict.txt
	@cat $$<
endef

$(eval $(call scan_rtl_run,scan-capture-rtl,scan_capture_rtl,$(SCAN_RTL_PATTERNS),$(SCAN_RTL_COUNT)))
$(eval $(call scan_rtl_run,scan-capture-rtl-ci,scan_capture_rtl_ci,$(SCAN_RTL_CI_PATTERNS),$(SCAN_RTL_CI_COUNT)))
