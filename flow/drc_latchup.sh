#!/bin/sh
# ============================================================================
# drc_latchup.sh : the kit's latch-up rules alone, tiled
# ============================================================================
# The run-time deck is cut from the kit's extra-rule deck: its set-up and
# layer derivations (everything ahead of the first rule) and its latch-up
# block. Nothing of the kit's deck is kept in the project.
# Usage: drc_latchup.sh DIR KIT_DRC_FOLDER THREADS
set -u
dir=$(cd "$1" && pwd); kit=$2; threads=$3
gds=$dir/lc3e.gds
maximal=$kit/rule_decks/sg13g2_maximal.drc
deck=$dir/latchup.drc

[ -f "$gds" ] || { echo "drc-latchup: no layout $gds"; exit 1; }
[ -f "$maximal" ] || { echo "drc-latchup: no deck $maximal"; exit 1; }

# Set-up and derived layers
first_rule=$(grep -n '^-> ' "$maximal" | head -1 | cut -d: -f1)

# Latch-up block
lu_start=$(grep -n '^if \$latchUpRules' "$maximal" | head -1 | cut -d: -f1)
if [ -z "$first_rule" ] || [ -z "$lu_start" ]; then
    echo "drc-latchup: the deck's first rule or latch-up block was not found"
    exit 1
fi
lu_end=$(awk -v s="$lu_start" 'NR > s && /^end$/ { print NR; exit }' "$maximal")
[ -n "$lu_end" ] || { echo "drc-latchup: the latch-up block has no end"; exit 1; }

# Layers that the latch-up block reads, directly or through others
# The other derivations are left out. Tiled mode keeps every derived layer
# flat in memory, and on a 500 x 350 um clip of this die they took 62 % of
# the peak memory and 23 % of the run time.
derived=$(awk -v first="$first_rule" 'NR < first && /^[A-Za-z_][A-Za-z0-9_]* = source\./ { print NR; exit }' "$maximal")
[ -n "$derived" ] || { echo "drc-latchup: the deck's input layers were not found"; exit 1; }
awk -v d0="$derived" -v d1="$((first_rule - 1))" -v b0="$lu_start" -v b1="$lu_end" '
    function words(text, list,   count, i, part) {
        gsub(/[^A-Za-z0-9_]+/, " ", text)
        count = split(text, part, " ")
        for (i = 1; i <= count; i++) list[part[i]] = 1
    }
    NR >= d0 && NR <= d1 {
        if ($0 ~ /^[A-Za-z_][A-Za-z0-9_]* = /) { name[NR] = $1; body[$1] = body[$1] " " $0 }
        else if ($0 !~ /^[ \t]*$/) { print "drc-latchup: line " NR " is no layer derivation" > "/dev/stderr"; bad = 1 }
    }
    NR >= b0 && NR <= b1 { block = block " " $0 }
    NR <= d1 { text[NR] = $0 }
    END {
        if (bad) exit 1
        words(block, seen)
        for (w in seen) if (w in body) stack[++top] = w
        while (top > 0) {
            w = stack[top--]
            if (w in need) continue
            need[w] = 1
            split("", seen)
            words(body[w], seen)
            for (v in seen) if ((v in body) && !(v in need)) stack[++top] = v
        }
        for (i = d0; i <= d1; i++) if ((i in name) && (name[i] in need)) print text[i]
    }' "$maximal" > "$dir/derived.drc" || exit 1
kept=$(wc -l < "$dir/derived.drc")
total=$(sed -n "${derived},$((first_rule - 1))p" "$maximal" | grep -c '^[A-Za-z_][A-Za-z0-9_]* = ')
[ "$kept" -gt 0 ] || { echo "drc-latchup: no derived layer feeds the latch-up block"; exit 1; }
echo "drc-latchup: $kept of $total layer definitions feed the latch-up block"

# Tiled mode
# The deck knows only flat and deep, so a "tiled" branch is added to its
# run-mode switch. The deck stops if tiling did not take effect, and every
# operation logs its time and memory, so a stopped run shows its place.
{
    sed -n "1,$((derived - 1))p" "$maximal" | sed \
        -e "/^  case run_mode\$/a\\
  when 'tiled'\\
    tiles(\$tile_size.to_f)\\
    tile_borders(\$tile_border.to_f)" \
        -e "/^setup_run_mode(\$run_mode)\$/a\\
is_tiled? || raise(\"run mode #{\$run_mode} did not enter tiled mode\")\\
logger.info(\"Tiled: tiles #{@tx} um, border #{@bx} um, #{@tt} threads\")\\
verbose(true)"
    cat "$dir/derived.drc"
    sed -n "${lu_start},${lu_end}p" "$maximal"
} > "$deck"

if [ "$(grep -c "^  when 'tiled'\$\|^is_tiled? ||" "$deck")" -ne 2 ]; then
    echo "drc-latchup: the deck's run-mode switch was not found, no tiled mode"
    exit 1
fi

rules=$(grep -c 'output("LU\.' "$deck")
others=$(grep -c 'end\.()\.output(' "$deck")
if [ "$rules" -eq 0 ] || [ "$rules" -ne "$others" ]; then
    echo "drc-latchup: the run-time deck holds $rules latch-up rules of $others"
    exit 1
fi
echo "drc-latchup: $rules latch-up rules, deck lines 1-$((derived - 1)), $kept derived layers and $lu_start-$lu_end"

# Run
# Tiles of 500 um give 6 x 4 tiles on the 2.83 x 1.91 mm die, six rounds
# of 4 threads, and each tile reads 21 % more area than it owns. The border
# must exceed the longest reach of a latch-up rule, which is the 20 um
# growth of the n-well ties in LU.a. The next longest is 6.09 um (29 steps
# of 0.21 um in LU.c, LU.c1, LU.d and LU.d1).
tile=500
border=25
start=$(date +%s)
/usr/bin/time -f '%e s %M kB' -o "$dir/time.log" \
    klayout -b -r "$deck" -rd input="$gds" -rd topcell=lc3e \
    -rd report="$dir/latchup.lyrdb" -rd log="$dir/latchup.log" \
    -rd threads="$threads" -rd run_mode=tiled \
    -rd tile_size="$tile" -rd tile_border="$border" -rd latchUpRules=true \
    > "$dir/stdout.log" 2>&1
rc=$?
secs=$(( $(date +%s) - start ))

# A run that left tiled mode fails, whatever its exit status
if ! grep -q "Tiled: tiles $tile.0 um, border $border.0 um, $threads threads" "$dir/stdout.log"; then
    echo "drc-latchup: the run did not report tiled mode with the settings given"
    [ "$rc" -ne 0 ] || rc=1
fi
echo "$rc $secs" > "$dir/status"
grep '^Rule LU' "$dir/stdout.log"
echo "drc-latchup: exit $rc after $secs s, $(tail -1 "$dir/time.log")"
exit $rc
