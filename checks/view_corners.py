#!/usr/bin/env python3
# ============================================================================
# view_corners.py : the block's timing models follow their corners
# ============================================================================
# A timing model written with several corners loaded can carry the slow
# corner's clock-to-output delays in its fast model, which hides hold misses
# in the chip. This check reads the slow, typical and fast models of one
# database and requires, for every output and every clock that launches it,
# that the smallest clock-to-output delay is smaller at the fast corner than
# at the typical one, and smaller there than at the slow one. The three
# models must hold the same outputs and clocks, and at least one.
# Exit status: 0 pass, 1 fail, 2 a model that can't be read.
# Usage: view_corners.py SLOW.lib TYPICAL.lib FAST.lib
import re
import sys

PIN = re.compile(r'^\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{')
DIRECTION = re.compile(r'^\s*direction\s*:\s*(\w+)\s*;')
RELATED = re.compile(r'^\s*related_pin\s*:\s*"?([^";\s]+)"?\s*;')
TYPE = re.compile(r'^\s*timing_type\s*:\s*"?(\w+)"?\s*;')
DELAY = re.compile(r'^\s*cell_(rise|fall)\s*\(')
VALUES = re.compile(r'^\s*values\s*\(')


def fail_read(msg):
    print('view_corners: ' + msg)
    sys.exit(2)


def clock_to_output(path):
    """(output, clock) -> smallest clock-to-output delay in the model."""
    arcs = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail_read(f'{path}: {error}')
    pin = direction = related = kind = None
    in_delay = False
    values = ''
    depth = 0
    pin_depth = timing_depth = None
    for number, line in enumerate(lines, 1):
        match = PIN.match(line)
        if match:
            pin, direction, pin_depth = match.group(1), None, depth
        if pin is not None:
            match = DIRECTION.match(line)
            if match:
                direction = match.group(1)
            if re.match(r'^\s*timing\s*\(\s*\)\s*\{', line):
                related = kind = None
                timing_depth = depth
            match = RELATED.match(line)
            if match and timing_depth is not None:
                related = match.group(1)
            match = TYPE.match(line)
            if match and timing_depth is not None:
                kind = match.group(1)
            if DELAY.match(line) and timing_depth is not None:
                in_delay = True
                values = ''
            if in_delay and (VALUES.match(line) or values):
                values += line
                if ');' in line:
                    numbers = re.findall(r'-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?',
                                         values[values.index('(') + 1:])
                    if not numbers:
                        fail_read(f'{path}:{number}: a delay table without values')
                    if (direction == 'output' and kind in ('rising_edge', 'falling_edge')
                            and related is not None):
                        key = (pin, related)
                        smallest = min(float(value) for value in numbers)
                        arcs[key] = min(arcs.get(key, smallest), smallest)
                    in_delay = False
                    values = ''
        depth += line.count('{') - line.count('}')
        if timing_depth is not None and depth <= timing_depth:
            timing_depth = None
        if pin_depth is not None and depth <= pin_depth:
            pin = pin_depth = None
    if depth != 0:
        fail_read(f'{path}: unbalanced braces')
    if not arcs:
        fail_read(f'{path}: no clock-to-output arc')
    return arcs


def main():
    if len(sys.argv) != 4:
        print(__doc__)
        fail_read('three models needed: slow, typical and fast')
    slow, typical, fast = (clock_to_output(path) for path in sys.argv[1:])
    if not (set(slow) == set(typical) == set(fast)):
        print('view_corners: the three models hold different clock-to-output arcs')
        return 1
    misses = 0
    for key in sorted(slow):
        if not fast[key] < typical[key] < slow[key]:
            misses += 1
            if misses <= 10:
                print(f'view_corners: {key[0]} from {key[1]}: slow {slow[key]:.4f}, '
                      f'typical {typical[key]:.4f}, fast {fast[key]:.4f} ns')
    worst = max(fast[key] / slow[key] for key in slow)
    print(f'view_corners: {len(slow)} clock-to-output arcs, {misses} out of corner '
          f'order; largest fast/slow ratio {worst:.3f}')
    return 1 if misses else 0


if __name__ == '__main__':
    sys.exit(main())
