#!/usr/bin/env python3
# Scan shift simulation

import argparse
import re
import subprocess
from collections import defaultdict
from pathlib import Path

from netlist_sim import ROOT, CheckError, Netlist, finish, kit_name, log, main_guard, read_kit_models, \
    run_simulation, write_cell_library

TAG = "scan_shift"
MARGIN_CYCLES = 64
OUTPUT_DELAY_NS = 0.01
SHIFT_LINE = re.compile(r"^shift (load|unload) (\d+) ([01xz]{16}) ([01xzXZ]{16})$")
CAPTURE_LINE = re.compile(r"^capture ([01xzXZ]{16})$")
PHASE_START = re.compile(r"^scan: (load|unload), (\d+) shift cycles from ([\d.]+) ns$")
PHASE_END = re.compile(r"^scan: (load|unload) ends at ([\d.]+) ns$")
BANK_LINE = re.compile(r"^bank: (\S+) clocked with ce_in=(\S+) at ([\d.]+) ns$")


# Read chain map
def read_chain_map(path):
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"chain map {path} is missing")
    script = (
        f"source {{{path}}}\n"
        "foreach {index chain} $scan_chains {\n"
        "  foreach key {scan_in scan_out length lockups} {\n"
        "    if {![dict exists $chain $key]} { error \"chain $index has no $key\" }\n"
        "  }\n"
        "  puts [join [list $index [dict get $chain scan_in] [dict get $chain scan_out] [dict get $chain length] "
        "[join [dict get $chain lockups] ,]] |]\n"
        "}\n"
    )
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, timeout=60)
    if result.returncode != 0:
        raise CheckError(f"chain map {path} could not be read: {result.stderr.strip()}")
    chains = {}
    for line in result.stdout.splitlines():
        fields = line.split("|")
        if len(fields) != 5 or not fields[0].isdigit() or not fields[3].isdigit():
            raise CheckError(f"chain map {path}: unparsed entry {line}")
        index, scan_in, scan_out, length, lockups = fields
        chains[int(index)] = {"scan_in": scan_in, "scan_out": scan_out, "length": int(length),
                              "lockups": [name for name in lockups.split(",") if name]}
    if sorted(chains) != list(range(16)):
        raise CheckError(f"chain map {path} has chains {sorted(chains)}, not 0 to 15")
    return chains


# Trace chains through the netlist
# The path from each scan input is followed through buffers, inverters, lockup latches and
# scan flops to the scan output, counting the inversions, since the kit's scan flops drive
# only QN.
def classify(masters, models):
    kinds = {}
    for master in masters:
        model = models.get(kit_name(master) or "")
        if model is None:
            continue
        directions = model["directions"]
        inputs = [port for port in model["ports"] if directions[port] == "input"]
        outputs = [port for port in model["ports"] if directions[port] == "output"]
        if len(outputs) != 1:
            continue
        output = outputs[0]
        if "SI" in inputs and "SE" in inputs:
            kinds[master] = ("flop", "SI", output, output == "QN")
        elif model["sequential"] and "D" in inputs and master.startswith(("DLL", "DHL")):
            kinds[master] = ("latch", "D", output, output == "QN")
        elif len(inputs) == 1 and master.startswith(("BUF", "HB", "INV", "CKINV")):
            kinds[master] = ("buffer", inputs[0], output, master.startswith(("INV", "CKINV")))
    return kinds


def trace_chains(netlist, chains, models):
    kinds = classify(netlist.masters(), models)
    loads = defaultdict(list)
    for name, (master, pins) in netlist.instances.items():
        kind = kinds.get(master)
        if kind and kind[1] in pins:
            loads[pins[kind[1]]].append(name)
    outputs = {lhs: rhs for lhs, rhs in netlist.assigns}
    traces = {}
    for index, chain in sorted(chains.items()):
        end_net = outputs.get(chain["scan_out"], chain["scan_out"])
        traces[index] = follow(netlist, kinds, loads, chain["scan_in"], end_net)
    return traces


