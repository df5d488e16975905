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

branched = {line.split()[0] for line in open(args.anchors) if line.strip()}

# the net of each pin in the layout that the scratch copy was made from
text = open(args.def_path).read()
body = text[text.index('\nNETS '):text.index('\nEND NETS')]
pin_net = {}
for match in re.finditer(r'\n    - (\S+) (.*?)(?:\+ |;)', body, re.S):
    for inst, pin in re.findall(r'\( (\S+) (\S+) \)', match.group(2)):
        pin_net[f'{inst}/{pin}'.replace('\\', '')] = match.group(1)

# A branch net's other pins leave the scratch copy while its kept wires stay
# on them, so the router marks li1 there. Such a marker names only branch
# nets and their own pins. Any other marker is a fault of the route.
markers = re.findall(r'violation type: (.*?)\n\tsrcs: (.*?)\n\tbbox = .*? on Layer (\S+)', open(args.report).read())
faults = []
for kind, sources, layer in markers:
    own = layer == 'li1'
    for source in sources.split():
        kind_of, _, name = source.partition(':')
        if kind_of == 'net':
            own = own and name in branched
        elif kind_of == 'iterm':
            own = own and pin_net.get(name.replace('\\', '')) in branched
        else:
            own = False
    if not own:
        faults.append(f'{kind} on {layer} ({sources})')

print(f'markers: {len(markers) - len(faults)} of {len(markers)} are li1 marks of branch nets on their own pins')
if faults:
    print(f'markers: FAIL: {len(faults)} other markers, first {faults[0]}')
    sys.exit(1)
