#!/usr/bin/env bash
# Register block unit benches
set -u

usage() {
    echo "usage: $0 [--lint] [--bad] [--seed N] [--rtl DIR] [--out DIR] [bench ...]"
    echo "  --lint    lint the four register block modules and the top instead of running benches"
    echo "  --bad     run each bench with a wrong expected value; each bench must then fail"
    echo "  --seed N  seed of the clock phase and the stimulus (default 1)"
    echo "  --rtl DIR RTL folder (default rtl/), for instance a copy of an older revision"
    echo "  --out DIR build folder (default build/rtl_regs)"
    exit 2
}

root=$(cd "$(dirname "$0")/../.." && pwd)
build="$root/build/rtl_regs"
rtldir="$root/rtl"
models="$PDK_ROOT/sky130A/libs.ref"
seed=1
bad=0
lint=0
benches=()

while [ $# -gt 0 ]; do
    case "$1" in
        --bad)  bad=1 ;;
        --lint) lint=1 ;;
        --seed) seed=$2; shift ;;
        --rtl)  rtldir=$(realpath -m "$2"); shift ;;
        --out)  build=$(realpath -m "$2"); shift ;;
        -*)     usage ;;
        *)      benches+=("$1") ;;
    esac
    shift
done
[ ${#benches[@]} -eq 0 ] && benches=(regs_access_tb regs_reset_tb)
mkdir -p "$build"

# Every RTL file: regs_reset_tb also drives the whole top for its hresetn wiring
rtl=()
for f in "$rtldir"/*.v; do rtl+=("$(basename "$f" .v)"); done
cells=("$models/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v"
       "$models/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_8x1024_8.v"
       "$models/sky130_fd_sc_hd/verilog/primitives.v"
       "$models/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v")

passed=0
failed=0

# Lint each module, and the top that wires their resets, with every warning on
if [ $lint -eq 1 ]; then
    for m in wve_ahb wve_regs wve_fail_log wve_region wve; do
        if verilator --lint-only -Wall -Wno-TIMESCALEMOD -DFUNCTIONAL -DUNIT_DELAY= \
                "$root/tests/unit/regs_lint.vlt" --top-module $m -y "$rtldir" "$rtldir/$m.v" \
                "${cells[@]}" > "$build/lint_$m.log" 2>&1; then
            echo "== $m: lint clean"
            passed=$((passed + 1))
        else
            grep -E "^%(Warning|Error)" "$build/lint_$m.log" | sed 's/^/   /'
            echo "== $m: lint FAILED"
            failed=$((failed + 1))
        fi
    done
    echo "$passed passed, $failed failed"
    [ $failed -eq 0 ]
    exit
fi

for tb in "${benches[@]}"; do
    dir="$build/$tb"
    mkdir -p "$dir"
    files=()
    for m in "${rtl[@]}"; do files+=("$rtldir/$m.v"); done
    srcs=("${files[@]}" "$root/tests/unit/$tb.sv" "$root/tests/unit/regs_harness.svh" "$0")
    fresh=1
    [ -f "$dir/built.stamp" ] || fresh=0
    [ "$(cat "$dir/built.stamp" 2>/dev/null)" = "$rtldir" ] || fresh=0
    for f in "${srcs[@]}"; do [ "$f" -nt "$dir/built.stamp" ] && fresh=0; done
    if [ $fresh -eq 1 ]; then
        echo "== $tb: up to date"
    else
        echo "== $tb: building"
    fi
    if [ $fresh -eq 0 ] && ! verilator --binary --timing -j "${REGS_JOBS:-8}" --output-split-cfuncs 0 --output-split 0 --x-initial unique -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
            --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= \
            ${REGS_TRACE:+--trace} -I"$root/tests/unit" --top-module "$tb" --Mdir "$dir/obj" -o "$tb" \
            "${cells[@]}" "${files[@]}" "$root/tests/unit/$tb.sv" > "$dir/build.log" 2>&1; then
        echo "== $tb: build failed, see $dir/build.log"
        failed=$((failed + 1))
        continue
    fi
    echo "$rtldir" > "$dir/built.stamp"

    # Start every flop at 1 so that the first reset is an edge even behind a clock gate
    args=(+seed=$seed +verilator+rand+reset+1)
    [ $bad -eq 1 ] && args+=(+bad_expect)
    echo "== $tb: running with ${args[*]}"
    start=$(date +%s.%N)
    timeout 120 "$dir/obj/$tb" "${args[@]}" > "$dir/run.log" 2>&1
    rc=$?
    secs=$(echo "$(date +%s.%N) - $start" | bc)
    grep -E "^\[[0-9]+\]|FAIL" "$dir/run.log" | grep -v "^\[.*\] FAIL" | sed 's/^/   /'
    grep -E "FAIL" "$dir/run.log" | head -5 | sed 's/^/   /'
    if [ $bad -eq 1 ]; then
        if [ $rc -ne 0 ] && grep -q "FAIL" "$dir/run.log"; then
            echo "== $tb: failed on the wrong expected value, as it must (${secs} s)"
            passed=$((passed + 1))
        else
            echo "== $tb: did not fail on the wrong expected value"
            failed=$((failed + 1))
        fi
    else
        if [ $rc -eq 0 ] && grep -q "^1 passed, 0 failed" "$dir/run.log"; then
            echo "== $tb: passed (${secs} s)"
            passed=$((passed + 1))
        else
            echo "== $tb: FAILED (exit $rc), see $dir/run.log"
            failed=$((failed + 1))
        fi
    fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
