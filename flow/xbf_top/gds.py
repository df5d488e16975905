# ============================================================================
# gds.py : top GDS from the routed DEF, kit cells, SRAMs and partitions
# ============================================================================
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
    merged = merge_cells(read_def())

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
