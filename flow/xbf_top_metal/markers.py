# ============================================================================
# markers.py : router markers of the scratch copy sorted out
# ============================================================================
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument('--report', required=True)
parser.add_argument('--def', dest='def_path', required=True)
parser.add_argument('--anchors', required=True)
args = parser.parse_args()

branched = {line.split()[0].replace('\\', '') for line in open(args.anchors) if line.strip()}

# the net of each pin in the layout that the scratch copy was made from
text = open(args.def_path).read()
body = text[text.index('\nNETS '):text.index('\nEND NETS')]
pin_net = {}
for match in re.finditer(r'\n    - (\S+) (.*?)(?:\+ |;)', body, re.S):
    for inst, pin in re.findall(r'\( (\S+) (\S+) \)', match.group(2)):
        pin_net[f'{inst}/{pin}'.replace('\\', '')] = match.group(1).replace('\\', '')

# nets on the pins of each partition or macro, whose pins lie on metal
cells = re.search(r'\nCOMPONENTS .*?\nEND COMPONENTS', text, re.S)
blocks = {inst.replace('\\', ''): set() for inst, master in re.findall(r'\n\s*- (\S+) (\S+)', cells.group(0) if cells else '')
          if not master.startswith('sky130_fd_sc_hd__')}
for name, net in pin_net.items():
    if name.rpartition('/')[0] in blocks:
        blocks[name.rpartition('/')[0]].add(net)

# A branch net's other pins leave the scratch copy while its kept wires stay
# on them, so the router marks li1 there, or the pin's own metal where the
# pin is a partition's. Such a marker names only branch nets, their own pins
# and the partitions that hold those pins. Any other marker is a fault of the
# route.
markers = re.findall(r'violation type: (.*?)\n\tsrcs: (.*?)\n\tbbox = .*? on Layer (\S+)', open(args.report).read())
faults = []
for kind, sources, layer in markers:
    words = [(kind_of, name.replace('\\', '')) for kind_of, _, name in (s.partition(':') for s in sources.split())]
    named = {name for kind_of, name in words if kind_of == 'net'} | \
            {pin_net.get(name) for kind_of, name in words if kind_of == 'iterm'}
    holders = {inst for inst, nets in blocks.items() if nets & named & branched}
    own = layer == 'li1' or bool(holders)
    for kind_of, name in words:
        if kind_of == 'net':
            own = own and name in branched
        elif kind_of == 'iterm':
            own = own and pin_net.get(name) in branched
        elif kind_of == 'inst':
            own = own and name in holders
        else:
            own = False
    if not own:
        faults.append(f'{kind} on {layer} ({sources})')

print(f'markers: {len(markers) - len(faults)} of {len(markers)} are marks of branch nets on their own pins')
if faults:
    print(f'markers: FAIL: {len(faults)} other markers, first {faults[0]}')
    sys.exit(1)
