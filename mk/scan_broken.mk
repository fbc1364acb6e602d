# MEMORY PATTERNS ON BROKEN NETLISTS
# The memory patterns are applied serially to the routed netlist and to two copies of it, each
# with one pin of a frame bank's macro tied to a constant. The check passes when the patterns
# pass on the netlist and fail on both copies with a wrong unload bit.
.PHONY: scan-broken

SCAN_BROKEN_NETLIST ?= $(SCAN_NETLIST)
SCAN_BROKEN_PATTERNS ?= $(PATTERN_DIR)/$(TOP).patterns
SCAN_BROKEN_MEMORY_COUNT ?= all
SCAN_BROKEN_DIR := $(TEST_DIR)/scan_broken
# Instance, pin and tie value of each copy. The bit and value must be ones that the memory
# patterns write or read with the other value.
SCAN_BROKEN_ADDRESS ?= u_core.gen_bank[2].u_frame_bank.u_sram.u_macro A_ADDR[3] 0
SCAN_BROKEN_READ ?= u_core.gen_bank[5].u_frame_bank.u_sram.u_macro B_DOUT[0] 0

# $(call scan_broken_case,name,instance pin value)
define scan_broken_case
python3 scripts/break_netlist.py $(SCAN_BROKEN_NETLIST) $(SCAN_BROKEN_DIR)/$(1).v --instance '$(word 1,$(2))' \
  --pin '$(word 2,$(2))' --value $(word 3,$(2)) --name broken_$(1) > $(SCAN_BROKEN_DIR)/$(1).txt \
  || { cat $(SCAN_BROKEN_DIR)/$(1).txt; exit 1; }; \
SIMULATE='$(simulate)' tclsh tests/scan_capture/run.tcl $(SCAN_BROKEN_DIR)/$(1).v $(SCAN_BROKEN_PATTERNS) 0 \
  $(SCAN_BROKEN_DIR)/$(1) $(SCAN_BROKEN_MEMORY_COUNT) >> $(SCAN_BROKEN_DIR)/$(1).txt \
  && { echo "scan broken: FAIL, the memory patterns pass with $(word 2,$(2)) of $(word 1,$(2)) tied to $(word 3,$(2))"; \
    exit 1; }; \
first=$$(grep -m 1 -E '^pattern [0-9]+ chain [0-9]+ position [0-9]+ ' $(SCAN_BROKEN_DIR)/$(1)/wrong.txt 2>/dev/null); \
test -n "$$first" || { tail -n 1 $(SCAN_BROKEN_DIR)/$(1).txt; \
  echo "scan broken: FAIL, no wrong unload bit with $(word 2,$(2)) of $(word 1,$(2)) tied to $(word 3,$(2))"; exit 1; }; \
echo "scan broken: $(word 2,$(2)) of $(word 1,$(2)) tied to $(word 3,$(2)):\
  $$(grep -ho 'SCAN CAPTURE FAIL: [0-9]* of [0-9]* bits wrong' $(SCAN_BROKEN_DIR)/$(1)/simulation.log | cut -d' ' -f4-);\
  $$(grep -ho '^memory init: BIST_FAIL 0x[0-9a-f]*' $(SCAN_BROKEN_DIR)/$(1)/wrong.txt | cut -d' ' -f3- | sed 's/$$/; /')first $$first"
endef

# The default patterns are made by the pattern generator's run.
scan-broken: $(if $(filter $(PATTERN_DIR)/$(TOP).patterns,$(SCAN_BROKEN_PATTERNS)),$(PATTERN_DIR)/fault_grade.txt,$(SCAN_BROKEN_PATTERNS)) \
  $(SCAN_BROKEN_NETLIST)
	@mkdir -p $(SCAN_BROKEN_DIR)
	@SIMULATE='$(simulate)' tclsh tests/scan_capture/run.tcl $(SCAN_BROKEN_NETLIST) $(SCAN_BROKEN_PATTERNS) 0 \
	  $(SCAN_BROKEN_DIR)/intact $(SCAN_BROKEN_MEMORY_COUNT) > $(SCAN_BROKEN_DIR)/intact.txt \
	  || { cat $(SCAN_BROKEN_DIR)/intact.txt; echo "scan broken: FAIL, the memory patterns fail on the intact netlist"; exit 1; }
	@cat $(SCAN_BROKEN_DIR)/intact.txt
	@$(call scan_broken_case,address,$(SCAN_BROKEN_ADDRESS))
	@$(call scan_broken_case,read_data,$(SCAN_BROKEN_READ))
	@echo "scan broken: PASS, the memory patterns pass on $(SCAN_BROKEN_NETLIST) and fail on both broken copies"
