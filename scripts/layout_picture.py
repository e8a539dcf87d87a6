# Layout picture by unit

import collections
import os
import re
import struct
import subprocess
import sys
import zlib

import klayout.db as db
import numpy

# Sub-pixel steps of the drawing grid
SUB = 16

UNITS = [
    ("dispatch", "dispatch", (240, 130, 20)),
    ("entries", "entries", (50, 110, 210)),
    ("wakeup", "wakeup matrix", (60, 170, 70)),
    ("age", "age matrix", (150, 90, 200)),
    ("select", "select", (220, 30, 40)),
    ("issue", "issue", (245, 90, 190)),
    ("predictor", "predictor", (0, 185, 195)),
    ("registers", "registers and AHB", (150, 105, 40)),
    ("spare", "spare cells", (255, 225, 0)),
    ("scan", "scan and clocks", (20, 20, 20)),
    ("other", "other: taps, port buffers", (175, 175, 175)),
]

REGISTER_UNITS = {
    "u_dispatch": "dispatch",
    "u_entries": "entries",
    "u_wakeup_matrix": "wakeup",
    "u_age_matrix": "age",
    "u_select": "select",
    "u_issue": "issue",
    "u_predictor": "predictor",
    "u_registers": "registers",
    "u_ahb_slave": "registers",
}

# Pins by interface, first match wins
PIN_GROUPS = [
    ("rn_*", "rename (north)", (240, 130, 20)),
    ("iss_*", "issue (east)", (220, 30, 40)),
    ("ld_*", "load (south)", (60, 170, 70)),
    ("tr_*", "training (west)", (0, 185, 195)),
    ("ahb_* hresetn hclk", "AHB (west)", (150, 105, 40)),
    ("*", "scan, clocks, reset (west)", (20, 20, 20)),
]

PHYSICAL = re.compile(r"^(FILLER|DECAP)")
CLOCK_PINS = {"CLK", "clk", "SE", "SI"}


def fail(message):
    sys.exit(f"picture: {message}")


# Read flow settings
def flow_settings(*names):
    config = os.environ.get("FLOW_CONFIG", "flow/config.tcl")
    script = f"source {config}\n" + "".join(f"puts [list $flow({name})]\n" for name in names)
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"cannot read {config}: {result.stderr.strip()}")
    lines = result.stdout.splitlines()
    return {name: line.strip("{}").split() for name, line in zip(names, lines)}


def lef_files():
    settings = flow_settings("tech_lef", "cell_lefs")
    return settings["tech_lef"] + settings["cell_lefs"]


# Read masters from LEF
def read_lef(paths):
    masters = {}
    for path in paths:
        master = pin = layer = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                key = words[0]
                if key == "MACRO" and len(words) == 2:
                    master = masters.setdefault(words[1], {"size": None, "pins": {}, "rects": [], "block": False})
                elif master is None:
                    continue
                elif key == "CLASS" and pin is None:
                    master["block"] = words[1] == "BLOCK"
                elif key == "SIZE":
                    master["size"] = (float(words[1]), float(words[3]))
                elif key == "PIN":
                    pin = words[1]
                    master["pins"][pin] = "INOUT"
                elif key == "DIRECTION" and pin:
                    master["pins"][pin] = words[1]
                elif key == "LAYER" and pin:
                    layer = words[1]
                elif key == "RECT" and pin and master["block"] and master["pins"][pin] != "INOUT":
                    master["rects"].append((layer, *map(float, words[1:5])))
                elif key == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    for name, master in masters.items():
        if master["size"] is None:
            fail(f"LEF master {name} has no SIZE")
    return masters


