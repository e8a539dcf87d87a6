#!/usr/bin/env python3
"""Bad hand-off views for the checks' own tests."""

import re
import sys


def mirror_pin(text, pin):
    width = float(re.search(r"^\s*SIZE\s+(\S+)\s+BY", text, re.M).group(1))
    block = re.search(rf"^  PIN {re.escape(pin)}\n.*?^  END {re.escape(pin)}\n", text, re.M | re.S)
    if not block:
        raise ValueError(f"no pin {pin}")

    def mirror(match):
        x1, y1, x2, y2 = (float(value) for value in match.groups())
        return f"RECT {width - x2:.3f} {y1:.3f} {width - x1:.3f} {y2:.3f} ;"

    moved = re.sub(r"RECT (\S+) (\S+) (\S+) (\S+) ;", mirror, block.group(0))
    return text[:block.start()] + moved + text[block.end():]


def drop_cell(text, chain, position):
    out = []
    inside = False
    dropped = False
    number = 0
    for line in text.splitlines(keepends=True):
        words = line.split()
        if words[:1] == ["chain"]:
            inside = words[1] == chain
            number = 0
        elif inside and words and words[0].isdigit():
            number += 1
            if number == int(position):
                dropped = True
                continue
            line = line.replace(words[0], str(int(words[0]) - dropped), 1)
        out.append(line)
    if not dropped:
        raise ValueError(f"chain {chain} has no position {position}")
    return "".join(out)


def drop_nets(text, count):
    parts = re.split(r"(?=^\*D_NET )", text, flags=re.M)
    if len(parts) <= int(count):
        raise ValueError("too few nets")
    return parts[0] + "".join(parts[int(count) + 1:])


def shift_setup(text, pin, picoseconds):
    block = re.search(rf'^    pin\("{re.escape(pin)}"\) \{{\n.*?^    \}}\n', text, re.M | re.S)
    if not block:
        raise ValueError(f"no pin {pin}")
    part = block.group(0)
    groups = re.split(r"(?=^      timing\(\))", part, flags=re.M)

    def shift(match):
        numbers = [f"{float(value) + float(picoseconds):g}" for value in match.group(1).split(",")]
        return '"' + ",".join(numbers) + '"'

    groups = [re.sub(r'"([-0-9.,e]+)"', shift, group) if "timing_type : setup_" in group else group
              for group in groups]
    return text[:block.start()] + "".join(groups) + text[block.end():]


def main():
    case, source, target = sys.argv[1:4]
    words = next(line.split() for line in open(case) if line.strip() and not line.startswith("#"))
    text = open(source).read()
    action, arguments = words[0], words[1:]
    if action == "mirror-pin":
        text = mirror_pin(text, *arguments)
    elif action == "drop-cell":
        text = drop_cell(text, *arguments)
    elif action == "drop-nets":
        text = drop_nets(text, *arguments)
    elif action == "prepend":
        text = " ".join(arguments) + "\n" + text
    elif action == "shift-setup":
        text = shift_setup(text, *arguments)
    else:
        raise SystemExit(f"handoff spoil: unknown action {action} in {case}")
    open(target, "w").write(text)
    print(f"handoff spoil: {target} from {source}, {' '.join(words)}")


if __name__ == "__main__":
    main()
