# ECO OF RELEASE 1.2
# The functional change of 1.2 lives in eco/ as patches. rtl/, tb/ and design.json are copied into
# ECO_SRC_DIR, patched there, and its design.json names the patched copies.
.PHONY: eco-src eco-synth eco-bench ci-eco

ECO_SRC_DIR := build/eco/src
ECO_SYNTH_DIR := build/eco/synth
ECO_NETLIST := $(ECO_SYNTH_DIR)/$(TOP).v
ECO_LAYOUT_DIR := build/eco/layout
ECO_CONFIG := signoff/$(TOP)_eco.toml
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_RTL := $(patsubst rtl/%,$(ECO_SRC_DIR)/rtl/%,$(RTL))

# PATCHED SOURCES
eco-src: $(ECO_SRC_DIR)/design.json

$(ECO_SRC_DIR)/inputs.sha: FORCE
	@scripts/stamp.sh $@ "$(ECO_PATCHES)" design.json $(sort $(wildcard rtl/* tb/* tests/four_state/*)) $(ECO_PATCHES)

ECO_PATHS := .files |= map($$dir + .) | .bench.files |= map($$dir + .) | .model = $$dir + .model

# Every run starts from a fresh copy, so that no hunk meets a file it has already patched. Fuzz is
# off, so a hunk whose context has moved fails instead of landing elsewhere.
$(ECO_SRC_DIR)/design.json: $(ECO_SRC_DIR)/inputs.sha
	rm -rf $(ECO_SRC_DIR)/rtl $(ECO_SRC_DIR)/tb $(ECO_SRC_DIR)/tests $@
	mkdir -p $(ECO_SRC_DIR)/tests
	cp -R rtl tb design.json $(ECO_SRC_DIR)/
	cp -R tests/four_state $(ECO_SRC_DIR)/tests/
	@for patch in $(ECO_PATCHES); do \
	  echo "patch -p1 < $$patch"; \
	  patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(ECO_SRC_DIR) -i $(CURDIR)/$$patch \
	    || { echo "eco: $$patch does not apply"; exit 1; }; \
	done
	jq --arg dir '$(ECO_SRC_DIR)/' '$(ECO_PATHS)' $@ > $@.new
	mv $@.new $@

$(ECO_RTL): $(ECO_SRC_DIR)/design.json
	@test -s $@ || { echo "eco: $@ missing from the patched copy"; exit 1; }

# SYNTHESIS
# The same settings as the base netlist, on the patched RTL. The netlist is the reference that the
# ECO layout is proved against.
eco-synth: $(ECO_NETLIST)

$(ECO_SYNTH_DIR)/inputs.sha: $(ECO_RTL) $(SDC_FILES) FORCE
	@scripts/stamp.sh $@ "$(tool_versions) $(DONT_USE)" $(ECO_RTL) $(SDC_FILES) $(LIBERTY_SLOW) $(TECH_LEF) \
	  tools/synth.tcl

$(ECO_NETLIST): $(ECO_SYNTH_DIR)/inputs.sha
	rm -rf $(ECO_SYNTH_DIR)/stages $(ECO_SYNTH_DIR)/reports
	mkdir -p $(ECO_SYNTH_DIR)/stages $(ECO_SYNTH_DIR)/reports
	@$(call synthesize,$(ECO_RTL),$(SDC_FUNC),$@,$(ECO_SYNTH_DIR)/stages,$(ECO_SYNTH_DIR)/reports) \
	  > $(ECO_SYNTH_DIR)/synth.log 2>&1 || { tail -n 30 $(ECO_SYNTH_DIR)/synth.log; exit 1; }
	@cat $(ECO_SYNTH_DIR)/reports/cell_count.txt

# BENCH
# Lock, design and bench of the ECO configuration. It needs no layout, so CI runs it as ci-eco.
eco-bench: $(ECO_SRC_DIR)/design.json
	signoff run $(ECO_CONFIG) -j $(THREADS) --only lock,design,bench --out $(SIGNOFF_DIR)/eco_bench

ci-eco: eco-bench
