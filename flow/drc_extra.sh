#!/bin/sh
# ============================================================================
# drc_extra.sh : the kit's DRC deck with its extra rules, in two parts
# ============================================================================
# The parts run side by side on DIR/lc3e.gds:
#   tables  the rule tables and density, by the kit's runner, extra rules off
#   extra   the extra-rule deck without its latch-up rules, tiled
# The latch-up rules run alone in drc_latchup.sh. Density is judged only by
# the tables part, because the extra-rule deck holds no density rule.
# Usage: drc_extra.sh DIR KIT_DRC_FOLDER PYTHON [PART...]
set -u
dir=$(cd "$1" && pwd); kit=$2; py=$3
shift 3
parts=${*:-tables extra}
flow=$(cd "$(dirname "$0")" && pwd)
gds=$dir/lc3e.gds
maximal=$kit/rule_decks/sg13g2_maximal.drc

[ -f "$gds" ] || { echo "drc-extra: no layout $gds"; exit 1; }
for p in $parts; do
    case $p in
        tables) [ -f "$kit/run_drc.py" ] || { echo "drc-extra: no runner $kit/run_drc.py"; exit 1; } ;;
        extra)  [ -f "$maximal" ] || { echo "drc-extra: no deck $maximal"; exit 1; } ;;
        *)      echo "drc-extra: no part $p"; exit 1 ;;
    esac
    rm -rf "$dir/$p"; mkdir -p "$dir/$p"
done

run() { # name command...: run, time it and keep its status
    name=$1; shift
    start=$(date +%s)
    "$@" > "$dir/$name/stdout.log" 2>&1
    rc=$?
    echo "$rc $(( $(date +%s) - start ))" > "$dir/$name/status"
}

# ============================================================================
# Settings of the extra part
# ============================================================================

# Thread counts are fixed (4 x 2 for the tables, 4 for the extra part), so
# that runs repeat. Tiled mode keeps every intermediate layer of the die
# flat, which would need about 26 GB here (4.8 GB per mm2 on clips of 0.2
# and 0.8 mm2), so the die is checked in 4 x 2 windows one after the other.
# Each window reads its border as well and reports the markers whose centre
# it holds. The border must exceed the longest reach of an extra rule, which
# is the 75 um sizing of Pad.a1 (150 um pads); the next are 50 um in LBE.e
# and 30 um in LBE.f, Padc.d and Pad.aR. Tiles of 600 um split a window
# with its border (about 0.87 x 1.11 mm) into 2 x 2 tiles, one round of
# 4 threads.
tile=600
border=80
threads=4
columns=4
rows=2
limit=7200
deck=$dir/extra/extra.drc

# ============================================================================
# Run-time deck of the extra part
# ============================================================================

# Layer derivations with holes or extents, and the two rules on areas
# larger than a tile (LBE.b2 at 250,000 um2, MIM.g at 5,625 um2), run flat.
# Each of them needs whole polygons, which a tile and its border can cut.
case " $parts " in *" extra "*)
    summary=$(python3 "$flow/drc_tiled_deck.py" "$maximal" "$deck" --part others \
        --flat-whole-polygons --flat-rule LBE.b2 --flat-rule MIM.g --join-tiles --release) || exit 1
    set -- $summary
    echo "drc-extra: $1 of $2 layer definitions feed the extra rules, $4 of them flat"
    grep -o 'output("[^"]*"' "$deck" | cut -d'"' -f2 | sort -u > "$dir/extra/rules.txt"
    echo "drc-extra: $(wc -l < "$dir/extra/rules.txt") extra rules in the run-time deck"
    if grep -q '^ *if \$latchUpRules\|"LU\.' "$deck"; then
        echo "drc-extra: the run-time deck holds latch-up rules"; exit 1
    fi
    windows=$("$py" "$flow/drc_windows.py" windows "$gds" lc3e $columns $rows $border) || exit 1
    echo "$windows" > "$dir/extra/windows.txt" ;;
esac

extra_windows() {
    number=0
    for window in $windows; do
        number=$((number + 1))
        timeout -k 60 $limit /usr/bin/time -f '%e s %M kB' -o "$dir/extra/time_$number.log" \
            klayout -b -r "$deck" -rd input="$gds" -rd topcell=lc3e -rd window="$window" \
            -rd report="$dir/extra/window_$number.lyrdb" -rd log="$dir/extra/window_$number.log" \
            -rd threads=$threads -rd run_mode=tiled \
            -rd tile_size=$tile -rd tile_border=$border -rd latchUpRules=false \
            > "$dir/extra/stdout_$number.log" 2> "$dir/extra/verbose_$number.log"
        rc=$?
        echo "window $number ($window) exit $rc, $(tail -1 "$dir/extra/time_$number.log")"
        [ $rc = 0 ] || return $rc
    done
    "$py" "$flow/drc_windows.py" join "$dir/extra/extra.lyrdb" "$dir"/extra/window_*.lyrdb
}

