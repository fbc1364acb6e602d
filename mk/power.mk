# POWER PER UNIT
# Sign-off's power on the workload, per unit of the finished layout's netlist, as a generated table.
# POWER_RUN is the folder of a sign-off run that made the power check (default: the whole run's),
# and POWER_RUN_NAME names that run in the table. The script fails unless its units add up to the
# run's total.
.PHONY: power-units

POWER_RUN ?= $(SIGNOFF_DIR)/$(TOP)
POWER_RUN_NAME ?= the sign-off run in $(POWER_RUN)
POWER_UNITS_TABLE ?= $(LAYOUT_DIR)/reports/power_units.rst

power-units: $(LAYOUT_DIR)/final.v
	$${PYTHON_EXE:-python3} scripts/power_units.py --netlist $< --instances $(POWER_RUN)/power/instances.tsv \
	  --report $(POWER_RUN)/report.json --liberty $(LIBERTY_SLOW) --run '$(POWER_RUN_NAME)' \
	  --output $(POWER_UNITS_TABLE)
