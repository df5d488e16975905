# ============================================================================
# holes.py : small enclosed holes in the top's routed metal
# ============================================================================
import sys

import pya

# routing layers, GDS layer and the area below which a hole breaks the deck
LAYERS = {"met1": (68, 0.14), "met2": (69, 0.14), "met3": (70, 0.2), "met4": (71, 0.2), "met5": (72, 4.0)}
DRAWING_DATATYPE = 20
NET_PROPERTY = 1


def read_def():
    technology = pya.Technology()
    technology.load(tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = lef_files.split()
    options.lefdef_config.read_lef_with_def = False
    options.lefdef_config.produce_net_names = True
    options.lefdef_config.net_property_name = NET_PROPERTY
    layout = pya.Layout()
    layout.read(def_file, options)
    return layout


# Only the top's own wires and its via cells count: the cells, SRAMs and
# partitions are signed off on their own.
def routed_shapes(layout, top_cell, layer_index):
    iterator = top_cell.begin_shapes_rec(layer_index)
    iterator.unselect_all_cells()
    vias = [cell.cell_index() for cell in layout.each_cell() if cell.name.startswith("VIA")]
    iterator.select_cells([top_cell.cell_index()] + vias)
    return iterator


def main():
    layout = read_def()
    top_cell = layout.cell(top)
    if top_cell is None:
        sys.exit(f"holes: ERROR no cell {top} in {def_file}")

    found = []
    for name, (layer, limit) in LAYERS.items():
        layer_index = layout.find_layer(layer, DRAWING_DATATYPE)
        if layer_index is None:
            sys.exit(f"holes: ERROR no layer {layer}/{DRAWING_DATATYPE} for {name}")
        region = pya.Region(routed_shapes(layout, top_cell, layer_index))
        holes = region.merged().holes()
        small = [hole for hole in holes.each() if hole.area() * layout.dbu ** 2 < limit]
        print(f"holes: {name} {holes.count()} holes, {len(small)} under {limit} um2")
        for hole in small:
            # the net whose wires touch the hole's edge
            nets = set()
            edge = pya.Region(hole).sized(1)
            iterator = routed_shapes(layout, top_cell, layer_index)
            iterator.region = hole.bbox().enlarged(1)
            while not iterator.at_end():
                shape = iterator.shape()
                if shape.has_prop_id() and edge.interacting(pya.Region(shape.polygon.transformed(iterator.trans()))).count():
                    nets.add(shape.property(NET_PROPERTY))
                iterator.next()
            box = hole.bbox().to_dtype(layout.dbu)
            if len(nets) != 1:
                sys.exit(f"holes: ERROR hole at {box} on {name} is bounded by nets {sorted(nets)}")
            found.append(f"{nets.pop()} {name} {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f}")

    with open(out, "w") as stream:
        stream.write("# net, layer, hole box (um)\n")
        stream.writelines(line + "\n" for line in found)
    print(f"holes: {len(found)} holes to fill, written to {out}")


main()
