#!/usr/bin/env python3
# ============================================================================
# drc_tiled_deck.py : tiled run-time deck cut from the kit's deck
# ============================================================================

import argparse
import re
import sys

ASSIGNMENT = re.compile(r"^[A-Za-z_][A-Za-z0-9_]* = ")
SOURCE = re.compile(r"^[A-Za-z_][A-Za-z0-9_]* = source\.")
WORD = re.compile(r"[A-Za-z0-9_]+")
WHOLE_POLYGON = re.compile(r"\.(holes|with_holes|without_holes|extents|ext_extents)\b")
STATEMENT_START = re.compile(r"^\s*-> ")
STATEMENT_END = re.compile(r"^\s*end\.\(\)")

TILED_BRANCH = [
    "  when 'tiled'",
    "    tiles($tile_size.to_f)",
    "    tile_borders($tile_border.to_f)",
]
TILED_CHECK = [
    'is_tiled? || raise("run mode #{$run_mode} did not enter tiled mode")',
    'logger.info("Tiled: tiles #{@tx} um, border #{@bx} um, #{@tt} threads")',
    "verbose(true)",
]

# Two tiles both report an edge pair that crosses the line between them, and
# the deck's own touch-point filters then read the copy as a second error.
# Tiled results therefore keep each edge pair once, and polygons and edges
# cut by a tile line are joined again before they are counted.
# With a window (-rd window=x0,y0,x1,y1 in um), the input is the window and
# its border, and a marker is reported by the window that holds its centre,
# so that the windows of one die together report each marker once. The
# deck's rule lines are written at once, to keep them apart from the
# engine's messages in the same log.
JOINED_TILES = [
    "$stdout.sync = true",
    "if $window",
    "  @window_core = RBA::DBox::new(*$window.split(',').collect(&:to_f))",
    "  @def_source = source.touching(@window_core.enlarged($tile_border.to_f, $tile_border.to_f))",
    '  logger.info("Window: #{@window_core}, border #{$tile_border} um")',
    "end",
    "class DRC::DRCEngine",
    "  alias_method :tiled_cmd_with_copies, :_tcmd",
    "  alias_method :tiled_pair_cmd_with_copies, :_tcmd_a2",
    "  def _tcmd(*args)",
    "    single_pairs(tiled_cmd_with_copies(*args))",
    "  end",
    "  def _tcmd_a2(*args)",
    "    tiled_pair_cmd_with_copies(*args).collect { |result| single_pairs(result) }",
    "  end",
    "  def single_pairs(result)",
    "    return result unless is_tiled? && result.is_a?(RBA::EdgePairs)",
    "    RBA::EdgePairs::new(result.each.to_a.uniq)",
    "  end",
    "  def window_part(result)",
    "    return result unless @window_core",
    "    core = RBA::Box::from_dbox(@window_core * (1.0 / dbu))",
    "    if result.is_a?(RBA::EdgePairs)",
    "      RBA::EdgePairs::new(result.each.select do |pair|",
    "        centre = pair.bbox.center",
    "        centre.x >= core.left && centre.x < core.right && centre.y >= core.bottom && centre.y < core.top",
    "      end)",
    "    elsif result.is_a?(RBA::Region) || result.is_a?(RBA::Edges)",
    "      result & RBA::Region::new(core)",
    "    else",
    "      result",
    "    end",
    "  end",
    "end",
    "class DRC::DRCLayer",
    "  alias_method :output_counted, :output",
    "  def output(*args)",
    "    if @engine.is_tiled? && (data.is_a?(RBA::Region) || data.is_a?(RBA::Edges))",
    "      self.data = data.merged",
    "    end",
    "    self.data = @engine.window_part(data)",
    "    output_counted(*args)",
    "  end",
    "end",
]
FLAT_START = "flat if $run_mode == 'tiled'"
FLAT_END = "tiles($tile_size.to_f) if $run_mode == 'tiled'"


def fail(message):
    sys.exit(f"drc_tiled_deck: {message}")


def first_line(lines, pattern, start=0, stop=None):
    for number in range(start, len(lines) if stop is None else stop):
        if pattern.search(lines[number]):
            return number
    return None


# ============================================================================
# Deck sections
# ============================================================================

def sections(lines):
    first_rule = first_line(lines, re.compile(r"^-> "))
    latchup_start = first_line(lines, re.compile(r"^if \$latchUpRules"))
    if first_rule is None or latchup_start is None:
        fail("the deck's first rule or latch-up block was not found")
    latchup_end = first_line(lines, re.compile(r"^end$"), latchup_start + 1)
    if latchup_end is None:
        fail("the latch-up block has no end")
    derived = first_line(lines, SOURCE, 0, first_rule)
    if derived is None:
        fail("the deck's input layers were not found")
    return derived, first_rule, latchup_start, latchup_end


# Top-level statements: a rule, an if block or a single line
def statements(lines, body):
    units = []
    unit = []
    depth = 0
    in_rule = False
    for number in body:
        line = lines[number]
        unit.append(number)
        if re.match(r"^if ", line):
            depth += 1
        elif line == "end" and depth:
            depth -= 1
        elif STATEMENT_START.match(line):
            in_rule = True
        elif STATEMENT_END.match(line):
            in_rule = False
        if depth == 0 and not in_rule:
            units.append(unit)
            unit = []
    if unit:
        fail("the rule block does not end at top level")
    return units


def rule_names(lines, numbers):
    return re.findall(r'output\("([^"]+)"', "\n".join(lines[number] for number in numbers))


# ============================================================================
# Layer derivations that the rules read
# ============================================================================

