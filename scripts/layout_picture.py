"""Layout picture."""

import os
import struct
import sys
import zlib

import klayout.db as db
import numpy

PLATFORM = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
MACRO = "fakeram_256x64"
WIDTH = 800

# Layer colours, lowest first, with the share of each pixel's colour
LAYERS = [
    (20, (255, 64, 64), 0.5),
    (30, (64, 192, 64), 0.5),
    (40, (192, 64, 192), 0.5),
    (50, (224, 160, 0), 0.5),
    (60, (0, 192, 192), 0.5),
    (70, (140, 140, 255), 0.6),
    (80, (255, 160, 160), 0.08),
    (90, (160, 255, 160), 0.08),
]


def lef_files():
    lef_dir = os.path.join(PLATFORM, "lef")
    return [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")] + [
        os.path.join(lef_dir, f"asap7sc7p5t_28_{tag}_1x_220121a.lef") for tag in ("R", "L", "SL")
    ] + [os.path.join(lef_dir, f"{MACRO}.lef")]


def lef_sizes():
    sizes = {}
    name = None
    for path in lef_files():
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif len(words) >= 4 and words[0] == "SIZE" and name:
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(def_file):
    technology = db.Technology()
    technology.load(os.path.join(PLATFORM, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    options.lefdef_config.lef_files = lef_files()
    layout = db.Layout()
    layout.read(def_file, options)
    return layout


def coverage(region, box, height, pixel):
    areas = region.rasterize(box.p1, db.Vector(pixel, pixel), WIDTH, height)
    return numpy.flipud(numpy.array(areas, dtype=float) / (pixel * pixel))


def write_png(path, image):
    height, width, _ = image.shape
    rows = b"".join(b"\x00" + image[row].astype(numpy.uint8).tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        png.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        png.write(chunk(b"IEND", b""))


def main():
    def_file, png_file = sys.argv[1], sys.argv[2]
    layout = read_def(def_file)
    top = layout.top_cell()
    box = top.bbox()
    pixel = -(-box.width() // WIDTH)
    height = -(-box.height() // pixel)
    print(f"picture: {def_file} read, {pixel * layout.dbu:.3f} um a pixel")

    # Shade cells and macros
    # The LEF views carry pins alone, so each instance is drawn at its LEF size.
    sizes = {name: db.Box(0, 0, round(width / layout.dbu), round(height / layout.dbu)) for name, (width, height) in lef_sizes().items()}
    cells = db.Region()
    macros = db.Region()
    for instance in top.each_inst():
        name = instance.cell.name
        if name not in sizes:
            continue
        outline = sizes[name].transformed(instance.trans)
        if name == MACRO:
            macros.insert(outline)
        else:
            cells.insert(outline)
    image = numpy.full((height, WIDTH, 3), 16.0)
    for region, colour in ((cells, (90, 90, 90)), (macros, (200, 200, 200))):
        share = coverage(region.merged(), box, height, pixel)[..., None]
        image = image * (1 - share) + numpy.array(colour) * share

    # Draw wires by layer
    for number, colour, weight in LAYERS:
        index = layout.find_layer(number, 0)
        if index is None:
            continue
        share = coverage(db.Region(top.shapes(index)).merged(), box, height, pixel)[..., None] * weight
        image = image * (1 - share) + numpy.array(colour) * share

    write_png(png_file, numpy.clip(image, 0, 255))
    print(f"picture: {png_file}, {WIDTH} x {height} px")


if __name__ == "__main__":
    main()
