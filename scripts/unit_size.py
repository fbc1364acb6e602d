import argparse
import hashlib
import os
import re
import subprocess
import sys
import textwrap
from collections import Counter, defaultdict

FLOP_PATTERN = re.compile(r"^sg13g2_s?df")
PAD_PATTERN = re.compile(r"^sg13g2_IOPad")
BUFFER_PATTERN = re.compile(r"^sg13g2_buf_")
INVERTER_PATTERN = re.compile(r"^sg13g2_inv_")
GATE_PATTERN = re.compile(r"^sg13g2_s?lgcp")
CORE_PREFIX = "u_core"
PAD_UNIT = "pads"
# Units reported one level further down, where one instance holds most of the chip.
SPLIT_UNITS = {"u_core.u_cluster_tree"}


def fail(message):
    print(f"unit size: FAIL, {message}")
    sys.exit(1)


# LIBERTY
def read_liberty(paths):
    """Pin directions and areas of every cell in the Liberty files."""
    directions = defaultdict(dict)
    areas = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        stack = []
        for token in re.finditer(r"(\w+)\s*\(\s*\"?([^)\"]*)\"?\s*\)\s*\{|\{|\}|(\w+)\s*:\s*\"?([^;\"]*)\"?\s*;", text):
            if token.group(1):
                stack.append((token.group(1), token.group(2).strip()))
            elif token.group(0) == "{":
                stack.append(("", ""))
            elif token.group(0) == "}":
                if stack:
                    stack.pop()
            else:
                key, value = token.group(3), token.group(4).strip()
                cells = [name for kind, name in stack if kind == "cell"]
                if not cells:
                    continue
                cell = cells[-1]
                kind, name = stack[-1]
                if key == "area" and kind == "cell":
                    areas[cell] = float(value)
                elif key == "direction" and kind in ("pin", "bus") and "[" not in name:
                    directions[cell][name] = value
    return directions, areas


# NETLIST
def split_nets(text):
    """The net names of one connection: a single net, a bus slice or a concatenation."""
    text = text.strip()
    if text.startswith("{"):
        text = text[1:-1]
    nets = []
    for part in re.finditer(r"\\\S+|[^,\s]+", text):
        nets.append(part.group(0).lstrip("\\"))
    return nets


