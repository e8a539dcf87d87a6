# Global route congestion picture

import re
import sys

import numpy

from layout_picture import Canvas, fail

# Colour ramp of usage over capacity
RAMP = [
    (0.00, (250, 250, 250)),
    (0.30, (190, 215, 240)),
    (0.55, (90, 160, 220)),
    (0.75, (250, 220, 60)),
    (0.90, (245, 130, 30)),
    (1.00, (200, 20, 20)),
]
OVER = (150, 0, 160)


def colours(ratio):
    stops = numpy.array([stop for stop, colour in RAMP])
    table = numpy.array([colour for stop, colour in RAMP], dtype=float)
    clipped = numpy.clip(ratio, 0, 1)
    image = numpy.stack([numpy.interp(clipped, stops, table[:, channel]) for channel in range(3)], axis=-1)
    image[ratio > 1.0 + 1e-9] = OVER
    return image


# Read gcell dump
def read_gcells(path):
    grid = {"capacity": {}, "usage": {}, "blocked": {}, "macros": [], "direction": {}}
    with open(path) as dump:
        for line in dump:
            words = line.split()
            if not words:
                continue
            if words[0] == "source":
                grid["source"] = words[1]
            elif words[0] == "dbu":
                grid["dbu"] = int(words[1])
            elif words[0] == "die":
                grid["die"] = tuple(int(word) for word in words[1:5])
            elif words[0] in ("grid_x", "grid_y"):
                values = numpy.array([int(word) for word in words[1:]])
                if words[0] in grid and not numpy.array_equal(grid[words[0]], values):
                    fail(f"{path}: the gcell grid changed between the two routes")
                grid[words[0]] = values
            elif words[0] == "layer":
                grid["direction"][words[1]] = words[2]
            elif words[0] == "macro":
                grid["macros"].append((words[1], *(int(word) for word in words[2:6])))
            elif words[0] in ("capacity", "usage", "blocked"):
                rows = grid[words[0]].setdefault(words[1], {})
                rows[int(words[2])] = [int(word) for word in words[3:]]
            else:
                fail(f"unparsed line in {path}: {line[:60]}")
    for need in ("source", "dbu", "die", "grid_x", "grid_y"):
        if need not in grid:
            fail(f"{path} has no {need}")
    height, width = len(grid["grid_y"]), len(grid["grid_x"])
    for kind in ("capacity", "usage", "blocked"):
        if sorted(grid[kind]) != sorted(grid["direction"]):
            fail(f"{path}: {kind} is not given for every layer")
        for layer, rows in grid[kind].items():
            if sorted(rows) != list(range(height)) or any(len(row) != width for row in rows.values()):
                fail(f"{path}: the {kind} of {layer} is not {width} x {height} gcells")
            grid[kind][layer] = numpy.array([rows[row] for row in range(height)], dtype=float)
    if not grid["capacity"]:
        fail(f"{path} holds no layer")
    return grid


