#!/bin/bash
# Testbench run of one case in the simulator

set -u
cd "$(dirname "$0")/.."

# Take the plusargs from a case file and the expected end
[ $# -eq 2 ] || { echo "usage: tools/bench_case.sh CASE.args pass|fail" >&2; exit 2; }
args=$(grep -v '^#' "$1")
expect=$2
build=build/bench_case
mkdir -p "$build"
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
macros=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog

# List the sources as the design description gives them
{
  echo "-DFUNCTIONAL"
  echo "-DUNIT_DELAY="
  echo "-Itb"
  echo "$cells/primitives.v"
  echo "$cells/sky130_fd_sc_hd.v"
  python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))'
  echo "$macros/sky130_sram_1kbyte_1rw1r_32x256_8.v"
  echo "$macros/sky130_sram_1kbyte_1rw1r_8x1024_8.v"
  echo "tb/wve_tb.sv"
} > "$build/files.f"

# Run the case and read its last verdict
echo "bench case: $1 ($args), expecting $expect"
poppy sim -f "$build/files.f" --top wve_tb --timescale 1ns/1ps $args +period_ns=9.259 > "$build/sim.log" 2>&1
verdict=$(grep -oE 'BENCH (PASS|FAIL)' "$build/sim.log" | tail -1)
echo "bench case: ${verdict:-no verdict} (log in $build/sim.log)"
case "$expect:$verdict" in
  "pass:BENCH PASS"|"fail:BENCH FAIL") echo "1 passed, 0 failed"; exit 0 ;;
  *) echo "0 passed, 1 failed"; exit 1 ;;
esac
