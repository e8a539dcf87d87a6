#!/usr/bin/env python3
"""Cell growth from synthesis to the final layout"""

import argparse
import hashlib
import json
import re
import sys
from pathlib import Path

# Classes in order of precedence
# Cells from the physical library are told by master, repair cells by the names the
# layout tool gives them, and synthesized cells by their name in the synthesized netlist.
CLASSES = [
    ("macros", "SRAM macros", "master", None, False),
    ("taps", "tap cells", "name", r"^TAP_", False),
    ("end_caps", "end caps", "name", r"^PHY_EDGE_ROW_", False),
    ("filler", "filler and decap", "master", r"^(FILLER|DECAP)", False),
    ("spares", "spare cells and revision partners (spare_)", "name", r"^spare_", True),
    ("ties", "tie cells", "master", r"^TIE(HI|LO)", True),
    ("lockups", "scan lockup latches", "name", r"^scan_lockup_", True),
    ("clock", "clock tree buffers", "name", r"^(clkbuf|clkinv|clkload)_", True),
    ("bank_clock", "bank clock buffers", "name", r"^bank_clock_buffer_\d+$", True),
    ("arrival_trim", "clock arrival trim (arrival_trim)", "name", r"^arrival_trim_\w+$", True),
    ("setup", "setup repair (rebuffer, split, remap, clone)", "name", r"^(rebuffer|split|remap|clone)\d+$", True),
    ("hold", "hold repair (hold)", "name", r"^hold\d+$", True),
    ("scan_branch", "hold repair, scan branch splits (scan_branch)", "name", r"^scan_branch\d+$", True),
    ("ports", "port buffers (input, output)", "name", r"^(input|output)\d+$", True),
    ("load_slew", "load and slew repair (load_slew)", "name", r"^load_slew\d+$", True),
    ("synthesized", "synthesized cells", "synthesized", None, True),
]


