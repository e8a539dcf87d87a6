#!/usr/bin/env python3
"""Timing models against flat timing of the same ports."""

import argparse
import sys

KINDS = ("setup", "hold", "delay_max", "delay_min")

# The side on which a model that is off makes the top pessimistic
PESSIMISTIC_SIGN = {"setup": 1, "hold": 1, "delay_max": 1, "delay_min": -1}


def read_values(path):
    values = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4 or fields[2] not in KINDS:
                raise ValueError(f"{path}:{number}: unparsed line: {line.rstrip()}")
            pin, clock, kind, value = fields
            values[(pin, clock, kind)] = None if value == "none" else float(value)
    if not values:
        raise ValueError(f"{path} holds no port timing")
    return values


def compare(name, model_path, flat_path, tolerance):
    model = read_values(model_path)
    flat = read_values(flat_path)
    faults = []
    for key in sorted(set(model) ^ set(flat)):
        faults.append(f"{name}: {' '.join(key)} is timed in only one of the two")
    worst = {}
    beyond = 0
    for key in sorted(set(model) & set(flat)):
        pin, clock, kind = key
        if model[key] is None or flat[key] is None:
            side = "model" if model[key] is None else "flat block"
            faults.append(f"{name}: {pin} {kind} against {clock} has no path in the {side}")
            continue
        difference = model[key] - flat[key]
        side = "pessimistic" if difference * PESSIMISTIC_SIGN[kind] > 0 else "optimistic"
        ps, pct = tolerance[side]
        allowed = max(ps, pct / 100 * abs(flat[key]))
        if abs(difference) > allowed:
            beyond += 1
            if beyond <= 10:
                faults.append(f"{name}: {pin} {kind} against {clock}: model {model[key]:.1f} ps, "
                              f"flat {flat[key]:.1f} ps, {difference:+.1f} ps {side}, beyond {allowed:.1f} ps")
        entry = worst.setdefault((kind, side), (0.0, "-", "-", 0.0, 0.0))
        if abs(difference) > abs(entry[0]):
            worst[(kind, side)] = (difference, pin, clock, model[key], flat[key])
    if beyond > 10:
        faults.append(f"{name}: {beyond - 10} more checks beyond tolerance")
    return worst, len(set(model) & set(flat)), faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--view", nargs=3, action="append", required=True,
                        metavar=("NAME", "MODEL_TSV", "FLAT_TSV"))
    parser.add_argument("--tolerance-ps", type=float, nargs=2, default=(5.0, 20.0),
                        metavar=("OPTIMISTIC", "PESSIMISTIC"))
    parser.add_argument("--tolerance-pct", type=float, nargs=2, default=(3.0, 5.0),
                        metavar=("OPTIMISTIC", "PESSIMISTIC"))
    parser.add_argument("--run", default="")
    args = parser.parse_args()
    tolerance = {"optimistic": (args.tolerance_ps[0], args.tolerance_pct[0]),
                 "pessimistic": (args.tolerance_ps[1], args.tolerance_pct[1])}

    print(f"Timing models against flat timing{', run ' + args.run if args.run else ''}")
    print(f"Tolerance: a model optimistic by at most {args.tolerance_ps[0]:g} ps or {args.tolerance_pct[0]:g}% "
          f"of the flat value, pessimistic by at most {args.tolerance_ps[1]:g} ps or {args.tolerance_pct[1]:g}%, "
          f"whichever is larger.")
    print()
    print(f"{'View':<9} {'Check':<10} {'Checks':>6} {'Side':<12} {'Worst (ps)':>10} {'Model':>8} {'Flat':>8}  Port and clock")
    faults = []
    for name, model_path, flat_path in args.view:
        try:
            worst, count, found = compare(name, model_path, flat_path, tolerance)
        except (OSError, ValueError) as error:
            faults.append(f"{name}: {error}")
            continue
        faults.extend(found)
        for kind in KINDS:
            if not any(key[0] == kind for key in worst):
                faults.append(f"{name}: no {kind} value compared")
                continue
            for side in ("optimistic", "pessimistic"):
                difference, pin, clock, model, flat = worst.get((kind, side), (0.0, "-", "-", 0.0, 0.0))
                where = f"{pin} ({clock})" if pin != "-" else "none"
                print(f"{name:<9} {kind:<10} {count:>6} {side:<12} {difference:>+10.2f} {model:>8.1f} {flat:>8.1f}  {where}")
    print()
    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        print(f"FAIL handoff model check, {len(faults)} findings")
        return 1
    print(f"PASS handoff model check, {len(args.view)} views within tolerance")
    return 0


if __name__ == "__main__":
    sys.exit(main())
