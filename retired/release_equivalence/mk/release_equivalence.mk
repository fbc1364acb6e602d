# Kept outside the build and CI. Release 1.6 changes the function (the link receiver's
# hit at a link reset and the memory BIST's first cycle), so no release equals 1.5 or 1.4 in
# functional use. At commit f236e8f, where this file is mk/release_equivalence.mk, `make
# equivalence-release` proves the 1.5 RTL equal to that of release 1.4 as described below.
#
# EQUIVALENCE WITH THE LAST RELEASE
# Release 1.5 changes only what holds the memory enables off, from test_mode to scan_en, so its RTL
# must equal that of release 1.4 wherever test_mode and scan_en are low. The 1.4 RTL is taken from
# the repository's history, and the checker takes the 1.5 RTL as its synthesized netlist, with
# synthesis's stages as hints; the netlist is proved equal to the 1.5 RTL by the synthesis run of
# the equivalence target. RELEASE_HELD may hold other levels, to show that the proof depends on them.
.PHONY: equivalence-release

RELEASE_BASE_COMMIT := 2d1cd10
RELEASE_HELD ?= scan_en:0 test_mode:0
RELEASE_BASE_DIR := $(EQUIVALENCE_DIR)/release_base

$(RELEASE_BASE_DIR)/inputs.sha: $(RTL) $(NETLIST) FORCE
	@mkdir -p $(@D)
	@git rev-parse --verify -q $(RELEASE_BASE_COMMIT)^{commit} > /dev/null \
	  || { echo "equivalence-release: commit $(RELEASE_BASE_COMMIT) is not in this repository's history"; exit 1; }
	@scripts/stamp.sh $@ "$(tool_versions) $(RELEASE_BASE_COMMIT) $(RELEASE_HELD) $(EQUIVALENCE_WALL_S)" $(RTL) \
	  $(NETLIST) $(LIBERTY_SLOW) $(EQUIVALENCE_FILES)

$(RELEASE_BASE_DIR)/proved: $(RELEASE_BASE_DIR)/inputs.sha
	rm -rf $(RELEASE_BASE_DIR)/in $(RELEASE_BASE_DIR)/rtl $@
	mkdir -p $(RELEASE_BASE_DIR)/in $(RELEASE_BASE_DIR)/rtl
	git archive $(RELEASE_BASE_COMMIT) rtl | tar -x -C $(RELEASE_BASE_DIR)/rtl
	$(call equivalence_reference,$$(ls $(RELEASE_BASE_DIR)/rtl/rtl/*.sv | LC_ALL=C sort),$(RELEASE_BASE_DIR)/in/reference.v,) \
	  > $(RELEASE_BASE_DIR)/reference.log 2>&1 || { cat $(RELEASE_BASE_DIR)/reference.log; exit 1; }
	cp $(NETLIST) $(RELEASE_BASE_DIR)/in/netlist.v
	cp -R $(SYNTH_DIR)/stages $(RELEASE_BASE_DIR)/in/stages
	@$(call equivalence_job,$(RELEASE_BASE_DIR)/job.yaml,netlist.v,stages,$(RELEASE_HELD))
	$(call equivalence_check,$(RELEASE_BASE_DIR)) || { status=$$?; \
	  tail -n 20 $(RELEASE_BASE_DIR)/check.log; echo "equivalence release: exit $$status"; exit 1; }
	$(call equivalence_verdict,$(RELEASE_BASE_DIR)) > $@
	@cat $@

equivalence-release: $(RELEASE_BASE_DIR)/proved
