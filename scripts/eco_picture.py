# Metal-only change picture

import re
import sys

import numpy

from layout_picture import PHYSICAL, Canvas, View, draw_floorplan, fail, lef_files, outline, read_def, read_lef, unescape

SPARE = (235, 200, 0)
USED = (200, 20, 20)
LAYERS = {"M1": (120, 120, 120), "M2": (30, 90, 200), "M3": (20, 150, 60), "M4": (200, 110, 0),
          "M5": (150, 40, 170), "M6": (0, 150, 160), "M7": (90, 90, 30)}


# Read the wiring of the listed nets
def read_wires(path, names):
    wires = {}
    section = False
    statement = []
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if not section:
                section = words[0] == "NETS"
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == "NETS":
                break
            statement += words
            if statement[-1] != ";":
                continue
            name = unescape(statement[1]) if statement[0] == "-" else None
            if name in names:
                wires[name] = segments(" ".join(statement))
            statement = []
    return wires


def segments(text):
    found = []
    for part in re.split(r"\+ ROUTED|\bNEW\b", text)[1:]:
        words = part.split()
        if not words or words[0] not in LAYERS:
            continue
        points = []
        x = y = None
        for match in re.finditer(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", part):
            x = x if match.group(1) == "*" else int(match.group(1))
            y = y if match.group(2) == "*" else int(match.group(2))
            points.append((x, y))
        found.append((words[0], points))
    return found


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: eco_picture.py DEF SPARES NETS PNG")
    def_file, spares_file, nets_file, png_file = sys.argv[1:]
    masters = read_lef(lef_files())
    design = read_def(def_file)
    used = {line.split()[0] for line in open(spares_file) if line.strip() and not line.startswith("#")}
    names = {line.strip() for line in open(nets_file) if line.strip() and not line.startswith("#")}
    wires = read_wires(def_file, names)
    if not used or not names:
        fail(f"no spares in {spares_file} or no nets in {nets_file}")
    placed = {name for name, master, x, y, orient in design["components"]}
    missing = sorted(used - placed)
    if missing:
        fail(f"used spare {missing[0]} is not placed in {def_file}")
    length = 0.0
    for name, paths in wires.items():
        for layer, points in paths:
            length += sum(abs(b[0] - a[0]) + abs(b[1] - a[1]) for a, b in zip(points, points[1:])) / design["dbu"]
    wired = sum(1 for paths in wires.values() if paths)
    print(f"picture: {len(used)} used spares, {wired} of {len(names)} listed nets wired, {length:.0f} um of wire")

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
    strength = numpy.clip(share * 1.6, 0, 1)[..., None] * 0.45
    canvas.image[window] = canvas.image[window] * (1 - strength) + numpy.array((150, 150, 150)) * strength
    draw_floorplan(canvas, view, design, masters)

    # Mark spares
    spares = [(name, master, x, y, orient) for name, master, x, y, orient in design["components"] if name.startswith("spare_")]
    for name, master, x, y, orient in spares:
        if name not in used:
            box = outline(masters[master], x, y, orient, dbu)
            canvas.dot(view.x((box[0] + box[2]) / 2), view.y((box[1] + box[3]) / 2), 1.2, SPARE)

    # Draw the rerouted nets
    for name, paths in wires.items():
        for layer, points in paths:
            if len(points) > 1:
                canvas.line([(view.x(x), view.y(y)) for x, y in points], LAYERS[layer], 1.4)
    for name, master, x, y, orient in spares:
        if name in used:
            box = outline(masters[master], x, y, orient, dbu)
            cx, cy = view.x((box[0] + box[2]) / 2), view.y((box[1] + box[3]) / 2)
            canvas.dot(cx, cy, 4.0, (255, 255, 255))
            canvas.dot(cx, cy, 3.0, USED)

    # Write legend
    x = view.x(die[2]) + 30
    y = view.y(die[3]) - 10
    canvas.text("Release 1.3 change", x, y, 13, (0, 0, 0))
    y -= 26
    canvas.dot(x + 6, y + 5, 4, USED)
    canvas.text(f"{len(used)} used spares", x + 18, y, 12, (20, 20, 20))
    y -= 20
    canvas.dot(x + 6, y + 5, 2, SPARE)
    canvas.text("unused spares", x + 18, y, 12, (20, 20, 20))
    y -= 26
    canvas.text(f"{wired} rerouted nets, {length:.0f} um", x, y, 12, (20, 20, 20))
    for layer, colour in LAYERS.items():
        y -= 18
        canvas.box(x, y + 2, x + 14, y + 8, colour)
        canvas.text(layer, x + 18, y, 11, (20, 20, 20))

    # Write caption
    width = (die[2] - die[0]) / dbu
    height = (die[3] - die[1]) / dbu
    canvas.text(f"Galatia-IQ release 1.3, metal-only change on release 1.2, die {width:.3f} x {height:.3f} um",
                22, canvas.height - 20, 14, (0, 0, 0))
    canvas.text("Grey: placed cells. Lines: the new wiring of every rerouted net, by layer.", 22, 24, 10, (60, 60, 60))
    canvas.text(f"scripts/eco_picture.py, {def_file}", 22, 10, 10, (60, 60, 60))
    canvas.write(png_file)


if __name__ == "__main__":
    main()
