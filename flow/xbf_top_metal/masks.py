# ============================================================================
# masks.py : layer-by-layer XOR of the start and final GDS
# ============================================================================
import pya

# drawing layers of the kit that are masks
MASKS = {
    (64, 20): 'nwell', (65, 20): 'diff', (65, 44): 'tap', (66, 20): 'poly',
    (66, 44): 'licon1', (67, 20): 'li1', (67, 44): 'mcon', (68, 20): 'met1',
    (68, 44): 'via', (69, 20): 'met2', (69, 44): 'via2', (70, 20): 'met3',
    (70, 44): 'via3', (71, 20): 'met4', (71, 44): 'via4', (72, 20): 'met5',
    (93, 44): 'nsdm', (94, 20): 'psdm', (78, 44): 'hvtp',
}

start_path = globals()['start']
final_path = globals()['final']
start_layout = pya.Layout()
start_layout.read(start_path)
final_layout = pya.Layout()
final_layout.read(final_path)
store = pya.DeepShapeStore()

layers = sorted({(info.layer, info.datatype) for layout in (start_layout, final_layout) for info in layout.layer_infos()})
lines = []
touched = []
for layer, datatype in layers:
    regions = []
    for layout in (start_layout, final_layout):
        index = layout.find_layer(layer, datatype)
        if index is None:
            regions.append(pya.Region())
        else:
            regions.append(pya.Region(layout.top_cell().begin_shapes_rec(index), store))
    difference = regions[0] ^ regions[1]
    count = difference.count()
    name = MASKS.get((layer, datatype), 'pin, label or marker')
    lines.append(f'{layer}/{datatype} {name}: {count} differing shapes')
    if count and (layer, datatype) in MASKS:
        touched.append(name)

with open(globals()['out'], 'w') as out:
    out.write('# layer-by-layer XOR of %s against %s\n' % (final_path, start_path))
    out.write('\n'.join(lines) + '\n')
    out.write('masks: %d touched (%s)\n' % (len(touched), ' '.join(touched) if touched else 'none'))
print('masks: %d touched (%s)' % (len(touched), ' '.join(touched)))
