# RELEASE TABLE
# Release 1.3 against the release 1.2 base, from whole runs of make signoff and the own checks'
# logs. RELEASE_BEFORE gives the earlier run as its report.json, its layout folder and a name for
# the run, joined by commas.
.PHONY: release-table

RELEASE_BEFORE ?=
RELEASE_RUN ?= make signoff on $(LAYOUT_COMMIT)

release-table:
	@test -n '$(RELEASE_BEFORE)' || { echo "release-table: RELEASE_BEFORE names no earlier run"; exit 1; }
	$${PYTHON_EXE:-python3} scripts/release_table.py --column '1.2 base=$(RELEASE_BEFORE)' \
	  --column '1.3=$(SIGNOFF_DIR)/$(TOP)/report.json,$(LAYOUT_DIR),$(RELEASE_RUN)' \
	  --output runs/release_1_3_table.rst