def derivations(lines, derived, first_rule):
    bodies = {}
    names = {}
    for number in range(derived, first_rule):
        line = lines[number]
        if ASSIGNMENT.match(line):
            name = line.split()[0]
            names[number] = name
            bodies[name] = bodies.get(name, "") + " " + line
        elif line.strip():
            fail(f"line {number + 1} is no layer derivation")
    return names, bodies


def closure(text, bodies, known=()):
    need = set()
    stack = [word for word in set(WORD.findall(text)) if word in bodies and word not in known]
    while stack:
        name = stack.pop()
        if name in need:
            continue
        need.add(name)
        stack.extend(word for word in set(WORD.findall(bodies[name]))
                     if word in bodies and word not in need and word not in known)
    return need


# ============================================================================
# Set-up with a tiled branch
# ============================================================================

# The kit's deck knows only flat and deep, so a tiled branch is added to its
# run-mode switch. The deck stops if tiling did not take effect, and every
# operation logs its time and memory, so a stopped run shows its place.
def tiled_setup(lines):
    setup = []
    found = 0
    for line in lines:
        setup.append(line)
        if line == "  case run_mode":
            setup.extend(TILED_BRANCH)
            found += 1
        elif line == "setup_run_mode($run_mode)":
            setup.extend(TILED_CHECK)
            found += 1
    if found != 2:
        fail("the deck's run-mode switch was not found, no tiled mode")
    return setup


# ============================================================================
# Memory of derived layers
# ============================================================================

# A derived layer is released after the last top-level statement that names
# it, because tiled mode holds every derived layer flat until the end.
def with_releases(deck, first, names):
    last_use = {}
    for number in range(first, len(deck)):
        for word in set(WORD.findall(deck[number])):
            if word in names:
                last_use[word] = number
    ends = {unit[-1] for unit in statements(deck, range(first, len(deck)))}
    released = {}
    pending = []
    for number in range(first, len(deck)):
        pending.extend(name for name, last in last_use.items() if last == number)
        if pending and number in ends:
            released[number] = sorted(pending)
            pending = []
    result = deck[:first]
    for number in range(first, len(deck)):
        result.append(deck[number])
        result.extend(f"{name}.forget" for name in released.get(number, []))
    return result


def main():
    parser = argparse.ArgumentParser(description="Writes a tiled deck for part of the kit's rules.")
    parser.add_argument("kit_deck")
    parser.add_argument("deck")
    parser.add_argument("--part", choices=("latchup", "others"), required=True)
    parser.add_argument("--flat-whole-polygons", action="store_true",
                        help="derive holes and extents flat")
    parser.add_argument("--flat-rule", action="append", default=[])
    parser.add_argument("--release", action="store_true",
                        help="derive each layer before its first use, release it after its last")
    parser.add_argument("--join-tiles", action="store_true",
                        help="report edge pairs once, join markers cut by tile lines, allow windows")
    args = parser.parse_args()

    try:
        with open(args.kit_deck) as source:
            lines = source.read().split("\n")
    except OSError as error:
        fail(f"cannot read {args.kit_deck}: {error}")
    if lines and lines[-1] == "":
        lines.pop()
    derived, first_rule, latchup_start, latchup_end = sections(lines)

    # Rule blocks
    if args.part == "latchup":
        blocks = [(latchup_start, latchup_end + 1)]
    else:
        blocks = [(first_rule, latchup_start), (latchup_end + 1, len(lines))]
    body = [number for start, stop in blocks for number in range(start, stop)]
    units = statements(lines, body)
    names, bodies = derivations(lines, derived, first_rule)
    need = closure(" ".join(lines[number] for number in body), bodies)
    kept = [number for number in range(derived, first_rule)
            if number in names and names[number] in need]
    if not kept:
        fail("no derived layer feeds the rules")

    # Parts that need whole polygons
    # The engine leaves tiled mode for them and enters it again after them.
    flat = set()
    if args.flat_whole_polygons:
        flat = {number for number in kept if WHOLE_POLYGON.search(lines[number])}
    flat_units = set()
    for rule in args.flat_rule:
        found = [index for index, unit in enumerate(units) if rule in rule_names(lines, unit)]
        if len(found) != 1:
            fail(f"rule {rule} was found {len(found)} times")
        flat_units.add(found[0])

    # Order of derivations and rules
    if args.release:
        order = []
        done = set()
        for unit in units:
            fresh = closure(" ".join(lines[number] for number in unit), bodies, done)
            order.append([number for number in kept if names[number] in fresh])
            done |= fresh
        pieces = [piece for derived_lines, unit in zip(order, units)
                  for piece in ([[number] for number in derived_lines] + [unit])]
    else:
        pieces = [[number] for number in kept] + units

    deck = tiled_setup(lines[:derived])
    if args.join_tiles:
        deck.extend(JOINED_TILES)
    rules_start = len(deck)
    for piece in pieces:
        wrapped = piece[0] in flat or (piece in units and units.index(piece) in flat_units)
        deck.extend(([FLAT_START] if wrapped else []) + [lines[number] for number in piece]
                    + ([FLAT_END] if wrapped else []))

    if args.release:
        kept_names = {names[number] for number in kept}
        clash = kept_names & set(WORD.findall(" ".join(deck[:rules_start])))
        if clash:
            fail(f"the deck's set-up names derived layers: {' '.join(sorted(clash))}")
        deck = with_releases(deck, rules_start, kept_names)

    with open(args.deck, "w") as output:
        output.write("\n".join(deck) + "\n")
    print(len(kept), len(names), derived, len(flat), len(flat_units))


if __name__ == "__main__":
    main()
