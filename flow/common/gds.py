# ============================================================================
# gds.py : routed DEF and kit cell layouts merged into one GDS
# ============================================================================
import sys

import pya

PIN_DATATYPE = 16
DRAWING_DATATYPE = 20
METAL_LAYERS = (68, 69, 70, 71, 72)


def read_def(tech_file, def_file, lef_files):
    technology = pya.Technology()
    technology.load(tech_file)
    options = technology.load_layout_options
    # The LEF files are named in full, because the technology's own list is
    # taken relative to the DEF's folder and silently drops the vias.
    options.lefdef_config.lef_files = lef_files
    options.lefdef_config.read_lef_with_def = False
    layout = pya.Layout()
    layout.read(def_file, options)
    return layout


def merge_cells(layout, top_name, gds_files):
    top = layout.cell(top_name)
    if top is None:
        raise SystemExit(f"gds: no cell {top_name} in the DEF")

    # cell views from LEF give way to the kit's layouts
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for gds in gds_files:
        layout.read(gds)

    merged = pya.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(top_name).copy_tree(layout.cell(top_name))
    return merged


def copy_pins(layout, top_name):
    """The top cell's pin shapes on met1 to met5 (GDS layers 68 to 72) are
    drawn on datatype 16 only, so a parent's wires that end on them would
    meet no metal. They are copied to the drawing datatype."""
    top = layout.cell(top_name)
    copied = 0
    for info in list(layout.layer_infos()):
        if info.datatype != PIN_DATATYPE or info.layer not in METAL_LAYERS:
            continue
        source = layout.find_layer(info)
        target = layout.layer(info.layer, DRAWING_DATATYPE)
        for shape in top.shapes(source).each():
            if shape.is_box() or shape.is_polygon() or shape.is_path():
                top.shapes(target).insert(shape)
                copied += 1
    return copied


def main():
    layout = read_def(tech, def_file, lef_files.split())
    merged = merge_cells(layout, top, cell_gds.split())

    empty = [cell.name for cell in merged.each_cell() if cell.is_empty()]
    for name in empty:
        print(f"gds: ERROR cell {name} has no layout")
    orphans = [cell.name for cell in merged.each_cell() if cell.name != top and cell.parent_cells() == 0]
    for name in orphans:
        print(f"gds: ERROR cell {name} is placed nowhere")

    pins = copy_pins(merged, top)
    merged.write(out)
    print(f"gds: {len(list(merged.each_cell()))} cells, {pins} pin shapes copied to datatype {DRAWING_DATATYPE}")
    if empty or orphans:
        sys.exit(1)


main()
