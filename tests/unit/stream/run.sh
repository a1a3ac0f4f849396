#!/bin/sh
# ============================================================================
# run.sh : build and run the stream unit harness
# ============================================================================

set -e

HERE=$(cd "$(dirname "$0")" && pwd)
ROOT=$(cd "$HERE/../../.." && pwd)
BUILD=${BUILD:-/var/cache/lc3e-build/stream/unit}
SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELLS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
CASES=$ROOT/tests/cases
RTL=$ROOT/rtl

mkdir -p "$BUILD"

verilator --binary --timing -j 4 --build-jobs 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
    -Wno-TIMESCALEMOD -Wno-INITIALDLY -Wno-ZERODLY --timescale 1ps/1ps -DFUNCTIONAL \
    --top-module tb_stream -Mdir "$BUILD/obj" \
    "$HERE/tb_stream.sv" "$RTL/stream_in.sv" "$RTL/frame_handoff.sv" "$RTL/stream_out.sv" \
    "$RTL/sync_2ff.sv" "$RTL/reset_sync.sv" "$RTL/sram_2p.sv" "$RTL/clock_gate.sv" \
    "$CELLS/sg13g2_udp.v" "$CELLS/sg13g2_stdcell.v" \
    "$SRAM/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$SRAM/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    > "$BUILD/build.log" 2>&1 || { tail -40 "$BUILD/build.log"; exit 1; }

SIM=$BUILD/obj/Vtb_stream
failures=0

# run NAME EXPECT ARGS: EXPECT is PASS, or FAIL for a run with a bad input
run() {
    name=$1
    expect=$2
    shift 2
    "$SIM" "$@" > "$BUILD/$name.log" 2>&1 || true
    if grep -q "^PASS" "$BUILD/$name.log"; then
        result=PASS
    elif grep -q "^FAIL" "$BUILD/$name.log"; then
        result=FAIL
    else
        result=BROKEN
    fi
    if [ "$result" = "$expect" ]; then
        echo "ok      $name ($result as expected)"
    else
        echo "WRONG   $name: $result, expected $expect"
        tail -15 "$BUILD/$name.log"
        failures=$((failures + 1))
    fi
}

# the cases, each after boot as the bench runs them
run boot PASS +case="$CASES/boot" +tables="$BUILD/boot_tables.hex"
for name in workload config budget20 budget400 unvoiced pitched; do
    run "$name" PASS +prefix="$CASES/boot" +case="$CASES/$name"
done
run malformed PASS +prefix="$CASES/boot" +case="$CASES/malformed" +tables="$BUILD/malformed_tables.hex"
run recovery PASS +prefix="$CASES/boot" +case="$CASES/recovery" +core_reset_between

# resets at every step of the hand-off and in mid-packet
run sweep PASS +sweep=${SWEEP:-648}

# core resets while the link side starts a status packet
run late_start PASS +late_start=96

# each check, seen to fail once on a bad input
run bad_compare FAIL +prefix="$CASES/boot" +case="$CASES/config" +bad=compare
run bad_pcm FAIL +prefix="$CASES/boot" +case="$CASES/config" +bad=pcm
run bad_stable FAIL +sweep=9 +bad=stable
run bad_reset FAIL +sweep=9 +bad=reset
run bad_slots FAIL +sweep=54 +bad=slots
run bad_duplicate FAIL +sweep=9 +bad=duplicate
run bad_flush FAIL +sweep=9 +bad=flush
run bad_budget FAIL +prefix="$CASES/boot" +case="$CASES/config" +bad=budget
run bad_overflow FAIL +prefix="$CASES/boot" +case="$CASES/config" +bad=overflow
run bad_record FAIL +prefix="$CASES/boot" +case="$CASES/config" +bad=record
run bad_base FAIL +prefix="$CASES/boot" +case="$CASES/config" +bad=base
run bad_extra FAIL +prefix="$CASES/boot" +case="$CASES/config" +bad=extra
run bad_truncate FAIL +prefix="$CASES/boot" +case="$CASES/config" +bad=truncate
run bad_linkreset FAIL +sweep=9 +bad=linkreset
run bad_valid FAIL +sweep=9 +bad=valid
run bad_tuser FAIL +sweep=9 +bad=tuser
run bad_unqueued FAIL +sweep=9 +bad=unqueued
run bad_data FAIL +sweep=9 +bad=data
run bad_tlast FAIL +sweep=9 +bad=tlast
run bad_hold FAIL +sweep=3 +bad=hold
run bad_late FAIL +late_start=32 +bad=late
run bad_arguments FAIL

# packet model and case files
python3 "$HERE/model_checks.py" "$BUILD/boot_tables.hex" > "$BUILD/model_checks.log" 2>&1 \
    || failures=$((failures + 1))
grep -v "^ok" "$BUILD/model_checks.log" || true
python3 "$HERE/model_checks.py" "$BUILD/malformed_tables.hex" > "$BUILD/model_checks_malformed.log" 2>&1 \
    || failures=$((failures + 1))
grep "table writes" "$BUILD/model_checks_malformed.log" || true

if [ "$failures" -ne 0 ]; then
    echo "stream unit harness: $failures wrong"
    exit 1
fi
echo "stream unit harness: all as expected"
