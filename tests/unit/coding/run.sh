#!/bin/sh
# ============================================================================
# run.sh : build and run the coding testbench on every case
# ============================================================================
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${BUILD:-/var/cache/lc3e-build/coding}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$build"

python3 "$here/model_check.py"
python3 "$here/vectors.py" "$build/vectors"
python3 "$here/vectors.py" "$build/corrupt" --corrupt > /dev/null

verilator --binary --timing --assert -j 4 --build-jobs 4 -Wno-fatal -Wno-lint -Wno-style \
    -DFUNCTIONAL --top-module tb_coding -Mdir "$build/obj" \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
    "$root/rtl/sram_1p.sv" "$root/rtl/rate_loop.sv" "$root/rtl/arith_coder.sv" \
    "$root/rtl/bit_packer.sv" "$here/tb_coding.sv" > "$build/verilator.log" 2>&1 \
    || { cat "$build/verilator.log"; exit 1; }

status=0
for vectors in "$build"/vectors/*.txt; do
    name=$(basename "$vectors" .txt)
    for delay in 0 600; do
        "$build/obj/Vtb_coding" +vectors="$vectors" +side_delay=$delay > "$build/$name.$delay.log" 2>&1 || true
        grep -E "^(coding|FAIL|PASS)|%Error" "$build/$name.$delay.log" | head -8
        grep -q "^PASS" "$build/$name.$delay.log" || status=1
    done
done

# a wrong expectation must be reported
"$build/obj/Vtb_coding" +vectors="$build/corrupt/mid120.txt" > "$build/corrupt.log" 2>&1 || true
if grep -q "^PASS" "$build/corrupt.log"; then
    echo "FAIL corrupted expectation passed"
    status=1
else
    echo "corrupted expectation rejected: $(grep -m1 '^FAIL' "$build/corrupt.log")"
fi
exit $status
