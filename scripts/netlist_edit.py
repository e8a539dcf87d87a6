#!/usr/bin/env python3
# Netlist pin reconnection

import argparse
import re
import sys
from pathlib import Path

from netlist_sim import INSTANCE, CheckError, Netlist, log

TAG = "netlist_edit"


# Read edits
# Each line names an instance, one of its pins and the new net: a net name, a constant such
# as 1'b0, or @INSTANCE/PIN for the net on another pin.
def read_edits(path, netlist):
    edits = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        fields = line.split()
        if len(fields) != 3:
            raise CheckError(f"{path}:{number}: expected INSTANCE PIN NET, got {line}")
        name, pin, net = fields
        if name not in netlist.instances or pin not in netlist.instances[name][1]:
            raise CheckError(f"{path}:{number}: no pin {pin} on an instance {name}")
        if net.startswith("@"):
            other, _, other_pin = net[1:].rpartition("/")
            if other not in netlist.instances or other_pin not in netlist.instances[other][1]:
                raise CheckError(f"{path}:{number}: no pin {other_pin} on an instance {other}")
            net = netlist.instances[other][1][other_pin]
        edits.setdefault(name, {})[pin] = net
    if not edits:
        raise CheckError(f"{path} holds no edit")
    return edits


def rewrite(source, target, edits):
    done = set()
    statement = None
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            if statement is None:
                match = INSTANCE.match(line.strip())
                if match and match.group(2).lstrip("\\").strip() in edits:
                    statement = (match.group(2).lstrip("\\").strip(), [])
            if statement is None:
                writer.write(line)
                continue
            statement[1].append(line)
            if line.rstrip().endswith(";"):
                name, lines = statement
                text = "".join(lines)
                for pin, net in edits[name].items():
                    text, count = re.subn(rf"\.{pin}\s*\([^()]*\)", f".{pin}({net})", text)
                    if count != 1:
                        raise CheckError(f"pin {pin} of {name} found {count} times")
                    log(TAG, f"{name} pin {pin} now on {net}")
                writer.write(text)
                done.add(name)
                statement = None
    missing = set(edits) - done
    if missing:
        raise CheckError(f"instances not rewritten: {sorted(missing)}")


def main():
    parser = argparse.ArgumentParser(description="Copy a netlist with some pins moved to other nets")
    parser.add_argument("netlist")
    parser.add_argument("edits")
    parser.add_argument("output")
    args = parser.parse_args()
    try:
        netlist = Netlist(args.netlist)
        edits = read_edits(args.edits, netlist)
        Path(args.output).parent.mkdir(parents=True, exist_ok=True)
        rewrite(args.netlist, args.output, edits)
    except CheckError as error:
        log(TAG, f"error: {error}")
        sys.exit(1)
    log(TAG, f"wrote {args.output}")


if __name__ == "__main__":
    main()