# ============================================================================
# Run
# ============================================================================

for p in $parts; do
    case $p in
    tables)
        run tables "$py" "$kit/run_drc.py" --path="$gds" --topcell=lc3e \
            --run_dir="$dir/tables" --disable_extra_rules --mp=4 --density_thr=2 & ;;
    extra)
        run extra extra_windows & ;;
    esac
done
wait

# ============================================================================
# Status
# ============================================================================

fail=0
for p in $parts; do
    if [ -f "$dir/$p/status" ]; then
        read rc secs < "$dir/$p/status"
        case $rc in
            124|137) echo "drc-extra: $p timed out or was killed after $secs s (exit $rc)" ;;
            *)       echo "drc-extra: $p exit $rc after $secs s" ;;
        esac
        [ "$rc" = 0 ] || fail=1
    else
        echo "drc-extra: $p left no status"; fail=1
    fi
done

# Every rule table of the kit's runner must have ended: the runner starts a
# KLayout for each table and can end well when one of them was killed
case " $parts " in *" tables "*)
    tables=0
    for log in "$dir"/tables/lc3e_lc3e_*.log; do
        [ -f "$log" ] || continue
        tables=$((tables + 1))
        if ! grep -q "completed in" "$log"; then
            echo "drc-extra: table $(basename "$log" .log | sed 's/^lc3e_lc3e_//') did not end"
            fail=1
        fi
    done
    if [ "$tables" -eq 0 ]; then
        echo "drc-extra: the tables part left no table log"
        fail=1
    else
        echo "drc-extra: $tables rule tables ran"
    fi ;;
esac

# Every window must have run tiled, reached every rule and saved its markers
case " $parts " in *" extra "*)
    cat "$dir/extra/stdout.log"
    number=0
    for window in $windows; do
        number=$((number + 1))
        log=$dir/extra/stdout_$number.log
        if ! grep -q "Tiled: tiles $tile.0 um, border $border.0 um, $threads threads" "$log" 2> /dev/null; then
            echo "drc-extra: window $number did not report tiled mode with the settings given"
            fail=1
        fi
        grep -ao 'Rule [^ ]*: [0-9]* error(s)' "$log" 2> /dev/null | cut -d' ' -f2 | sed 's/:$//' |
            sort -u > "$dir/extra/reached_$number.txt"
        missing=$(comm -23 "$dir/extra/rules.txt" "$dir/extra/reached_$number.txt" | wc -l)
        if [ "$missing" -ne 0 ]; then
            echo "drc-extra: window $number reached no result for $missing rules"
            fail=1
        fi
        printed=$(grep -ao 'Number of DRC errors for maximum rule set: [0-9]*' "$log" 2> /dev/null |
            sed 's/.*: //')
        counted=$(python3 "$flow/drc_markers.py" "$dir/extra/window_$number.lyrdb" 2> /dev/null |
            sed -n 's/^drc_markers: \([0-9]*\) markers in 1 reports$/\1/p')
        if [ -z "$printed" ] || [ "$printed" != "$counted" ]; then
            echo "drc-extra: window $number printed ${printed:-no} markers and its report holds ${counted:-none}"
            fail=1
        fi
    done
    joined=$(python3 "$flow/drc_markers.py" "$dir/extra/extra.lyrdb" 2> /dev/null |
        sed -n 's/^drc_markers: \([0-9]*\) markers in 1 reports$/\1/p')
    if [ -z "$joined" ]; then
        echo "drc-extra: the joined report of the extra part cannot be read"
        fail=1
    elif [ "$joined" -ne 0 ]; then
        echo "drc-extra: the extra part found $joined markers"
        fail=1
    fi ;;
esac

# Markers by rule, over the report of each part
reports=$(for p in $parts; do
    case $p in
        tables) find "$dir/tables" -name '*.lyrdb' ;;
        extra)  [ -f "$dir/extra/extra.lyrdb" ] && echo "$dir/extra/extra.lyrdb" ;;
    esac
done | sort)
if [ -z "$reports" ]; then
    echo "drc-extra: no report database written"; fail=1
else
    python3 "$flow/drc_markers.py" $reports || fail=1
fi
exit $fail
