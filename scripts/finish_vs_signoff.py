import argparse
import hashlib
import json
import os
import re
import sys
import textwrap
from decimal import Decimal, InvalidOperation, ROUND_HALF_UP

MODES = ("func", "shift", "bist", "capture")
CHECKS = (("setup", "slow"), ("hold", "slow"), ("setup", "fast"), ("hold", "fast"))
SIGNOFF_CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
SCENES_HEADER = ["scene", "worst_setup_ns", "worst_hold_ns"]
LIMIT_NS = Decimal("0.020")
NO_PATH = "-"
# A bare dash in a list-table cell would start a nested list.
NO_PATH_CELL = "\\-"
MILLI = Decimal("0.001")


def fail(message):
    print(f"finish vs signoff: FAIL, {message}")
    sys.exit(1)


def finish_number(text, where):
    """A slack in ns from the summary, or None for a scene without a path."""
    if text == NO_PATH:
        return None
    try:
        number = Decimal(text)
    except InvalidOperation:
        fail(f"{where}: {text!r} is not a number")
    if not number.is_finite():
        fail(f"{where}: {text!r} is not a number")
    return number


def signoff_number(value, where):
    """A slack in ns from the report, or None for a scene without a path."""
    if value is None or value == NO_PATH:
        return None
    if isinstance(value, bool) or not isinstance(value, (int, Decimal)):
        fail(f"{where}: {value!r} is not a number")
    return Decimal(value)


# FINISH STAGE
def read_scenes(path):
    try:
        lines = open(path).read().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        fail(f"cannot read {path}: {error}")
    if not lines or lines[0].split() != SCENES_HEADER:
        fail(f"{path}: the first line is not '{' '.join(SCENES_HEADER)}'")

    scenes = {}
    known = {f"{mode}_{corner}" for mode in MODES for corner in SIGNOFF_CORNERS}
    for number, line in enumerate(lines[1:], start=2):
        if not line.strip():
            continue
        fields = line.split()
        if len(fields) != 3 or fields[0] not in known:
            fail(f"{path} line {number} does not parse: {line!r}")
        if fields[0] in scenes:
            fail(f"{path} line {number}: scene {fields[0]} is given twice")
        where = f"{path} line {number}"
        scenes[fields[0]] = {"setup": finish_number(fields[1], where), "hold": finish_number(fields[2], where)}

    missing = sorted(known - scenes.keys())
    if missing:
        fail(f"{path}: no line for {', '.join(missing)}")
    return scenes


# SIGN-OFF
def read_report(path):
    try:
        text = open(path).read()
    except (OSError, UnicodeDecodeError) as error:
        fail(f"cannot read {path}: {error}")
    # Keep a figure's digits as written, and refuse NaN and Infinity as numbers.
    try:
        report = json.loads(text, parse_float=Decimal, parse_constant=str)
    except json.JSONDecodeError as error:
        fail(f"{path} is not JSON: {error}")
    if not isinstance(report, dict):
        fail(f"{path} does not hold a JSON object")
    for section in ("figures", "inputs"):
        if not isinstance(report.get(section), dict):
            fail(f"{path} has no '{section}' object")
    return report


# An ECO's report also names the base's final DEF, its frozen start, so the layout's own DEF is
# looked up by its path.
def report_def_hash(report, path, def_path):
    entries = [(name, value) for name, value in report["inputs"].items()
               if os.path.normpath(name) == os.path.normpath(def_path)]
    if len(entries) != 1:
        fail(f"{path} names {def_path} as an input {len(entries)} times, not once")
    name, value = entries[0]
    if not isinstance(value, str) or not re.fullmatch(r"[0-9a-f]{64}", value):
        fail(f"{path}: the hash of {name} is not a sha256: {value!r}")
    return name, value


def file_hash(path):
    digest = hashlib.sha256()
    try:
        with open(path, "rb") as stream:
            for block in iter(lambda: stream.read(1 << 20), b""):
                digest.update(block)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    return digest.hexdigest()


