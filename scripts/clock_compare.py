#!/usr/bin/env python3
# Clock arrival comparison

import argparse
import sys


def read_table(path):
    items = {}
    with open(path) as table:
        for number, line in enumerate(table, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 3:
                raise ValueError(f"{path}:{number}: unparsed line: {line.strip()}")
            items[(fields[0], fields[1])] = float(fields[2])
    if not items:
        raise ValueError(f"{path}: no arrivals")
    return items


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tolerance-ps", type=float, default=1.0)
    parser.add_argument("base")
    parser.add_argument("changed")
    args = parser.parse_args()
    try:
        base, changed = read_table(args.base), read_table(args.changed)
    except (OSError, ValueError) as error:
        print(f"FAIL clock_held: {error}")
        return 1
    missing = sorted(set(base) ^ set(changed))
    if missing:
        print(f"FAIL clock_held: {len(missing)} items are in one table only, first {' '.join(missing[0])}")
        return 1
    differences = sorted(((abs(changed[key] - base[key]), key) for key in base), reverse=True)
    for kind in ("group", "ungated", "branch", "bank"):
        worst = max((gap for gap, key in differences if key[0] == kind), default=0.0)
        count = sum(1 for key in base if key[0] == kind)
        print(f"clock_held: {count} {kind} items, largest change {worst:.2f} ps")
    gap, (kind, name) = differences[0]
    verdict = "PASS" if gap <= args.tolerance_ps else "FAIL"
    print(f"{verdict} clock_held: largest change {gap:.2f} ps ({kind} {name}), "
          f"{'within' if verdict == 'PASS' else 'more than'} {args.tolerance_ps:g} ps of {args.base}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
