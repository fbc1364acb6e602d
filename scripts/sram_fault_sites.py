#!/usr/bin/env python3
"""Split the classed faults that concern the memories by the macro pins that they reach.

Usage: sram_fault_sites.py NETLIST CLASS_LIST

NETLIST is a flat routed netlist. CLASS_LIST has one line per classed fault, "CLASS<TAB>FAULT",
as the pattern generator writes with --class-list, FAULT as "INSTANCE/PIN (CELL) stuck-at-V".
For the memory classes the script prints how many faults reach functional macro pins, BIST
pins, both or none (tie cells and pins), and for macro pins the pin name and stuck value.
"""
import collections
import re
import sys

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "p2c"}
MEMORY_CLASSES = (
    # memories held off in test mode (release 1.4)
    "logic feeding only SRAM inputs", "SRAM macro pins", "SRAM read data unknown in test mode",
    # memories on in capture (release 1.5)
    "logic feeding only unused SRAM pins", "SRAM pins that no access uses", "SRAM pins stuck at their tie value",
    "SRAM read data without a load", "SRAM delay selects")


def read_netlist(path):
    text = open(path).read()
    cells, loads = {}, collections.defaultdict(list)
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", text, re.S | re.M):
        kind, name, body = match.group(1), match.group(2).strip().lstrip("\\"), match.group(3)
        if kind in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(([^()]*)\)", body):
            value = pin.group(2).strip()
            nets = [n.strip().lstrip("\\").strip() for n in value.strip("{}").split(",")] if value.startswith("{") \
                else [value.lstrip("\\").strip()]
            pins[pin.group(1)] = [n for n in nets if n]
        cells[name] = (kind, pins)
        for pin, nets in pins.items():
            if pin in OUTPUT_PINS or pin.endswith("DOUT"):
                continue
            for net in nets:
                loads[net].append((name, pin))
    if not cells:
        sys.exit(f"sram_fault_sites: no cells read from {path}")
    return cells, loads


def output_nets(cells, name):
    kind, pins = cells[name]
    return [n for pin, nets in pins.items() if pin in OUTPUT_PINS for n in nets]


def reaches(cells, loads, net):
    found, stack, seen = set(), [net], set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in loads.get(net, []):
            kind = cells[name][0]
            if kind.startswith("RM_"):
                found.add("BIST" if "BIST" in pin else "functional")
            elif "dfr" in kind or "dll" in kind:
                found.add("flop")
            else:
                stack.extend(output_nets(cells, name))
    return found


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    cells, loads = read_netlist(sys.argv[1])
    counts = collections.Counter()
    unparsed = 0
    for line in open(sys.argv[2]):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 2:
            unparsed += 1
            continue
        kind, fault = fields
        if kind not in MEMORY_CLASSES:
            continue
        match = re.match(r"(\S+)/(\w+)(\[\d+\])? \((\S+)\) (stuck-at-[01])$", fault)
        if not match or match.group(1) not in cells:
            unparsed += 1
            continue
        name, pin, cell, value = match.group(1), match.group(2), match.group(4), match.group(5)
        if cell.startswith("RM_"):
            counts[(kind, f"{pin} {value}")] += 1
            continue
        nets = cells[name][1].get(pin, [])
        if pin in OUTPUT_PINS:
            found = set().union(*(reaches(cells, loads, n) for n in nets)) if nets else set()
        else:
            found = set().union(*(reaches(cells, loads, n) for n in output_nets(cells, name)))
        if cell in ("sg13g2_tiehi", "sg13g2_tielo"):
            found = {"tie cell"}
        counts[(kind, ", ".join(sorted(found)) or "none")] += 1
    for kind in MEMORY_CLASSES:
        total = sum(v for (k, _), v in counts.items() if k == kind)
        if not total:
            continue
        print(f"{kind}: {total}")
        for (k, split), value in sorted(counts.items(), key=lambda item: -item[1]):
            if k == kind:
                print(f"  {value:5d}  {split}")
    if unparsed:
        sys.exit(f"sram_fault_sites: {unparsed} lines not parsed")


main()
