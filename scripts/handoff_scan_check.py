#!/usr/bin/env python3
"""Scan definition against the netlist."""

import argparse
import re
import sys
from collections import defaultdict

SCAN_FLOP = re.compile(r"^SDF")
LOCKUP = re.compile(r"^DLL")
PASS_CELL = re.compile(r"^(BUF|HB|INV|CKINV)")
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", re.S)


def clean(name):
    return name.strip().lstrip("\\")


def cell_outputs(lef_paths):
    outputs = defaultdict(set)
    for path in lef_paths:
        macro = pin = None
        with open(path) as file:
            for line in file:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin and words[1] == "OUTPUT":
                    outputs[macro].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return outputs


def read_netlist(path, outputs):
    text = open(path).read()
    body = text[text.index(";") + 1:text.rindex("endmodule")]
    ports = {}
    cells = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        keyword = statement.split(None, 1)[0]
        if keyword in ("input", "output", "inout"):
            match = re.match(r"(\w+)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)$", statement)
            if not match:
                raise ValueError(f"unparsed port declaration: {statement[:80]}")
            direction, msb, lsb, name = match.groups()
            if msb is None:
                ports[name] = direction
            else:
                for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                    ports[f"{name}[{bit}]"] = direction
            continue
        if keyword == "wire":
            continue
        match = INSTANCE.match(statement)
        if not match:
            raise ValueError(f"unparsed statement: {statement[:80]}")
        master, name, connections = match.groups()
        if master not in outputs:
            raise ValueError(f"cell {master} of {clean(name)} is in none of the LEF files")
        pins = {pin: clean(net) for pin, net in CONNECTION.findall(connections)}
        cells[clean(name)] = (master, pins)
    drivers = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in outputs[master]:
                drivers[net] = (name, pin)
    for name, direction in ports.items():
        if direction == "input":
            drivers[name] = ("port", name)
    return ports, cells, drivers


