#!/bin/bash
# ============================================================================
# run.sh : build and run the dropped-frame testbench
# ============================================================================

set -e

HERE=$(cd "$(dirname "$0")" && pwd)
ROOT=$(cd "$HERE/../.." && pwd)
BUILD=${BUILD:-/var/cache/lc3e/drops}
SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELLS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
TESTS="encoder_drops no_gap_after_drop flush_during_coding flush_splits_frame"

# RTL before the mend of the dropped-frame rules, which every test must fail
BEFORE=${BEFORE:-46f6182}

RTL_FILES=$(cd "$ROOT" && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
MACROS=$(cd "$ROOT" && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))')

mkdir -p "$BUILD"

# build NAME RTL_DIR
build() {
    sources=""
    for file in $RTL_FILES; do
        sources="$sources $2/$file"
    done
    for macro in $MACROS; do
        sources="$sources $SRAM/$macro.v"
    done
    # shellcheck disable=SC2086
    verilator --binary --timing -j 4 --build-jobs 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
        -Wno-TIMESCALEMOD -Wno-INITIALDLY -Wno-ZERODLY --timescale 1ps/1ps -DFUNCTIONAL \
        --top-module lc3e_drops_tb -Mdir "$BUILD/$1/obj" \
        "$HERE/lc3e_drops_tb.sv" $sources \
        "$SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$SRAM/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
        "$CELLS/sg13g2_udp.v" "$CELLS/sg13g2_stdcell.v" \
        > "$BUILD/$1/build.log" 2>&1 || { tail -40 "$BUILD/$1/build.log"; exit 1; }
}

failures=0

# run BUILD_NAME TEST EXPECT: EXPECT is PASS, or FAIL on the RTL before the mend
run() {
    log=$BUILD/$1/$2.log
    start=$(date +%s%N)
    (cd "$ROOT" && "$BUILD/$1/obj/Vlc3e_drops_tb" +test="$2" +verilator+error+limit+100 > "$log" 2>&1) || true
    seconds=$(awk -v ns=$(($(date +%s%N) - start)) 'BEGIN { printf "%.1f", ns / 1e9 }')
    if grep -qx "BENCH PASS" "$log"; then
        result=PASS
    elif grep -q "BENCH FAIL" "$log"; then
        result=FAIL
    else
        result=BROKEN
    fi
    if [ "$result" = "$3" ]; then
        echo "ok      $1 $2 ($result as expected, ${seconds} s)"
        if [ "$result" = FAIL ]; then
            grep -m 1 "error:" "$log" | sed 's/^/        /'
        fi
    else
        echo "WRONG   $1 $2: $result, expected $3 (${seconds} s)"
        tail -20 "$log"
        failures=$((failures + 1))
    fi
}

# the working tree
mkdir -p "$BUILD/rtl"
build rtl "$ROOT"
for name in $TESTS; do
    run rtl "$name" PASS
done

# the RTL before the mend
rm -rf "$BUILD/before/src"
mkdir -p "$BUILD/before/src"
git -C "$ROOT" archive "$BEFORE" rtl | tar -x -C "$BUILD/before/src"
build before "$BUILD/before/src"
for name in $TESTS; do
    run before "$name" FAIL
done

if [ "$failures" -ne 0 ]; then
    echo "dropped-frame tests: $failures wrong"
    exit 1
fi
echo "dropped-frame tests: all as expected"
