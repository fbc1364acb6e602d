# EXTRA DRC RULES
# The sign-off configuration leaves the kit's extra rules out of every run, since they take hours on
# one core at this size. This run judges a finished layout once with them, from a copy of the
# configuration that leaves them at their default. It is no release run. Two of the extra-rule
# parts run flat on one core each and had not finished after 2 h 41 min on the 1.3 layout, nor after
# 1 h 58 min on the 1.4 layout, so the copy multiplies every tool's time-out by six (patience), which
# gives each part at least nine hours.
.PHONY: extra-drc

EXTRA_DRC_CONFIG := $(SIGNOFF_DIR)/$(TOP)-extra-drc.toml

extra-drc: $(LAYOUT_DIR)/final.gds
	@mkdir -p $(SIGNOFF_DIR)
	sed -e '/^extra_rules = false$$/d' -e '1i name = "$(TOP)-extra-drc"' -e '1i patience = 6' $(SIGNOFF_CONFIG) > $(EXTRA_DRC_CONFIG)
	@! grep -q '^extra_rules' $(EXTRA_DRC_CONFIG) || { echo "extra-drc: the copy still sets extra_rules"; exit 1; }
	signoff run $(EXTRA_DRC_CONFIG) -D layout=$(LAYOUT_DIR) -j $(THREADS) --only drc --out $(SIGNOFF_DIR)/extra_drc
