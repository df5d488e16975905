# ============================================================================
# gds.py : top GDS from the routed DEF, kit cells, SRAMs and partitions
# ============================================================================
import re
import sys

import pya

PIN_DATATYPE = 16
DRAWING_DATATYPE = 20
METAL_LAYERS = (68, 69, 70, 71, 72)


def read_def():
    technology = pya.Technology()
    technology.load(tech)
    options = technology.load_layout_options
    # The LEF files are named in full, because the technology's own list is
    # taken relative to the DEF's folder and silently drops the vias.
    options.lefdef_config.lef_files = lef_files.split()
    options.lefdef_config.read_lef_with_def = False
    layout = pya.Layout()
    layout.read(def_file, options)
    return layout


def merge_cells(layout):
    top_cell = layout.cell(top)
    if top_cell is None:
        sys.exit(f"gds: ERROR no cell {top} in the DEF")

    # cell views from LEF give way to the real layouts
    for cell in layout.each_cell():
        if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for gds in cell_gds.split():
        layout.read(gds)

    merged = pya.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(top).copy_tree(layout.cell(top))
    return merged


def block_sizes():
    """Width and height in microns of each LEF macro of class BLOCK."""
    sizes = {}
    for lef in lef_files.split():
        with open(lef) as stream:
            text = stream.read()
        for name, body in re.findall(r"MACRO\s+(\S+)(.*?)END\s+\1", text, re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if re.search(r"CLASS\s+BLOCK", body) and size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
    return sizes


def place_blocks(layout, sizes):
    """A DEF point is the lower left corner of the turned outline. The reader
    takes it as the origin of a turned or mirrored block whose LEF holds no
    shapes it maps, so each block is moved to where the DEF puts it."""
    with open(def_file) as stream:
        text = stream.read()
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    points = {}
    for master, x, y in re.findall(r"-\s+\S+\s+(\S+)\s+\+\s+(?:FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", components):
        if master in sizes:
            points.setdefault(master, []).append((int(x), int(y)))

    top_cell = layout.cell(top)
    scale = round(1 / layout.dbu)
    moved = 0
    for instance in list(top_cell.each_inst()):
        name = instance.cell.name
        if name not in sizes:
            continue
        width, height = sizes[name]
        turn = pya.Trans(instance.trans.rot, instance.trans.is_mirror(), 0, 0)
        corner = turn.trans(pya.Box(0, 0, round(width * scale), round(height * scale))).p1
        origin = instance.trans.disp
        for x, y in points.get(name, []):
            wanted = pya.Vector(x - corner.x, y - corner.y)
            if origin == pya.Vector(x, y) or origin == wanted:
                if origin != wanted:
                    instance.trans = pya.Trans(instance.trans.rot, instance.trans.is_mirror(), wanted)
                    moved += 1
                points[name].remove((x, y))
                break
        else:
            sys.exit(f"gds: ERROR no DEF placement of {name} at {origin}")
    return moved


def copy_pins(layout, cell_name):
    """Pin shapes on met1 to met5 (GDS layers 68 to 72) drawn on datatype 16
    only would meet no metal where a wire ends on them. What they cover
    beyond the drawing datatype is copied there."""
    cell = layout.cell(cell_name)
    if cell is None:
        return 0
    copied = 0
    for info in list(layout.layer_infos()):
        if info.datatype != PIN_DATATYPE or info.layer not in METAL_LAYERS:
            continue
        pins = pya.Region(cell.shapes(layout.find_layer(info)))
        target = layout.layer(info.layer, DRAWING_DATATYPE)
        drawn = pya.Region()
        for shape in cell.shapes(target).each_overlapping(pins.bbox()):
            if shape.is_box() or shape.is_polygon() or shape.is_path():
                drawn.insert(shape.polygon)
        missing = pins - drawn
        cell.shapes(target).insert(missing)
        copied += missing.count()
    return copied


def main():
    layout = read_def()
    print(f"gds: {place_blocks(layout, block_sizes())} turned or mirrored blocks moved to their DEF places")
    merged = merge_cells(layout)

    failed = False
    for cell in merged.each_cell():
        if cell.is_empty():
            print(f"gds: ERROR cell {cell.name} has no layout")
            failed = True
    for name in blocks.split():
        if merged.cell(name) is None:
            print(f"gds: ERROR block {name} is not placed")
            failed = True

    for name in [top] + blocks.split():
        print(f"gds: {name} {copy_pins(merged, name)} pin shapes copied to datatype {DRAWING_DATATYPE}")
    merged.write(out)
    print(f"gds: {len(list(merged.each_cell()))} cells written to {out}")
    if failed:
        sys.exit(1)


main()
