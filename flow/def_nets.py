#!/usr/bin/env python3
# ============================================================================
# def_nets.py : which nets' routing differs between two DEFs of one block
# ============================================================================
# Compares the NETS sections of a start and a final DEF net by net, in
# three classes:
#   text      the net's DEF text differs (the order of its wires included)
#   pins      the net's connections differ (or the net is new or gone)
#   wiring    the net's set of wire segments, vias and patches differs,
#             whatever the order in which the DEF writes them
# It also says whether the SPECIALNETS and FILLS sections differ (fill
# compared as a set of shapes per layer).
# Every line of the NETS section must parse: a line that does not, a missing
# section or an empty one ends the script with status 2.
# Usage: def_nets.py START.def FINAL.def [--list N]
import argparse
import collections
import re
import sys

POINT = re.compile(r'\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+(-?\d+))?\s*\)')
RECT = re.compile(r'^RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)$')
PIN = re.compile(r'\(\s*(\S+)\s+(\S+)\s*\)')
VIA_NAME = re.compile(r'^[A-Za-z_][\w\[\]$.]*$')


def fail(msg):
    print('def_nets: ' + msg, file=sys.stderr)
    sys.exit(2)


def read_sections(path):
    """Return the NETS statements (name -> list of lines), and the raw text of
    SPECIALNETS and of FILLS."""
    nets = {}
    special, fills = [], []
    section = None
    declared = None
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if section is None:
                if text.startswith('NETS '):
                    section = 'nets'
                    declared = int(text.split()[1])
                elif text.startswith('SPECIALNETS '):
                    section = 'special'
                elif text.startswith('FILLS '):
                    section = 'fills'
                continue
            if text.startswith('END '):
                if section == 'nets':
                    if current is not None:
                        nets[current[0]] = current[1]
                    current = None
                section = None
                continue
            if section == 'special':
                special.append(text)
            elif section == 'fills':
                fills.append(text)
            else:
                if text.startswith('- '):
                    if current is not None:
                        if current[0] in nets:
                            fail(f'{path}:{number}: net {current[0]} twice')
                        nets[current[0]] = current[1]
                    current = (text.split()[1], [text])
                elif current is None:
                    fail(f'{path}:{number}: line outside a net: {text[:60]}')
                else:
                    current[1].append(text)
    if declared is None:
        fail(f'{path}: no NETS section')
    if len(nets) != declared:
        fail(f'{path}: NETS declares {declared} nets, {len(nets)} read')
    if not nets:
        fail(f'{path}: the NETS section is empty')
    return nets, special, fills


def parse_net(name, lines, path):
    """Connections and the set of wiring elements of one net."""
    text = ' '.join(lines)
    if not text.endswith(';'):
        fail(f'{path}: net {name} has no closing semicolon')
    text = text[:-1]
    head, sep, routed = text.partition('+ ROUTED')
    connections = head.split('+')[0]
    connections = connections[connections.index(name) + len(name):]
    pins = frozenset(PIN.findall(connections))
    if connections.strip() and not pins:
        fail(f'{path}: net {name}: connections not read')
    wiring = set()
    if not sep:
        return pins, frozenset(wiring)
    for part in re.split(r'\bNEW\b', routed):
        words = part.strip()
        if not words:
            fail(f'{path}: net {name}: empty wiring statement')
        layer, _, rest = words.partition(' ')
        rest = rest.strip()
        points = []
        x = y = None
        position = 0
        while True:
            match = POINT.match(rest, position)
            if not match:
                break
            px, py, extension = match.groups()
            x = x if px == '*' else int(px)
            y = y if py == '*' else int(py)
            if x is None or y is None:
                fail(f'{path}: net {name}: a first point with "*"')
            points.append((x, y, extension))
            position = match.end()
            while position < len(rest) and rest[position] == ' ':
                position += 1
        tail = rest[position:].strip()
        if not points:
            fail(f'{path}: net {name}: unparsed wiring "{words[:60]}"')
        if len(points) == 2:
            if tail:
                fail(f'{path}: net {name}: unparsed wiring "{words[:60]}"')
            wiring.add(('wire', layer) + tuple(sorted(points)))
        elif len(points) == 1:
            rect = RECT.match(tail)
            if rect:
                wiring.add(('patch', layer, points[0]) + rect.groups())
            elif VIA_NAME.match(tail):
                wiring.add(('via', layer, points[0], tail))
            else:
                fail(f'{path}: net {name}: unparsed wiring "{words[:60]}"')
        else:
            fail(f'{path}: net {name}: a wire of {len(points)} points')
    return pins, frozenset(wiring)


def fill_shapes(lines):
    shapes = collections.Counter()
    layer = None
    for text in lines:
        match = re.match(r'^- LAYER (\S+)', text)
        if match:
            layer = match.group(1)
        for rect in re.findall(r'RECT\s*\(([^)]*)\)\s*\(([^)]*)\)', text):
            shapes[(layer, rect)] += 1
    return shapes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('start')
    parser.add_argument('final')
    parser.add_argument('--list', type=int, default=20,
                        help='names to print in each class')
    args = parser.parse_args()

    start, start_special, start_fills = read_sections(args.start)
    final, final_special, final_fills = read_sections(args.final)

    classes = collections.defaultdict(list)
    for name in sorted(set(start) | set(final)):
        if name not in start:
            classes['new'].append(name)
            continue
        if name not in final:
            classes['gone'].append(name)
            continue
        if start[name] == final[name]:
            continue
        classes['text'].append(name)
        start_pins, start_wiring = parse_net(name, start[name], args.start)
        final_pins, final_wiring = parse_net(name, final[name], args.final)
        if start_pins != final_pins:
            classes['pins'].append(name)
        if start_wiring != final_wiring:
            classes['wiring'].append(name)
        else:
            classes['order'].append(name)

    print(f'nets: {len(start)} in start, {len(final)} in final')
    print(f"new nets: {len(classes['new'])}")
    print(f"removed nets: {len(classes['gone'])}")
    print(f"nets whose text differs: {len(classes['text'])}")
    print(f"nets whose connections differ: {len(classes['pins'])}")
    print(f"nets whose wiring differs: {len(classes['wiring'])}")
    print(f"nets whose wiring differs in order only: {len(classes['order'])}")
    print(f"new nets plus nets whose wiring differs: "
          f"{len(classes['new']) + len(classes['wiring'])}")
    print('special nets: ' + ('equal' if start_special == final_special else 'differ'))
    start_shapes, final_shapes = fill_shapes(start_fills), fill_shapes(final_fills)
    if not start_fills or not final_fills:
        print('fill: ' + ('none in either' if start_fills == final_fills
                          else 'only in one of them'))
    else:
        removed = sum((start_shapes - final_shapes).values())
        added = sum((final_shapes - start_shapes).values())
        print(f'fill: {sum(start_shapes.values())} shapes in start, '
              f'{sum(final_shapes.values())} in final, {removed} only in start, '
              f'{added} only in final')
    for key in ('new', 'gone', 'pins', 'wiring'):
        if classes[key]:
            names = classes[key][:args.list]
            more = len(classes[key]) - len(names)
            print(f'{key}: ' + ' '.join(names) + (f' and {more} more' if more > 0 else ''))


if __name__ == '__main__':
    main()
