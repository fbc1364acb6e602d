# HAND-OFF VIEWS
.PHONY: handoff handoff-antenna timing-reports timing-excerpt pad-map liberty-top

HANDOFF_DIR := build/handoff
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func shift bist capture

LIBERTY_TYP ?= $(KIT_DIR)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(KIT_DIR)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
  $(KIT_DIR)/sg13g2_sram/lib/$(SRAM)_typ_1p20V_25C.lib
HANDOFF_LIBERTY_slow = $(LIBERTY_SLOW)
HANDOFF_LIBERTY_typ = $(LIBERTY_TYP)
HANDOFF_LIBERTY_fast = $(LIBERTY_FAST)

# The finish stage extracts once, as sign-off does, and writes the nominal SPEF, which serves the
# typical corner, and copies with the capacitance 12% up for slow and 12% down for fast.
HANDOFF_SPEF_slow = $(LAYOUT_DIR)/parasitics/final_slow.spef
HANDOFF_SPEF_typ = $(LAYOUT_DIR)/parasitics/final.spef
HANDOFF_SPEF_fast = $(LAYOUT_DIR)/parasitics/final_fast.spef

# The commit that the layout was built from, named in the generated documents.
LAYOUT_COMMIT ?= $(shell git log -1 --format=%h)

HANDOFF_VIEWS = $(HANDOFF_DIR)/gds/$(TOP).gds $(HANDOFF_DIR)/lef/$(TOP).lef \
  $(HANDOFF_DIR)/netlist/$(TOP)_lvs.v $(HANDOFF_DIR)/netlist/$(TOP).v \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/liberty/$(TOP)_$(corner).lib $(HANDOFF_DIR)/spef/$(TOP)_$(corner).spef) \
  $(HANDOFF_DIR)/liberty/README.txt $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/sdc/$(mode).sdc)

handoff: $(HANDOFF_DIR)/views.txt

$(HANDOFF_DIR)/views.txt: $(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/final.gds $(SDC_FILES) scripts/handoff_views.tcl \
    scripts/handoff_bond_pads.py scripts/handoff_antenna.tcl scripts/handoff_antenna_check.tcl \
    scripts/handoff_timing_model.tcl scripts/handoff_notes.tcl scripts/timing_corner.tcl
	rm -rf $(addprefix $(HANDOFF_DIR)/,gds lef netlist liberty spef sdc) $@
	mkdir -p $(addprefix $(HANDOFF_DIR)/,gds spef logs)
	cp $(LAYOUT_DIR)/final.gds $(HANDOFF_DIR)/gds/$(TOP).gds
	$${PYTHON_EXE:-python3} scripts/handoff_bond_pads.py $(LAYOUT_DIR)/final.gds $(HANDOFF_DIR)/bond_pads.txt
	DATABASE='$(LAYOUT_DIR)/final.odb' HANDOFF_DIR='$(HANDOFF_DIR)' LIBERTY='$(LIBERTY_SLOW)' \
	  BOND_PADS='$(HANDOFF_DIR)/bond_pads.txt' \
	  $(call route,scripts/handoff_views.tcl,$(HANDOFF_DIR)/logs/views.log) \
	  || { tail -n 20 $(HANDOFF_DIR)/logs/views.log; exit 1; }
	tclsh scripts/handoff_antenna_check.tcl $(HANDOFF_DIR)/lef/$(TOP).lef
	$(foreach corner,$(HANDOFF_CORNERS),\
	  DATABASE='$(LAYOUT_DIR)/final.odb' HANDOFF_DIR='$(HANDOFF_DIR)' CORNER=$(corner) \
	  LIBERTY='$(HANDOFF_LIBERTY_$(corner))' SPEF='$(HANDOFF_SPEF_$(corner))' \
	  $(call route,scripts/handoff_timing_model.tcl,$(HANDOFF_DIR)/logs/timing_model_$(corner).log) \
	  || { tail -n 20 $(HANDOFF_DIR)/logs/timing_model_$(corner).log; exit 1; };)
	$(foreach corner,$(HANDOFF_CORNERS),cp $(HANDOFF_SPEF_$(corner)) $(HANDOFF_DIR)/spef/$(TOP)_$(corner).spef &&) true
	STDCELL_LIBERTY='$(foreach corner,$(HANDOFF_CORNERS),$(filter $(KIT_DIR)/sg13g2_stdcell/lib/%,$(HANDOFF_LIBERTY_$(corner))))' \
	  tclsh scripts/handoff_notes.tcl $(HANDOFF_DIR)/liberty $(TOP) $(HANDOFF_CORNERS)
	@for view in $(HANDOFF_VIEWS); do \
	  test -s $$view || { echo "handoff: $$view was not written or is empty"; exit 1; }; \
	done
	@cmp -s $(LAYOUT_DIR)/final.gds $(HANDOFF_DIR)/gds/$(TOP).gds || { echo "handoff: GDS copy differs"; exit 1; }
	@printf '%12s  %s\n' bytes view > $@.new
	@for view in $(HANDOFF_VIEWS); do printf '%12s  %s\n' $$(stat -c %s $$view) $$view; done >> $@.new
	@mv $@.new $@
	@cat $@

# TIMING REPORTS
# One report a mode and corner, each in a session with only that corner's views loaded.
TIMING_REPORTS = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/timing/$(mode)_$(corner).rpt))

