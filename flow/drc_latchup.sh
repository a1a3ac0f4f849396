#!/bin/sh
# The latch-up rules (LU.*) of the kit's extra-rule deck alone, on
# DIR/lc3e.gds. The deck runs its latch-up rules after all but its slit
# rules, so the whole deck never reached them in the time given to it. This
# script writes a run-time deck into DIR from the kit's: its set-up and
# layer derivations (everything ahead of the first rule) and its latch-up
# block, and nothing else. Nothing of the kit's deck is kept in the project.
# Usage: drc_latchup.sh DIR KIT_DRC_FOLDER THREADS
set -u
dir=$(cd "$1" && pwd); kit=$2; threads=$3
gds=$dir/lc3e.gds
maximal=$kit/rule_decks/sg13g2_maximal.drc
deck=$dir/latchup.drc

[ -f "$gds" ] || { echo "drc-latchup: no layout $gds"; exit 1; }
[ -f "$maximal" ] || { echo "drc-latchup: no deck $maximal"; exit 1; }

# set-up and derived layers: the lines before the first rule ("-> do")
first_rule=$(grep -n '^-> ' "$maximal" | head -1 | cut -d: -f1)
# latch-up block: from "if $latchUpRules" to its closing "end" at column 0
lu_start=$(grep -n '^if \$latchUpRules' "$maximal" | head -1 | cut -d: -f1)
if [ -z "$first_rule" ] || [ -z "$lu_start" ]; then
    echo "drc-latchup: the deck's first rule or latch-up block was not found"
    exit 1
fi
lu_end=$(awk -v s="$lu_start" 'NR > s && /^end$/ { print NR; exit }' "$maximal")
[ -n "$lu_end" ] || { echo "drc-latchup: the latch-up block has no end"; exit 1; }

{
    sed -n "1,$((first_rule - 1))p" "$maximal"
    sed -n "${lu_start},${lu_end}p" "$maximal"
} > "$deck"

rules=$(grep -c 'output("LU\.' "$deck")
others=$(grep -c 'end\.()\.output(' "$deck")
if [ "$rules" -eq 0 ] || [ "$rules" -ne "$others" ]; then
    echo "drc-latchup: the run-time deck holds $rules latch-up rules of $others"
    exit 1
fi
echo "drc-latchup: $rules latch-up rules, deck lines 1-$((first_rule - 1)) and $lu_start-$lu_end"

start=$(date +%s)
klayout -b -r "$deck" -rd input="$gds" -rd topcell=lc3e \
    -rd report="$dir/latchup.lyrdb" -rd log="$dir/latchup.log" \
    -rd threads="$threads" -rd run_mode=deep -rd latchUpRules=true \
    > "$dir/stdout.log" 2>&1
rc=$?
secs=$(( $(date +%s) - start ))
echo "$rc $secs" > "$dir/status"
grep '^Rule LU' "$dir/stdout.log"
echo "drc-latchup: exit $rc after $secs s"
exit $rc