# TABLE
def show(value):
    if value is None:
        return NO_PATH
    return f"{value.quantize(MILLI, rounding=ROUND_HALF_UP):.3f}"


def compare(scenes, figures, scenes_path, report_path):
    rows = []
    for mode in MODES:
        for check, corner in CHECKS:
            key = f"{check}_slack_{mode}_{SIGNOFF_CORNERS[corner]}_ns"
            if key not in figures:
                fail(f"{report_path}: no figure {key}")
            finish = scenes[f"{mode}_{corner}"][check]
            signoff = signoff_number(figures[key], f"{report_path} figure {key}")
            if (finish is None) != (signoff is None):
                fail(f"{mode} {check} {corner}: {scenes_path} gives {show(finish)} and {report_path} {show(signoff)}")
            if finish is None:
                rows.append((mode, f"{check} {corner}", NO_PATH_CELL, NO_PATH_CELL, NO_PATH_CELL, ""))
                continue

            # Mark on the difference as printed, so that the mark agrees with the table.
            difference = (finish - signoff).quantize(MILLI, rounding=ROUND_HALF_UP)
            if not difference:
                difference = abs(difference)  # no -0.000
            over = abs(difference) > LIMIT_NS
            rows.append((mode, f"{check} {corner}", show(finish), show(signoff), f"{difference:+.3f}",
                         "over 20 ps" if over else ""))
    return rows


def write_table(path, rows, scenes_path, report_path, def_name, def_hash, commit):
    header = ("Mode", "Check", "Finish stage (ns)", "Sign-off (ns)", "Difference (ns)", "Note")
    title = "Finish stage and sign-off timing"
    lines = [
        f".. Generated by scripts/finish_vs_signoff.py with make finish-vs-signoff from {scenes_path} and "
        f"{report_path}; edit the generator, not this file.",
        "",
        title,
        "=" * len(title),
        "",
        *textwrap.wrap(
            f"Worst slack per mode and check of the layout built from commit ``{commit}``, from the finish "
            f"stage's summary (``{scenes_path}``) and from the sign-off report (``{report_path}``), which "
            f"timed the same final DEF (``{def_name}``, sha256 ``{def_hash}``). The flow's slow and fast "
            "corners are sign-off's slow_1p08V_125C and fast_1p32V_m40C, and sign-off's typical corner is "
            "left out. The difference is the finish stage's slack minus sign-off's.",
            width=100, break_long_words=False, break_on_hyphens=False),
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
    ]
    for row in (header, *rows):
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}".rstrip() for cell in row[1:])

    temporary = f"{path}.new"
    try:
        with open(temporary, "w") as stream:
            stream.write("\n".join(lines) + "\n")
        os.replace(temporary, path)
    except OSError as error:
        fail(f"cannot write {path}: {error}")


# MAIN
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout-dir", default="build/layout")
    parser.add_argument("--report", default="build/signoff/hcs_chip/report.json")
    parser.add_argument("--layout-commit", required=True)
    parser.add_argument("--output", default="runs/finish_vs_signoff.rst")
    arguments = parser.parse_args()
    if not arguments.layout_commit.strip():
        fail("no layout commit given")

    scenes_path = os.path.join(arguments.layout_dir, "reports", "final_scenes.txt")
    def_path = os.path.join(arguments.layout_dir, "final.def")
    scenes = read_scenes(scenes_path)
    report = read_report(arguments.report)

    def_name, def_hash = report_def_hash(report, arguments.report, def_path)
    layout_hash = file_hash(def_path)
    if layout_hash != def_hash:
        fail(f"{arguments.report} timed {def_name} with sha256 {def_hash}, but {def_path} has {layout_hash}, "
             "so the two are not of one layout")

    rows = compare(scenes, report["figures"], scenes_path, arguments.report)
    write_table(arguments.output, rows, scenes_path, arguments.report, def_name, def_hash,
                arguments.layout_commit.strip())
    marked = sum(1 for row in rows if row[-1])
    print(f"finish vs signoff: {arguments.output} written, {len(rows)} rows, {marked} over {LIMIT_NS} ns")


if __name__ == "__main__":
    main()