def read_definition(path):
    chains = {}
    header = {}
    chain = None
    with open(path) as file:
        for number, line in enumerate(file, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            try:
                if chain is None:
                    if words[0] == "chain":
                        chain = {"number": int(words[1]), "cells": []}
                    elif words[0] in ("design", "chains", "scan_enable"):
                        header[words[0]] = words[1:]
                    else:
                        raise ValueError
                elif words[0] == "end":
                    chains[chain["number"]] = chain
                    chain = None
                elif words[0].isdigit():
                    position, kind, name, master, group, pin, polarity = words
                    if int(position) != len(chain["cells"]) + 1 or kind not in ("flop", "lockup"):
                        raise ValueError
                    chain["cells"].append((kind, name, master, group, pin))
                elif words[0] in ("scan_in", "scan_out", "flops", "lockups", "buffers", "scan_out_polarity"):
                    chain[words[0]] = words[1]
                elif words[0] in ("groups", "clocks"):
                    chain[words[0]] = words[1:]
                else:
                    raise ValueError
            except ValueError:
                raise ValueError(f"{path}:{number}: unparsed line: {line.rstrip()}")
    if chain is not None:
        raise ValueError(f"{path}: chain {chain['number']} has no end line")
    return header, chains


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--definition", required=True)
    parser.add_argument("--lefs", nargs="+", required=True)
    args = parser.parse_args()
    faults = []

    try:
        outputs = cell_outputs(args.lefs)
        print(f"handoff scan: {len(outputs)} cells with outputs in {len(args.lefs)} LEF files")
        ports, cells, drivers = read_netlist(args.netlist, outputs)
        print(f"handoff scan: {args.netlist} has {len(cells)} cells and {len(ports)} port bits")
        header, chains = read_definition(args.definition)
    except (OSError, ValueError) as error:
        print(f"FAIL handoff scan ({error})")
        return 1

    # Find scan group of a clock net
    groups_of_net = {}

    def clock_groups(net):
        if net in groups_of_net:
            return groups_of_net[net]
        groups_of_net[net] = set()
        found = set()
        match = re.fullmatch(r"scan_clk(\d+)", net)
        if match:
            found.add(match.group(1))
        driver = drivers.get(net)
        if driver and driver[0] != "port":
            master, pins = cells[driver[0]]
            if not SCAN_FLOP.match(master) and not LOCKUP.match(master):
                for pin, source in pins.items():
                    if pin not in outputs[master]:
                        found |= clock_groups(source)
        groups_of_net[net] = found
        return found

    def group_of(name):
        groups = clock_groups(cells[name][1].get("CLK", ""))
        return next(iter(groups)) if len(groups) == 1 else f"none of one ({','.join(sorted(groups))})"

    # Trace each chain
    scan_in_ports = sorted(name for name in ports if name.startswith("scan_in["))
    if header.get("chains") != [str(len(scan_in_ports))] or len(chains) != len(scan_in_ports):
        faults.append(f"the definition gives {header.get('chains')} chains and {len(chains)} chain groups, "
                      f"the netlist has {len(scan_in_ports)} scan inputs")
    on_chain = {}
    for number in sorted(chains):
        chain = chains[number]
        scan_in, scan_out = f"scan_in[{number}]", f"scan_out[{number}]"
        if chain.get("scan_in") != scan_in or chain.get("scan_out") != scan_out:
            faults.append(f"chain {number} names ports {chain.get('scan_in')} and {chain.get('scan_out')}")
        traced = []
        net = scan_out
        while True:
            driver = drivers.get(net)
            if driver is None:
                faults.append(f"chain {number}: net {net} has no driver")
                break
            name, pin = driver
            if name == "port":
                if pin != scan_in:
                    faults.append(f"chain {number} starts at port {pin}, not {scan_in}")
                break
            master, pins = cells[name]
            if SCAN_FLOP.match(master):
                traced.append(("flop", name, master, group_of(name), pin))
                net = pins.get("SI")
            elif LOCKUP.match(master):
                traced.append(("lockup", name, master, group_of(name), pin))
                net = pins.get("D")
            elif PASS_CELL.match(master):
                inputs = [source for input_pin, source in pins.items() if input_pin not in outputs[master]]
                if len(inputs) != 1:
                    faults.append(f"chain {number} passes {name} ({master}) with {len(inputs)} inputs")
                    break
                net = inputs[0]
            else:
                faults.append(f"chain {number} passes {name} ({master}), which is no scan cell or buffer")
                break
            if net is None:
                faults.append(f"chain {number}: {name} has an open scan input")
                break
            if name in on_chain:
                faults.append(f"{name} is on chain {on_chain[name]} and on chain {number}")
                break
            on_chain[name] = number
        traced.reverse()

        # Compare with definition
        defined = chain["cells"]
        flops = sum(1 for cell in defined if cell[0] == "flop")
        lockups = sum(1 for cell in defined if cell[0] == "lockup")
        traced_flops = sum(1 for cell in traced if cell[0] == "flop")
        traced_lockups = sum(1 for cell in traced if cell[0] == "lockup")
        if chain.get("flops") != str(flops) or traced_flops != flops:
            faults.append(f"chain {number} length: 'flops {chain.get('flops')}' and {flops} flop lines in the "
                          f"definition, {traced_flops} flops in the netlist")
        if chain.get("lockups") != str(lockups) or traced_lockups != lockups:
            faults.append(f"chain {number}: 'lockups {chain.get('lockups')}' and {lockups} lockup lines in the "
                          f"definition, {traced_lockups} lockup latches in the netlist")
        for position, (expected, found) in enumerate(zip(defined, traced), 1):
            if expected != found:
                faults.append(f"chain {number} position {position}: definition {' '.join(expected)}, "
                              f"netlist {' '.join(found)}")
                break
        groups = [cell[3] for cell in traced]
        changes = [index for index in range(1, len(traced)) if traced[index][3] != traced[index - 1][3]]
        if groups != sorted(groups):
            faults.append(f"chain {number} goes back from a later scan group to an earlier one")
        for index in changes:
            if traced[index][0] != "lockup" and traced[index - 1][0] != "lockup":
                faults.append(f"chain {number} crosses from group {traced[index - 1][3]} to {traced[index][3]} "
                              f"at {traced[index][1]} without a lockup latch")
        chain_groups = sorted(set(groups))
        if chain.get("groups") != chain_groups or chain.get("clocks") != [f"scan_clk{g}" for g in chain_groups]:
            faults.append(f"chain {number}: definition gives groups {chain.get('groups')} and clocks "
                          f"{chain.get('clocks')}, the netlist groups {chain_groups}")
        print(f"handoff scan: chain {number}, {traced_flops} flops, {traced_lockups} lockup latches, "
              f"groups {' '.join(chain_groups)}")

    # Check every scan flop is on a chain
    loose = [name for name, (master, pins) in cells.items() if SCAN_FLOP.match(master) and name not in on_chain]
    if loose:
        faults.append(f"{len(loose)} scan flops are on no chain, the first {loose[0]}")

    for fault in faults[:20]:
        print(f"FAIL handoff scan: {fault}")
    if faults:
        print(f"FAIL handoff scan, {len(faults)} findings")
        return 1
    total = sum(1 for name in on_chain if SCAN_FLOP.match(cells[name][0]))
    print(f"PASS handoff scan, {len(chains)} chains and {total} scan flops traced in the netlist as defined")
    return 0


if __name__ == "__main__":
    sys.exit(main())
