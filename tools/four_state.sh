#!/bin/bash
# Four-state reset simulation with Poppy

set -u
cd "$(dirname "$0")/.."

# An optional file of extra plusargs, such as a bad case from tests/cases
extra=""
if [ $# -gt 0 ]; then
  extra=$(grep -v '^#' "$1")
  echo "four-state: extra plusargs from $1: $extra"
fi

build=build/four_state
mkdir -p "$build"
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
macros=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog

# List the sources: kit cell models for the clock gates, the RTL, the SRAM models, the testbench
{
  echo "-DFUNCTIONAL"
  echo "-DUNIT_DELAY="
  echo "-Itb"
  echo "$cells/primitives.v"
  echo "$cells/sky130_fd_sc_hd.v"
  ls rtl/*.v
  echo "$macros/sky130_sram_1kbyte_1rw1r_32x256_8.v"
  echo "$macros/sky130_sram_1kbyte_1rw1r_8x1024_8.v"
  echo "tb/wve_tb.sv"
} > "$build/files.f"

# Run from unknown flops and memories; idle array read data is driven unknown too
echo "four-state: simulating (log in $build/poppy.log, simulator messages in $build/poppy_messages.log)"
poppy sim -f "$build/files.f" --top wve_tb --timescale 1ns/1ps +test=fourstate +rdata_x $extra +period_ns=9.259 \
  > "$build/poppy.log" 2> "$build/poppy_messages.log"
status=$?

# Pass only on a clean end with no unknown output
grep -E "FAIL|FIGURE|passed|note" "$build/poppy.log"
last=$(grep -v '^$' "$build/poppy.log" | tail -n 1)
if [ $status -ne 0 ] || [ "$last" != "BENCH PASS" ]; then
  echo "four-state: FAIL"
  exit 1
fi
echo "four-state: PASS, no control output unknown after reset"
