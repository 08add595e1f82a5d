#!/bin/bash
# Bench list of a design description in Poppy

set -u
cd "$(dirname "$0")/.."

[ $# -eq 2 ] || { echo "usage: tools/bench_list.sh DESIGN.json OUT_DIR" >&2; exit 2; }
design=$1
out=$2
threads=${THREADS:-4}
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
macros=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog
[ -f "$design" ] || { echo "bench list: no design description $design"; exit 1; }
mkdir -p "$out"

# List the sources: kit cell models, the RTL, the SRAM models, the testbench
if ! python3 - "$design" "$out" "$cells" "$macros" <<'PY'
import json, os, sys
design, out, cells, macros = sys.argv[1:]
spec = json.load(open(design))
bench = spec["bench"]
lines = ["-DFUNCTIONAL", "-DUNIT_DELAY="]
lines += [f"-I{path}" for path in spec.get("inc", []) + bench.get("inc", [])]
lines += [f"{cells}/primitives.v", f"{cells}/sky130_fd_sc_hd.v"]
lines += spec["files"]
lines += [f"{macros}/{name}.v" for name in spec.get("macros", [])]
lines += bench["files"]
missing = [path for path in spec["files"] + bench["files"] if not os.path.isfile(path)]
if missing:
    sys.exit("bench list: missing " + ", ".join(missing))
open(os.path.join(out, "files.f"), "w").write("\n".join(lines) + "\n")
clock = next(c for c in spec["clocks"] if c["port"] == "clk")
with open(os.path.join(out, "runs.txt"), "w") as runs:
    for args in bench["plusargs"]:
        runs.write(args + "\n")
with open(os.path.join(out, "settings.txt"), "w") as settings:
    settings.write(f"{bench['top']} {bench.get('timescale', '1ns/1ps')} {clock['period_ns']} {bench.get('seconds', 60)}\n")
PY
then
    echo "bench list: cannot read $design"
    exit 1
fi
read -r top timescale period seconds < "$out/settings.txt"

# Run each entry of the list and read its last verdict; a run without one fails
passed=0
failed=0
index=0
while read -r args; do
    index=$((index + 1))
    log=$out/run_$index.log
    timeout $((seconds * 10)) poppy sim -f "$out/files.f" --top "$top" --timescale "$timescale" --threads "$threads" \
        $args +period_ns=$period > "$log" 2>&1
    status=$?
    verdict=$(grep -oE 'BENCH (PASS|FAIL)' "$log" | tail -1)
    counts=$(grep -E '^[0-9]+ passed, [0-9]+ failed' "$log" | tail -1)
    if [ $status -eq 0 ] && [ "$verdict" = "BENCH PASS" ]; then
        passed=$((passed + 1))
        echo "bench list: $args: PASS ($counts)"
    else
        failed=$((failed + 1))
        echo "bench list: $args: FAIL, exit $status, ${verdict:-no verdict} ($counts), log $log"
        grep -m 3 -F '] FAIL ' "$log" | sed 's/^/    /'
    fi
done < "$out/runs.txt"

[ $index -gt 0 ] || { echo "bench list: no runs in $design"; exit 1; }
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
