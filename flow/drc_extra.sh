#!/bin/sh
# The kit's DRC deck with its extra rules on DIR/lc3e.gds, in two parts
# side by side (see the drc-extra target in the Makefile):
#   tables  the rule tables and density, by the kit's runner, extra rules off
#   extra   the extra-rule deck with latchUpRules=false
# The latch-up rules run alone in make drc-latchup.
# Usage: drc_extra.sh DIR KIT_DRC_FOLDER PYTHON
# Thread counts are fixed (4 x 2 + 3 = 11), so that runs repeat.
set -u
dir=$(cd "$1" && pwd); kit=$2; py=$3
gds=$dir/lc3e.gds
maximal=$kit/rule_decks/sg13g2_maximal.drc
for p in tables extra; do mkdir -p "$dir/$p"; done

run() { # name command...: run, time it and keep its status
    name=$1; shift
    start=$(date +%s)
    "$@" > "$dir/$name/stdout.log" 2>&1
    rc=$?
    echo "$rc $(( $(date +%s) - start ))" > "$dir/$name/status"
}

run tables "$py" "$kit/run_drc.py" --path="$gds" --topcell=lc3e \
    --run_dir="$dir/tables" --disable_extra_rules --mp=4 --density_thr=2 &
run extra klayout -b -r "$maximal" -rd input="$gds" -rd topcell=lc3e \
    -rd report="$dir/extra/extra.lyrdb" -rd log="$dir/extra/extra.log" \
    -rd threads=3 -rd run_mode=deep -rd latchUpRules=false &
wait

fail=0
for p in tables extra; do
    if [ -f "$dir/$p/status" ]; then
        read rc secs < "$dir/$p/status"
        echo "drc-extra: $p exit $rc after $secs s"
        [ "$rc" = 0 ] || fail=1
    else
        echo "drc-extra: $p left no status"; fail=1
    fi
done

# markers by rule, over every report of both parts
reports=$(find "$dir/tables" "$dir/extra" -name '*.lyrdb' | sort)
if [ -z "$reports" ]; then
    echo "drc-extra: no report database written"; fail=1
else
    python3 "$(dirname "$0")/drc_markers.py" $reports || fail=1
fi
exit $fail
