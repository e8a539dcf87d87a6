#!/usr/bin/env python3
# Unknown outputs after reset

import argparse
import json
import re
from pathlib import Path

from netlist_sim import ROOT, CheckError, Netlist, finish, log, main_guard, run_simulation, write_cell_library

TAG = "reset_x"
OUTPUT_DELAY_NS = 0.01
RELEASE = re.compile(r"^reset: (rst_n|hresetn) released at ([\d.]+) ns, after (\d+) (clk|hclk) and (\d+) (clk|hclk) edges$")
SUMMARY = re.compile(r"^reset: (\d+) core and (\d+) fabric samples, (\d+) unknown control bits, (\d+) unknown data bits$")
START = re.compile(r"^reset: before the first edge, (\d+) of (\d+) control bits unknown$")
UNKNOWN = re.compile(r"^xcheck (control|data) (\S+) has (\d+) unknown bits at ([\d.]+) ns, (in reset|after release)$")


def sources(args, out_dir):
    if args.rtl:
        design = json.loads((ROOT / "design.json").read_text())
        files = [ROOT / name for name in design["files"]]
        missing = [str(path) for path in files if not path.is_file()]
        if missing:
            raise CheckError(f"RTL files missing: {missing}")
        log(TAG, f"RTL of {design['top']}: {len(files)} files")
        return files
    netlist = Netlist(args.netlist)
    log(TAG, f"netlist {args.netlist}: {len(netlist.instances)} instances of {len(netlist.masters())} masters")
    files, _, sequential = write_cell_library(netlist.masters(), out_dir.resolve() / "cells", OUTPUT_DELAY_NS)
    log(TAG, f"cell library with {sequential} sequential wrappers in {out_dir / 'cells'}")
    return files + [Path(args.netlist).resolve()]


def check(args):
    out_dir = Path(args.out)
    out_dir.mkdir(parents=True, exist_ok=True)
    files = sources(args, out_dir) + [ROOT / "tests" / "bank_model.sv", ROOT / "tests" / "reset_x_tb.sv"]
    plusargs = [f"+cycles={args.cycles}", f"+period_ns={args.period_ns}"]
    lines = run_simulation(files, "reset_x_tb", plusargs, out_dir / "run", args.timeout, TAG)

    # Read the run
    releases = {}
    summary = None
    start = None
    done = False
    unknown_lines = []
    for line in lines:
        if line.startswith("reset: "):
            if RELEASE.match(line):
                match = RELEASE.match(line)
                releases[match.group(1)] = match.groups()
                log(TAG, line[len("reset: "):])
            elif START.match(line):
                start = int(START.match(line).group(1))
                log(TAG, line[len("reset: "):])
            elif SUMMARY.match(line):
                summary = [int(value) for value in SUMMARY.match(line).groups()]
            elif line.startswith("reset: done"):
                done = True
            else:
                raise CheckError(f"unparsed record: {line}")
        elif line.startswith("xcheck "):
            if not UNKNOWN.match(line):
                raise CheckError(f"unparsed record: {line}")
            unknown_lines.append(line)
    if sorted(releases) != ["hresetn", "rst_n"] or summary is None or start is None or not done:
        raise CheckError("the run did not reach its end")

    # Check the start from X and the reset lengths
    failures = []
    if start == 0:
        failures.append("no output is unknown before the first edge, so the run did not start from X")
    for name, own, other in (("rst_n", "clk", "hclk"), ("hresetn", "hclk", "clk")):
        _, _, own_edges, own_clock, other_edges, other_clock = releases[name]
        if own_clock != own or other_clock != other or int(own_edges) < 16 or int(other_edges) < 8:
            failures.append(f"{name} held for {own_edges} {own_clock} and {other_edges} {other_clock} edges")

    core, fabric, control, data = summary
    for line in unknown_lines:
        log(TAG, line[len("xcheck "):])
    log(TAG, f"{core} core and {fabric} fabric samples from the first edge of each clock, "
             f"{control} unknown control bits, {data} unknown data bits")
    if core < args.cycles or fabric < args.cycles // 3:
        failures.append(f"only {core} core and {fabric} fabric samples")
    if control:
        failures.append(f"{control} unknown control output bits")
    if data:
        failures.append(f"{data} unknown data output bits")
    for failure in failures:
        log(TAG, f"failed: {failure}")
    finish(TAG, not failures, f"{control} unknown control bits and {data} unknown data bits in {core} core "
                              f"and {fabric} fabric samples")


def main():
    parser = argparse.ArgumentParser(description="Check that no output is unknown once the resets have acted")
    parser.add_argument("--netlist", default="build/flow/scan/galatia_iq.v")
    parser.add_argument("--rtl", action="store_true", help="simulate the RTL of design.json instead")
    parser.add_argument("--cycles", type=int, default=400, help="clk cycles after rst_n is released")
    parser.add_argument("--period-ns", type=float, required=True, help="clk period of the grade")
    parser.add_argument("--out", default="build/checks/reset_x")
    parser.add_argument("--timeout", type=int, default=900, help="seconds for the simulation")
    args = parser.parse_args()
    main_guard(TAG, lambda: check(args))


if __name__ == "__main__":
    main()
