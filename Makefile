TOP := hcs_chip
THREADS := 4

FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
# The stage scripts read both from the environment.
export FLOW_HOME PDK_ROOT

include tools/tools.mk

.DELETE_ON_ERROR:
.PHONY: all synth synth-widths floorplan place cts route finish ci ci-flow equivalence \
  equivalence-synth equivalence-place bench early signoff layout-checks hold-buffer-area tm2-spacing \
  ir-drop tool-versions clean FORCE

all: finish

# KIT
KIT_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM := RM_IHPSG13_2P_512x32_c2_bm_bist

# The first Liberty file sets the units, so the macros come last.
PAD_LIBERTY_SLOW := $(KIT_DIR)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
LIBERTY_SLOW := $(KIT_DIR)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(PAD_LIBERTY_SLOW) \
  $(KIT_DIR)/sg13g2_sram/lib/$(SRAM)_slow_1p08V_125C.lib
LIBERTY_FAST := $(KIT_DIR)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(KIT_DIR)/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
  $(KIT_DIR)/sg13g2_sram/lib/$(SRAM)_fast_1p32V_m55C.lib
LEF_FILES := $(KIT_DIR)/sg13g2_stdcell/lef/sg13g2_tech.lef $(KIT_DIR)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
  $(KIT_DIR)/sg13g2_io/lef/sg13g2_io.lef $(KIT_DIR)/sg13g2_sram/lef/$(SRAM).lef