timing-reports: $(TIMING_REPORTS)
	@for report in $(TIMING_REPORTS); do printf '%s: %s\n' $$report "$$(sed -n '/^== Result/{n;n;p}' $$report)"; done

$(HANDOFF_DIR)/timing/%.rpt: $(LAYOUT_DIR)/final.odb $(SDC_FILES) scripts/timing_reports.tcl scripts/timing_corner.tcl
	@mkdir -p $(@D) $(HANDOFF_DIR)/logs
	MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) REPORT='$@' DATABASE='$(LAYOUT_DIR)/final.odb' \
	  LIBERTY='$(HANDOFF_LIBERTY_$(word 2,$(subst _, ,$*)))' SPEF='$(HANDOFF_SPEF_$(word 2,$(subst _, ,$*)))' \
	  $(call route,scripts/timing_reports.tcl,$(HANDOFF_DIR)/logs/timing_$*.log) \
	  || { tail -n 5 $(HANDOFF_DIR)/logs/timing_$*.log; exit 1; }

# The committed excerpt of the reports, regenerated whenever the layout changes. The script checks the
# sign-off report, which is left out of the prerequisites, and fails when it is missing or timed another DEF.
timing-excerpt: $(TIMING_REPORTS) scripts/timing_excerpt.tcl
	tclsh scripts/timing_excerpt.tcl runs/timing_reports.rst $(LAYOUT_COMMIT) '$(SIGNOFF_REPORT)' $(LAYOUT_DIR)/final.def \
	  $(TIMING_REPORTS)

# PAD MAP
pad-map: $(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/final.gds doc/plan.rst scripts/pad_map.tcl scripts/handoff_bond_pads.py
	@mkdir -p $(HANDOFF_DIR)/logs
	$${PYTHON_EXE:-python3} scripts/handoff_bond_pads.py $(LAYOUT_DIR)/final.gds $(HANDOFF_DIR)/bond_pads.txt
	@DATABASE='$(LAYOUT_DIR)/final.odb' BOND_PADS='$(HANDOFF_DIR)/bond_pads.txt' PLAN=doc/plan.rst PAD_MAP=doc/pad_map.rst LAYOUT_COMMIT='$(LAYOUT_COMMIT)' \
	  $(call route,scripts/pad_map.tcl,$(HANDOFF_DIR)/logs/pad_map.log); \
	  status=$$?; sed -n '/^pad map:/,$$p' $(HANDOFF_DIR)/logs/pad_map.log | grep -v '^\[' ; \
	  grep -h '^Error' $(HANDOFF_DIR)/logs/pad_map.log; \
	  grep -q '^pad map: .* written' $(HANDOFF_DIR)/logs/pad_map.log || status=2; exit $$status

# ANTENNA AREAS
# Checks the abstract that the views wrote, or another one given as HANDOFF_DIR.
handoff-antenna:
	tclsh scripts/handoff_antenna_check.tcl $(HANDOFF_DIR)/lef/$(TOP).lef

# LIBERTY MODEL IN A TEST TOP
# Each corner's model is timed in the test top and the layout flat, each in a session of its own, and
# every port's worst setup and hold slack compared.
LIBERTY_TOP_DIR := $(HANDOFF_DIR)/liberty_top
LIBERTY_TOP_FILES := tests/liberty_top/liberty_top.v tests/liberty_top/compare.tcl tests/liberty_top/explained.txt

liberty-top: $(HANDOFF_DIR)/views.txt $(LIBERTY_TOP_FILES) scripts/liberty_top.tcl scripts/timing_corner.tcl $(SDC_FILES)
	rm -rf $(LIBERTY_TOP_DIR)
	mkdir -p $(LIBERTY_TOP_DIR)
	$(foreach corner,$(HANDOFF_CORNERS),\
	  SIDE=flat CORNER=$(corner) DATABASE='$(LAYOUT_DIR)/final.odb' LIBERTY='$(HANDOFF_LIBERTY_$(corner))' \
	  SPEF='$(HANDOFF_SPEF_$(corner))' SLACKS='$(LIBERTY_TOP_DIR)/flat_$(corner).txt' \
	  $(call route,scripts/liberty_top.tcl,$(LIBERTY_TOP_DIR)/flat_$(corner).log) \
	  || { tail -n 20 $(LIBERTY_TOP_DIR)/flat_$(corner).log; exit 1; }; \
	  SIDE=model CORNER=$(corner) LIBERTY='$(HANDOFF_LIBERTY_$(corner))' MODEL='$(HANDOFF_DIR)/liberty/$(TOP)_$(corner).lib' \
	  TOP_VERILOG=tests/liberty_top/liberty_top.v SDC_COPY='$(LIBERTY_TOP_DIR)/sdc_$(corner)' \
	  SLACKS='$(LIBERTY_TOP_DIR)/model_$(corner).txt' sta -no_splash -exit scripts/liberty_top.tcl \
	  > $(LIBERTY_TOP_DIR)/model_$(corner).log 2>&1 || { tail -n 20 $(LIBERTY_TOP_DIR)/model_$(corner).log; exit 1; };)
	tclsh tests/liberty_top/compare.tcl $(LIBERTY_TOP_DIR)/slack_table.txt tests/liberty_top/explained.txt \
	  $(LAYOUT_COMMIT) $(LIBERTY_TOP_DIR) $(HANDOFF_CORNERS)
