# ============================================================================
# prune.py : wires of removed pins cut back, branch anchors chosen
# ============================================================================
import argparse
import math
import re
import sys
from collections import defaultdict

VIA_LAYERS = {'L1M1': ('li1', 'met1'), 'M1M2': ('met1', 'met2'), 'M2M3': ('met2', 'met3'),
              'M3M4': ('met3', 'met4'), 'M4M5': ('met4', 'met5')}
ANCHOR_LAYERS = ('met1', 'met2')
SHORT_BRANCH  = 150000
ORIENTATIONS = ('N', 'S', 'FN', 'FS')


# ----------------------------------------------------------------------------
# cell pins and placements
# ----------------------------------------------------------------------------
def read_lef_pins(paths, masters):
    """Pin rectangles on li1 and met1 of the masters named, and their sizes."""
    sizes, pins = {}, defaultdict(list)
    outputs = set()
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r'\nMACRO (\S+)(.*?)\nEND \1', text, re.S):
            name, body = match.group(1), match.group(2)
            if name not in masters:
                continue
            size = re.search(r'SIZE\s+([\d.]+)\s+BY\s+([\d.]+)', body)
            sizes[name] = (float(size.group(1)), float(size.group(2)))
            for pin in re.finditer(r'\n\s*PIN (\S+)(.*?)\n\s*END \1', body, re.S):
                if re.search(r'DIRECTION\s+OUTPUT', pin.group(2)):
                    outputs.add((name, pin.group(1)))
                layer = None
                for line in pin.group(2).split('\n'):
                    words = line.split()
                    if words[:1] == ['LAYER']:
                        layer = words[1]
                    elif words[:1] == ['RECT'] and layer in ('li1', 'met1'):
                        pins[(name, pin.group(1))].append((layer, *map(float, words[1:5])))
    return sizes, pins, outputs


def place_rect(rect, origin, orientation, size, scale):
    """A master's rectangle in the design's units."""
    layer, x0, y0, x1, y1 = rect
    width, height = size
    if orientation == 'N':
        corners = [(x0, y0), (x1, y1)]
    elif orientation == 'S':
        corners = [(width - x0, height - y0), (width - x1, height - y1)]
    elif orientation == 'FN':
        corners = [(width - x0, y0), (width - x1, y1)]
    elif orientation == 'FS':
        corners = [(x0, height - y0), (x1, height - y1)]
    else:
        sys.exit(f'prune: orientation {orientation} is not handled')
    xs = sorted(origin[0] + round(x * scale) for x, _ in corners)
    ys = sorted(origin[1] + round(y * scale) for _, y in corners)
    return layer, xs[0], ys[0], xs[1], ys[1]


# ----------------------------------------------------------------------------
# routes as graphs
# ----------------------------------------------------------------------------
def parse_route(lines):
    """Elements of a regular net's route: wires, vias and patches."""
    text = ' '.join(lines)
    if '+ ROUTED' not in text:
        return []
    text = text[text.index('+ ROUTED') + len('+ ROUTED'):].rstrip(' ;')
    elements = []
    for part in text.split(' NEW '):
        words = part.split()
        layer = words[0]
        points, rest, index = [], [], 1
        while index < len(words):
            if words[index] == '(':
                x, y = words[index + 1], words[index + 2]
                if words[index + 3] != ')':
                    sys.exit(f'prune: point with an extension in {part}')
                last = points[-1] if points else (None, None)
                points.append((int(last[0] if x == '*' else x), int(last[1] if y == '*' else y)))
                index += 4
            else:
                rest = words[index:]
                break
        if rest and rest[0] == 'RECT':
            elements.append(('rect', layer, points[0], tuple(int(w) for w in rest[2:6])))
        elif rest:
            if len(points) != 1 or rest[0][:4] not in VIA_LAYERS:
                sys.exit(f'prune: element not handled: {part}')
            elements.append(('via', layer, points[0], rest[0]))
        else:
            for start, end in zip(points, points[1:]):
                if start[0] != end[0] and start[1] != end[1]:
                    sys.exit(f'prune: diagonal wire in {part}')
                elements.append(('wire', layer, start, end))
            if len(points) == 1:
                elements.append(('wire', layer, points[0], points[0]))
    return elements


