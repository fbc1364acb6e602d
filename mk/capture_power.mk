# SCAN CAPTURE POWER
# The power of capture cycles at the scan clock on the finished layout, with its extracted
# parasitics, while every macro writes and reads in each cycle, and the static drop that this power
# gives on the drop estimate's grid and sources at the typical corner. CAPTURE_POWER_CORNERS adds
# the power alone at other corners. The target has no prerequisites, so that it never starts a flow
# stage, and it fails when a figure is missing.
.PHONY: capture-power

CAPTURE_POWER_DIR ?= $(LAYOUT_DIR)/capture_power
CAPTURE_POWER_CORNERS ?= slow fast
capture_power_environment = LAYOUT_DIR='$(LAYOUT_DIR)' REPORTS_DIR='$(LAYOUT_DIR)/reports' \
  CHECK_DEF='$(LAYOUT_DIR)/final.def' CAPTURE_POWER_DIR='$(CAPTURE_POWER_DIR)'

capture-power:
	@mkdir -p $(CAPTURE_POWER_DIR)
	@for corner in $(CAPTURE_POWER_CORNERS); do \
	  log=$(CAPTURE_POWER_DIR)/capture_power_$$corner.log; \
	  $(capture_power_environment) CAPTURE_CORNER=$$corner $(call route,scripts/capture_power.tcl,$$log) \
	    || { grep -h '^capture power' $$log || tail -n 20 $$log; exit 2; }; \
	  grep -h '^capture power' $$log || exit 2; \
	done
	@log=$(CAPTURE_POWER_DIR)/ir_drop.log; \
	$(capture_power_environment) CAPTURE_CORNER=typ IR_DIR='$(CAPTURE_POWER_DIR)/ir' \
	  IR_POWER_SCRIPT=scripts/capture_power.tcl $(call route,scripts/ir_drop.tcl,$$log); \
	status=$$?; \
	grep -h '^capture power\|^ir drop:' $$log || tail -n 20 $$log; \
	awk -v status=$$status ' \
	  /^capture power typ:/ && match($$0, /core [0-9.]+ mW/) { core = substr($$0, RSTART + 5, RLENGTH - 8) } \
	  /^ir drop:/ { \
	    if (match($$0, /VDD [0-9.]+ mV \([0-9.]+%\)/)) { split(substr($$0, RSTART, RLENGTH), f, /[(%]/); vdd = f[2] } \
	    if (match($$0, /VSS [0-9.]+ mV \([0-9.]+%\)/)) { split(substr($$0, RSTART, RLENGTH), f, /[(%]/); vss = f[2] } \
	    if (match($$0, /against [0-9.]+%/)) { limit = substr($$0, RSTART + 8, RLENGTH - 9) } \
	  } \
	  END { \
	    missing = (core == "" || vdd == "" || vss == "" || limit == ""); \
	    verdict = (missing || status != 0) ? "FAIL" : "PASS"; \
	    printf "capture power: %s %s mW, IR drop VDD %s%% VSS %s%% against %s%%\n", verdict, \
	      core == "" ? "(none)" : core, vdd == "" ? "(none)" : vdd, vss == "" ? "(none)" : vss, \
	      limit == "" ? "(none)" : limit; \
	    exit missing ? 2 : (status != 0 ? (status == 1 ? 1 : 2) : 0) \
	  }' $$log
