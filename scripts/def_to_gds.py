"""GDS merge of the routed DEF."""

import glob
import os
import sys

import klayout.db as db

PLATFORM = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
MACRO = "fakeram_256x64"


def lef_files():
    lef_dir = os.path.join(PLATFORM, "lef")
    files = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")]
    for tag in ("R", "L", "SL"):
        files.append(os.path.join(lef_dir, f"asap7sc7p5t_28_{tag}_1x_220121a.lef"))
    files.append(os.path.join(lef_dir, f"{MACRO}.lef"))
    return files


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


def placements(layout):
    top = layout.top_cell()
    found = {}
    for instance in top.each_inst():
        key = (instance.cell.name, str(instance.trans))
        found[key] = found.get(key, 0) + 1
    return found


def wire_areas(layout):
    top = layout.top_cell()
    areas = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype == 0 and 19 <= info.layer <= 90 and not top.shapes(index).is_empty():
            areas[info.layer] = db.Region(top.shapes(index)).area()
    return areas


def main():
    def_file, gds_file = sys.argv[1], sys.argv[2]

    # Read the DEF with cell abstracts
    layout = read_def(def_file)
    top = layout.top_cell()
    print(f"gds: {top.name} from {def_file}, {top.child_instances()} instances")
    sizes = lef_sizes()
    used = [layout.cell(index).name for index in top.each_child_cell()]
    reference = placements(layout)
    reference_wires = wire_areas(layout)

    # Replace abstracts with cell layouts
    # The macro has no layout in the kit, so it keeps its LEF abstract (pins and obstructions).
    for cell_index in top.each_child_cell():
        cell = layout.cell(cell_index)
        if cell.name != MACRO and not cell.name.startswith("VIA"):
            cell.clear()
    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for gds in sorted(glob.glob(os.path.join(PLATFORM, "gds", "asap7sc7p5t_28_*_220121a.gds"))):
        layout.read(gds, options)
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()

    # Check cells against their abstracts
    # Each cell's boundary (layer 100/0) must be its LEF size, which also catches a scale error.
    failures = []
    boundary = layout.layer(100, 0)
    checked = 0
    for name in used:
        if name not in sizes or name == MACRO:
            continue
        cell = layout.cell(name)
        box = cell.bbox_per_layer(boundary)
        width, height = sizes[name]
        checked += 1
        if box.empty():
            failures.append(f"cell {name} has no layout")
        elif abs(box.width() * layout.dbu - width) > 1e-3 or abs(box.height() * layout.dbu - height) > 1e-3:
            failures.append(f"cell {name} is {box.width() * layout.dbu:.3f} x {box.height() * layout.dbu:.3f} um, its LEF {width} x {height}")
    print(f"gds: {checked} cells checked against their LEF size, {len(failures)} differ")

    # Write and read back
    layout.write(gds_file)
    written = db.Layout()
    written.read(gds_file)
    if placements(written) != reference:
        failures.append("instances in the GDS differ from the DEF")
    if wire_areas(written) != reference_wires:
        failures.append("wires in the GDS differ from the DEF")
    print(f"gds: {sum(reference.values())} instances and top-level metal and vias on {len(reference_wires)} layers compared with the DEF")
    for failure in failures[:20]:
        print(f"gds FAIL: {failure}")
    if failures:
        sys.exit(1)
    print(f"gds PASS: {gds_file}")


if __name__ == "__main__":
    main()