def split_wires(elements):
    """Wires cut at every point of the same layer that lies on them."""
    points = defaultdict(set)
    for kind, layer, a, b in elements:
        if kind == 'wire':
            points[layer].update([a, b])
        elif kind == 'via':
            low, high = VIA_LAYERS[b[:4]]
            points[low].add(a)
            points[high].add(a)
    result = []
    for element in elements:
        kind, layer, a, b = element
        if kind != 'wire' or a == b:
            result.append(element)
            continue
        inner = sorted(p for p in points[layer] if p != a and p != b and on_segment(p, a, b))
        chain = sorted([a, b] + inner, key=lambda p: (p[0] - a[0]) ** 2 + (p[1] - a[1]) ** 2)
        for start, end in zip(chain, chain[1:]):
            result.append(('wire', layer, start, end))
    return result


def on_segment(point, a, b):
    return (min(a[0], b[0]) <= point[0] <= max(a[0], b[0]) and min(a[1], b[1]) <= point[1] <= max(a[1], b[1])
            and (a[0] == b[0] == point[0] or a[1] == b[1] == point[1]))


def nodes_of(element):
    kind, layer, a, b = element
    if kind == 'wire':
        return [(layer, a), (layer, b)]
    if kind == 'via':
        low, high = VIA_LAYERS[b[:4]]
        return [(low, a), (high, a)]
    return [(layer, a)]


def inside(point, rect):
    return rect[1] <= point[0] <= rect[3] and rect[2] <= point[1] <= rect[4]


def removable(element):
    """Only mcon, met1, via and met2 may lose shapes."""
    kind, layer, a, b = element
    if kind == 'via':
        return b[:4] in ('L1M1', 'M1M2')
    return layer in ('li1', 'met1', 'met2')


def prune(elements, keep_rects, drop_rects, may_remove=removable):
    """Vias onto dropped pins removed, then every dangling end not on a kept pin.

    Shapes above met2 stay, as a stub of the net where they no longer lead to
    a pin, so that their masks are unchanged."""
    def on_pins(node, rects):
        return any(rect[0] == node[0] and inside(node[1], rect) for rect in rects)

    elements = [e for e in elements if not (e[0] == 'via' and any(on_pins(n, drop_rects) for n in nodes_of(e)))]
    while True:
        degree = defaultdict(int)
        for element in elements:
            if element[0] == 'rect':
                continue
            ends = nodes_of(element)
            if ends[0] == ends[1]:
                degree[ends[0]] += 2
            else:
                for node in ends:
                    degree[node] += 1
        dangling = {node for node, count in degree.items() if count <= 1 and not on_pins(node, keep_rects)}
        left = [e for e in elements if e[0] == 'rect' or not may_remove(e) or not set(nodes_of(e)) & dangling]
        left = [e for e in left if e[0] != 'rect' or (e[1], e[2]) in degree and (e[1], e[2]) not in dangling]
        if len(left) == len(elements):
            return elements
        elements = left


def write_route(elements):
    lines = []
    for index, (kind, layer, a, b) in enumerate(elements):
        lead = '      + ROUTED' if index == 0 else '      NEW'
        if kind == 'wire':
            lines.append(f'{lead} {layer} ( {a[0]} {a[1]} ) ( {b[0]} {b[1]} )')
        elif kind == 'via':
            lines.append(f'{lead} {layer} ( {a[0]} {a[1]} ) {b}')
        else:
            lines.append(f'{lead} {layer} ( {a[0]} {a[1]} ) RECT ( {b[0]} {b[1]} {b[2]} {b[3]} )')
    return lines


def driver_side(elements, driver_rects):
    """Wires joined to the driver's pin through li1, met1 and met2 alone."""
    lower = [e for e in elements if e[0] != 'rect' and removable(e)]
    nodes = {n for rect in driver_rects for e in lower for n in nodes_of(e)
             if rect[0] == n[0] and inside(n[1], rect)}
    grown = True
    while grown:
        grown = False
        for element in lower:
            ends = set(nodes_of(element))
            if ends & nodes and not ends <= nodes:
                nodes |= ends
                grown = True
    return [e for e in lower if set(nodes_of(e)) & nodes]


def anchor(elements, target):
    """The point of a met1 or met2 wire nearest a new pin, with its wire."""
    best = None
    for kind, layer, a, b in elements:
        if kind != 'wire' or layer not in ANCHOR_LAYERS:
            continue
        x = min(max(target[0], min(a[0], b[0])), max(a[0], b[0]))
        y = min(max(target[1], min(a[1], b[1])), max(a[1], b[1]))
        distance = math.hypot(x - target[0], y - target[1])
        if best is None or distance < best[0]:
            best = (distance, layer, (x, y), a, b)
    return best


