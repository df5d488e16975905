# ============================================================================
# splice.py : new routes and branches into the pruned layout
# ============================================================================
import argparse
import re
import sys


def net_entries(text):
    """Each net of the NETS section by name, as its lines."""
    start = text.index('\nNETS ')
    end = text.index('\nEND NETS', start)
    order, entries, current = [], {}, None
    for line in text[start:end].split('\n')[2:]:
        match = re.match(r'^    - (\S+)', line)
        if match:
            current = match.group(1)
            order.append(current)
            entries[current] = [line]
        elif current is not None:
            entries[current].append(line)
    return text[:start], text[start:end].split('\n')[1], order, entries, text[end:]


def split_entry(lines):
    text = '\n'.join(lines)
    if '+ ROUTED' in text:
        index = text.index('+ ROUTED')
        return text[:index].rstrip(), text[index:].rstrip().rstrip(';').rstrip()
    return text.rstrip().rstrip(';').rstrip(), ''


parser = argparse.ArgumentParser()
parser.add_argument('--pruned', required=True)
parser.add_argument('--routed', required=True)
parser.add_argument('--changed', required=True)
parser.add_argument('--anchors', required=True)
parser.add_argument('--out', required=True)
args = parser.parse_args()

changed = open(args.changed).read().split()
branched = {line.split()[0] for line in open(args.anchors) if line.strip()}
pruned_text = open(args.pruned).read()
routed_text = open(args.routed).read()
head, count_line, order, pruned, tail = net_entries(pruned_text)
_, _, _, routed, _ = net_entries(routed_text)

# The router may add no cell, such as an antenna diode.
counts = [re.search(r'\nCOMPONENTS (\d+) ;', text).group(1) for text in (pruned_text, routed_text)]
if counts[0] != counts[1]:
    sys.exit(f'splice: the routed copy holds {counts[1]} cells against {counts[0]}')

whole = branches = 0
for name in changed:
    if name not in pruned or name not in routed:
        sys.exit(f'splice: net {name} is missing from a layout')
    conn, kept = split_entry(pruned[name])
    _, new = split_entry(routed[name])
    if name in branched:
        if not new:
            sys.exit(f'splice: net {name} got no branch')
        new = new.replace('+ ROUTED', 'NEW', 1)
        pruned[name] = (conn + '\n      ' + kept + '\n      ' + new + ' ;').split('\n')
        branches += 1
    elif not kept and new:
        pruned[name] = (conn + '\n      ' + new + ' ;').split('\n')
        whole += 1

with open(args.out, 'w') as out:
    out.write(head)
    out.write('\n' + count_line + '\n')
    for name in order:
        out.write('\n'.join(pruned[name]) + '\n')
    out.write(tail[1:])
print(f'splice: {branches} nets take a branch, {whole} are routed whole, '
      f'{len(changed) - branches - whole} keep their cut wires or have one pin')
