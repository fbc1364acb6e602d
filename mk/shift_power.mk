# SCAN SHIFT POWER
# The power of shifting random patterns at the scan clock on the finished layout, with its extracted
# parasitics, and the static drop that this power gives on the drop estimate's grid and sources at
# the typical corner. SHIFT_POWER_CORNERS adds the power alone at other corners. The target has no
# prerequisites, so that it never starts a flow stage, and it fails when a figure is missing.
.PHONY: shift-power

SHIFT_POWER_DIR ?= $(LAYOUT_DIR)/shift_power
SHIFT_POWER_CORNERS ?= slow fast
shift_power_environment = LAYOUT_DIR='$(LAYOUT_DIR)' REPORTS_DIR='$(LAYOUT_DIR)/reports' \
  CHECK_DEF='$(LAYOUT_DIR)/final.def' SHIFT_POWER_DIR='$(SHIFT_POWER_DIR)'

shift-power:
	@mkdir -p $(SHIFT_POWER_DIR)
	@for corner in $(SHIFT_POWER_CORNERS); do \
	  log=$(SHIFT_POWER_DIR)/shift_power_$$corner.log; \
	  $(shift_power_environment) SHIFT_CORNER=$$corner $(call route,scripts/shift_power.tcl,$$log) \
	    || { grep -h '^shift power' $$log || tail -n 20 $$log; exit 2; }; \
	  grep -h '^shift power' $$log || exit 2; \
	done
	@log=$(SHIFT_POWER_DIR)/ir_drop.log; \
	$(shift_power_environment) SHIFT_CORNER=typ IR_DIR='$(SHIFT_POWER_DIR)/ir' IR_POWER_SCRIPT=scripts/shift_power.tcl \
	  $(call route,scripts/ir_drop.tcl,$$log); \
	status=$$?; \
	grep -h '^shift power\|^ir drop:' $$log || tail -n 20 $$log; \
	awk -v status=$$status ' \
	  /^shift power typ:/ && match($$0, /core [0-9.]+ mW/) { core = substr($$0, RSTART + 5, RLENGTH - 8) } \
	  /^ir drop:/ { \
	    if (match($$0, /VDD [0-9.]+ mV \([0-9.]+%\)/)) { split(substr($$0, RSTART, RLENGTH), f, /[(%]/); vdd = f[2] } \
	    if (match($$0, /VSS [0-9.]+ mV \([0-9.]+%\)/)) { split(substr($$0, RSTART, RLENGTH), f, /[(%]/); vss = f[2] } \
	    if (match($$0, /against [0-9.]+%/)) { limit = substr($$0, RSTART + 8, RLENGTH - 9) } \
	  } \
	  END { \
	    missing = (core == "" || vdd == "" || vss == "" || limit == ""); \
	    verdict = (missing || status != 0) ? "FAIL" : "PASS"; \
	    printf "shift power: %s %s mW, IR drop VDD %s%% VSS %s%% against %s%%\n", verdict, \
	      core == "" ? "(none)" : core, vdd == "" ? "(none)" : vdd, vss == "" ? "(none)" : vss, \
	      limit == "" ? "(none)" : limit; \
	    exit missing ? 2 : (status != 0 ? (status == 1 ? 1 : 2) : 0) \
	  }' $$log