# ----------------------------------------------------------------------------
# DEF sections
# ----------------------------------------------------------------------------
def section(text, name):
    start = text.index(f'\n{name} ')
    end = text.index(f'\nEND {name}', start)
    return start, end


def net_entries(text):
    start, end = section(text, 'NETS')
    order, entries, current = [], {}, None
    for line in text[start:end].split('\n')[2:]:
        match = re.match(r'^    - (\S+)', line)
        if match:
            current = match.group(1)
            order.append(current)
            entries[current] = [line]
        elif current is not None:
            entries[current].append(line)
    return start, end, order, entries


def split_entry(lines):
    """A net's connectivity and route text."""
    text = '\n'.join(lines)
    if '+ ROUTED' in text:
        index = text.index('+ ROUTED')
        return text[:index].rstrip(), text[index:].rstrip().rstrip(';').rstrip()
    return text.rstrip().rstrip(';').rstrip(), ''


def net_pins(lines):
    head = split_entry(lines)[0].split(' + ')[0]
    return re.findall(r'\( (\S+) (\S+) \)', head)


# ----------------------------------------------------------------------------
# main
# ----------------------------------------------------------------------------
parser = argparse.ArgumentParser()
parser.add_argument('--def', dest='def_path', required=True)
parser.add_argument('--changes', required=True)
parser.add_argument('--lef', nargs='+', required=True)
parser.add_argument('--out', required=True)
parser.add_argument('--anchors', required=True)
parser.add_argument('--stubs', required=True)
args = parser.parse_args()

text = open(args.def_path).read()
scale = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
start, end, order, entries = net_entries(text)

components = {}
comp_start, comp_end = section(text, 'COMPONENTS')
for match in re.finditer(r'- (\S+) (\S+) (?:\+ SOURCE \S+ )?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)',
                         text[comp_start:comp_end]):
    components[match.group(1)] = (match.group(2), (int(match.group(3)), int(match.group(4))), match.group(5))

removed, added, moves = defaultdict(list), defaultdict(list), []
for line in open(args.changes):
    words = line.split()
    if words[0] == 'remove':
        removed[words[1]].append((words[2], words[3]))
    elif words[0] == 'add':
        added[words[1]].append((words[2], words[3]))
    elif words[0] == 'move':
        moves.append(words[1:])

def def_name(name):
    return re.sub(r'(?<!\\)([\[\]])', r'\\\1', name)

masters = set()
for net in set(removed) | set(added) | {m[0] for m in moves} | {m[1] for m in moves}:
    for inst, _ in net_pins(entries[net]):
        if inst in components:
            masters.add(components[inst][0])
for inst, _ in [p for pins in list(removed.values()) + list(added.values()) for p in pins]:
    masters.add(components[def_name(inst)][0])
sizes, lef_pins, lef_outputs = read_lef_pins(args.lef, masters)


def pin_rects(inst, pin):
    inst = def_name(inst)
    master, origin, orientation = components[inst]
    rects = [place_rect(rect, origin, orientation, sizes[master], scale) for rect in lef_pins[(master, pin)]]
    if not rects:
        sys.exit(f'prune: no li1 or met1 shape for {inst}/{pin}')
    return rects


# A version tie's load takes the wires of its old net, cut back from the old
# tie pin, and the old net keeps none.
moved = set()
for from_net, to_net, tie, from_pin, to_pin in moves:
    to_conn, to_route = split_entry(entries[to_net])
    from_conn, from_route = split_entry(entries[from_net])
    if to_route:
        sys.exit(f'prune: {to_net} already has wires')
    entries[to_net] = (to_conn + '\n      ' + from_route + ' ;').split('\n')
    entries[from_net] = (from_conn + ' ;').split('\n')
    removed[to_net] = [(tie, from_pin)]
    added[to_net] = [(tie, to_pin)]
    moved.add(to_net)
    removed.pop(from_net, None)

def reached(elements, rects):
    return any(rect[0] == node[0] and inside(node[1], rect)
               for element in elements for node in nodes_of(element) for rect in rects)


