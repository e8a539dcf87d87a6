#!/usr/bin/env python3
"""Static drop results of both modes, with a drop map of each."""

import argparse
import json
import os
import re
import struct
import sys
import zlib

import numpy as np

SCALE = 3
GAP = 12
BAR = 14

# Drop colours, from none (dark blue) to the worst drop (red)
COLOURS = np.array([(20, 30, 120), (30, 110, 220), (40, 190, 200), (90, 200, 80),
                    (240, 220, 50), (240, 130, 30), (200, 30, 30)], dtype=float)


def fail(text):
    print(f"FAIL handoff ir ({text})")
    sys.exit(1)


def read_voltages(path, volts):
    points = []
    with open(path) as file:
        if not file.readline().startswith("Instance,"):
            fail(f"{path} has no header line")
        for number, line in enumerate(file, 2):
            fields = line.rstrip("\n").split(",")
            try:
                x, y, voltage = float(fields[3]), float(fields[4]), float(fields[5])
            except (IndexError, ValueError):
                fail(f"{path}:{number}: unparsed line: {line.rstrip()}")
            points.append((x, y, abs(voltage - volts)))
    if not points:
        fail(f"{path} holds no voltages")
    return np.array(points)


def drop_image(points, width_um, height_um, worst):
    width, height = int(width_um * SCALE) + 1, int(height_um * SCALE) + 1
    image = np.full((height, width), -1.0)
    columns = np.clip((points[:, 0] * SCALE).astype(int), 0, width - 1)
    rows = np.clip(((height_um - points[:, 1]) * SCALE).astype(int), 0, height - 1)
    np.maximum.at(image, (rows, columns), points[:, 2])

    # Fill pixels between nodes from their neighbours
    for _ in range(4 * SCALE):
        empty = image < 0
        if not empty.any():
            break
        grown = image.copy()
        for shift in ((0, 1), (0, -1), (1, 0), (-1, 0)):
            grown = np.maximum(grown, np.roll(image, shift, axis=(0, 1)))
        image[empty] = grown[empty]
    levels = np.clip(image / worst, 0, 1) * (len(COLOURS) - 1)
    low = np.floor(levels).astype(int).clip(0, len(COLOURS) - 2)
    part = (levels - low)[..., None]
    rgb = COLOURS[low] * (1 - part) + COLOURS[low + 1] * part
    rgb[image < 0] = (90, 90, 90)
    return rgb.astype(np.uint8)


def colour_bar(width):
    levels = np.linspace(0, len(COLOURS) - 1, width)
    low = np.floor(levels).astype(int).clip(0, len(COLOURS) - 2)
    part = (levels - low)[:, None]
    row = COLOURS[low] * (1 - part) + COLOURS[low + 1] * part
    return np.repeat(row[None, :, :], BAR, axis=0).astype(np.uint8)


def write_png(path, rgb, text):
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    height, width, _ = rgb.shape
    raw = b"".join(b"\x00" + rgb[row].tobytes() for row in range(height))
    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n")
        file.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        for key, value in text.items():
            file.write(chunk(b"tEXt", key.encode("latin-1") + b"\x00" + value.encode("latin-1")))
        file.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        file.write(chunk(b"IEND", b""))


def draw(path, rails, width_um, height_um, title):
    worst = max(points[:, 2].max() for points in rails.values())
    panels = [drop_image(points, width_um, height_um, worst) for points in rails.values()]
    height = panels[0].shape[0]
    width = sum(panel.shape[1] for panel in panels) + GAP * (len(panels) + 1)
    canvas = np.full((height + 3 * GAP + BAR, width, 3), 255, dtype=np.uint8)
    left = GAP
    for panel in panels:
        canvas[GAP:GAP + height, left:left + panel.shape[1]] = panel
        left += panel.shape[1] + GAP
    canvas[2 * GAP + height:2 * GAP + height + BAR, GAP:width - GAP] = colour_bar(width - 2 * GAP)
    names = " and ".join(rails)
    write_png(path, canvas, {
        "Title": title,
        "Description": f"{names} drop over the die, left to right, north up; colour from 0 (blue) to "
                       f"{1000 * worst:.2f} mV (red), grey where no node lies"})
    return worst


def read_text(path):
    try:
        return open(path).read()
    except OSError as error:
        fail(str(error))