def read_netlist(path):
    """Instances as (cell, name, {pin: [nets]})."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    modules = re.findall(r"^module\s+(\w+)", text, flags=re.M)
    if len(modules) != 1:
        fail(f"{path} holds {len(modules)} modules, not one flat top")
    instances = []
    pattern = re.compile(r"^  (\w+)\s+(\\\S+|\w+)\s*\((.*?)\n  \);", re.M | re.S)
    for match in pattern.finditer(text):
        cell, name, body = match.group(1), match.group(2).lstrip("\\"), match.group(3)
        if cell in ("wire", "input", "output", "inout", "assign", "module"):
            continue
        pins = {}
        for connection in re.finditer(r"\.(\w+)\s*\(((?:[^()]|\{[^}]*\})*)\)", body):
            pins[connection.group(1)] = split_nets(connection.group(2))
        instances.append((cell, name, pins))
    declared = len(re.findall(r"^  (?!wire|input|output|inout|assign)\w+\s+(?:\\\S+|\w+)\s*\(", text, flags=re.M))
    if declared != len(instances):
        fail(f"parsed {len(instances)} of {declared} instances in {path}")
    if re.search(r"^\s*assign\b", text, flags=re.M):
        fail(f"{path} has assign statements, which this count does not follow")
    return instances


def unit_of_name(name):
    """The unit of a hierarchical instance name, or None for a name given by synthesis."""
    if re.fullmatch(r"_\d+_", name):
        return None
    if not name.startswith(CORE_PREFIX + "."):
        return PAD_UNIT if name.startswith("u_pad_") else name.split(".")[0]
    parts = name.split(".")
    if len(parts) == 2:
        return CORE_PREFIX
    unit = ".".join(parts[:2])
    if unit in SPLIT_UNITS and len(parts) > 3:
        unit = ".".join(parts[:3])
    return unit


# NETLIST COMMIT
def netlist_commit(stamp_path):
    """The newest commit whose synthesis inputs hash as the netlist's stamp lists them, the current
    commit, and whether that one still has the same inputs."""
    try:
        lines = open(stamp_path).read().splitlines()[1:]
    except OSError as error:
        fail(f"cannot read the netlist's stamp {stamp_path}: {error}")
    stamped = {}
    for line in lines:
        digest, _, path = line.partition("  ")
        if not os.path.isabs(path):
            stamped[path] = digest
    if not stamped:
        fail(f"{stamp_path} lists no input of the repository")

    def git(*arguments):
        return subprocess.run(["git", *arguments], check=True, capture_output=True, text=True).stdout

    def blob_digest(blob, cache={}):
        if blob not in cache:
            content = subprocess.run(["git", "cat-file", "blob", blob], check=True, capture_output=True).stdout
            cache[blob] = hashlib.sha256(content).hexdigest()
        return cache[blob]

    paths = sorted(stamped)
    for commit in git("log", "--format=%H", "--", *paths).split():
        blobs = {}
        for entry in git("ls-tree", "-r", commit, "--", *paths).splitlines():
            meta, _, path = entry.partition("\t")
            blobs[path] = meta.split()[2]
        if set(blobs) == set(paths) and all(blob_digest(blobs[path]) == stamped[path] for path in paths):
            head = git("rev-parse", "HEAD").strip()
            changed = git("diff", "--name-only", commit, "HEAD", "--", *paths).split()
            return commit[:7], head[:7], not changed
    fail(f"no commit has the synthesis inputs that {stamp_path} lists")


# ATTRIBUTION
def attribute(instances, directions, areas):
    """The unit of every cell. A named cell takes the unit of its name. A cell that synthesis named by a
    number gets the set of units that its output reaches through other numbered cells, pads left aside,
    or where it reaches only pads, the set of units that drive it."""
    drivers = {}
    loads = defaultdict(list)
    for index, (cell, name, pins) in enumerate(instances):
        if cell not in areas:
            fail(f"{name}: cell {cell} is in no Liberty file")
        for pin, nets in pins.items():
            direction = directions[cell].get(pin)
            if direction is None:
                fail(f"{name}: {cell} has no pin {pin} in its Liberty")
            for net in nets:
                if direction == "output":
                    drivers[net] = index
                else:
                    loads[net].append(index)

    outputs = [[net for pin, nets in pins.items() if directions[cell][pin] == "output" for net in nets]
               for cell, name, pins in instances]
    inputs = [[net for pin, nets in pins.items() if directions[cell][pin] != "output" for net in nets]
              for cell, name, pins in instances]
    named = [unit_of_name(name) for cell, name, pins in instances]

    units = sorted({unit for unit in named if unit is not None})
    bit = {unit: 1 << position for position, unit in enumerate(units)}
    pad_bit = bit.get(PAD_UNIT, 0)

    def reach(neighbours):
        """Units reached from each numbered cell over the given neighbours, stopping at named cells."""
        found = [0] * len(instances)
        done = [False] * len(instances)
        for start in range(len(instances)):
            if named[start] is not None or done[start]:
                continue
            stack = [(start, False)]
            while stack:
                node, expanded = stack.pop()
                if done[node]:
                    continue
                if expanded:
                    mask = 0
                    for other in neighbours(node):
                        mask |= bit[named[other]] if named[other] is not None else found[other]
                    found[node] = mask
                    done[node] = True
                    continue
                stack.append((node, True))
                for other in neighbours(node):
                    if named[other] is None and not done[other]:
                        stack.append((other, False))
        return found

    forward = reach(lambda node: [load for net in outputs[node] for load in loads.get(net, [])])
    backward = reach(lambda node: [drivers[net] for net in inputs[node] if net in drivers])

    result = []
    for index, unit in enumerate(named):
        if unit is not None:
            result.append(unit)
            continue
        reached = forward[index] & ~pad_bit
        if reached == 0:
            reached = backward[index] & ~pad_bit
        result.append(frozenset(units[position] for position in range(len(units)) if reached >> position & 1))
    return result


def parent_of(unit):
    return ".".join(unit.split(".")[:2]) if unit.startswith(CORE_PREFIX + ".") else unit


# REPORT
def read_cell_count(path):
    counts = {}
    try:
        for line in open(path):
            fields = line.split()
            if len(fields) == 2:
                counts[fields[0]] = float(fields[1])
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for key in ("standard_cells", "flip_flops", "buffers", "inverters", "macros", "pads", "standard_cell_area_um2"):
        if key not in counts:
            fail(f"{path} has no {key} line")
    return counts


def paragraph(report, text):
    report.extend(textwrap.wrap(text, 100, break_on_hyphens=False))
    report.append("")


def write_table(report, header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    report.append(rule)
    report.append(" ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip())
    report.append(rule)
    for row in rows:
        report.append(" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    report.append(rule)


SHARED_ROW_CELLS = 100


def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def short_name(unit):
    return unit[len(CORE_PREFIX) + 1:] if unit.startswith(CORE_PREFIX + ".") else "core top level" if unit == CORE_PREFIX else unit


def shared_label(parents):
    """A set of units, with the indices of generated instances folded: gen_link[0..5]."""
    groups = defaultdict(list)
    for parent in parents:
        match = re.fullmatch(r"(.*)\[(\d+)\]", short_name(parent))
        if match:
            groups[match.group(1)].append(int(match.group(2)))
        else:
            groups[short_name(parent)] = []
    labels = []
    for name in sorted(groups, key=natural):
        indices = sorted(groups[name])
        if not indices:
            labels.append(name)
        elif indices == list(range(indices[0], indices[-1] + 1)) and len(indices) > 2:
            labels.append(f"{name}[{indices[0]}..{indices[-1]}]")
        else:
            labels.append(f"{name}[{','.join(str(index) for index in indices)}]")
    return ", ".join(labels)


def tally(kind, cell, areas):
    counts = Counter()
    if kind == "macro":
        counts["macros"] += 1
        return counts
    counts["cells"] += 1
    counts["area"] += areas[cell]
    if FLOP_PATTERN.match(cell):
        counts["flops"] += 1
    elif GATE_PATTERN.match(cell):
        counts["gates"] += 1
    return counts


def format_row(label, counter):
    other = counter["cells"] - counter["flops"] - counter["gates"]
    return [label, f"{counter['cells']:,}", f"{counter['flops']:,}", f"{counter['gates']:,}", f"{other:,}",
            f"{counter['area']:,.0f}", f"{counter['macros']}"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--cell-count", required=True)
    parser.add_argument("--stamp")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    directions, areas = read_liberty(arguments.liberty)
    instances = read_netlist(arguments.netlist)
    expected = read_cell_count(arguments.cell_count)
    commit, head, current = netlist_commit(arguments.stamp or os.path.join(os.path.dirname(arguments.netlist), "inputs.sha"))
    units = attribute(instances, directions, areas)

    # TOTALS
    kind = {}
    for index, (cell, name, pins) in enumerate(instances):
        if PAD_PATTERN.match(cell):
            kind[index] = "pad"
        elif cell not in areas:
            fail(f"{name}: cell {cell} has no area")
        elif "RM_IHPSG13" in cell:
            kind[index] = "macro"
        else:
            kind[index] = "cell"
    cells = [index for index in kind if kind[index] == "cell"]
    totals = {
        "standard_cells": len(cells),
        "flip_flops": sum(1 for index in cells if FLOP_PATTERN.match(instances[index][0])),
        "buffers": sum(1 for index in cells if BUFFER_PATTERN.match(instances[index][0])),
        "inverters": sum(1 for index in cells if INVERTER_PATTERN.match(instances[index][0])),
        "macros": sum(1 for value in kind.values() if value == "macro"),
        "pads": sum(1 for value in kind.values() if value == "pad"),
    }
    for key, value in totals.items():
        if value != expected[key]:
            fail(f"{key}: {value} in {arguments.netlist}, {expected[key]:.0f} in {arguments.cell_count}")
    area_total = sum(areas[instances[index][0]] for index in cells)
    if abs(area_total - expected["standard_cell_area_um2"]) > 0.5:
        fail(f"standard cell area {area_total:.1f} um2 from the Liberty, "
             f"{expected['standard_cell_area_um2']:.1f} in {arguments.cell_count}")

    # PER UNIT
    # A set of one unit, or of parts of one split unit, is that unit; any other set is shared.
    rows_of = defaultdict(Counter)
    split_of = defaultdict(Counter)
    for index, (cell, name, pins) in enumerate(instances):
        if kind[index] == "pad":
            continue
        unit = units[index]
        if isinstance(unit, frozenset):
            parents = {parent_of(member) for member in unit}
            if not unit:
                unit = ("shared", "no unit")
            elif len(unit) == 1:
                unit = next(iter(unit))
            elif len(parents) == 1 and next(iter(parents)) in SPLIT_UNITS:
                unit = (next(iter(parents)), "between its parts")
            else:
                unit = ("shared", shared_label(parents))
        if isinstance(unit, tuple):
            parent, part = unit
        else:
            parent, part = parent_of(unit), unit
        counter = rows_of[(parent, part if parent == "shared" else "")]
        if parent in SPLIT_UNITS:
            split_of[part.replace(parent + ".", "") if part != parent else "own level"].update(tally(kind[index], cell, areas))
        counter.update(tally(kind[index], cell, areas))

    header = ["Unit", "Cells", "Flip-flops", "Clock gates", "Other cells", "Area (um2)", "SRAMs"]
    main_rows = []
    shared_rows = []
    for (parent, label), counter in sorted(rows_of.items(), key=lambda item: natural(item[0][0] + item[0][1])):
        if parent == "shared":
            shared_rows.append((label, counter))
        else:
            main_rows.append((short_name(parent), counter))
    shared_rows.sort(key=lambda item: -item[1]["cells"])
    shared_total = Counter()
    for label, counter in shared_rows:
        shared_total.update(counter)
    grand_total = Counter()
    for counter in rows_of.values():
        grand_total.update(counter)
    if grand_total["cells"] != totals["standard_cells"] or grand_total["flops"] != totals["flip_flops"]:
        fail(f"the units hold {grand_total['cells']} cells and {grand_total['flops']} flip-flops, not the totals")

    # OUTPUT
    report = ["Cells per unit", "==============", ""]
    stale = "" if current else f" Main at ``{head}`` has other synthesis inputs, so the netlist is out of date."
    paragraph(report, f"Generated by ``scripts/unit_size.py`` (``make unit-size``); do not edit. The netlist is "
              f"``{arguments.netlist}``, synthesized from the RTL, constraints and synthesis script of commit "
              f"``{commit}``.{stale}")
    paragraph(report, "A unit is the first two levels of an instance name (``u_core.gen_link[0]``). Flip-flops, "
              "clock gates and clock muxes keep their names from the RTL and count where their names put them. "
              "A cell that synthesis named by a number counts in the unit that its output reaches through other "
              "numbered cells, pads left aside, or, where its output reaches only pads, in the unit that drives "
              "it. A cell that reaches several units is counted as shared, in a row for that set of units, and a "
              "cell that reaches several parts of the clusterer counts in the clusterer. Areas are those of the "
              "slow corner Liberty.")
    rows = [format_row(label, counter) for label, counter in main_rows]
    rows.append(format_row("Shared (below)", shared_total))
    rows.append(format_row("Total", grand_total))
    write_table(report, header, rows)
    report += ["", "Cells shared by several units, by the units that their output reaches:", ""]
    shown = [(label, counter) for label, counter in shared_rows if counter["cells"] >= SHARED_ROW_CELLS]
    rest = Counter()
    for label, counter in shared_rows:
        if counter["cells"] < SHARED_ROW_CELLS:
            rest.update(counter)
    rows = [format_row(label, counter) for label, counter in shown]
    if rest["cells"]:
        rows.append(format_row(f"Other sets, each under {SHARED_ROW_CELLS} cells", rest))
    write_table(report, ["Reached units"] + header[1:], rows)
    for split in sorted(SPLIT_UNITS):
        report += ["", f"The parts of ``{split}``:", ""]
        rows = [format_row(label, split_of[label]) for label in sorted(split_of, key=natural)]
        write_table(report, ["Part"] + header[1:], rows)
    report.append("")
    paragraph(report, f"The totals equal those of ``{arguments.cell_count}``: {totals['standard_cells']:,} standard "
              f"cells, {totals['flip_flops']:,} flip-flops, {totals['buffers']:,} buffers, {totals['inverters']:,} "
              f"inverters and {area_total:,.1f} um2 of cells, with {totals['macros']} SRAMs and {totals['pads']} "
              f"pads, which the tables leave out. {shared_total['cells']:,} cells "
              f"({100.0 * shared_total['cells'] / totals['standard_cells']:.1f}%) are shared.")
    os.makedirs(os.path.dirname(arguments.output) or ".", exist_ok=True)
    with open(arguments.output, "w") as output:
        output.write("\n".join(report).rstrip() + "\n")
    print(f"unit size: PASS, {totals['standard_cells']} cells and {totals['flip_flops']} flip-flops in "
          f"{len(main_rows)} units, {shared_total['cells']} shared, netlist of commit {commit}, "
          f"written to {arguments.output}")


if __name__ == "__main__":
    main()