# Synthesis takes its wires from the flow's technology LEF, in place of a wire load model.
TECH_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
# The flow platform's correlation of signal wires with the extractor, read by the layout stages.
WIRE_RC_FILE := $(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# Pads come from the RTL alone, and scan flops and lockup latches are added in the layout. The
# clock gates are placed in the RTL too, and logic must not use the others.
DONT_USE := sg13g2_IOPad* sg13g2_sdf* sg13g2_dlh* sg13g2_dll* sg13g2_lgcp_1 sg13g2_slgcp_1 \
  sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlygate* sg13g2_ebufn* sg13g2_einvn* sg13g2_antennanp \
  sg13g2_fill* sg13g2_decap*

CLOCK_PORTS := clk_core clk_link spi_sclk

# DESIGN
RTL := $(sort $(wildcard rtl/*.sv))
SDC_FUNC := constraints/func.sdc
SDC_FILES := $(wildcard constraints/*.sdc)
SIGNOFF_CONFIG := signoff/$(TOP).toml

# SORT_WIDTH, where given, replaces the default of the hcs_core parameter in a generated copy of
# its source, and synthesis then writes to a folder of that width.
SORT_WIDTH ?=
ifeq ($(SORT_WIDTH),)
SYNTH_DIR := build/synth
SYNTH_RTL := $(RTL)
else
SYNTH_DIR := build/synth/width_$(SORT_WIDTH)
SYNTH_RTL := $(patsubst %/hcs_core.sv,$(SYNTH_DIR)/rtl/hcs_core.sv,$(RTL))
endif

NETLIST := $(SYNTH_DIR)/$(TOP).v
LAYOUT_DIR := build/layout
EQUIVALENCE_DIR := build/equivalence
SIGNOFF_DIR := build/signoff

# SYNTHESIS
synth: $(NETLIST)

$(SYNTH_DIR)/rtl/hcs_core.sv: $(filter %/hcs_core.sv,$(RTL)) FORCE
	@mkdir -p $(@D)
	@test "$$(grep -cE '^\s*parameter\s+int\s+SORT_WIDTH\s*=\s*[0-9]+' $<)" -eq 1 \
	  || { echo "$<: no single default of SORT_WIDTH"; exit 1; }
	@sed -E 's/^(\s*parameter\s+int\s+SORT_WIDTH\s*=\s*)[0-9]+/\1$(SORT_WIDTH)/' $< > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(SYNTH_DIR)/inputs.sha: $(SYNTH_RTL) $(SDC_FILES) FORCE
	@scripts/stamp.sh $@ "$(tool_versions) $(DONT_USE)" $(SYNTH_RTL) $(SDC_FILES) $(LIBERTY_SLOW) $(TECH_LEF) \
	  tools/synth.tcl

$(NETLIST): $(SYNTH_DIR)/inputs.sha
	rm -rf $(SYNTH_DIR)/stages $(SYNTH_DIR)/reports
	mkdir -p $(SYNTH_DIR)/stages $(SYNTH_DIR)/reports
	@start=$$(date +%s.%N); \
	$(call synthesize,$(SYNTH_RTL),$(SDC_FUNC),$@,$(SYNTH_DIR)/stages,$(SYNTH_DIR)/reports) \
	  > $(SYNTH_DIR)/synth.log 2>&1 || { tail -n 30 $(SYNTH_DIR)/synth.log; exit 1; }; \
	awk -v start=$$start -v end=$$(date +%s.%N) 'BEGIN {printf "wall_seconds %.1f\n", end - start}' \
	  > $(SYNTH_DIR)/reports/run_time.txt
	@cat $(SYNTH_DIR)/reports/cell_count.txt $(SYNTH_DIR)/reports/run_time.txt

# The width nearest 32,000 cells is the one to keep as the RTL's default.
synth-widths:
	for width in 4 8 16; do $(MAKE) --no-print-directory synth SORT_WIDTH=$$width || exit 1; done
	@for width in 4 8 16; do \
	  printf '%s %s %s %s %s %s\n' $$width $$(awk '$$1 == "standard_cells" || $$1 == "buffers" || \
	    $$1 == "standard_cells_without_buffers" || $$1 == "standard_cell_area_um2" {print $$2}' \
	    build/synth/width_$$width/reports/cell_count.txt) \
	    $$(awk '{print $$2}' build/synth/width_$$width/reports/run_time.txt); \
	done | awk 'BEGIN {print "sort_width cells buffers cells_without_buffers area_um2 wall_seconds distance_to_32000"} \
	  {d = $$2 - 32000; print $$0, (d < 0 ? -d : d)}' > build/synth/widths.txt
	@cat build/synth/widths.txt

# LAYOUT
# The stage scripts take their inputs, outputs and thread count from the environment.
STAGE_ENVIRONMENT = WIRE_RC_FILE='$(WIRE_RC_FILE)' DESIGN='$(TOP)' NETLIST='$(NETLIST)' SDC_FILE='$(SDC_FUNC)' LAYOUT_DIR='$(LAYOUT_DIR)' \
  REPORTS_DIR='$(LAYOUT_DIR)/reports'

floorplan: $(LAYOUT_DIR)/1_floorplan.odb
place: $(LAYOUT_DIR)/2_place.odb
cts: $(LAYOUT_DIR)/3_cts.odb
route: $(LAYOUT_DIR)/4_route.odb
finish: $(LAYOUT_DIR)/final.gds

# A stage hashes its own script and every flow script that it names, so that a change reruns the
# flow from the first stage that reads it.
# $(call layout_stage,stage,output name,input name)
define layout_stage
$(LAYOUT_DIR)/$(1).sha: $(if $(3),$(LAYOUT_DIR)/$(3).odb,$(NETLIST)) $(SDC_FILES) FORCE
	@scripts/stamp.sh $$@ "$$(tool_versions)" $(if $(3),$(LAYOUT_DIR)/$(3).odb,$(NETLIST)) $(SDC_FILES) \
	  $$$$(scripts/sourced.sh flow/$(1).tcl) $$(LEF_FILES) $$(LIBERTY_SLOW) $$(LIBERTY_FAST) $$(WIRE_RC_FILE)

$(LAYOUT_DIR)/$(2).odb: $(LAYOUT_DIR)/$(1).sha
	@mkdir -p $(LAYOUT_DIR)/reports $(LAYOUT_DIR)/logs
	$$(STAGE_ENVIRONMENT) INPUT_DB='$(if $(3),$(LAYOUT_DIR)/$(3).odb)' OUTPUT_DB='$$@' \
	  OUTPUT_DEF='$(LAYOUT_DIR)/$(2).def' $(if $(filter final,$(2)),OUTPUT_GDS='$(LAYOUT_DIR)/$(2).gds') \
	  $$(call route,flow/$(1).tcl,$(LAYOUT_DIR)/logs/$(1).log) || { tail -n 40 $(LAYOUT_DIR)/logs/$(1).log; exit 1; }
	@test -s $$@ && test -s $(LAYOUT_DIR)/$(2).def || { echo "$(1): no database or DEF written"; rm -f $$@; exit 1; }
endef

$(eval $(call layout_stage,floorplan,1_floorplan,))
$(eval $(call layout_stage,place,2_place,1_floorplan))
$(eval $(call layout_stage,cts,3_cts,2_place))
$(eval $(call layout_stage,route,4_route,3_cts))
$(eval $(call layout_stage,finish,final,4_route))

$(LAYOUT_DIR)/final.gds: $(LAYOUT_DIR)/final.odb
	@test -s $@ || { echo "finish: no GDS written"; exit 1; }

# EQUIVALENCE
# Each run proves a netlist against a reference written from the RTL, with the stages of
# synthesis as hints, in a folder of its own that holds its inputs one level down.
equivalence: equivalence-synth equivalence-place

# $(call equivalence_run,name,netlist,held inputs as name:value,output ports left out)
define equivalence_run
$(EQUIVALENCE_DIR)/$(1)/inputs.sha: $(2) $(SYNTH_RTL) $(NETLIST) FORCE
	@scripts/stamp.sh $$@ "$$(tool_versions) $(3) $(4) $$(EQUIVALENCE_WALL_S)" $(2) $(SYNTH_RTL) $(NETLIST) \
	  $$(LIBERTY_SLOW) $$(EQUIVALENCE_FILES) scripts/remove_port.tcl

$(EQUIVALENCE_DIR)/$(1)/proved: $(EQUIVALENCE_DIR)/$(1)/inputs.sha
	rm -rf $(EQUIVALENCE_DIR)/$(1)/in $$@
	mkdir -p $(EQUIVALENCE_DIR)/$(1)/in
	$$(call equivalence_reference,$(SYNTH_RTL),$(EQUIVALENCE_DIR)/$(1)/in/reference.v,$(4)) \
	  > $(EQUIVALENCE_DIR)/$(1)/reference.log 2>&1 || { cat $(EQUIVALENCE_DIR)/$(1)/reference.log; exit 1; }
	cp $(2) $(EQUIVALENCE_DIR)/$(1)/in/netlist.v
	$(foreach port,$(4),tclsh scripts/remove_port.tcl $(EQUIVALENCE_DIR)/$(1)/in/netlist.v \
	  $(EQUIVALENCE_DIR)/$(1)/in/netlist.v $(port) &&) true
	cp -R $(SYNTH_DIR)/stages $(EQUIVALENCE_DIR)/$(1)/in/stages
	@$$(call equivalence_job,$(EQUIVALENCE_DIR)/$(1)/job.yaml,netlist.v,stages,$(3))
	$$(call equivalence_check,$(EQUIVALENCE_DIR)/$(1)) || { status=$$$$?; \
	  tail -n 20 $(EQUIVALENCE_DIR)/$(1)/check.log; echo "equivalence $(1): exit $$$$status"; exit 1; }
	$$(call equivalence_verdict,$(EQUIVALENCE_DIR)/$(1)) > $$@
	@cat $$@
endef

# The placed netlist is proved twice: in functional use with every port, and in test mode
# without the outputs that carry the chains.
$(eval $(call equivalence_run,synth,$(NETLIST),,))
$(eval $(call equivalence_run,place,$(LAYOUT_DIR)/2_place.v,scan_en:0 test_mode:0,))
$(eval $(call equivalence_run,place_test_mode,$(LAYOUT_DIR)/2_place.v,scan_en:0,out_data))

equivalence-synth: $(EQUIVALENCE_DIR)/synth/proved
equivalence-place: $(EQUIVALENCE_DIR)/place/proved $(EQUIVALENCE_DIR)/place_test_mode/proved

$(LAYOUT_DIR)/2_place.v: $(LAYOUT_DIR)/2_place.odb scripts/write_netlist.tcl
	DATABASE='$<' NETLIST_OUT='$@' $(call route,scripts/write_netlist.tcl,$(LAYOUT_DIR)/logs/place_netlist.log) \
	  || { tail -n 20 $(LAYOUT_DIR)/logs/place_netlist.log; exit 1; }

$(LAYOUT_DIR)/final.v: $(LAYOUT_DIR)/final.odb scripts/write_netlist.tcl
	DATABASE='$<' NETLIST_OUT='$@' $(call route,scripts/write_netlist.tcl,$(LAYOUT_DIR)/logs/final_netlist.log) \
	  || { tail -n 20 $(LAYOUT_DIR)/logs/final_netlist.log; exit 1; }

# LAYOUT CHECKS
# Targets that the sign-off command does not measure: the hold cells' share of the cell area on the
# routed layout, and the TopMetal2 spacing of the GDS. The drop estimate stands in while the
# sign-off drop check has no workload to run.
layout-checks: hold-buffer-area tm2-spacing ir-drop

hold-buffer-area: $(LAYOUT_DIR)/final.odb
	@CHECK_DEF='$(LAYOUT_DIR)/final.def' $(call route,scripts/hold_buffer_area.tcl,$(LAYOUT_DIR)/logs/hold_buffer_area.log); \
	  status=$$?; grep -h '^hold buffer area:' $(LAYOUT_DIR)/logs/hold_buffer_area.log || status=2; exit $$status

tm2-spacing: $(LAYOUT_DIR)/final.gds
	$${PYTHON_EXE:-python3} scripts/tm2_spacing.py $< $(TOP)

ir-drop: $(LAYOUT_DIR)/final.odb
	@CHECK_DEF='$(LAYOUT_DIR)/final.def' IR_DIR='$(LAYOUT_DIR)/ir' $(call route,scripts/ir_drop.tcl,$(LAYOUT_DIR)/logs/ir_drop.log); \
	  status=$$?; grep -h '^ir drop:' $(LAYOUT_DIR)/logs/ir_drop.log || status=2; exit $$status

# GRID TRIAL
# The static drop estimate on the finished layout with its supply grid drawn again from other
# TopMetal1 settings (TRIAL_PITCH, TRIAL_WIDTH, TRIAL_COLUMNS; see scripts/grid_trial.tcl). It
# judges a grid before a rebuild and is no check of the layout.
.PHONY: grid-trial
TRIAL_DIR := $(LAYOUT_DIR)/grid_trial

grid-trial: $(LAYOUT_DIR)/final.odb
	@mkdir -p $(TRIAL_DIR)
	@CHECK_DEF='$(LAYOUT_DIR)/final.def' TRIAL_DEF='$(TRIAL_DIR)/grid.def' TRIAL_PITCH='$(TRIAL_PITCH)' \
	  TRIAL_WIDTH='$(TRIAL_WIDTH)' TRIAL_COLUMNS='$(TRIAL_COLUMNS)' \
	  $(call route,scripts/grid_trial.tcl,$(TRIAL_DIR)/grid.log) || { tail -n 20 $(TRIAL_DIR)/grid.log; exit 2; }
	@grep -h '^grid trial:' $(TRIAL_DIR)/grid.log
	@CHECK_DEF='$(TRIAL_DIR)/grid.def' IR_DIR='$(TRIAL_DIR)/ir' $(call route,scripts/ir_drop.tcl,$(TRIAL_DIR)/ir_drop.log); \
	  status=$$?; grep -h '^ir drop:' $(TRIAL_DIR)/ir_drop.log || status=2; exit $$status

# SRAM PATHS
# Every SRAM input and read-data path in func keeps the specification's 420 ps of setup slack at
# the slow corner, timed with the finish stage's extracted parasitics.
.PHONY: sram-slack

sram-slack: $(LAYOUT_DIR)/final.odb
	DEF='$(LAYOUT_DIR)/final.def' SPEF='$(LAYOUT_DIR)/parasitics/final_slow.spef' LEF_FILES='$(LEF_FILES)' \
	  LIBERTY_SLOW='$(LIBERTY_SLOW)' REPORT='$(LAYOUT_DIR)/reports/sram_slack.txt' \
	  $(call route,scripts/sram_slack.tcl,$(LAYOUT_DIR)/logs/sram_slack.log); \
	  status=$$?; grep -h '^sram_slack:' $(LAYOUT_DIR)/logs/sram_slack.log || status=2; exit $$status

# SCAN ENABLE
# scan_en falls between the last shift edge and the capture edge, and must reach every scan enable,
# clock gate test enable and functional memory enable within that scan period, at the slow corner
# with the finished layout's extracted parasitics.
.PHONY: scan-enable-timing

scan-enable-timing: $(LAYOUT_DIR)/final.odb
	DEF='$(LAYOUT_DIR)/final.def' SPEF='$(LAYOUT_DIR)/parasitics/final_slow.spef' LEF_FILES='$(LEF_FILES)' \
	  LIBERTY_SLOW='$(LIBERTY_SLOW)' REPORT='$(LAYOUT_DIR)/reports/scan_enable_timing.txt' \
	  $(call route,scripts/scan_enable_timing.tcl,$(LAYOUT_DIR)/logs/scan_enable_timing.log); \
	  status=$$?; grep -h '^scan enable:' $(LAYOUT_DIR)/logs/scan_enable_timing.log || status=2; exit $$status

# OWN TESTS
# Checks that the sign-off command does not make: the placed floorplan against its targets, scan
# shift through every chain, a four-state run of the RTL, and the memory BIST on a netlist.
TEST_DIR := build/tests

.PHONY: floorplan-check scan-shift scan-shift-final four-state bist-netlist bist-final scan-hold

floorplan-check: $(LAYOUT_DIR)/2_place.odb
	@mkdir -p $(LAYOUT_DIR)/logs
	@CHECK_DEF='$(LAYOUT_DIR)/2_place.def' $(call route,scripts/floorplan_check.tcl,$(LAYOUT_DIR)/logs/floorplan_check.log); \
	  status=$$?; grep -hE '^(PASS|FAIL)' $(LAYOUT_DIR)/logs/floorplan_check.log || status=2; exit $$status

scan-shift: $(LAYOUT_DIR)/2_place.v
	SIMULATE='$(simulate)' tclsh tests/scan_shift/run.tcl $< $(LAYOUT_DIR)/reports/scan_chains.txt $(TEST_DIR)/scan_shift

scan-shift-final: $(LAYOUT_DIR)/final.v
	SIMULATE='$(simulate)' tclsh tests/scan_shift/run.tcl $< $(LAYOUT_DIR)/reports/scan_chains.txt $(TEST_DIR)/scan_shift_final

four-state:
	SIMULATE='$(simulate)' tclsh tests/four_state/run.tcl design.json $(TEST_DIR)/four_state

bist-netlist: $(NETLIST)
	SIMULATE='$(simulate)' tclsh tests/bist_netlist/run.tcl $< $(TEST_DIR)/bist_netlist

bist-final: $(LAYOUT_DIR)/final.v
	SIMULATE='$(simulate)' tclsh tests/bist_netlist/run.tcl $< $(TEST_DIR)/bist_final

scan-hold: $(LAYOUT_DIR)/3_cts.odb
	@DATABASE='$<' REPORTS_DIR='$(LAYOUT_DIR)/reports' $(call route,scripts/scan_hold.tcl,$(LAYOUT_DIR)/logs/scan_hold.log); \
	  status=$$?; grep -h '^scan hold:' $(LAYOUT_DIR)/logs/scan_hold.log || status=2; exit $$status

# The protocol models run outside CI, since they take several minutes.
include model/model.mk

# Hand-off views, reports and records, one include a subject
include $(sort $(wildcard mk/*.mk))

# SIGN-OFF
bench:
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only lock,design,bench --out $(SIGNOFF_DIR)/bench

early: $(LAYOUT_DIR)/2_place.odb
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --early $(LAYOUT_DIR)/2_place.def --out $(SIGNOFF_DIR)/early

# The whole run on the layout, followed by the checks that it does not make, on the chip as built:
# scan shift and BIST run on the final netlist, after the tree, hold cells, repair and the finish
# stage's repair, and the clock tree report holds the core clock to its skew budget. The scan
# patterns and their fault grade are made on the final netlist, and some of them are applied to it
# and to the RTL. The hand-off
# views, the timing reports per mode and the pad map come from the same layout, the finish stage's
# slack is set beside sign-off's, and the run's power is split by unit. Each runs even when an
# earlier one fails. An own check whose target is listed as open in tb/pending (own:TARGET) is
# printed as open and does not fail the run, as sign-off treats its own open items.
# SIGNOFF_FLAGS takes --record or --release.
SIGNOFF_OWN_TARGETS := scan-shift-final four-state bist-final floorplan-check sram-slack layout-checks \
  clock-tree-report finish-vs-signoff scan-enable-timing shift-power scan-grade \
  scan-capture-final scan-broken capture-power scan-capture-rtl
HANDOFF_TARGETS := handoff timing-reports timing-excerpt pad-map power-units liberty-top
SIGNOFF_FLAGS ?=

signoff: all
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)/$(TOP) || status=1; \
	for target in $(SIGNOFF_OWN_TARGETS) $(HANDOFF_TARGETS); do \
	  if $(MAKE) --no-print-directory $$target; then continue; fi; \
	  if grep -q "^own:$$target " tb/pending 2>/dev/null; then \
	    echo "signoff: $$target failed, open in tb/pending: $$(grep "^own:$$target " tb/pending)"; \
	  else \
	    status=1; echo "signoff: $$target failed"; \
	  fi; \
	done; \
	exit $$status

# CI
ci-flow: place

# Each CI step runs even when an earlier one fails, and the last line counts them.
CI_TARGETS := ci-flow equivalence bench early floorplan-check scan-shift scan-capture scan-capture-rtl-ci \
  four-state bist-netlist

ci:
	@passed=0; failed=0; \
	for target in $(CI_TARGETS); do \
	  if $(MAKE) --no-print-directory $$target; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "ci: $$target failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

tool-versions:
	@$(SYNTHESIS) --version; $(ROUTER) --version; $(SIMULATOR) --version; $(EQUIVALENCE) --version

clean:
	rm -rf build/synth $(LAYOUT_DIR) $(EQUIVALENCE_DIR) $(SIGNOFF_DIR) $(HANDOFF_DIR)

# LAYOUT PICTURE
# The viewer draws offscreen. The committed picture in runs/ is this target's output on the
# finished layout.
.PHONY: picture

picture: $(LAYOUT_DIR)/final.odb scripts/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF='$(LAYOUT_DIR)/final.def' PICTURE_PNG='$(LAYOUT_DIR)/layout.png' \
	  PICTURE_WIRES=1 openroad -exit -no_splash scripts/layout_picture.tcl > $(LAYOUT_DIR)/logs/picture.log 2>&1 \
	  || { tail -n 20 $(LAYOUT_DIR)/logs/picture.log; exit 1; }
	cp $(LAYOUT_DIR)/layout.png runs/layout.png