cut, anchors, stubs = 0, [], []
for net in sorted(set(removed) | set(added)):
    pins_now = net_pins(entries[net])
    if any(inst == 'PIN' for inst, _ in pins_now):
        sys.exit(f'prune: {net} reaches a port, which is not handled')
    new_pins = [(def_name(inst), pin) for inst, pin in added[net]]
    kept_pins = [(inst, pin) for inst, pin in pins_now if (inst, pin) not in new_pins]
    elements = parse_route(entries[net])

    # A net wired on met2 and below is routed whole again, since that
    # touches no further mask. Elsewhere wires onto a removed pin are cut
    # back to the rest of the net, and a tie load keeps its whole wire, only
    # the contact on the old tie pin going.
    if elements and all(removable(e) for e in elements if e[0] != 'rect') and net not in moved:
        cut += len(elements)
        conn, _ = split_entry(entries[net])
        entries[net] = (conn + ' ;').split('\n')
        continue
    if removed[net] and elements:
        before = len(elements)
        drop = [rect for inst, pin in removed[net] for rect in pin_rects(inst, pin)]
        if net in moved:
            elements = [e for e in elements if not (e[0] == 'via' and
                        any(rect[0] == n[0] and inside(n[1], rect) for n in nodes_of(e) for rect in drop))]
        else:
            keep = [rect for inst, pin in kept_pins for rect in pin_rects(inst, pin)]
            elements = prune(split_wires(elements), keep, drop)

            # Shapes that a cut on every layer would also take are the stubs
            # kept above met2.
            bare = prune(elements, keep, drop, may_remove=lambda e: True)
            for kind, layer, a, b in elements:
                if (kind, layer, a, b) not in bare and kind == 'wire':
                    stubs.append((net, layer, abs(a[0] - b[0]) + abs(a[1] - b[1])))
        for inst, pin in kept_pins:
            if elements and not reached(elements, pin_rects(inst, pin)):
                sys.exit(f'prune: {net} lost its wire to {inst}/{pin}')
        cut += before - len(elements)
        conn, _ = split_entry(entries[net])
        if elements:
            entries[net] = (conn + '\n' + '\n'.join(write_route(elements)) + ' ;').split('\n')
        else:
            entries[net] = (conn + ' ;').split('\n')

    # A new pin on a net that keeps wires is routed as a branch from the
    # nearest met1 or met2 wire of the net.
    if new_pins and elements:
        rects = [rect for inst, pin in new_pins for rect in pin_rects(inst, pin)]
        target = ((rects[0][1] + rects[0][3]) // 2, (rects[0][2] + rects[0][4]) // 2)
        # A branch joined to the driver below met3 has its diffusion to
        # drain the charge of every later etch, so it takes no antenna
        # fault. Wires joined to the driver only above met2 are the last
        # choice.
        drivers = [(inst, pin) for inst, pin in kept_pins
                   if (components[inst][0], pin) in lef_outputs]
        driver_rects = [rect for inst, pin in drivers for rect in pin_rects(inst, pin)]
        # A long branch from the driver side is mostly met1, the change's
        # only horizontal layer, which the router may join to the driver
        # through met2 alone. A wire of the net within 150 um of the new pin
        # is taken instead, since a branch that short stays within the
        # antenna ratio on any gate.
        found = anchor(driver_side(split_wires(elements), driver_rects), target)
        near = anchor(elements, target)
        if found is None or (near[0] < SHORT_BRANCH and near[0] < found[0] / 3):
            found = near
        if found is None:
            sys.exit(f'prune: {net} keeps no met1 or met2 wire to branch from')
        distance, layer, point, a, b = found
        anchors.append(f'{net} {layer} {point[0]} {point[1]} {a[0]} {a[1]} {b[0]} {b[1]}')

with open(args.out, 'w') as out:
    out.write(text[:start])
    out.write('\n' + text[start:end].split('\n')[1] + '\n')
    for net in order:
        out.write('\n'.join(entries[net]) + '\n')
    out.write(text[end + 1:])
with open(args.stubs, 'w') as out:
    for net, layer, length in stubs:
        out.write(f'{net} {layer} {length / 1000:.2f}\n')
with open(args.anchors, 'w') as out:
    out.write('\n'.join(anchors) + ('\n' if anchors else ''))
print(f'prune: {cut} wire elements cut from {len(set(removed) | set(added))} nets, {len(anchors)} branch anchors')
