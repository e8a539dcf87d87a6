# Worst setup path picture

import sys

import numpy

from layout_picture import PHYSICAL, Canvas, View, draw_floorplan, fail, lef_files, outline, read_def, read_lef, unescape

PATH = (200, 20, 20)
START = (20, 150, 40)
END = (30, 70, 200)


# Read the path
def read_path(path):
    found = {"points": []}
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "slack_ps":
                found["slack"] = float(words[1])
            elif words[0] in ("startpoint", "endpoint"):
                found[words[0]] = words[1]
            elif words[0] == "point" and len(words) == 7:
                pin, instance, master, x, y, arrival = words[1:]
                found["points"].append((pin, unescape(instance), master, float(x), float(y), float(arrival)))
            else:
                fail(f"unparsed line in {path}: {line[:60]}")
    for need in ("slack", "startpoint", "endpoint"):
        if need not in found:
            fail(f"{path} has no {need}")
    if len(found["points"]) < 2:
        fail(f"{path} holds fewer than two path points")
    return found


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: path_picture.py PATH_FILE DEF NETLIST PNG")
    path_file, def_file, netlist_file, png_file = sys.argv[1:]
    found = read_path(path_file)
    masters = read_lef(lef_files())
    design = read_def(def_file)

    # Check the path against the netlist
    with open(netlist_file) as netlist:
        text = netlist.read()
    cells = []
    for pin, instance, master, x, y, arrival in found["points"]:
        if master == "port":
            cells.append((instance, x, y))
            continue
        if f"{master} {instance} " not in text and f"{master} \\{instance} " not in text:
            fail(f"path cell {instance} ({master}) is not in {netlist_file}")
        if not cells or cells[-1][0] != instance:
            cells.append((instance, x, y))
    length = sum(abs(b[1] - a[1]) + abs(b[2] - a[2]) for a, b in zip(cells, cells[1:]))
    print(f"path: slack {found['slack']:+.1f} ps, {len(cells)} cells, {length:.1f} um from cell to cell")

    # Shade placed cells
    die = design["die"]
    dbu = design["dbu"]
    view = View(die, dbu, 22, 64, 660)
    canvas = Canvas(1000, round(view.height) + 64 + 46, (255, 255, 255))
    canvas.box(view.x(die[0]), view.y(die[1]), view.x(die[2]), view.y(die[3]), (250, 250, 250))
    boxes = [outline(masters[master], x, y, orient, dbu) for name, master, x, y, orient in design["components"]
             if not PHYSICAL.match(master) and not masters[master]["block"]]
    bounds = (view.x(die[0]), view.y(die[1]), view.x(die[2]), view.y(die[3]))
    share, window = canvas.coverage(view.region(boxes).merged(), bounds)
    strength = numpy.clip(share * 1.6, 0, 1)[..., None] * 0.55
    canvas.image[window] = canvas.image[window] * (1 - strength) + numpy.array((150, 150, 150)) * strength
    draw_floorplan(canvas, view, design, masters)

    # Draw the path
    points = [(view.x(x * dbu), view.y(y * dbu)) for name, x, y in cells]
    canvas.line(points, (255, 255, 255), 3.6)
    canvas.line(points, PATH, 1.6)
    for x, y in points[1:-1]:
        canvas.dot(x, y, 2.6, PATH)
    for (x, y), colour, tag in ((points[0], START, "start"), (points[-1], END, "end")):
        canvas.dot(x, y, 5.0, (255, 255, 255))
        canvas.dot(x, y, 4.0, colour)
        label_x = x + 8 if x < view.x(die[2]) - 60 else x - 8
        anchor = "left" if x < view.x(die[2]) - 60 else "right"
        width = len(tag) * 9
        left = label_x if anchor == "left" else label_x - width
        canvas.box(left - 2, y - 8, left + width + 2, y + 8, (255, 255, 255), 0.85)
        canvas.text(tag, label_x, y - 6, 12, colour, anchor)

    # Write legend
    x = view.x(die[2]) + 30
    y = view.y(die[3]) - 10
    canvas.text("Worst setup path", x, y, 13, (0, 0, 0))
    y -= 24
    canvas.text(f"slack {found['slack']:+.1f} ps", x, y, 16, PATH)
    y -= 30
    for colour, tag, name in ((START, "start", found["startpoint"]), (END, "end", found["endpoint"])):
        canvas.dot(x + 6, y + 5, 5, colour)
        canvas.text(tag, x + 18, y, 12, colour)
        for part in wrap(name, 26):
            y -= 17
            canvas.text(part, x + 18, y, 10, (20, 20, 20))
        y -= 26
    canvas.text(f"{len(cells) - 2} cells between", x, y, 12, (20, 20, 20))
    y -= 18
    canvas.text(f"{length:.0f} um cell to cell", x, y, 12, (20, 20, 20))
    y -= 18
    canvas.text(f"launch {found['points'][0][5]:.0f} ps, end {found['points'][-1][5]:.0f} ps", x, y, 12, (20, 20, 20))

    # Write caption
    width = (die[2] - die[0]) / dbu
    height = (die[3] - die[1]) / dbu
    canvas.text(f"Galatia-IQ, routed, die {width:.3f} x {height:.3f} um", 22, canvas.height - 20, 14, (0, 0, 0))
    canvas.text(f"Func mode, slow corner, sign-off parasitics. Slack {found['slack']:+.1f} ps. "
                "Markers are the path's cells in order.", 22, 24, 10, (60, 60, 60))
    canvas.text(f"scripts/path_picture.tcl and .py, {def_file}", 22, 10, 10, (60, 60, 60))
    canvas.write(png_file)


def wrap(name, width):
    parts = []
    while len(name) > width:
        cut = max(name.rfind(".", 0, width), name.rfind("[", 0, width))
        cut = cut if cut > 0 else width
        parts.append(name[:cut])
        name = name[cut:]
    parts.append(name)
    return parts


if __name__ == "__main__":
    main()
