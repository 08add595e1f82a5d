#!/usr/bin/env bash
# Build and run the control smoke testbench
#
# Usage: tests/unit/ctrl_run.sh [--lanes N] [--lint] [--out DIR]
#   --lint  also lint the whole RTL with every warning on
#   --out   build folder (default build/rtl_ctrl)
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build="$root/build/rtl_ctrl"
models="$PDK_ROOT/sky130A/libs.ref"
lanes=8
lint=0

while [ $# -gt 0 ]; do
    case "$1" in
        --lanes) lanes=$2; shift ;;
        --lint)  lint=1 ;;
        --out)   build=$(realpath -m "$2"); shift ;;
        *)       echo "unknown option $1"; exit 2 ;;
    esac
    shift
done

cells=("$models/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v"
       "$models/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_8x1024_8.v"
       -v "$models/sky130_fd_sc_hd/verilog/primitives.v"
       -v "$models/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v")

mkdir -p "$build"
failed=0
if [ $lint -eq 1 ]; then
    echo "== lint: all of rtl/"
    if verilator --lint-only -Wall --top-module wve -DFUNCTIONAL -DUNIT_DELAY= \
            "$root/tests/unit/ctrl_lint.vlt" "${cells[@]}" "$root"/rtl/*.v > "$build/lint.log" 2>&1; then
        echo "== lint: clean"
    else
        grep -E "^%" "$build/lint.log" | head -20
        echo "== lint: FAILED, see $build/lint.log"
        failed=1
    fi
fi

tb=ctrl_smoke_tb
dir="$build/$tb.$lanes"
mkdir -p "$dir"
echo "== $tb: building with NUM_LANES = $lanes"
if ! verilator --binary --timing -j 8 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
        -DFUNCTIONAL -DUNIT_DELAY= -GNUM_LANES=$lanes --top-module $tb \
        --Mdir "$dir/obj" -o $tb "${cells[@]}" "$root"/rtl/*.v "$root/tests/unit/$tb.v" \
        > "$dir/build.log" 2>&1; then
    echo "== $tb: build failed, see $dir/build.log"
    exit 1
fi

echo "== $tb: running"
"$dir/obj/$tb" | grep -v -E "Reading|Writing" > "$dir/run.log" 2>&1
grep -E "^\[" "$dir/run.log" | head -40
tail -1 "$dir/run.log"
if grep -q "^1 passed, 0 failed" "$dir/run.log" && [ $failed -eq 0 ]; then
    exit 0
fi
exit 1
