#!/usr/bin/env python3
# SLVT share of the standard cells

import argparse
import re
from collections import Counter
from pathlib import Path

from netlist_sim import CheckError, Netlist, finish, log, main_guard

TAG = "slvt_share"
KIT_SUFFIX = "_ASAP7_75t_"
SKIPPED = ("TAPCELL", "FILLER", "DECAP")
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)")


# Read masters from DEF
def def_masters(path):
    masters = []
    declared = None
    inside = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            stripped = line.strip()
            if not inside:
                match = re.match(r"^COMPONENTS\s+(\d+)\s*;", stripped)
                if match:
                    declared = int(match.group(1))
                    inside = True
                continue
            if stripped.startswith("END COMPONENTS"):
                break
            if stripped.startswith("-"):
                match = COMPONENT.match(stripped)
                if not match:
                    raise CheckError(f"{path}:{number}: unparsed component: {stripped[:80]}")
                masters.append(match.group(2))
            elif not stripped.startswith("+") and stripped not in ("", ";"):
                raise CheckError(f"{path}:{number}: unparsed line: {stripped[:80]}")
    if declared is None:
        raise CheckError(f"{path} has no COMPONENTS section")
    if len(masters) != declared:
        raise CheckError(f"{path} declares {declared} components and lists {len(masters)}")
    return masters


def check(args):
    path = Path(args.design)
    if not path.is_file():
        raise CheckError(f"{path} is missing")
    if path.suffix == ".def":
        masters = def_masters(path)
    else:
        netlist = Netlist(path)
        masters = [master for master, _ in netlist.instances.values()]
    log(TAG, f"{path}: {len(masters)} instances")

    # Count flavours
    flavours = Counter()
    skipped = Counter()
    for master in masters:
        if KIT_SUFFIX not in master:
            skipped["macro"] += 1
            continue
        if master.startswith(SKIPPED):
            skipped["fill, tap or decap"] += 1
            continue
        flavour = master.rsplit(KIT_SUFFIX, 1)[1]
        if flavour not in FLAVOURS:
            raise CheckError(f"unknown threshold flavour in {master}")
        flavours[FLAVOURS[flavour]] += 1
    cells = sum(flavours.values())
    if cells == 0:
        raise CheckError("no standard cells counted")
    for kind, count in sorted(skipped.items()):
        log(TAG, f"left out: {count} {kind} instances")
    for name in FLAVOURS.values():
        log(TAG, f"{name}: {flavours[name]} cells, {100.0 * flavours[name] / cells:.2f}%")
    share = 100.0 * flavours["SLVT"] / cells
    finish(TAG, share <= args.limit, f"{share:.2f}% of {cells} standard cells are SLVT (limit {args.limit:g}%)")


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT cells among the standard cells of a netlist or DEF")
    parser.add_argument("design", nargs="?", default="build/flow/place/galatia_iq.def", help="netlist (.v) or DEF")
    parser.add_argument("--limit", type=float, default=25.0, help="largest share in percent")
    args = parser.parse_args()
    main_guard(TAG, lambda: check(args))


if __name__ == "__main__":
    main()
