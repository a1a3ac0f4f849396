#!/bin/sh
# ============================================================================
# run.sh : build and run the scalar unit testbench
# ============================================================================
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${BUILD:-/var/cache/lc3e-build/shaping}/scalar
mkdir -p "$build"

python3 "$here/vectors.py" "$build/vectors.txt"

verilator --binary --timing -j 4 --build-jobs 4 -Wno-fatal -Wall -Wno-DECLFILENAME \
    --top-module tb_scalar_unit -Mdir "$build/obj" \
    "$root/rtl/scalar_unit.sv" "$here/tb_scalar_unit.sv" > "$build/verilator.log" 2>&1 \
    || { cat "$build/verilator.log"; exit 1; }
grep -E "%Warning" "$build/verilator.log" | grep scalar_unit.sv || true

"$build/obj/Vtb_scalar_unit" +vectors="$build/vectors.txt"
