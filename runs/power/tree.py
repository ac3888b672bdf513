#!/usr/bin/env python3
"""Clock-tree figures of a routed DEF: tree buffers by cell, clock gates, and
the routed length of the clock nets by layer.

Usage: tree.py DEF [DEF...]
"""
import collections, re, sys


def figures(path):
    text = open(path).read()
    units = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    components = text[text.index('\nCOMPONENTS'):text.index('END COMPONENTS')]
    buffers = collections.Counter()
    gates = 0
    for name, cell in re.findall(r'\n\s*- (\S+) (\S+) ', components):
        if name.startswith('clkbuf'):
            buffers[cell] += 1
        elif cell == 'sg13g2_slgcp_1' and not name.startswith('spare_'):
            gates += 1
    nets = text[text.index('\nNETS'):text.index('END NETS')]
    length = collections.Counter()
    count = 0
    for body in re.split(r'\n\s*- ', nets)[1:]:
        if '+ USE CLOCK' not in body:
            continue
        count += 1
        layer = None
        last = None
        for token in re.finditer(r'(?:ROUTED|NEW) (\S+)|\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)', body):
            if token.group(1):
                layer = token.group(1)
                last = None
                continue
            x, y = token.group(2), token.group(3)
            if last is None:
                last = (int(x), int(y))
                continue
            point = (last[0] if x == '*' else int(x), last[1] if y == '*' else int(y))
            length[layer] += abs(point[0] - last[0]) + abs(point[1] - last[1])
            last = point
    if not count:
        sys.exit(f'tree: no clock nets in {path}')
    return buffers, gates, count, {k: v / units for k, v in length.items()}


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    for path in sys.argv[1:]:
        buffers, gates, count, length = figures(path)
        total = sum(length.values())
        print(path)
        print('  tree buffers ' + str(sum(buffers.values())) + ': ' +
              ', '.join(f'{cell.replace("sg13g2_", "")} {n}' for cell, n in sorted(buffers.items())))
        print(f'  clock gates {gates}, clock nets {count}')
        print(f'  clock wire {total:,.0f} um: ' + ', '.join(f'{k} {v:,.0f}' for k, v in sorted(length.items())))


if __name__ == '__main__':
    main()
