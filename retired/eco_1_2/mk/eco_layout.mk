# ECO LAYOUT
# The metal-only change of release 1.2 on the base's finished layout, with its own checks. The
# patched sources and netlist come from the ECO include; these defaults stand when it is absent.
.PHONY: eco-layout eco-netlist eco-compare eco-paths eco-scan-shift eco-bist eco-four-state eco-layout-checks \
  eco-equivalence eco-tests

ECO_SRC_DIR ?= build/eco/src
ECO_NETLIST ?= build/eco/synth/$(TOP).v
ECO_LAYOUT_DIR ?= build/eco/layout
ECO_RTL ?= $(patsubst rtl/%,$(ECO_SRC_DIR)/rtl/%,$(RTL))

# A sub-make that names the ECO folder as its LAYOUT_DIR reuses the layout checks and must see no
# second rule for the same files.
ifneq ($(abspath $(LAYOUT_DIR)),$(abspath $(ECO_LAYOUT_DIR)))

eco-layout: $(ECO_LAYOUT_DIR)/final.gds
eco-netlist: $(ECO_LAYOUT_DIR)/final.v

$(ECO_LAYOUT_DIR)/eco.sha: $(LAYOUT_DIR)/final.odb $(SDC_FILES) FORCE
	@scripts/stamp.sh $@ "$(tool_versions)" $(LAYOUT_DIR)/final.odb $(SDC_FILES) \
	  $$(scripts/sourced.sh flow/eco.tcl) $(LEF_FILES) $(LIBERTY_SLOW) $(LIBERTY_FAST) $(WIRE_RC_FILE)

$(ECO_LAYOUT_DIR)/final.odb: $(ECO_LAYOUT_DIR)/eco.sha
	@mkdir -p $(ECO_LAYOUT_DIR)/reports $(ECO_LAYOUT_DIR)/logs
	WIRE_RC_FILE='$(WIRE_RC_FILE)' DESIGN='$(TOP)' SDC_FILE='$(SDC_FUNC)' LAYOUT_DIR='$(ECO_LAYOUT_DIR)' \
	  REPORTS_DIR='$(ECO_LAYOUT_DIR)/reports' INPUT_DB='$(LAYOUT_DIR)/final.odb' OUTPUT_DB='$@' \
	  OUTPUT_DEF='$(ECO_LAYOUT_DIR)/final.def' OUTPUT_GDS='$(ECO_LAYOUT_DIR)/final.gds' \
	  $(call route,flow/eco.tcl,$(ECO_LAYOUT_DIR)/logs/eco.log) || { tail -n 40 $(ECO_LAYOUT_DIR)/logs/eco.log; exit 1; }
	@for file in $@ $(ECO_LAYOUT_DIR)/final.def $(ECO_LAYOUT_DIR)/final.gds; do \
	  test -s $$file || { echo "eco: no $$file written"; rm -f $@; exit 1; }; \
	done

$(ECO_LAYOUT_DIR)/final.def $(ECO_LAYOUT_DIR)/final.gds: $(ECO_LAYOUT_DIR)/final.odb
	@test -s $@ || { echo "eco: no $@ written"; exit 1; }

$(ECO_LAYOUT_DIR)/final.v: $(ECO_LAYOUT_DIR)/final.odb scripts/write_netlist.tcl
	DATABASE='$<' NETLIST_OUT='$@' $(call route,scripts/write_netlist.tcl,$(ECO_LAYOUT_DIR)/logs/final_netlist.log) \
	  || { tail -n 20 $(ECO_LAYOUT_DIR)/logs/final_netlist.log; exit 1; }

# COMPARISON WITH THE BASE
# No cell added, removed, moved or resized, routing changed on the rerouted nets alone, and the
# TopMetal1 and TopMetal2 shapes as they were.
eco-compare: $(ECO_LAYOUT_DIR)/final.def
	$${PYTHON_EXE:-python3} scripts/eco_def_compare.py $(LAYOUT_DIR)/final.def $(ECO_LAYOUT_DIR)/final.def \
	  --rerouted $(ECO_LAYOUT_DIR)/reports/eco_rerouted.txt --report $(ECO_LAYOUT_DIR)/reports/eco_routing_changed.txt