# Read floorplan from DEF
def read_def(path):
    design = {"components": [], "pins": [], "blockages": [], "die": None, "dbu": None}
    section = None
    done = set()
    statement = []
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                done.add(section)
                section = None
                if {"COMPONENTS", "PINS", "BLOCKAGES"} <= done:
                    break
                continue
            if section is None:
                if words[0] == "UNITS":
                    design["dbu"] = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
                    design["die"] = tuple(numbers[:4])
                elif words[0] in ("COMPONENTS", "PINS", "BLOCKAGES"):
                    section = words[0]
                continue
            statement += words
            if statement[-1] != ";":
                continue
            parse_statement(design, section, statement)
            statement = []
    for need in ("COMPONENTS", "PINS"):
        if need not in done:
            fail(f"{path} has no complete {need} section")
    if design["die"] is None or design["dbu"] is None:
        fail(f"{path} has no DIEAREA or UNITS")
    return design


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def parse_statement(design, section, words):
    if words[0] != "-":
        fail(f"unparsed DEF line in {section}: {' '.join(words[:8])}")
    if section == "COMPONENTS":
        name, master = unescape(words[1]), words[2]
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                x, y, orient = int(words[index + 2]), int(words[index + 3]), words[index + 5]
                design["components"].append((name, master, x, y, orient))
                return
        fail(f"component {name} is not placed")
    elif section == "PINS":
        if "SPECIAL" in words:
            return
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED"):
                design["pins"].append((unescape(words[1]), int(words[index + 2]), int(words[index + 3])))
                return
        fail(f"pin {words[1]} is not placed")
    elif section == "BLOCKAGES":
        if words[1] == "LAYER":
            numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
            design["blockages"].append((words[2], *numbers[:4]))


# Read netlist
def read_netlist(path):
    with open(path) as verilog:
        text = verilog.read()
    match = re.search(r"\bmodule\s+\S+\s*\(.*?\);(.*)\bendmodule", text, re.S)
    if not match:
        fail(f"{path} holds no module")
    instances = {}
    ports = {}
    for statement in match.group(1).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        head = statement.split(None, 1)[0]
        if head in ("input", "output", "inout"):
            ports[statement.split()[-1]] = head
            continue
        if head in ("wire", "assign"):
            if head == "assign":
                fail(f"assign statements are not handled: {statement[:80]}")
            continue
        found = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not found:
            fail(f"unparsed netlist statement: {statement[:80]}")
        master, name, body = found.groups()
        name = name.lstrip("\\")
        pins = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(\s*((?:[^()]|\\\S+\s)*?)\s*\)(?=\s*,|\s*$)", body, re.S):
            expression = expression.strip().strip("{}")
            pins[pin] = [net.strip().lstrip("\\") for net in expression.split(",") if net.strip()]
        instances[name] = (master, pins)
    return instances, ports


def port_base(net):
    return net.split("[", 1)[0]