def find(pattern, text, where):
    match = re.search(pattern, text, re.M)
    if not match:
        fail(f"no '{pattern}' in {where}")
    return match.groups()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff-ir", required=True)
    parser.add_argument("--shift-ir", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--bumps", required=True)
    parser.add_argument("--flow-config", required=True)
    parser.add_argument("--run", default="")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    run = args.run or "unnamed run"

    flow = read_text(args.flow_config)
    die_w, die_h = (float(value) for value in find(r"^set flow\(die_area\)\s+\{(\S+) (\S+)\}", flow, args.flow_config))
    pitch, = find(r"^set flow\(bump_pitch\)\s+(\S+)", flow, args.flow_config)
    pad, = find(r"^set flow\(pad_width\)\s+(\S+)", flow, args.flow_config)
    supply = float(find(r"^set flow\(supply_volts\)\s+(\S+)", flow, args.flow_config)[0])
    rows = []

    # Read functional results
    bumps = read_text(args.bumps)
    workload, = find(r'^workload\s*=\s*"([^"]+)"', read_text(args.config), args.config)
    design_list, = find(r'^design\s*=\s*"([^"]+)"', read_text(args.config), args.config)
    clocks = json.loads(read_text(design_list))["clocks"]
    core_hz = 1e9 / float(next(clock["period_ns"] for clock in clocks if clock["port"] == "clk"))
    activity_path = os.path.join(os.path.dirname(os.path.normpath(args.signoff_ir)), "activity", "activity.tcl")
    rates = []
    for line in read_text(activity_path).splitlines():
        if not line.startswith('set "::so::activity('):
            continue
        match = re.match(r'set "::so::activity\(([^)]*)\)" \{(\S+) (\S+)\}', line)
        if not match:
            fail(f"unparsed line in {activity_path}: {line[:80]}")
        if not re.match(r"(scan_)?h?clk\d*$|.*\.CLK$", match.group(1)):
            rates.append(float(match.group(2)))
    if not rates:
        fail(f"{activity_path} holds no activity")
    toggle = sum(rates) / len(rates) / core_hz
    func = {}
    for rail in ("VDD", "VSS"):
        log = read_text(os.path.join(args.signoff_ir, f"{rail}.log"))
        power, = find(r"^Total power\s*:\s*(\S+) W", log, f"{rail}.log")
        drop, = find(r"^Worstcase IR drop\s*:\s*(\S+) V", log, f"{rail}.log")
        dx, dy, sources = find(rf"^# {rail}: offset (\S+) (\S+) um, (\d+) sources", bumps, args.bumps)
        nominal = supply if rail == "VDD" else 0.0
        func[rail] = read_voltages(os.path.join(args.signoff_ir, f"{rail}.voltage.csv"), nominal)
        worst = func[rail][:, 2].max()
        if abs(worst - float(drop)) > 1e-4:
            fail(f"{rail}.voltage.csv gives {worst:.5f} V of drop, {rail}.log {drop} V")
        rows.append(("func", rail, 1000 * worst, 100 * worst / supply, 1000 * float(power),
                     f"{toggle:.3f} a clk cycle (mean of {len(rates)} pins, {workload})", dx, dy, sources))

    # Read shift results
    log = read_text(os.path.join(args.shift_ir, "ir_shift.log"))
    power, = find(r"^ir_shift: (\S+) mW in shift", log, "ir_shift.log")
    rate, clock = find(r"^ir_shift: group \d+, \d+ scan flops and latches at (\S+) toggles a cycle of (scan_clk)\d", log,
                       "ir_shift.log")
    report = read_text(os.path.join(args.shift_ir, "ir_shift.rpt"))
    shift = {}
    for rail in ("VDD", "VSS"):
        dx, dy, drop, pct, sources = find(rf"^{rail}\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\d+)$", report, "ir_shift.rpt")
        nominal = supply if rail == "VDD" else 0.0
        path = os.path.join(args.shift_ir, f"voltage_{rail}_{float(dx):g}_{float(dy):g}.csv")
        shift[rail] = read_voltages(path, nominal)
        worst = shift[rail][:, 2].max()
        if abs(1000 * worst - float(drop)) > 0.01:
            fail(f"{os.path.basename(path)} gives {1000 * worst:.2f} mV, ir_shift.rpt {drop} mV")
        rows.append(("shift", rail, 1000 * worst, float(pct), float(power),
                     f"{rate} a {clock}N cycle on every scan flop and latch", f"{float(dx):g}", f"{float(dy):g}", sources))

    # Draw drop maps
    os.makedirs(args.out, exist_ok=True)
    draw(os.path.join(args.out, "ir_func.png"), func, die_w, die_h, f"Galatia-IQ static drop, func mode, {run}")
    draw(os.path.join(args.out, "ir_shift.png"), shift, die_w, die_h, f"Galatia-IQ static drop, shift mode, {run}")

    # Write results
    with open(os.path.join(args.out, "ir_results.txt"), "w") as file:
        file.write(f"Galatia-IQ static drop, {run}\n\n")
        file.write(f"Bump array: {pitch} um pitch, {pad} um pads, VDD and VSS alternating; offsets are each "
                   f"rail's worst, from the array's origin at the die's lower left corner.\n\n")
        file.write(f"{'Mode':<6} {'Rail':<4} {'Drop (mV)':>9} {'Drop (%)':>8} {'Power (mW)':>10} "
                   f"{'Offset (um)':>11} {'Sources':>7}  Toggle rate\n")
        for mode, rail, drop, pct, power, toggle_text, dx, dy, sources in rows:
            file.write(f"{mode:<6} {rail:<4} {drop:>9.2f} {pct:>8.3f} {power:>10.2f} {dx + ' ' + dy:>11} "
                       f"{sources:>7}  {toggle_text}\n")
        file.write("\nFunc comes from the sign-off's drop analysis with the bump sources of the sign-off "
                   "configuration; shift from the project's shift-mode drop check at its worst offset.\n"
                   "Drop maps: ir_func.png and ir_shift.png, VDD left and VSS right, north up, coloured "
                   "from no drop (blue) to the mode's worst (red).\n")
    print(open(os.path.join(args.out, "ir_results.txt")).read(), end="")
    print(f"PASS handoff ir, both modes reported and drawn")


if __name__ == "__main__":
    main()