def follow(netlist, kinds, loads, start_net, end_net):
    flops, lockups, inversions = 0, [], 0
    net = start_net
    seen = set()
    while True:
        targets = []
        queue = [(net, 0)]
        visited = {net}
        while queue:
            current, parity = queue.pop()
            if current == end_net:
                targets.append(("end", None, parity))
                continue
            for name in loads.get(current, []):
                master, pins = netlist.instances[name]
                kind, _, output, inverting = kinds[master]
                if kind == "buffer":
                    following = pins.get(output)
                    if following and following not in visited:
                        visited.add(following)
                        queue.append((following, parity ^ int(inverting)))
                else:
                    targets.append((kind, name, parity))
        if len(targets) != 1:
            names = ", ".join(target[1] or "scan_out" for target in targets[:4]) or "nothing"
            return {"ok": False, "flops": flops, "lockups": lockups, "inversions": inversions,
                    "detail": f"net {net} after {flops} flops reaches {len(targets)} scan inputs ({names})"}
        kind, name, parity = targets[0]
        inversions += parity
        if kind == "end":
            return {"ok": True, "flops": flops, "lockups": lockups, "inversions": inversions, "detail": ""}
        if name in seen:
            return {"ok": False, "flops": flops, "lockups": lockups, "inversions": inversions,
                    "detail": f"the path loops at {name}"}
        seen.add(name)
        master, pins = netlist.instances[name]
        _, _, output, inverting = kinds[master]
        inversions += int(inverting)
        if kind == "flop":
            flops += 1
        else:
            lockups.append(name)
        net = pins.get(output)
        if net is None:
            return {"ok": False, "flops": flops, "lockups": lockups, "inversions": inversions,
                    "detail": f"{name} drives no net"}


# Read simulation records
def read_records(lines, cycles):
    records = {"load": {}, "unload": {}, "capture": None, "windows": {}, "banks": [], "done": False}
    for line in lines:
        if line.startswith(("shift ", "capture ")):
            match = SHIFT_LINE.match(line)
            if match:
                phase, cycle, applied, observed = match.groups()
                records[phase][int(cycle)] = (applied[::-1], observed.lower()[::-1])
                continue
            match = CAPTURE_LINE.match(line)
            if not match:
                raise CheckError(f"unparsed record: {line}")
            records["capture"] = match.group(1).lower()[::-1]
        elif line.startswith("scan: "):
            if PHASE_START.match(line):
                phase, _, start = PHASE_START.match(line).groups()
                records["windows"].setdefault(phase, [None, None])[0] = float(start)
            elif PHASE_END.match(line):
                phase, end = PHASE_END.match(line).groups()
                records["windows"].setdefault(phase, [None, None])[1] = float(end)
            elif line.startswith("scan: done"):
                records["done"] = True
        elif line.startswith("bank: "):
            match = BANK_LINE.match(line)
            if not match:
                raise CheckError(f"unparsed record: {line}")
            records["banks"].append((match.group(1), match.group(2), float(match.group(3))))
    for phase in ("load", "unload"):
        if sorted(records[phase]) != list(range(cycles)):
            raise CheckError(f"{phase} phase has {len(records[phase])} of {cycles} shift records")
        if None in records["windows"].get(phase, [None, None]):
            raise CheckError(f"{phase} phase has no start or end time")
    if records["capture"] is None or not records["done"]:
        raise CheckError("the run did not reach its end")
    return records


