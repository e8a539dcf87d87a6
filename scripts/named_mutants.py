#!/usr/bin/env python3
# Named mutants of the RTL

import argparse
import json
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

from netlist_sim import ROOT, CheckError, log, simulator_command, write_cell_library

TAG = "named_mutants"
KIT_CELL = re.compile(r"^\s*(\w+_ASAP7_75t_\w+)\s+\w+\s*\(", re.M)


# Run every bench run of one copy, then each directed test, stopping at the first that fails
# A directed test is one module of its file's name, run on the RTL and the macro models,
# which ends with the bench's own pass line.
def run_bench(copy, design, cells, tests, timeout_s):
    bench = design["bench"]
    files = [copy / name for name in design["files"] + bench["files"]]
    macro_files = [name for name in bench["files"] if Path(name).stem in design["macros"]]
    period = f"+period_ns={design['clocks'][0]['period_ns']}"
    runs = [(plusargs.replace(" ", ",").replace("+", ""), files, bench["top"], plusargs.split())
            for plusargs in bench["plusargs"]]
    for test in tests:
        test_files = [copy / name for name in design["files"] + macro_files] + [copy / "tests" / test.name]
        runs.append((test.stem, test_files, test.stem, []))
    for name, run_files, top, plusargs in runs:
        run_dir = copy / "runs" / name
        run_dir.mkdir(parents=True)
        command = simulator_command(cells + run_files, top, plusargs + [period], run_dir)
        start = time.time()
        with open(run_dir / "sim.log", "w") as handle:
            try:
                result = subprocess.run(command, cwd=copy, stdout=handle, stderr=subprocess.STDOUT,
                                        timeout=timeout_s)
            except FileNotFoundError as error:
                raise CheckError(f"simulator not found: {error}")
            except subprocess.TimeoutExpired:
                return f"{name} hangs after {timeout_s} s"
        lines = [line for line in (run_dir / "sim.log").read_text().splitlines() if line.strip()]
        last = lines[-1] if lines else "(no output)"
        failure = next((line for line in lines if line.startswith("BENCH FAIL")), None)
        if result.returncode != 0 or failure or last != "BENCH PASS":
            return f"{name} fails: {failure or last}"
        log(TAG, f"  {name} passes ({time.time() - start:.1f} s)")
    return None


# Copy the sources and apply one mutant
def make_copy(src, design_list, out, patch, tests):
    copy = out / (patch.stem if patch else "unmutated")
    if copy.exists():
        shutil.rmtree(copy)
    copy.mkdir(parents=True)
    for name in ("rtl", "tb", "model"):
        shutil.copytree(src / name, copy / name)
    (copy / "tests").mkdir()
    for test in tests:
        shutil.copy(test, copy / "tests" / test.name)
    shutil.copy(design_list, copy / "design.json")
    if patch:
        result = subprocess.run(["patch", "-p1", "--batch", "--forward", "-i", str(patch.resolve())], cwd=copy,
                                capture_output=True, text=True)
        if result.returncode != 0:
            raise CheckError(f"{patch} does not apply: {result.stdout.strip()} {result.stderr.strip()}")
    return copy


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--src", default=str(ROOT), help="folder with rtl/, tb/ and model/")
    parser.add_argument("--design", default="design.json", help="design list, whose first clock sets the period")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=300, help="seconds for one run")
    parser.add_argument("--test", action="append", default=[], help="directed testbench, run after the bench runs")
    parser.add_argument("patches", nargs="*", help="mutant patches (default: tests/cases/mutants/*.patch)")
    args = parser.parse_args()
    src = Path(args.src).resolve()
    out = Path(args.out).resolve()
    patches = [Path(p) for p in args.patches] or sorted((ROOT / "tests" / "cases" / "mutants").glob("*.patch"))
    if not patches:
        raise CheckError("no mutant patches")
    design_list = Path(args.design).resolve()
    design = json.loads(design_list.read_text())
    tests = [Path(name).resolve() for name in args.test]
    for test in tests:
        if not test.is_file():
            raise CheckError(f"directed test {test} is missing")

    # model the kit cells that the RTL instantiates
    masters = sorted({m for name in design["files"] for m in KIT_CELL.findall((src / name).read_text())})
    cells, _, _ = write_cell_library(masters, out / "cells", 0.01)
    log(TAG, f"{len(patches)} mutants, {len(design['bench']['plusargs'])} bench runs and {len(tests)} directed test(s) each "
             f"at clk {design['clocks'][0]['period_ns']} ns, kit cells {', '.join(masters)}")

    # every run must pass without a mutant
    log(TAG, "unmutated sources")
    failure = run_bench(make_copy(src, design_list, out, None, tests), design, cells, tests, args.timeout)
    if failure:
        raise CheckError(f"the unmutated bench does not pass: {failure}")

    survivors = []
    for patch in patches:
        log(TAG, f"mutant {patch.stem}")
        failure = run_bench(make_copy(src, design_list, out, patch, tests), design, cells, tests, args.timeout)
        if failure:
            log(TAG, f"{patch.stem}: caught, {failure}")
        else:
            log(TAG, f"{patch.stem}: survived")
            survivors.append(patch.stem)
    if survivors:
        print(f"FAIL {TAG}: survived: {', '.join(survivors)}", flush=True)
        return 1
    print(f"PASS {TAG}", flush=True)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"FAIL {TAG}: {error}", flush=True)
        sys.exit(1)
    except Exception as error:
        print(f"FAIL {TAG}: crashed, {type(error).__name__}: {error}", flush=True)
        sys.exit(1)
