# RELEASE TABLE
# Release 1.3 against the release 1.2 base. A column is a run's report.json, its layout folder, its
# per-unit power table, its clock tree report at the slow corner and a name for the run, joined by
# commas, and RELEASE_BEFORE gives these for the earlier run.
.PHONY: release-table

RELEASE_BEFORE ?=
RELEASE_RUN ?= make signoff on $(LAYOUT_COMMIT)
RELEASE_UNITS ?= $(POWER_UNITS_TABLE)
RELEASE_CLOCK_TREE ?= $(CLOCK_TREE_DIR)/reports/clock_tree_slow.txt
RELEASE_TABLE ?= runs/release_1_3_table.rst

# Plan estimates
RELEASE_ESTIMATES ?= \
  --estimate 'Core power, total less pads (mW)=about 25 (24 mW less)' \
  --estimate 'Power and area, clock tree (mW / um2)=-3.3 mW in the leaves' \
  --estimate 'Power and area, u_out_framer (mW / um2)=-0.2 mW / 0 um2, word FIFO aside' \
  --estimate 'Power and area, u_csr (mW / um2)=-4.8 mW / -8,700 um2 in synthesis' \
  --estimate 'Power and area, u_sorted_fifo (mW / um2)=-7.2 mW / -35,000 um2 in synthesis, with the word FIFO and event queue' \
  --estimate 'Power and area, u_run_former (mW / um2)=-1.2 mW / small' \
  --estimate 'Power and area, u_merge_engine (mW / um2)=-2.0 mW / small' \
  --estimate 'Power and area, u_hit_router (mW / um2)=-1.0 mW / -2,400 um2 in synthesis' \
  --estimate 'Power and area, gen_link[*] (mW / um2)=-2.7 mW / -37,900 um2 in synthesis' \
  --estimate 'Power and area, gen_bank[*] (mW / um2)=-2.9 mW / small, with the sort buffers' \
  --estimate 'Cell area (um2)=about 1,235,000 before tie sharing' \
  --estimate 'Flip-flops behind a gate, share of all (%)=6,400 more flops behind a gate' \
  --estimate 'Clock gates, gated branches / per-unit table=536 (244 new)' \
  --estimate 'Die area (um2) and side (um)=8,964,036 / 2,994.00' \
  --estimate 'Core area (um2) and side (um)=5,143,824 / 2,268.00' \
  --estimate 'Utilization (%)=53.3'

release-table:
	@test -n '$(RELEASE_BEFORE)' || { echo "release-table: RELEASE_BEFORE names no earlier run"; exit 1; }
	$${PYTHON_EXE:-python3} scripts/release_table.py --column '1.2 base=$(RELEASE_BEFORE)' \
	  --column '1.3=$(SIGNOFF_DIR)/$(TOP)/report.json,$(LAYOUT_DIR),$(RELEASE_UNITS),$(RELEASE_CLOCK_TREE),$(RELEASE_RUN)' \
	  $(RELEASE_ESTIMATES) --output $(RELEASE_TABLE)
