#!/usr/bin/env python3

import argparse
import json
import math
import os
import re
import sys

MODES = ["func", "shift", "bist", "capture"]
CORNERS = [("slow", "slow_1p08V_125C"), ("typ", "typ_1p20V_25C"), ("fast", "fast_1p32V_m40C")]
POWER_KINDS = ["internal", "switching", "leakage", "clock", "sequential", "combinational", "macro", "pad"]
UNIT_HEADER = ["Unit", "Cells", "Flip-flops", "Clock gates", "Area (um2)", "Internal (mW)", "Switching (mW)",
               "Leakage (uW)", "Total (mW)", "Share of core"]

# Power and area change in per cent of the first column, other figures by their difference
RELATIVE = "relative"


def fail(message):
    print(f"release table: FAIL, {message}", file=sys.stderr)
    sys.exit(1)


def read_text(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    with open(path) as stream:
        return stream.read()


def search(pattern, path, text=None):
    match = re.search(pattern, read_text(path) if text is None else text, re.MULTILINE)
    if not match:
        fail(f"{path} has no line matching {pattern!r}")
    return match


def figure(figures, name, path):
    if name not in figures:
        fail(f"{path} has no figure {name}")
    return figures[name]


def row(text, *numbers):
    """A cell's text and its numbers, each with RELATIVE or the format of its difference."""
    return {"text": text, "numbers": list(numbers)}


def number(field, kind, path, line):
    try:
        return kind(field.replace(",", ""))
    except ValueError:
        fail(f"{path}: {field!r} is not a number in line {line!r}")


# PER-UNIT POWER TABLE
def read_units(path):
    lines = read_text(path).splitlines()
    if "By unit:" not in lines:
        fail(f"{path} has no By unit table")
    index = lines.index("By unit:") + 1
    while index < len(lines) and not lines[index].strip():
        index += 1
    border = lines[index] if index < len(lines) else ""
    if not re.fullmatch(r"=+( +=+)*", border):
        fail(f"{path}: the By unit table does not open with a border line")
    spans = [match.span() for match in re.finditer(r"=+", border)]

    def cells(line):
        if len(line) > spans[-1][1] and line[spans[-1][1]:].strip():
            fail(f"{path}: line {line!r} runs past the table's last column")
        fields = [line[start:end if position < len(spans) - 1 else None].strip()
                  for position, (start, end) in enumerate(spans)]
        for (_, end), (start, _) in zip(spans, spans[1:]):
            if line[end:start].strip():
                fail(f"{path}: line {line!r} has text between the table's columns")
        return fields

    header = cells(lines[index + 1]) if index + 1 < len(lines) else []
    if header != UNIT_HEADER or index + 2 >= len(lines) or lines[index + 2] != border:
        fail(f"{path}: the By unit table's header is not {', '.join(UNIT_HEADER)}")
    units = {}
    for line in lines[index + 3:]:
        if line == border:
            break
        fields = cells(line)
        name = fields[0]
        if not name or name in units:
            fail(f"{path}: line {line!r} names no unit, or one already seen")
        if not re.fullmatch(r"(\d+(\.\d)?%)?", fields[9]):
            fail(f"{path}: {fields[9]!r} is not a share in line {line!r}")
        units[name] = {
            "cells": number(fields[1], int, path, line),
            "flops": number(fields[2], int, path, line),
            "gates": number(fields[3], int, path, line),
            "area": number(fields[4], int, path, line),
            "power": number(fields[8], float, path, line),
        }
    else:
        fail(f"{path}: the By unit table has no closing border line")
    if not units:
        fail(f"{path}: the By unit table has no rows")
    return units


def group_units(units):
    """Sums the instances of a generate loop, such as gen_link[0] to gen_link[5], into gen_link[*]."""
    grouped = {}
    for name, unit in units.items():
        key = re.sub(r"\[\d+\]$", "[*]", name)
        total = grouped.setdefault(key, {field: 0 for field in unit})
        for field, value in unit.items():
            total[field] += value
    return grouped


# CLOCK TREE REPORT
def section(text, title, path):
    match = re.search(rf"^{re.escape(title)}\n(.*?)(?:\n\n|\Z)", text, re.MULTILINE | re.DOTALL)
    if not match:
        fail(f"{path} has no {title} section")
    lines = match.group(1).splitlines()
    if len(lines) < 2:
        fail(f"{path}: the {title} section has no rows")
    return lines[1:]


def read_clock_tree(path, layout_dir):
    text = read_text(path)
    database = search(r"^Clock tree of (\S+), mode func, corner slow$", path, text).group(1)
    if os.path.realpath(database) != os.path.realpath(os.path.join(layout_dir, "final.odb")):
        fail(f"{path} was made from {database}, not from the layout in {layout_dir}")
    summary = r"(\d+) +([0-9.]+) +([0-9.]+) +([0-9.]+) +([0-9.]+)"

    sinks = {}
    for line in section(text, "SPREAD BY SINK CLASS (ns)", path):
        match = re.fullmatch(rf"(\w+) (\w+) +{summary} +(-|[0-9.]+)", line)
        if not match:
            fail(f"{path}: unparsed line {line!r} in SPREAD BY SINK CLASS")
        counts = sinks.setdefault(match.group(1), {})
        counts[match.group(2)] = int(match.group(3))
    flops = {clock: counts.get("flop", 0) + counts.get("gated_flop", 0) for clock, counts in sinks.items()}
    gated = {clock: counts.get("gated_flop", 0) for clock, counts in sinks.items()}
    if sum(flops.values()) == 0:
        fail(f"{path}: SPREAD BY SINK CLASS counts no flop or gated_flop")

    insertion = {}
    for line in section(text, "INSERTION DELAY (ns)", path):
        match = re.fullmatch(rf"(\w+) (\w+) +{summary} +([0-9.]+) +([0-9.]+)", line)
        if not match:
            fail(f"{path}: unparsed line {line!r} in INSERTION DELAY")
        if match.group(1) == "core_clk":
            insertion[match.group(2)] = [float(match.group(index)) for index in (4, 5, 6)]
    if "registers" not in insertion:
        fail(f"{path}: INSERTION DELAY has no core_clk registers row")

    budget = search(r"^SKEW BUDGET: core_clk spread ([0-9.]+) ns over (\d+) sinks \(([0-9.]+) to ([0-9.]+)\), "
                    r"at most ([0-9.]+) ns$", path, text)

    gates = section(text, "GATED BRANCHES (ns)", path)
    for line in gates:
        if not re.fullmatch(r"\w+ +\S+ +([0-9.]+|NaN) +\d+( +[0-9.]+){4}", line):
            fail(f"{path}: unparsed line {line!r} in GATED BRANCHES")

    problems = re.findall(r"^FAIL .*$", text, re.MULTILINE)
    return {"flops": flops, "gated": gated, "insertion": insertion, "budget": budget,
            "gates": len(gates), "problems": problems}


# ONE COLUMN
def read_column(spec):
    # LABEL=REPORT,LAYOUT_DIR,UNIT_TABLE,CLOCK_TREE_REPORT,RUN
    try:
        label, rest = spec.split("=", 1)
        report_path, layout_dir, units_path, clock_tree_path, run = rest.split(",", 4)
    except ValueError:
        fail(f"column {spec!r} is not LABEL=REPORT,LAYOUT_DIR,UNIT_TABLE,CLOCK_TREE_REPORT,RUN")
    report = json.loads(read_text(report_path))
    if report.get("verdict") not in ("PASS", "OPEN", "FAIL", "PARTIAL", "ERROR"):
        fail(f"{report_path} holds no verdict")
    figures = report.get("figures", {})
    units = group_units(read_units(units_path))
    tree = read_clock_tree(clock_tree_path, layout_dir)
    rows = {}

    def value(name):
        return figure(figures, name, report_path)

    # POWER BY KIND
    total = value("power_mw")
    rows["Power on the workload (mW)"] = row(f"{total:.3f}", (total, RELATIVE))
    core = total - value("pad_power_mw")
    rows["Core power, total less pads (mW)"] = row(f"{core:.3f}", (core, RELATIVE))
    for kind in POWER_KINDS:
        power = value(f"{kind}_power_mw")
        rows[f"Power, {kind} (mW)"] = row(f"{power:.3f}", (power, RELATIVE))

    # POWER AND AREA BY UNIT
    for name, unit in units.items():
        rows[f"Power and area, {name} (mW / um2)"] = row(f"{unit['power']:.3f} / {unit['area']:,}",
                                                          (unit["power"], RELATIVE), (unit["area"], RELATIVE))

    # CELLS, FLOPS AND CLOCK GATES
    for name, key in [("Cells from synthesis", "synth_cells"), ("Placed cells (sign-off placement)", "placed_cells")]:
        rows[name] = row(f"{value(key):,}", (value(key), "{:+,}"))
    cell_area = value("cell_area_um2")
    rows["Cell area (um2)"] = row(f"{cell_area:,.0f}", (cell_area, RELATIVE))
    for clock in sorted(tree["flops"]):
        if tree["flops"][clock]:
            rows[f"Flip-flops on {clock}, all / behind a gate"] = row(
                f"{tree['flops'][clock]:,} / {tree['gated'][clock]:,}",
                (tree["flops"][clock], "{:+,}"), (tree["gated"][clock], "{:+,}"))
    flops = sum(tree["flops"].values())
    gated = sum(tree["gated"].values())
    share = 100.0 * gated / flops
    rows["Flip-flops behind a gate, share of all (%)"] = row(f"{share:.1f}", (share, "{:+.1f} points"))
    unit_gates = sum(unit["gates"] for unit in units.values())
    rows["Clock gates, gated branches / per-unit table"] = row(f"{tree['gates']:,} / {unit_gates:,}",
                                                               (tree["gates"], "{:+,}"), (unit_gates, "{:+,}"))

    # OUTLINE
    for name, key in [("Die", "die_area_um2"), ("Core", "core_area_um2")]:
        area = value(key)
        rows[f"{name} area (um2) and side (um)"] = row(f"{area:,.0f} / {math.sqrt(area):,.2f}",
                                                       (area, RELATIVE), (math.sqrt(area), "{:+,.2f}"))
    utilisation = value("utilisation_pct")
    rows["Utilization (%)"] = row(f"{utilisation:.2f}", (utilisation, "{:+.2f} points"))

    # TIMING
    # Capture is timed from release 1.4 on. A run without the mode has none of its rows, nor of the
    # scan figures that come with it.
    capture = any(name.startswith("setup_slack_capture_") for name in figures)
    for mode in MODES:
        if mode == "capture" and not capture:
            continue
        for short, corner in CORNERS:
            setup = value(f"setup_slack_{mode}_{corner}_ns")
            hold = value(f"hold_slack_{mode}_{corner}_ns")
            rows[f"Setup and hold, {mode}, {short} (ns)"] = row(f"{setup:+.3f} / {hold:+.3f}",
                                                                (setup, "{:+.3f}"), (hold, "{:+.3f}"))

    logs = os.path.join(layout_dir, "logs")
    sram = search(r"^sram_slack: PASS .* worst ([0-9.]+) ns", os.path.join(logs, "sram_slack.log"))
    rows["SRAM pin slack, func, slow (ns)"] = row(sram.group(1), (float(sram.group(1)), "{:+.3f}"))

    hold_cells = search(r"^hold buffer area: PASS (\d+) hold cells, (\d+) um2 .* ([0-9.]+)% against",
                        os.path.join(logs, "hold_buffer_area.log"))
    count, hold_share = int(hold_cells.group(1)), float(hold_cells.group(3))
    rows["Hold cells, share of cell area"] = row(f"{count:,}, {hold_cells.group(3)}%",
                                                 (count, "{:+,}"), (hold_share, "{:+.2f} points"))

    # IR DROP
    drops = {}
    for item in report.get("checks", {}).get("ir", {}).get("items", []):
        match = re.match(r"drop/(VDD|VSS)$", item.get("name", ""))
        if match:
            drops[match.group(1)] = float(item["text"].split()[0])
    if set(drops) != {"VDD", "VSS"}:
        fail(f"{report_path} has no drop item for each of VDD and VSS")
    rows["IR drop, sign-off, VDD and VSS (%)"] = row(f"{drops['VDD']:.3f} / {drops['VSS']:.3f}",
                                                     (drops["VDD"], "{:+.3f}"), (drops["VSS"], "{:+.3f}"))
    estimate = search(r"^ir drop: PASS VDD [0-9.]+ mV \(([0-9.]+)%\).* VSS [0-9.]+ mV \(([0-9.]+)%\)",
                      os.path.join(logs, "ir_drop.log"))
    rows["IR drop, own estimate, VDD and VSS (%)"] = row(
        f"{estimate.group(1)} / {estimate.group(2)}",
        (float(estimate.group(1)), "{:+.2f}"), (float(estimate.group(2)), "{:+.2f}"))

    # CLOCK TREE
    spread, budget = float(tree["budget"].group(1)), tree["budget"].group(5)
    rows["core_clk skew, slow corner, clock tree report (ns)"] = row(f"{spread:.3f} (budget {budget})",
                                                                     (spread, "{:+.3f}"))
    for group, title in [("registers", "registers"), ("sram", "SRAM clock pins")]:
        if group in tree["insertion"]:
            low, median, high = tree["insertion"][group]
            rows[f"core_clk insertion delay to {title}, min / median / max (ns)"] = row(
                f"{low:.3f} / {median:.3f} / {high:.3f}", (low, "{:+.3f}"), (median, "{:+.3f}"), (high, "{:+.3f}"))
    skew = value("clock_skew_ns")
    rows["Largest clock spread of any clock in any mode, sign-off (ns)"] = row(f"{skew:.3f}", (skew, "{:+.3f}"))
    verdict = f"FAIL, {len(tree['problems'])} problems" if tree["problems"] else "no problems"
    rows["Clock tree report"] = row(verdict)

    # SCAN CAPTURE
    if capture:
        enable = search(r"^scan enable: PASS .* worst setup ([0-9.]+) ns rising and ([0-9.]+) ns falling .* worst hold "
                        r"([0-9.]+) ns", os.path.join(logs, "scan_enable_timing.log"))
        rows["scan_en to scan and test enables, setup rising / falling, hold, slow (ns)"] = row(
            f"{enable.group(1)} / {enable.group(2)} / {enable.group(3)}", (float(enable.group(1)), "{:+.3f}"),
            (float(enable.group(2)), "{:+.3f}"), (float(enable.group(3)), "{:+.3f}"))
        grade_path = os.path.join(layout_dir, os.pardir, "patterns", "fault_grade.txt")
        grade = read_text(grade_path)
        patterns = search(r"^patterns .*: (\d+) \(", grade_path, grade)
        rows["Scan patterns, all kinds"] = row(f"{int(patterns.group(1)):,}", (int(patterns.group(1)), "{:+,}"))
        for name, title in [("fault", "Fault coverage"), ("test", "Test coverage")]:
            match = search(rf"^  {name} coverage +([0-9.]+)% +95% interval ([0-9.]+)% to ([0-9.]+)%", grade_path, grade)
            rows[f"{title}, 95% interval (%)"] = row(f"{match.group(1)} ({match.group(2)} to {match.group(3)})",
                                                      (float(match.group(1)), "{:+.2f} points"))
        shift_log = os.path.join(layout_dir, "shift_power", "ir_drop.log")
        shift = search(r"^shift power typ: .* core ([0-9.]+) mW", shift_log)
        drop = search(r"^ir drop: PASS VDD [0-9.]+ mV \(([0-9.]+)%\).* VSS [0-9.]+ mV \(([0-9.]+)%\)", shift_log)
        rows["Shift power at 25 MHz, core, typical (mW), and its drop VDD / VSS (%)"] = row(
            f"{shift.group(1)}, {drop.group(1)} / {drop.group(2)}", (float(shift.group(1)), RELATIVE))

        # Capture power is reported from release 1.5 on, where the memories write and read in capture.
        capture_log = os.path.join(layout_dir, "capture_power", "ir_drop.log")
        if os.path.exists(capture_log):
            power = search(r"^capture power typ: .* core ([0-9.]+) mW", capture_log)
            drop = search(r"^ir drop: PASS VDD [0-9.]+ mV \(([0-9.]+)%\).* VSS [0-9.]+ mV \(([0-9.]+)%\)", capture_log)
            rows["Capture power at 25 MHz, macros writing and reading, core, typical (mW), and its drop VDD / VSS (%)"] = row(
                f"{power.group(1)}, {drop.group(1)} / {drop.group(2)}", (float(power.group(1)), RELATIVE))

    # SPARES AND VERDICT
    definition = read_text(os.path.join(layout_dir, "final.def"))
    spares = len(re.findall(r"^\s*- spare_\S+ sg13g2_(?!tie)", definition, re.MULTILINE))
    rows["Spare cells, ties aside"] = row(f"{spares:,}", (spares, "{:+,}"))
    rows["Verdict"] = row(f"SIGNOFF {report['verdict']}")
    return label, run, rows


# CHANGE AGAINST THE FIRST COLUMN
def change(first, last):
    if first is None or last is None or len(first["numbers"]) != len(last["numbers"]):
        return ""
    parts = []
    for (before, kind), (after, _) in zip(first["numbers"], last["numbers"]):
        if kind == RELATIVE:
            parts.append("0.0%" if before == after else f"{100.0 * (after - before) / before:+.1f}%" if before else "-")
        else:
            parts.append(kind.format(after - before))
    return " / ".join(parts)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--column", action="append", required=True)
    parser.add_argument("--estimate", action="append", default=[], help="ROW=TEXT, the plan's estimate for a row")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    columns = [read_column(spec) for spec in args.column]
    names = []
    for _, _, rows in columns:
        names += [name for name in rows if name not in names]

    estimates = {}
    for spec in args.estimate:
        name, separator, text = spec.partition("=")
        if not separator or not text:
            fail(f"estimate {spec!r} is not ROW=TEXT")
        if name not in names:
            fail(f"estimate {spec!r} names no row of the table")
        estimates[name] = text

    lines = [
        ".. Generated by scripts/release_table.py (make release-table) from each column's sign-off report.json,",
        "   layout logs and final.def, per-unit power table (scripts/power_units.py) and clock tree report at",
        "   the slow corner (make clock-tree-report), and for a run with the capture mode its scan enable report,",
        "   fault grade, shift power log and, where there is one, capture power log. Change is the last column",
        "   against the first. Clock gates are",
        "   counted both from the clock tree report's gated branches and from the per-unit table. The last",
        "   column gives the plan's estimate or the release's target for a row where there is one.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Figure",
    ]
    lines += [f"     - {label} ({run})" for label, run, _ in columns]
    if len(columns) > 1:
        lines.append("     - Change")
    if estimates:
        lines.append("     - Estimate or target")
    for name in names:
        lines.append(f"   * - {name}")
        lines += [f"     - {rows[name]['text'] if name in rows else 'absent'}" for _, _, rows in columns]
        if len(columns) > 1:
            lines.append(f"     - {change(columns[0][2].get(name), columns[-1][2].get(name))}".rstrip())
        if estimates:
            lines.append(f"     - {estimates.get(name, '')}".rstrip())
    with open(args.output, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"release table: {len(names)} rows of {len(columns)} columns written to {args.output}")


if __name__ == "__main__":
    main()
