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

# Set-up, the derived layers that the latch-up block reads and the block
# The other derivations are left out. Tiled mode keeps every derived layer
# flat in memory, and on a 500 x 350 um clip of this die they took 62 % of
# the peak memory and 23 % of the run time.
summary=$(python3 "$(dirname "$0")/drc_tiled_deck.py" "$maximal" "$deck" --part latchup) || exit 1
set -- $summary
echo "drc-latchup: $1 of $2 layer definitions feed the latch-up block"

rules=$(grep -c 'output("LU\.' "$deck")
others=$(grep -c 'end\.()\.output(' "$deck")
if [ "$rules" -eq 0 ] || [ "$rules" -ne "$others" ]; then
    echo "drc-latchup: the run-time deck holds $rules latch-up rules of $others"
    exit 1
fi
echo "drc-latchup: $rules latch-up rules, deck lines 1-$3 and $1 derived layers"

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
