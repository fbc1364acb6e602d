# UNIT SIZE
# Cells, flip-flops and area per unit of the synthesized netlist, as a generated table. The script
# fails unless its totals equal the synthesis report's.
.PHONY: unit-size

unit-size: $(NETLIST)
	python3 scripts/unit_size.py --netlist $(NETLIST) --cell-count $(SYNTH_DIR)/reports/cell_count.txt \
	  --stamp $(SYNTH_DIR)/inputs.sha --liberty $(LIBERTY_SLOW) --output runs/unit_size.rst