# Find pattern delay
def returned_after(records, phase, chain, length, inverted):
    cycles = len(records[phase])
    applied = [records[phase][cycle][0][chain] for cycle in range(cycles)]
    observed = [records[phase][cycle][1][chain] for cycle in range(cycles)]
    flip = {"0": "1", "1": "0"}

    def matches(delay, invert):
        compared = 0
        for cycle in range(delay - 1, cycles):
            expected = applied[cycle - delay + 1]
            expected = flip[expected] if invert else expected
            if observed[cycle] != expected:
                return False
            compared += 1
        return compared >= 1

    if matches(length, inverted):
        return length, inverted
    for delay in range(1, cycles - MARGIN_CYCLES // 2):
        for invert in (False, True):
            if matches(delay, invert):
                return delay, invert
    return None, None


def check(args):
    out_dir = Path(args.out)
    out_dir.mkdir(parents=True, exist_ok=True)
    chains = read_chain_map(args.chains)
    log(TAG, f"chain map {args.chains}: {len(chains)} chains of "
             f"{min(c['length'] for c in chains.values())} to {max(c['length'] for c in chains.values())} flops")
    netlist = Netlist(args.netlist)
    log(TAG, f"netlist {args.netlist}: {len(netlist.instances)} instances of {len(netlist.masters())} masters")
    models = read_kit_models()
    traces = trace_chains(netlist, chains, models)
    failures = []
    for index, trace in sorted(traces.items()):
        chain = chains[index]
        state = "inverting" if trace["inversions"] % 2 else "non-inverting"
        if not trace["ok"]:
            failures.append(f"chain {index}: trace fails, {trace['detail']}")
            log(TAG, f"chain {index}: trace fails, {trace['detail']}")
            continue
        log(TAG, f"chain {index}: traced {trace['flops']} flops, {len(trace['lockups'])} lockup latches, "
                 f"{trace['inversions']} inversions ({state})")
        if trace["flops"] != chain["length"] or sorted(trace["lockups"]) != sorted(chain["lockups"]):
            failures.append(f"chain {index}: the netlist has {trace['flops']} flops and lockups "
                            f"{trace['lockups']}, the map {chain['length']} and {chain['lockups']}")

    files, _, sequential = write_cell_library(netlist.masters(), out_dir.resolve() / "cells", OUTPUT_DELAY_NS)
    log(TAG, f"cell library with {sequential} sequential wrappers in {out_dir / 'cells'}")
    cycles = max(chain["length"] for chain in chains.values()) + MARGIN_CYCLES
    sources = files + [Path(args.netlist).resolve(), ROOT / "tests" / "bank_model.sv", ROOT / "tests" / "scan_shift_tb.sv"]
    plusargs = [f"+shift_cycles={cycles}", f"+period_ns={args.period_ns}", "+pattern_seed=1", "+bank_zero", "+bank_trace"]
    runs = []
    for run in (1, 2):
        lines = run_simulation(sources, "scan_shift_tb", plusargs, out_dir / f"run{run}", args.timeout, TAG)
        runs.append(read_records(lines, cycles))
        log(TAG, f"run {run}: {cycles} load and {cycles} unload cycles read")
    records = runs[0]

    # Check shift through every chain
    shifted = 0
    for index, chain in sorted(chains.items()):
        trace = traces[index]
        # A chain that could not be traced is expected to invert once per flop, as the kit's
        # scan flops do.
        inversions = trace["inversions"] if trace["ok"] else chain["length"]
        inverted = bool(inversions % 2)
        for phase in ("load", "unload"):
            delay, invert = returned_after(records, phase, index, chain["length"], inverted)
            if delay == chain["length"] and invert == inverted:
                continue
            if delay is None:
                found = "the pattern does not come back"
            else:
                found = f"the pattern comes back after {delay} shifts, {'inverted' if invert else 'not inverted'}"
            failures.append(f"chain {index} ({phase}): {found}; expected {chain['length']}, "
                            f"{'inverted' if inverted else 'not inverted'}")
            log(TAG, failures[-1])
            break
        else:
            shifted += 1
    log(TAG, f"{shifted} of {len(chains)} chains return their pattern after their length")

    # Check captured data
    unknown = 0
    captured = 0
    for index, chain in sorted(chains.items()):
        bits = [records["capture"][index]] + [records["unload"][cycle][1][index] for cycle in range(chain["length"] - 1)]
        captured += len(bits)
        unknown += sum(bit not in "01" for bit in bits)
    unknown_after = sum(bit not in "01" for bit in records["capture"])
    unknown_after += sum(bit not in "01" for cycle in records["unload"].values() for bit in cycle[1])
    log(TAG, f"capture: {captured} captured bits shifted out, {unknown} unknown; {unknown_after} unknown in the whole unload")
    if unknown_after:
        failures.append(f"{unknown_after} unknown bits in the unload after capture")

    # Check banks stay disabled in shift
    enabled = [bank for bank in records["banks"] for phase, (start, end) in records["windows"].items()
               if start <= bank[2] <= end]
    log(TAG, f"banks: {len(records['banks'])} clock edges with ce_in not low, {len(enabled)} of them during shift")
    if enabled:
        failures.append(f"{len(enabled)} bank clock edges in shift with ce_in not low, first {enabled[0]}")

    # Compare the two runs
    differing = 0
    for phase in ("load", "unload"):
        for cycle in range(cycles):
            first, second = runs[0][phase][cycle][1], runs[1][phase][cycle][1]
            differing += sum(a != b for a, b in zip(first, second))
    differing += sum(a != b for a, b in zip(runs[0]["capture"], runs[1]["capture"]))
    log(TAG, f"runs 1 and 2: {differing} scan output bits differ")
    if differing:
        failures.append(f"{differing} scan output bits differ between two identical runs")

    for failure in failures:
        log(TAG, f"failed: {failure}")
    figure = (f"{shifted}/{len(chains)} chains shift, {unknown_after} unknown bits after capture, "
              f"{differing} bits differ between runs")
    finish(TAG, not failures, figure)


def main():
    parser = argparse.ArgumentParser(description="Shift patterns through the scan chains of a netlist")
    parser.add_argument("--netlist", default="build/flow/scan/galatia_iq.v")
    parser.add_argument("--chains", default="build/flow/scan/chains.tcl")
    parser.add_argument("--out", default="build/checks/scan_shift")
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each simulation")
    parser.add_argument("--period-ns", type=float, required=True, help="clk period of the grade, for the capture pulse")
    args = parser.parse_args()
    main_guard(TAG, lambda: check(args))


if __name__ == "__main__":
    main()