# Attribute cells to units
# A cell takes the unit that most of the nearest registers (or output ports) in its fan-out
# cone belong to. A tie, or no register ahead, falls back to the nearest registers in its
# fan-in cone, and a cell with neither stays grey.
def attribute(instances, ports, masters):
    output_units = {"rn_ready": "dispatch"}
    for name, kind in ports.items():
        if kind != "output" or name in output_units:
            continue
        if name.startswith("iss_"):
            output_units[name] = "issue"
        elif name.startswith("ahb_"):
            output_units[name] = "registers"
        elif name.startswith("scan_out"):
            output_units[name] = "scan"
        else:
            fail(f"output port {name} has no unit")

    drivers = {}
    sinks = collections.defaultdict(list)
    sequential = {}
    fixed = {}
    for name, (master, pins) in instances.items():
        cell = masters.get(master)
        if cell is None:
            fail(f"master {master} of {name} is not in the LEF files")
        is_sequential = cell["block"] or "CLK" in cell["pins"]
        if name.startswith("spare_"):
            if is_sequential:
                sequential[name] = "spare"
            else:
                fixed[name] = "spare"
        elif is_sequential:
            if name.startswith("scan_lockup"):
                sequential[name] = "scan"
            else:
                prefix = name.split(".", 1)[0]
                if prefix not in REGISTER_UNITS:
                    fail(f"register {name} belongs to no known unit")
                sequential[name] = REGISTER_UNITS[prefix]
        elif name.startswith(("clkbuf_", "scan_branch")):
            fixed[name] = "scan"
        elif name.startswith(("input", "output")):
            fixed[name] = "other"
        for pin, nets in pins.items():
            direction = cell["pins"].get(pin, cell["pins"].get(f"{pin}[0]"))
            if direction is None:
                fail(f"pin {pin} of {master} is not in its LEF")
            for net in nets:
                if direction == "OUTPUT":
                    drivers[net] = name
                else:
                    sinks[net].append((name, pin))

    combinational = [name for name in instances if name not in sequential]
    fanout = {name: set() for name in combinational}
    fanin = {name: set() for name in combinational}
    direct_out = {name: collections.Counter() for name in combinational}
    direct_in = {name: collections.Counter() for name in combinational}
    for name in combinational:
        for pin, nets in instances[name][1].items():
            output = masters[instances[name][0]]["pins"].get(pin) == "OUTPUT"
            for net in nets:
                if output:
                    base = port_base(net)
                    if base in output_units and ports.get(base) == "output":
                        direct_out[name][output_units[base]] += 1
                    for sink, sink_pin in sinks.get(net, ()):
                        if sink in sequential:
                            unit = "scan" if sink_pin in CLOCK_PINS else sequential[sink]
                            direct_out[name][unit] += 1
                        else:
                            fanout[name].add(sink)
                else:
                    driver = drivers.get(net)
                    if driver in sequential:
                        direct_in[name][sequential[driver]] += 1
                    elif driver is not None:
                        fanin[name].add(driver)

    # Order the cone
    pending = {name: len(fanin[name]) for name in combinational}
    order = [name for name, count in pending.items() if count == 0]
    for name in order:
        for sink in fanout[name]:
            pending[sink] -= 1
            if pending[sink] == 0:
                order.append(sink)
    if len(order) != len(combinational):
        fail(f"{len(combinational) - len(order)} cells lie on combinational loops")

    def nearest(sequence, direct, neighbours):
        result = {}
        for name in sequence:
            if direct[name]:
                total = sum(direct[name].values())
                result[name] = (1, {unit: count / total for unit, count in direct[name].items()})
                continue
            reached = [result[other] for other in neighbours[name] if result[other][1]]
            if not reached:
                result[name] = (0, {})
                continue
            depth = min(entry[0] for entry in reached)
            votes = collections.Counter()
            for entry in reached:
                if entry[0] == depth:
                    votes.update(entry[1])
            total = sum(votes.values())
            result[name] = (depth + 1, {unit: share / total for unit, share in votes.items()})
        return result

    def winner(votes):
        ranked = sorted(votes.items(), key=lambda item: -item[1])
        if not ranked or (len(ranked) > 1 and ranked[1][1] > ranked[0][1] - 1e-9):
            return None
        return ranked[0][0]

    ahead = nearest(reversed(order), direct_out, fanout)
    behind = nearest(order, direct_in, fanin)
    units = dict(sequential)
    counts = collections.Counter()
    for name in combinational:
        if name in fixed:
            units[name] = fixed[name]
            continue
        unit = winner(ahead[name][1])
        how = "fan-out"
        if unit is None:
            unit = winner(behind[name][1])
            how = "fan-in"
        if unit is None:
            unit, how = "other", "none"
        units[name] = unit
        counts[how] += 1
    print(f"picture: {len(combinational) - len(fixed)} cells attributed, {counts['fan-out']} by fan-out, "
          f"{counts['fan-in']} by fan-in, {counts['none']} left grey")
    return units


