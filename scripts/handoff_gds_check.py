#!/usr/bin/env python3
"""Macro references of the hand-off layout."""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--top", required=True)
    parser.add_argument("--macro", required=True)
    parser.add_argument("--count", type=int, required=True)
    args = parser.parse_args()

    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        print(f"FAIL handoff layout ({args.gds} does not read: {error})")
        return 1
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        print(f"FAIL handoff layout (top cells {tops}, not {args.top})")
        return 1
    top = layout.cell(args.top)
    macro = layout.cell(args.macro)
    if macro is None:
        print(f"FAIL handoff layout (no cell {args.macro})")
        return 1
    placed = sum(1 for instance in top.each_inst() if instance.cell_index == macro.cell_index())
    shapes = sum(macro.shapes(layer).size() for layer in layout.layer_indexes())
    print(f"handoff layout: {args.top} is {top.dbbox().width():.3f} x {top.dbbox().height():.3f} um, "
          f"{placed} references to {args.macro}, which holds {shapes} shapes and {macro.child_cells()} cells")
    if placed != args.count or shapes or macro.child_cells():
        print(f"FAIL handoff layout ({args.macro} should be {args.count} references to an empty cell)")
        return 1
    print(f"PASS handoff layout, the {args.count} banks are references to {args.macro}, whose layout the chip must merge")
    return 0


if __name__ == "__main__":
    sys.exit(main())