# Worst setup at the slow corner and hold at the fast one into the registers that the ECO feeds,
# on the base and on the ECO, both written to the ECO folder.
eco-paths: $(ECO_LAYOUT_DIR)/final.odb
	@status=0; \
	for side in base eco; do \
	  dir=$$(test $$side = base && echo $(LAYOUT_DIR) || echo $(ECO_LAYOUT_DIR)); \
	  DATABASE=$$dir/final.odb PARASITICS=$$dir/parasitics REPORT=$(ECO_LAYOUT_DIR)/reports/eco_paths_$$side.txt \
	    $(call route,scripts/eco_paths.tcl,$(ECO_LAYOUT_DIR)/logs/eco_paths_$$side.log) || status=1; \
	  grep -h '^eco paths:' $(ECO_LAYOUT_DIR)/logs/eco_paths_$$side.log || status=2; \
	done; \
	paste -d ' ' $(ECO_LAYOUT_DIR)/reports/eco_paths_base.txt $(ECO_LAYOUT_DIR)/reports/eco_paths_eco.txt; \
	exit $$status

# OWN TESTS ON THE ECO LAYOUT
# The chains are the base's, since the change moves no scan pin.
eco-scan-shift: $(ECO_LAYOUT_DIR)/final.v
	SIMULATE='$(simulate)' tclsh tests/scan_shift/run.tcl $< $(LAYOUT_DIR)/reports/scan_chains.txt $(TEST_DIR)/eco_scan_shift

eco-bist: $(ECO_LAYOUT_DIR)/final.v
	SIMULATE='$(simulate)' tclsh tests/bist_netlist/run.tcl $< $(TEST_DIR)/eco_bist

eco-four-state: $(ECO_SRC_DIR)/design.json
	SIMULATE='$(simulate)' tclsh tests/four_state/run.tcl $< $(TEST_DIR)/eco_four_state \
	  $(ECO_SRC_DIR)/tests/four_state/four_state_tb.sv

# The base's layout checks, each run on the ECO folder by a sub-make that takes the finished files
# as they are, so that it never starts a flow stage there.
ECO_CHECKS := hold-buffer-area tm2-spacing ir-drop sram-slack

eco-layout-checks: $(ECO_LAYOUT_DIR)/final.gds
	@status=0; \
	for target in $(ECO_CHECKS); do \
	  $(MAKE) --no-print-directory LAYOUT_DIR=$(ECO_LAYOUT_DIR) -o $(ECO_LAYOUT_DIR)/final.odb \
	    -o $(ECO_LAYOUT_DIR)/final.gds $$target || { status=1; echo "eco-layout-checks: $$target failed"; }; \
	done; \
	exit $$status

eco-tests:
	@status=0; \
	for target in eco-compare eco-scan-shift eco-bist eco-four-state eco-layout-checks; do \
	  $(MAKE) --no-print-directory $$target || { status=1; echo "eco-tests: $$target failed"; }; \
	done; \
	exit $$status

# EQUIVALENCE
# The ECO's final netlist against the patched RTL, with the patched synthesis as hints, held out of
# scan and test mode as the placed netlist is. The base's variables are set to the patched design
# for the expansion of the run alone.
base_synth_rtl := $(SYNTH_RTL)
base_netlist := $(NETLIST)
base_synth_dir := $(SYNTH_DIR)
SYNTH_RTL := $(ECO_RTL)
NETLIST := $(ECO_NETLIST)
SYNTH_DIR := $(patsubst %/,%,$(dir $(ECO_NETLIST)))
$(eval $(call equivalence_run,eco_final,$(ECO_LAYOUT_DIR)/final.v,scan_en:0 test_mode:0,))
SYNTH_RTL := $(base_synth_rtl)
NETLIST := $(base_netlist)
SYNTH_DIR := $(base_synth_dir)

eco-equivalence: $(EQUIVALENCE_DIR)/eco_final/proved

endif