# Draw on a raster
class Canvas:
    def __init__(self, width, height, background):
        self.width = width
        self.height = height
        self.image = numpy.empty((height, width, 3))
        self.image[:] = background

    def coverage(self, region, bounds=None):
        box = region.bbox() if bounds is None else db.Box(*(round(value * SUB) for value in bounds))
        if box.empty():
            return None, None
        x1 = max(0, box.left // SUB)
        y1 = max(0, box.bottom // SUB)
        x2 = min(self.width, -(-box.right // SUB))
        y2 = min(self.height, -(-box.top // SUB))
        if x2 <= x1 or y2 <= y1:
            return None, None
        areas = region.rasterize(db.Point(x1 * SUB, y1 * SUB), db.Vector(SUB, SUB), x2 - x1, y2 - y1)
        share = numpy.clip(numpy.array(areas, dtype=float) / (SUB * SUB), 0, 1)
        rows = slice(self.height - y2, self.height - y1)
        return numpy.flipud(share), (rows, slice(x1, x2))

    def fill(self, region, colour, alpha=1.0):
        share, window = self.coverage(region.merged())
        if share is None:
            return
        share = share[..., None] * alpha
        self.image[window] = self.image[window] * (1 - share) + numpy.array(colour, dtype=float) * share

    def box(self, x1, y1, x2, y2, colour, alpha=1.0):
        self.fill(db.Region(db.Box(round(x1 * SUB), round(y1 * SUB), round(x2 * SUB), round(y2 * SUB))), colour, alpha)

    def frame(self, x1, y1, x2, y2, colour, width=1.0):
        outer = db.Region(db.Box(round(x1 * SUB), round(y1 * SUB), round(x2 * SUB), round(y2 * SUB)))
        inner = outer.sized(-round(width * SUB))
        self.fill(outer - inner, colour)

    def line(self, points, colour, width=1.5):
        path = db.Path([db.Point(round(x * SUB), round(y * SUB)) for x, y in points], round(width * SUB), 0, 0, True)
        self.fill(db.Region(path), colour)

    def dot(self, x, y, radius, colour):
        box = db.Box(round((x - radius) * SUB), round((y - radius) * SUB), round((x + radius) * SUB), round((y + radius) * SUB))
        self.fill(db.Region(db.Polygon.ellipse(box, 24)), colour)

    def text(self, string, x, y, size, colour, anchor="left"):
        generator = db.TextGenerator.default_generator()
        region = generator.text(string, 1.0 / SUB, size / 0.8)
        width = region.bbox().right / SUB if not region.is_empty() else 0
        shift = {"left": 0, "center": -width / 2, "right": -width}[anchor]
        region.move(round((x + shift) * SUB), round(y * SUB))
        self.fill(region, colour)
        return width

    def write(self, path):
        pixels = numpy.clip(numpy.rint(self.image), 0, 255).astype(numpy.uint8)
        rows = b"".join(b"\x00" + pixels[row].tobytes() for row in range(self.height))

        def chunk(kind, data):
            return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

        with open(path, "wb") as png:
            png.write(b"\x89PNG\r\n\x1a\n")
            png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)))
            png.write(chunk(b"IDAT", zlib.compress(rows, 9)))
            png.write(chunk(b"IEND", b""))
        print(f"picture: {path}, {self.width} x {self.height} px")


# Map the die onto the canvas
class View:
    def __init__(self, die, dbu, left, bottom, width):
        self.die = die
        self.dbu = dbu
        self.left = left
        self.bottom = bottom
        self.scale = width / (die[2] - die[0])

    def x(self, value):
        return self.left + (value - self.die[0]) * self.scale

    def y(self, value):
        return self.bottom + (value - self.die[1]) * self.scale

    def region(self, boxes):
        factor = self.scale * SUB
        region = db.Region()
        for x1, y1, x2, y2 in boxes:
            region.insert(db.Box(round((self.left * SUB) + (x1 - self.die[0]) * factor),
                                 round((self.bottom * SUB) + (y1 - self.die[1]) * factor),
                                 round((self.left * SUB) + (x2 - self.die[0]) * factor),
                                 round((self.bottom * SUB) + (y2 - self.die[1]) * factor)))
        return region

    @property
    def height(self):
        return (self.die[3] - self.die[1]) * self.scale


def outline(master, x, y, orient, dbu):
    width, height = (round(size * dbu) for size in master["size"])
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


def transform_rect(rect, master, x, y, orient, dbu):
    width, height = master["size"]
    x1, y1, x2, y2 = rect
    if orient in ("FN", "MY"):
        x1, x2 = width - x2, width - x1
    elif orient in ("FS", "MX"):
        y1, y2 = height - y2, height - y1
    elif orient in ("S", "R180"):
        x1, x2, y1, y2 = width - x2, width - x1, height - y2, height - y1
    elif orient not in ("N", "R0"):
        fail(f"macro orientation {orient} is not handled")
    return (x + round(x1 * dbu), y + round(y1 * dbu), x + round(x2 * dbu), y + round(y2 * dbu))


def macros_of(design, masters):
    found = []
    for name, master, x, y, orient in design["components"]:
        if master in masters and masters[master]["block"]:
            found.append((name, master, outline(masters[master], x, y, orient, design["dbu"]), x, y, orient))
    return found


def pin_group(name):
    for patterns, label, colour in PIN_GROUPS:
        for pattern in patterns.split():
            if re.fullmatch(pattern.replace("*", ".*"), name):
                return label, colour
    return PIN_GROUPS[-1][1:]


# Draw die, macros and pins
def draw_floorplan(canvas, view, design, masters, pin_length=7.0, pin_marks=True):
    die = design["die"]
    dbu = design["dbu"]
    canvas.frame(view.x(die[0]) - 1, view.y(die[1]) - 1, view.x(die[2]) + 1, view.y(die[3]) + 1, (0, 0, 0), 1.2)
    core = core_box(design, masters)
    canvas.frame(view.x(core[0]), view.y(core[1]), view.x(core[2]), view.y(core[3]), (90, 90, 90), 0.8)
    for name, master, box, x, y, orient in macros_of(design, masters):
        canvas.box(view.x(box[0]), view.y(box[1]), view.x(box[2]), view.y(box[3]), (225, 225, 225))
        canvas.frame(view.x(box[0]), view.y(box[1]), view.x(box[2]), view.y(box[3]), (40, 40, 40), 1.2)
        if pin_marks:
            pins = [transform_rect(rect[1:], masters[master], x, y, orient, dbu) for rect in masters[master]["rects"]]
            low = min(pin[1] for pin in pins)
            high = max(pin[3] for pin in pins)
            left = min(pin[0] for pin in pins)
            at_left = abs(left - box[0]) < abs(left - box[2])
            edge = view.x(box[0]) if at_left else view.x(box[2])
            inward = 1 if at_left else -1
            canvas.box(min(edge, edge + inward * 3.5), view.y(low), max(edge, edge + inward * 3.5), view.y(high), (230, 30, 30))
        label = name.split(".")[-2].replace("u_bank", "bank ")
        canvas.text(label, (view.x(box[0]) + view.x(box[2])) / 2, view.y((box[1] + box[3]) / 2) - 5, 10, (40, 40, 40), "center")
    for name, x, y in design["pins"]:
        label, colour = pin_group(name)
        px, py = view.x(x), view.y(y)
        side = min((y - die[1], "south"), (die[3] - y, "north"), (x - die[0], "west"), (die[2] - x, "east"))[1]
        if side == "south":
            canvas.box(px - 0.6, view.y(die[1]) - pin_length - 2, px + 0.6, view.y(die[1]) - 2, colour)
        elif side == "north":
            canvas.box(px - 0.6, view.y(die[3]) + 2, px + 0.6, view.y(die[3]) + pin_length + 2, colour)
        elif side == "west":
            canvas.box(view.x(die[0]) - pin_length - 2, py - 0.6, view.x(die[0]) - 2, py + 0.6, colour)
        else:
            canvas.box(view.x(die[2]) + 2, py - 0.6, view.x(die[2]) + pin_length + 2, py + 0.6, colour)


def core_box(design, masters):
    boxes = [outline(masters[master], x, y, orient, design["dbu"])
             for name, master, x, y, orient in design["components"] if name.startswith("PHY_EDGE_ROW")]
    if not boxes:
        return design["die"]
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def legend_entry(canvas, x, y, colour, label, size=12):
    canvas.box(x, y - 1, x + size, y + size - 1, colour)
    canvas.text(label, x + size + 6, y, size, (20, 20, 20))


def main():
    if len(sys.argv) not in (4, 5):
        sys.exit("usage: layout_picture.py DEF NETLIST PNG [STAGE]")
    def_file, netlist_file, png_file = sys.argv[1:4]
    stage = sys.argv[4] if len(sys.argv) == 5 else "routed"
    masters = read_lef(lef_files())
    design = read_def(def_file)
    print(f"picture: {def_file} read, {len(design['components'])} components, {len(design['pins'])} pins, "
          f"{len(design['blockages'])} blockages")
    instances, ports = read_netlist(netlist_file)
    print(f"picture: {netlist_file} read, {len(instances)} instances")
    units = attribute(instances, ports, masters)

    # Sort placed cells by unit
    boxes = collections.defaultdict(list)
    for name, master, x, y, orient in design["components"]:
        if PHYSICAL.match(master) or masters[master]["block"]:
            continue
        if name in units:
            unit = units[name]
        elif name.startswith(("TAP_", "PHY_EDGE_ROW")):
            unit = "other"
        else:
            fail(f"placed cell {name} is not in {netlist_file}")
        boxes[unit].append(outline(masters[master], x, y, orient, design["dbu"]))
    for key, label, colour in UNITS:
        print(f"picture: {label:28s} {len(boxes[key]):6d} cells")

    # Lay out the picture
    die = design["die"]
    view = View(die, design["dbu"], 22, 64, 660)
    canvas = Canvas(1000, round(view.height) + 64 + 46, (255, 255, 255))
    canvas.box(view.x(die[0]), view.y(die[1]), view.x(die[2]), view.y(die[3]), (247, 247, 247))

    # Shade cells by unit
    # Cells cover about half of each pixel, so the share of the pixel's cells that belong to
    # each unit sets its colour, and the density sets how strongly it shows.
    bounds = (view.x(die[0]), view.y(die[1]), view.x(die[2]), view.y(die[3]))
    shares = {}
    for key, label, colour in UNITS:
        shares[key], window = canvas.coverage(view.region(boxes[key]).merged(), bounds)
    total = sum(shares.values())
    strength = numpy.clip(total * 1.6, 0, 1)[..., None]
    mixed = numpy.zeros(total.shape + (3,))
    for key, label, colour in UNITS:
        mixed += shares[key][..., None] * numpy.array(colour, dtype=float)
    mixed /= numpy.maximum(total, 1e-9)[..., None]
    canvas.image[window] = canvas.image[window] * (1 - strength) + mixed * strength

    # Mark reserved M7 bands
    bands = view.region([(x1, max(y1, die[1]), x2, min(y2, die[3])) for layer, x1, y1, x2, y2 in design["blockages"] if layer == "M7"])
    if bands.is_empty():
        fail("no M7 routing blockages in the DEF")
    for band in bands.each():
        box = band.bbox()
        for base in (view.y(die[3]) + 11, view.y(die[1]) - 19):
            canvas.box(box.left / SUB, base, box.right / SUB, base + 8, (70, 90, 200), 0.9)
    canvas.fill(bands, (70, 90, 200), 0.07)

    draw_floorplan(canvas, view, design, masters)

    # Write legend
    x = view.x(die[2]) + 30
    y = view.y(die[3]) - 10
    canvas.text("Cells by unit", x, y, 13, (0, 0, 0))
    for key, label, colour in UNITS:
        y -= 20
        legend_entry(canvas, x, y, colour, label)
    y -= 30
    canvas.text("Pins by interface", x, y, 13, (0, 0, 0))
    for patterns, label, colour in PIN_GROUPS:
        y -= 20
        legend_entry(canvas, x, y, colour, label)
    y -= 30
    canvas.text("Floorplan", x, y, 13, (0, 0, 0))
    y -= 20
    canvas.box(x, y - 1, x + 12, y + 11, (225, 225, 225))
    canvas.frame(x, y - 1, x + 12, y + 11, (40, 40, 40), 1.2)
    canvas.box(x + 9, y - 1, x + 12, y + 11, (230, 30, 30))
    canvas.text("SRAM bank, pin edge", x + 18, y, 12, (20, 20, 20))
    y -= 20
    for offset in (1, 5, 9):
        canvas.box(x + offset, y - 1, x + offset + 2, y + 11, (70, 90, 200), 0.9)
    canvas.text("reserved M7 band", x + 18, y, 12, (20, 20, 20))

    # Write caption
    width = (die[2] - die[0]) / design["dbu"]
    height = (die[3] - die[1]) / design["dbu"]
    canvas.text(f"Galatia-IQ, {stage}, die {width:.3f} x {height:.3f} um", 22, canvas.height - 20, 14, (0, 0, 0))
    canvas.text("A logic cell takes the unit of the nearest registers that its output reaches (majority),", 22, 24, 10, (60, 60, 60))
    canvas.text(f"else of those feeding it. No supply grid, filler or decap. scripts/layout_picture.py, {def_file}",
                22, 10, 10, (60, 60, 60))
    canvas.write(png_file)


if __name__ == "__main__":
    main()