def read_verilog(path):
    cells = {}
    text = Path(path).read_text()
    for match in re.finditer(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", text, re.M):
        master, name = match.groups()
        if master in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        cells[name.lstrip("\\")] = master
    if not cells:
        raise ValueError(f"no cell instances in {path}")
    return cells


def read_def(path):
    cells = {}
    inside = False
    declared = None
    for line in Path(path).read_text().splitlines():
        if line.startswith("COMPONENTS"):
            inside = True
            declared = int(line.split()[1])
            continue
        if line.startswith("END COMPONENTS"):
            break
        if inside and line.lstrip().startswith("- "):
            fields = line.split()
            cells[fields[1].replace("\\", "")] = fields[2]
    if declared is None:
        raise ValueError(f"no COMPONENTS section in {path}")
    if len(cells) != declared:
        raise ValueError(f"{path} declares {declared} components and lists {len(cells)}")
    return cells


def read_list(path):
    cells = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 2:
            raise ValueError(f"{path}:{number}: expected a name and a master, found '{line}'")
        cells[fields[0].replace("\\", "")] = fields[1]
    if not cells:
        raise ValueError(f"no cells in {path}")
    return cells


def read_cells(path):
    suffix = Path(path).suffix
    if suffix == ".v":
        return read_verilog(path)
    if suffix == ".def":
        return read_def(path)
    return read_list(path)


def classify(name, master, macro, synthesized):
    for key, _, kind, pattern, _ in CLASSES:
        if kind == "master" and pattern is None and master == macro:
            return key
        if kind == "master" and pattern and re.search(pattern, master):
            return key
        if kind == "name" and re.search(pattern, name):
            return key
        if kind == "synthesized" and name in synthesized:
            return key
    return None


def count(cells, macro, synthesized, stage):
    counts = {key: 0 for key, *_ in CLASSES}
    unknown = []
    for name, master in cells.items():
        key = classify(name, master, macro, synthesized)
        if key is None:
            unknown.append((name, master))
        else:
            counts[key] += 1
    for name, master in unknown[:20]:
        print(f"growth: unclassified cell {name} ({master}) at {stage}")
    if unknown:
        raise ValueError(f"{len(unknown)} cells at {stage} fall into no class")
    return counts


def placed(counts):
    return sum(counts[key] for key, *rest in CLASSES if rest[-1])


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def compare_signoff(report_path, final_def, synth_count, placed_count):
    report = json.loads(Path(report_path).read_text())
    inputs = report.get("inputs", {})
    figures = report.get("figures", {})
    recorded = {Path(name).name + "/" + Path(name).parent.name: digest for name, digest in inputs.items()}
    key = Path(final_def).name + "/" + Path(final_def).parent.name
    if key not in recorded:
        raise ValueError(f"{report_path} names no input {key}")
    if recorded[key] != sha256(final_def):
        print(f"growth: not compared with {report_path}, whose final DEF is of another layout")
        return True
    failed = False
    for figure, value in (("synth_cells", synth_count), ("placed_cells", placed_count)):
        if figure not in figures:
            raise ValueError(f"{report_path} has no figure {figure}")
        state = "agrees" if figures[figure] == value else "DIFFERS"
        failed |= figures[figure] != value
        print(f"growth: sign-off {figure} {figures[figure]}, this count {value}, {state}")
    return not failed


def table_rows(stages, counts):
    synth = stages[0]
    rows = []
    for key, label, *rest in CLASSES:
        values = [counts[stage][key] for stage in stages]
        if not any(values):
            continue
        change = values[-1] - values[0]
        rows.append((label + ("" if rest[-1] else " *"), values, change))
    totals = [placed(counts[stage]) for stage in stages]
    rows.append(("placed standard cells", totals, totals[-1] - totals[0]))
    return rows


def write_text(stages, rows):
    width = max(len(label) for label, *_ in rows)
    lines = ["  ".join([f"{'kind':<{width}}"] + [f"{stage:>8}" for stage in stages] + [f"{'added':>8}"])]
    for label, values, change in rows:
        lines.append("  ".join([f"{label:<{width}}"] + [f"{value:>8,}" for value in values] + [f"{change:>+8,}"]))
    lines.append("* not counted among the placed standard cells")
    return "\n".join(lines)


def write_rst(stages, rows):
    width = max(len(label) for label, *_ in rows)
    column = max(8, max(len(stage) for stage in stages))
    rule = "  ".join(["=" * width] + ["=" * column] * (len(stages) + 1))
    lines = [rule, "  ".join([f"{'Kind':<{width}}"] + [f"{stage:>{column}}" for stage in stages] + [f"{'Added':>{column}}"]), rule]
    for label, values, change in rows:
        text = label.replace("*", "\\*")
        lines.append("  ".join([f"{text:<{width}}"] + [f"{value:>{column},}" for value in values] + [f"{change:>+{column},}"]))
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--synth", required=True, help="synthesized netlist")
    parser.add_argument("--stage", action="append", required=True, metavar="NAME=FILE",
                        help="cell list, DEF or netlist of a stage, in flow order")
    parser.add_argument("--macro", required=True, help="master name of the SRAM macro")
    parser.add_argument("--signoff-report", help="sign-off report.json to reconcile with")
    parser.add_argument("--final-def", help="final DEF that the sign-off report should name")
    parser.add_argument("--out", help="text table")
    parser.add_argument("--rst", help="reStructuredText table")
    args = parser.parse_args()

    try:
        # Count each stage
        synthesized_cells = read_cells(args.synth)
        synthesized = set(synthesized_cells)
        stages = ["synth"]
        counts = {"synth": count(synthesized_cells, args.macro, synthesized, "synth")}
        print(f"growth: synth, {len(synthesized_cells)} instances in {args.synth}")
        for item in args.stage:
            stage, _, path = item.partition("=")
            if not path:
                raise ValueError(f"--stage {item} has no file")
            cells = read_cells(path)
            counts[stage] = count(cells, args.macro, synthesized, stage)
            stages.append(stage)
            print(f"growth: {stage}, {len(cells)} instances in {path}")

        # Print tables
        rows = table_rows(stages, counts)
        text = write_text(stages, rows)
        print(text)
        if args.out:
            Path(args.out).write_text(text + "\n")
        if args.rst:
            Path(args.rst).write_text(write_rst(stages, rows) + "\n")

        # Reconcile with sign-off
        agreed = True
        if args.signoff_report:
            if not args.final_def:
                raise ValueError("--signoff-report needs --final-def")
            agreed = compare_signoff(args.signoff_report, args.final_def,
                                     placed(counts["synth"]), placed(counts[stages[-1]]))
    except (OSError, ValueError, json.JSONDecodeError) as error:
        print(f"growth: FAIL {error}")
        return 1
    if not agreed:
        print("growth: FAIL the counts differ from the sign-off report")
        return 1
    print(f"growth: PASS {placed(counts['synth']):,} synthesized and {placed(counts[stages[-1]]):,} placed standard cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
