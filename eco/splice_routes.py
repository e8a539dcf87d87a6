"""Splice routed nets into a DEF."""

import os
import sys


def read_def(path):
    """Split a DEF into the text around its NETS section and the entries within it."""
    before, entries, after = [], {}, []
    order = []
    part = before
    entry = None
    with open(path) as text:
        for line in text:
            if part is before and line.startswith("NETS "):
                before.append(line)
                part = entries
                continue
            if part is entries and line.startswith("END NETS"):
                if entry is not None:
                    sys.exit(f"eco: {path}: the entry of {entry[0]} does not end")
                part = after
            if part is not entries:
                part.append(line)
                continue
            if entry is None:
                words = line.split()
                if len(words) < 2 or words[0] != "-":
                    sys.exit(f"eco: {path}: no net entry starts at: {line.strip()}")
                entry = (words[1], [])
            entry[1].append(line)
            if line.rstrip().endswith(";"):
                name, lines = entry
                if name in entries:
                    sys.exit(f"eco: {path}: net {name} appears twice")
                entries[name] = "".join(lines)
                order.append(name)
                entry = None
    if part is not after:
        sys.exit(f"eco: {path}: no complete NETS section")
    return "".join(before), order, entries, "".join(after)


def split_wiring(entry):
    """Return the connections of an entry, without its end, and its wiring."""
    start = entry.find("\n      + ROUTED ")
    if start < 0:
        head = entry.rstrip()
        if not head.endswith(";"):
            sys.exit(f"eco: an entry does not end with a semicolon: {head[:80]}")
        return head[:-1].rstrip(), ""
    return entry[:start], entry[start:]


def pins(entry):
    """Count the connections that an entry lists."""
    return split_wiring(entry)[0].count(" ( ")


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: splice_routes.py PATCHED_DEF ROUTED_DEF NET_LIST OUT_DEF")
    patched_path, routed_path, list_path, out_path = sys.argv[1:]
    with open(list_path) as text:
        listed = [line.strip() for line in text if line.strip()]
    if len(set(listed)) != len(listed):
        sys.exit("eco: the net list names a net twice")

    # Take new wiring
    print(f"eco: reading {routed_path}", flush=True)
    _, routed_order, routed, _ = read_def(routed_path)
    others = set(routed_order) - set(listed)
    strays = sorted(name for name in others if split_wiring(routed[name])[1])
    if strays:
        sys.exit(f"eco: {len(strays)} nets outside the list are routed, first {strays[0]}")
    print(f"eco: reading {patched_path}", flush=True)
    before, order, patched, after = read_def(patched_path)
    wiring = {}
    for name in listed:
        if name not in patched:
            sys.exit(f"eco: net {name} is not in {patched_path}")
        head, old = split_wiring(patched[name])
        if old:
            sys.exit(f"eco: net {name} has wiring in {patched_path}")
        if name not in routed:
            sys.exit(f"eco: net {name} is missing from {routed_path}")
        routed_head, new = split_wiring(routed[name])
        if routed_head != head:
            sys.exit(f"eco: net {name} has other connections in {routed_path}")
        if pins(patched[name]) > 1 and not new:
            sys.exit(f"eco: net {name} has {pins(patched[name])} pins and no wiring")
        wiring[name] = new

    # Write spliced layout
    unchecked = out_path + ".unchecked"
    with open(unchecked, "w") as out:
        out.write(before)
        for name in order:
            if name in wiring and wiring[name]:
                out.write(split_wiring(patched[name])[0] + wiring[name])
            else:
                out.write(patched[name])
        out.write(after)

    # Check spliced layout
    print(f"eco: checking {unchecked}", flush=True)
    out_before, out_order, spliced, out_after = read_def(unchecked)
    if out_before != before or out_after != after:
        sys.exit(f"eco: {unchecked} differs from {patched_path} outside the NETS section")
    if out_order != order:
        sys.exit(f"eco: {unchecked} lists other nets than {patched_path}")
    changed = [name for name in order if spliced[name] != patched[name]]
    unlisted = sorted(set(changed) - set(listed))
    if unlisted:
        sys.exit(f"eco: {len(unlisted)} nets outside the list changed, first {unlisted[0]}")
    segments = 0
    for name in listed:
        head, new = split_wiring(spliced[name])
        if head != split_wiring(patched[name])[0] or new != wiring[name]:
            sys.exit(f"eco: net {name} was not spliced as routed")
        segments += new.count("\n")
    os.replace(unchecked, out_path)
    print(f"eco: {len(order) - len(listed)} other nets have the wiring text of {patched_path}")
    print(f"eco: {len(changed)} of {len(listed)} listed nets got {segments} lines of wiring")
    print(f"eco: wrote {out_path}")


if __name__ == "__main__":
    main()
