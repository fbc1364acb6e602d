import argparse
import csv
import json
import os
import re
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import unit_size  # noqa: E402

# Cells that the layout adds keep a name of their own kind. Repair and hold buffers are counted
# where their output goes, as synthesis's numbered cells are, and the rest have rows of their own.
OWN_ROWS = [
    ("clock tree", re.compile(r"^(clkbuf|clkload|clk_|cts|sram_clock_delay)")),
    ("spare cells", re.compile(r"^spare")),
    ("scan lockup latches", re.compile(r"^scan_lockup")),
    ("fill, taps and diodes", re.compile(r"^(FILLER|ANTENNA|TAP|PHY|IO_FILL|fill|sram_antenna)")),
]
ATTRIBUTED = re.compile(r"^(rebuffer|hold|fanout|remap|load|max|split|buffer|sram|input|output|wire|scan_out_mux|scan_lockup_tie)")
KINDS = ["internal", "switching", "leakage", "clock", "sequential", "combinational", "macro", "pad"]


def fail(message):
    print(f"power units: FAIL, {message}")
    sys.exit(1)


def read_layout_netlist(path):
    """Instances of a netlist that the layout tool wrote, as (cell, name, {pin: [nets]})."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if len(re.findall(r"^module\s+(\w+)", text, flags=re.M)) != 1:
        fail(f"{path} does not hold one flat top")
    body = text[text.index(";", text.index("module")) + 1:]
    instances = []
    pattern = re.compile(r"^ (\w+) (\\\S+|\w+)\s+\((.*?)\);$", re.M | re.S)
    for match in pattern.finditer(body):
        cell, name = match.group(1), match.group(2).lstrip("\\")
        if cell in ("wire", "input", "output", "inout", "assign"):
            continue
        pins = {}
        for connection in re.finditer(r"\.(\w+)\(((?:[^()]|\{[^}]*\})*)\)", match.group(3)):
            pins[connection.group(1)] = unit_size.split_nets(connection.group(2))
        instances.append((cell, name, pins))
    declared = len(re.findall(r"^ (?!wire|input|output|inout|assign)\w+ (?:\\\S+|\w+)\s+\(", body, flags=re.M))
    if declared != len(instances) or not instances:
        fail(f"parsed {len(instances)} of {declared} instances in {path}")
    return instances


def read_power(path):
    """Internal, switching and leakage power in mW of every instance."""
    power = {}
    try:
        with open(path) as handle:
            rows = csv.reader(handle, delimiter="\t")
            header = next(rows)
            if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
                fail(f"{path} has the columns {header}")
            for row in rows:
                if len(row) != 6:
                    fail(f"{path}: unparsed line {row}")
                power[row[0]] = (row[1], *(1e3 * float(value) for value in row[2:6]))
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not power:
        fail(f"{path} lists no instance")
    return power


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--instances", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--run", required=True, help="the run that made the report, for the table's text")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    directions, areas = unit_size.read_liberty(arguments.liberty)
    instances = read_layout_netlist(arguments.netlist)
    power = read_power(arguments.instances)
    try:
        figures = json.load(open(arguments.report))["figures"]
    except (OSError, KeyError, ValueError) as error:
        fail(f"cannot read the figures of {arguments.report}: {error}")
    for kind in KINDS:
        if f"{kind}_power_mw" not in figures:
            fail(f"{arguments.report} has no {kind}_power_mw")

    # UNITS
    # Layout cells without a unit in their names are renamed as numbered cells for the attribution.
    own_row = {}
    renamed = []
    for index, (cell, name, pins) in enumerate(instances):
        for label, pattern in OWN_ROWS:
            if pattern.match(name):
                own_row[index] = label
                break
        if index in own_row:
            renamed.append((cell, own_row[index].replace(" ", "_").replace(",", ""), pins))
        elif ATTRIBUTED.match(name):
            renamed.append((cell, f"_{900000000 + index}_", pins))
        else:
            renamed.append((cell, name, pins))
    # Pad fillers and corners have no Liberty view and no pins.
    timed = [index for index, (cell, name, pins) in enumerate(renamed) if cell in areas]
    for index, (cell, name, pins) in enumerate(renamed):
        if cell not in areas:
            if pins or not re.match(r"sg13g2_(Filler|Corner)", cell):
                fail(f"{name}: cell {cell} is in no Liberty file")
            own_row[index] = "fill, taps and diodes"
    attributed = unit_size.attribute([renamed[index] for index in timed], directions, areas)
    units = [None] * len(renamed)
    for position, index in enumerate(timed):
        units[index] = attributed[position]

    rows = defaultdict(Counter)
    seen = set()
    for index, (cell, name, pins) in enumerate(instances):
        if index in own_row:
            label = own_row[index]
        elif unit_size.PAD_PATTERN.match(cell):
            label = "pads"
        else:
            unit = units[index]
            if isinstance(unit, frozenset):
                parents = {unit_size.parent_of(member) for member in unit}
                label = unit_size.short_name(next(iter(parents))) if len(parents) == 1 else "shared by several units"
            else:
                label = unit_size.short_name(unit_size.parent_of(unit))
        if name not in power:
            fail(f"{name} of {arguments.netlist} has no power in {arguments.instances}")
        seen.add(name)
        master, internal, switching, leakage, total = power[name]
        counter = rows[label]
        counter["cells"] += 1
        if label not in ("pads", "fill, taps and diodes") and "RM_IHPSG13" not in cell:
            counter["area"] += areas[cell]
        counter["internal"] += internal
        counter["switching"] += switching
        counter["leakage"] += leakage
        counter["total"] += total
        if unit_size.FLOP_PATTERN.match(cell):
            counter["flops"] += 1
        if unit_size.GATE_PATTERN.match(cell):
            counter["gates"] += 1
    # Physical cells (fill, taps, diodes) are in the power list but not in the netlist.
    for name, (master, internal, switching, leakage, total) in power.items():
        if name in seen:
            continue
        if not re.match(r"sg13g2_(fill|decap|antenna|Filler|Corner)", master):
            fail(f"{name} ({master}) has power but is not in {arguments.netlist}")
        counter = rows["fill, taps and diodes"]
        counter["cells"] += 1
        counter["internal"] += internal
        counter["switching"] += switching
        counter["leakage"] += leakage
        counter["total"] += total

    total_mw = sum(counter["total"] for counter in rows.values())
    if abs(total_mw - figures["power_mw"]) > 0.01 * figures["power_mw"]:
        fail(f"the instances add up to {total_mw:.3f} mW, the report gives {figures['power_mw']:.3f} mW")

    # OUTPUT
    report = ["Power per unit", "==============", ""]
    unit_size.paragraph(report, f"Generated by ``scripts/power_units.py`` (``make power-units``); do not edit. "
                        f"Power is sign-off's on the workload, from {arguments.run}, read from its "
                        f"``power/instances.tsv`` and ``report.json``. Units are found in ``{arguments.netlist}`` "
                        "as ``make unit-size`` finds them in the synthesized netlist. Repair and hold buffers count "
                        "where their outputs go, and the clock tree, spares, lockup latches and fill have rows of "
                        "their own. Area is that of the slow corner Liberty, with macros, pads, fill and diodes left out.")
    core = figures["power_mw"] - figures["pad_power_mw"]
    report += ["By kind (mW, sign-off's figures):", ""]
    unit_size.write_table(report, ["Kind", "Power (mW)"],
                          [[kind, f"{figures[kind + '_power_mw']:.3f}"] for kind in KINDS]
                          + [["total", f"{figures['power_mw']:.3f}"], ["core (total less pads)", f"{core:.3f}"]])
    report += ["", "By unit:", ""]
    header = ["Unit", "Cells", "Flip-flops", "Clock gates", "Area (um2)", "Internal (mW)", "Switching (mW)",
              "Leakage (uW)", "Total (mW)", "Share of core"]
    table = []
    for label, counter in sorted(rows.items(), key=lambda item: -item[1]["total"]):
        share = "" if label == "pads" else f"{100.0 * counter['total'] / core:.1f}%"
        table.append([label, f"{counter['cells']:,}", f"{counter['flops']:,}", f"{counter['gates']:,}",
                      f"{counter['area']:,.0f}", f"{counter['internal']:.3f}", f"{counter['switching']:.3f}",
                      f"{1e3 * counter['leakage']:.2f}", f"{counter['total']:.3f}", share])
    unit_size.write_table(report, header, table)
    report.append("")
    with open(arguments.output, "w") as output:
        output.write("\n".join(report).rstrip() + "\n")
    print(f"power units: PASS, {total_mw:.3f} mW over {len(rows)} rows against {figures['power_mw']:.3f} mW, "
          f"written to {arguments.output}")


if __name__ == "__main__":
    main()