# Read the router's own report
def final_report(path):
    with open(path) as log:
        text = log.read()
    reports = text.split("Final congestion report")
    if len(reports) < 2:
        fail(f"{path} has no final congestion report")
    layers = {}
    for line in reports[-1].splitlines()[3:]:
        found = re.match(r"(M\d+)\s+(\d+)\s+(\d+)\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)", line)
        if not found:
            break
        name, resource, demand, horizontal, vertical, total = found.groups()
        layers[name] = (int(resource), int(demand), int(total))
    if not layers:
        fail(f"unparsed congestion report in {path}")
    return layers


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: congestion_picture.py GCELLS RUN_LOG ROUTE_LOG PNG")
    gcells_file, run_log, route_log, png_file = sys.argv[1:]
    grid = read_gcells(gcells_file)
    direction = grid["direction"]

    # Compare with the reports
    # Free tracks (capacity less blocked) and demand (usage less blocked) must sum to the
    # resource and demand of the router's own report of the same run.
    own = final_report(run_log)
    stage = final_report(route_log)
    layers = sorted(grid["capacity"], key=lambda name: int(name[1:]))
    print("congestion: layer  capacity   blocked      free  resource    demand  reported  stage log  over")
    for layer in layers:
        capacity = grid["capacity"][layer]
        usage = grid["usage"][layer]
        blocked = grid["blocked"][layer]
        resource, demand, overflow = own.get(layer, (0, 0, 0))
        over = int((usage > capacity).sum())
        free = (capacity - blocked).sum()
        used = (usage - blocked).sum()
        print(f"congestion: {layer:5s}  {capacity.sum():8.0f}  {blocked.sum():8.0f}  {free:8.0f}  {resource:8d}"
              f"  {used:8.0f}  {demand:8d}  {stage.get(layer, (0, 0, 0))[1]:9d}  {over} (report {overflow})")
        if over != overflow:
            fail(f"{layer}: {over} gcells over capacity against {overflow} in the router's report")
        if abs(used - demand) > 0.01 * max(demand, 100) or abs(free - resource) > 0.02 * max(resource, 100):
            fail(f"{layer}: the gcell sums do not match the router's report")

    # Sum by direction
    ratios = {}
    names = {}
    for name in ("HORIZONTAL", "VERTICAL"):
        chosen = [layer for layer in layers if direction[layer] == name]
        if not chosen:
            fail(f"no {name.lower()} layer in {gcells_file}")
        names[name] = ", ".join(chosen)
        free = sum(grid["capacity"][layer] - grid["blocked"][layer] for layer in chosen)
        demand = sum(numpy.maximum(grid["usage"][layer] - grid["blocked"][layer], 0) for layer in chosen)
        ratios[name] = numpy.where(free > 0, demand / numpy.maximum(free, 1), numpy.where(demand > 0, 2.0, 0.0))
        print(f"congestion: {name.lower()} ({names[name]}): demand over free tracks from "
              f"{ratios[name].min():.3f} to {ratios[name].max():.3f}, {(ratios[name] > 1).sum()} gcells over")
    worst = numpy.maximum(ratios["HORIZONTAL"], ratios["VERTICAL"])
    count = worst.size
    shares = {limit: (worst >= limit).sum() for limit in (0.8, 0.9, 1.0)}
    print(f"congestion: larger of the two from {worst.min():.3f} to {worst.max():.3f}; " +
          ", ".join(f"{share} gcells ({100.0 * share / count:.2f}%) at {100 * limit:.0f}% or more" for limit, share in shares.items()))

    # Map gcells to pixels
    die = grid["die"]
    grid_x, grid_y = grid["grid_x"], grid["grid_y"]

    def panel(canvas, ratio, left, bottom, width, title):
        scale = width / (die[2] - die[0])
        height = round((die[3] - die[1]) * scale)
        xs = die[0] + (numpy.arange(width) + 0.5) / scale
        ys = die[1] + (numpy.arange(height) + 0.5) / scale
        columns = numpy.clip(numpy.searchsorted(grid_x, xs, side="right") - 1, 0, len(grid_x) - 1)
        rows = numpy.clip(numpy.searchsorted(grid_y, ys, side="right") - 1, 0, len(grid_y) - 1)
        image = colours(ratio[numpy.ix_(rows, columns)])
        top = canvas.height - bottom - height
        canvas.image[top:top + height, left:left + width] = numpy.flipud(image)
        for name, x1, y1, x2, y2 in grid["macros"]:
            canvas.frame(left + (x1 - die[0]) * scale, bottom + (y1 - die[1]) * scale,
                         left + (x2 - die[0]) * scale, bottom + (y2 - die[1]) * scale, (0, 0, 0), 1.0)
        canvas.frame(left - 1, bottom - 1, left + width + 1, bottom + height + 1, (0, 0, 0), 1.0)
        canvas.text(title, left, bottom + height + 6, 12, (0, 0, 0))
        return height

    main_width = 640
    main_height = round((die[3] - die[1]) * main_width / (die[2] - die[0]))
    bottom = 96
    canvas = Canvas(1000, bottom + main_height + 50, (255, 255, 255))
    panel(canvas, worst, 16, bottom, main_width, "demand over free tracks, larger of horizontal and vertical")
    side_width = 300
    side_height = round((die[3] - die[1]) * side_width / (die[2] - die[0]))
    panel(canvas, ratios["VERTICAL"], 684, bottom + main_height - side_height, side_width, f"vertical ({names['VERTICAL']})")
    panel(canvas, ratios["HORIZONTAL"], 684, bottom, side_width, f"horizontal ({names['HORIZONTAL']})")

    # Draw colour bar
    bar_left, bar_bottom, bar_width = 16, 54, 300
    steps = numpy.linspace(0, 1, bar_width)
    strip = colours(steps)[None, :, :].repeat(14, axis=0)
    top = canvas.height - bar_bottom - 14
    canvas.image[top:top + 14, bar_left:bar_left + bar_width] = strip
    canvas.frame(bar_left - 1, bar_bottom - 1, bar_left + bar_width + 1, bar_bottom + 15, (0, 0, 0), 1.0)
    for value in (0, 0.25, 0.5, 0.75, 1.0):
        x = bar_left + value * bar_width
        canvas.box(x - 0.5, bar_bottom - 5, x + 0.5, bar_bottom, (0, 0, 0))
        canvas.text(f"{100 * value:.0f}%", min(max(x, bar_left + 12), bar_left + bar_width - 16), bar_bottom - 18, 11,
                    (0, 0, 0), "center")
    canvas.box(bar_left + bar_width + 14, bar_bottom, bar_left + bar_width + 28, bar_bottom + 14, OVER)
    canvas.text("over 100%", bar_left + bar_width + 34, bar_bottom + 1, 12, (0, 0, 0))

    # Write caption
    canvas.text(f"Galatia-IQ, global route after repair, {len(grid_x)} x {len(grid_y)} gcells of "
                f"{(grid_x[1] - grid_x[0]) / grid['dbu']:.2f} um", 16, canvas.height - 20, 14, (0, 0, 0))
    canvas.text(f"Free tracks leave out blockages, macros and the supply grid. Peak {100 * worst.max():.0f}%, "
                f"{100.0 * shares[0.9] / count:.1f}% of gcells at 90% or more, {(worst > 1).sum()} over capacity.",
                16, 20, 10, (60, 60, 60))
    canvas.text(f"scripts/congestion_picture.tcl and .py, route of {grid['source']} repeated", 16, 6, 10, (60, 60, 60))
    canvas.write(png_file)


if __name__ == "__main__":
    main()
