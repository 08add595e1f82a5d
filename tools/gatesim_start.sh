#!/usr/bin/env bash
# Start-state runs of a routed netlist with Poppy
set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
usage="usage: tools/gatesim_start.sh [--base] [--tb DIR] [--seed N] [--prefix NAME] [--case tests/cases/gatesim_bad_*.py] NETLIST"
base=0
prefix=spare_
tb_dir=$root/tb
seed=7
case_file=""
netlist=""

while [ $# -gt 0 ]; do
    case "$1" in
        --base) base=1 ;;
        --tb) tb_dir=$(realpath -m "$2"); shift ;;
        --seed) seed=$2; shift ;;
        --prefix) prefix=$2; shift ;;
        --case) case_file=$(realpath -m "$2"); shift ;;
        -h|--help) echo "$usage"; exit 0 ;;
        -*) echo "$usage"; exit 2 ;;
        *) netlist=$(realpath -m "$1") ;;
    esac
    shift
done
[ -n "$netlist" ] || { echo "$usage"; exit 2; }

# Give up on a missing input, counting both runs as failed
give_up() {
    echo "gatesim start: $1"
    echo "0 passed, 2 failed"
    exit 1
}
[ -f "$netlist" ] || give_up "no netlist at $netlist"
[ -n "${PDK_ROOT:-}" ] || give_up "PDK_ROOT is not set"
command -v poppy > /dev/null || give_up "the simulator poppy is not on PATH"
[ -f "$tb_dir/wve_tb_pkg.sv" ] || give_up "no testbench package in $tb_dir"
name=$(basename "$(dirname "$(dirname "$netlist")")")_$(basename "$netlist" .v)
if [ -n "$case_file" ]; then
    [ -f "$case_file" ] || give_up "no case script $case_file"
    name=$(basename "$case_file" .py)
fi
build=$root/build/eco_bench/gatesim_start/$name
rm -rf "$build"
mkdir -p "$build"
started=$(date +%s)

# Make the case's netlist copy
sim_netlist=$netlist
if [ -n "$case_file" ]; then
    sim_netlist=$build/$(basename "$netlist")
    echo "gatesim start: case $(basename "$case_file") on $netlist"
    python3 "$case_file" "$netlist" "$sim_netlist" "$prefix" || give_up "the case script made no netlist"
fi

# Find the flop behind CTRL bit 3 and write the bench's include file
trace_args=("$sim_netlist" --prefix "$prefix" --out "$build/read_bit_flop.svh")
[ $base -eq 1 ] && trace_args+=(--none)
python3 "$root/scripts/read_bit_flop.py" "${trace_args[@]}" || give_up "the flop behind CTRL bit 3 was not found"

# List the sources: the kit's cell and SRAM models, the netlist and the bench
models="$PDK_ROOT/sky130A/libs.ref"
cat > "$build/files.f" <<LIST
+incdir+$build
+incdir+$tb_dir
-v $models/sky130_fd_sc_hd/verilog/primitives.v
-v $models/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
-v $models/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v
-v $models/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_8x1024_8.v
$sim_netlist
$root/tests/gatesim/gatesim_start_tb.sv
LIST

# Run with every cell flop starting random, then starting at 1, and judge each run by its last verdict. The
# kit's flops are sequential UDP tables, which -initreg sets; --two-state leaves them at 0.
passed=0
failed=0
for start in random ones; do
    if [ $start = random ]; then state="random:$seed"; else state=1; fi
    log=$build/$start.log
    echo "gatesim start: $start start state, log in $log"
    timeout 1800 poppy sim -f "$build/files.f" --top gatesim_start_tb -DFUNCTIONAL -DUNIT_DELAY= -nospecify \
        -initreg "$state" --seed "$seed" --threads 4 --build-threads 4 > "$log" 2>&1
    status=$?
    grep -E '^start:|\] FAIL ' "$log" | head -40
    verdict=$(grep -oE 'GATESIM (PASS|FAIL)' "$log" | tail -1)
    if [ $status -eq 0 ] && [ "$verdict" = "GATESIM PASS" ]; then
        echo "gatesim start: $start: PASS"
        passed=$((passed + 1))
    else
        echo "gatesim start: $start: FAIL (exit $status, ${verdict:-no verdict})"
        failed=$((failed + 1))
    fi
done
echo "gatesim start: done in $(( $(date +%s) - started )) s"

# A case passes when a run fails on the flop that it broke
if [ -n "$case_file" ]; then
    echo "$passed passed, $failed failed"
    if [ $failed -gt 0 ] && grep -q 'NO_LATE_CANCEL flop holds 1, expected 0' "$build"/*.log; then
        echo "gatesim start: case $(basename "$case_file") fails on the NO_LATE_CANCEL flop, as it must"
        exit 0
    fi
    echo "gatesim start: case $(basename "$case_file") was not seen to fail on the NO_LATE_CANCEL flop"
    exit 1
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
