#!/usr/bin/env bash
# Scan shift simulation of a routed netlist
set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
case_file=""
chains=32
usage="usage: tools/scan_flush.sh [--case tests/cases/scan_bad_*.txt] NETLIST"

while [ $# -gt 0 ]; do
    case "$1" in
        --case) case_file=$(realpath -m "$2"); shift ;;
        -h|--help) echo "$usage"; exit 0 ;;
        -*) echo "$usage"; exit 2 ;;
        *) netlist=$(realpath -m "$1") ;;
    esac
    shift
done
if [ -z "${netlist:-}" ]; then
    echo "$usage"
    exit 2
fi

# Give up on a missing input, counting every chain as failed
give_up() {
    echo "scan: $1"
    echo "0 passed, $chains failed"
    exit 1
}
[ -f "$netlist" ] || give_up "no netlist at $netlist"
[ -n "${PDK_ROOT:-}" ] || give_up "PDK_ROOT is not set"
command -v poppy > /dev/null || give_up "the simulator poppy is not on PATH"
if [ -n "$case_file" ]; then
    [ -f "$case_file" ] || give_up "no case file $case_file"
    build="$root/build/scan/$(basename "$case_file" .txt)"
else
    build="$root/build/scan/flush"
fi
rm -rf "$build"
mkdir -p "$build"
started=$(date +%s)

# Trace the chains and write the bench's include files
echo "scan: tracing $netlist"
trace_args=("$netlist" --out "$build" --chains $chains)
[ -n "$case_file" ] && trace_args+=(--case "$case_file")
python3 "$root/scripts/scan_chains.py" "${trace_args[@]}" 2>&1 | tee "$build/trace.log"
trace_status=${PIPESTATUS[0]}
[ -f "$build/scan_chains.svh" ] || give_up "the tracer wrote no chain parameters (exit $trace_status)"
sim_netlist=$netlist
[ -n "$case_file" ] && sim_netlist="$build/$(basename "$netlist")"

# List the sources: the kit's cell and SRAM models, the netlist and the bench
models="$PDK_ROOT/sky130A/libs.ref"
cat > "$build/files.f" <<LIST
+incdir+$build
-v $models/sky130_fd_sc_hd/verilog/primitives.v
-v $models/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
-v $models/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v
-v $models/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_8x1024_8.v
$sim_netlist
$root/tests/scan/scan_flush_tb.sv
LIST

# Simulate in four states from X, keeping the SRAM models' access messages in the log only
echo "scan: simulating with poppy, log in $build/sim.log"
timeout 1800 poppy sim -f "$build/files.f" --top scan_flush_tb -DFUNCTIONAL -DUNIT_DELAY= -nospecify \
        --threads 8 --build-threads 8 > "$build/sim.log" 2>&1 &
sim_pid=$!
tail -n +1 --pid=$sim_pid -f "$build/sim.log" | grep --line-buffered -E '^scan:|error|fatal|FATAL|Error'
wait $sim_pid
sim_status=$?
result=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$build/sim.log" | tail -1)
[ -n "$result" ] || give_up "the simulation ended without a result (exit $sim_status)"
echo "scan: done in $(( $(date +%s) - started )) s"

# Compare a case's failing chains with the ones it names
if [ -n "$case_file" ]; then
    expected=$(cat "$build/expected_failures.txt" 2>/dev/null)
    failing=$(grep -E '^scan: chain [0-9]+ .*FAIL' "$build/sim.log" | awk '{print $3}' | tr '\n' ' ' | sed 's/ $//')
    echo "$result"
    if [ -n "$expected" ] && [ "$failing" = "$expected" ]; then
        echo "scan: case $(basename "$case_file") failed on chain $failing as expected"
        exit 0
    fi
    echo "scan: case $(basename "$case_file") expected chain ${expected:-?} to fail, saw '${failing}'"
    exit 1
fi

status=0
if [ $trace_status -ne 0 ]; then
    echo "scan: tracing failed (exit $trace_status), see $build/trace.log"
    status=1
fi
if [ $sim_status -ne 0 ]; then
    echo "scan: simulation exit $sim_status"
    status=1
fi
echo "$result"
exit $status
