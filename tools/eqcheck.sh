#!/usr/bin/env bash
# Equivalence check of a synthesized netlist against the RTL
set -euo pipefail

usage="usage: tools/eqcheck.sh NETLIST STAGES_DIR WORK_DIR [RTL_FILES...]"
[ $# -ge 3 ] || { echo "$usage" >&2; exit 2; }
netlist=$1 stages=$2 work=$3
shift 3

# Take the RTL list from the design description when none is given
if [ $# -eq 0 ]; then
    mapfile -t files < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "${DESIGN:-design.json}")
    set -- "${files[@]}"
fi
[ $# -gt 0 ] || { echo "eqcheck: no RTL files" >&2; exit 2; }
top=${TOP:-wve}
lanes=${LANES-8}
views=${VIEWS:-build/views}
threads=${THREADS:-8}
budget=${BUDGET:-3600}
clocks=${CLOCKS:-clk hclk}
constants=${CONSTANTS-scan_en=0}
removed=${REMOVE_PORTS-scan_out}
tools=$(cd "$(dirname "$0")" && pwd)
kit=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd

for file in "$netlist" "$stages" "$@"; do
    [ -e "$file" ] || { echo "eqcheck: missing input $file" >&2; exit 2; }
done

# Work in the real folder, inputs one folder below, since the checker refuses links and inputs beside the job
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"

# Copy the libraries
libs=()
for lib in "$kit/lib/sky130_fd_sc_hd__ss_100C_1v60.lib" \
           "$views/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib" \
           "$views/sky130_sram_1kbyte_1rw1r_8x1024_8_TT_1p8V_25C.lib"; do
    cp "$lib" "$work/in/"
    libs+=("'in/$(basename "$lib")'")
done

# Write the reference without the scan outputs
echo "eqcheck: reference of $top from $# RTL files"
ref_args=(--top "$top" --threads "$threads")
[ -n "$lanes" ] && ref_args+=(-G "NUM_LANES=$lanes")
for lib in "$work"/in/*.lib; do ref_args+=(--lib "$lib"); done
for port in $removed; do ref_args+=(--remove-port "$port"); done
gatesyn ref "${ref_args[@]}" --findings "$work/in/$top.ref.found" -o "$work/in/$top.ref.v" "$@"

# Hold the netlist to every value an unknown of the RTL may take; GOLDEN_X=dont_care lets those pass
golden_x=${GOLDEN_X:-free}
if grep -qE '^(x|undriven|full_case|parallel_case)\b' "$work/in/$top.ref.found"; then
    echo "eqcheck: the reference holds unknowns (golden_x: $golden_x):"
    grep -E '^(x|undriven|full_case|parallel_case)\b' "$work/in/$top.ref.found" | head -20
fi

# Copy the netlist without the scan outputs, which the RTL ties low and the layout rewires
python3 - "$netlist" "$work/in/$top.net.v" "$top" $removed <<'PY'
import re, sys
source, target, top, ports = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
text = open(source).read()
header = re.search(r'^module\s+' + re.escape(top) + r'\s*\((.*?)\);', text, flags=re.M | re.S)
if not header:
    sys.exit(f"eqcheck: no module {top} in {source}")
names = [name.strip() for name in header.group(1).split(',')]
for port in ports:
    if port not in names:
        sys.exit(f"eqcheck: {port} is no port of {top}")
kept = ', '.join(name for name in names if name not in ports)
text = text[:header.start(1)] + kept + text[header.end(1):]
for port in ports:
    name = re.escape(port)
    text, declared = re.subn(r'^\s*output\s+(\[[^\]]*\]\s*)?' + name + r'\s*;\s*\n', '', text, flags=re.M)
    if not declared:
        sys.exit(f"eqcheck: {port} is no output of {top}")
    text = re.sub(r'\.(\w+)\(\s*' + name + r'(\s*\[\d+\])?\s*\)', r'.\1()', text)
    text = re.sub(r'^\s*assign\s+' + name + r'\b[^;]*;\s*\n', '', text, flags=re.M)
    if re.search(r'(?<![\w$.])' + name + r'(?![\w$])', text):
        sys.exit(f"eqcheck: {port} still appears in the netlist copy")
open(target, 'w').write(text)
PY

# Merge the layout's clock gate copies back into their gates once their clock, enable and scan enable are
# shown to be the gates' own, because the checker pairs no register behind a copied gate
if [ "${MERGE_GATE_COPIES:-0}" = 1 ]; then
    python3 "$tools/../scripts/merge_gate_copies.py" "$work/in/$top.net.v" "$work/in/$top.merged.v"
    mv "$work/in/$top.merged.v" "$work/in/$top.net.v"
fi

# Merge the respin's copies of a spare flop the same way, once their data, clock, reset and scan enable are
# shown to be the flop's own: a copy loads the same data every cycle, so it equals the flop from the first
# clock edge or reset on, but the checker pairs no register with it
if [ "${MERGE_FLOP_COPIES:-0}" = 1 ]; then
    python3 "$tools/../scripts/merge_flop_copies.py" "$work/in/$top.net.v" "$work/in/$top.merged.v"
    mv "$work/in/$top.merged.v" "$work/in/$top.net.v"
fi

# Plant a fault on request, to see the check fail: the middle AND2 of the netlist becomes an OR2, away
# from the reset and clock logic, whose faults leave the checker without an answer
if [ "${FAULT:-0}" = 1 ]; then
    count=$(grep -c 'sky130_fd_sc_hd__and2_1 ' "$work/in/$top.net.v" || true)
    [ "$count" -gt 0 ] || { echo "eqcheck: no AND2 to change" >&2; exit 2; }
    awk -v target=$(( (count + 1) / 2 )) '/sky130_fd_sc_hd__and2_1 / && ++seen == target { sub(/sky130_fd_sc_hd__and2_1 /, "sky130_fd_sc_hd__or2_1 ") } { print }' \
        "$work/in/$top.net.v" > "$work/in/$top.fault.v"
    mv "$work/in/$top.fault.v" "$work/in/$top.net.v"
    echo "eqcheck: fault planted, AND2 number $(( (count + 1) / 2 )) of $count in the netlist copy is an OR2"
fi
cp -r "$stages" "$work/in/stages"

# Fill in the job
clock_list=$(printf "'%s', " $clocks); clock_list=${clock_list%, }
constant_list=$(for pair in $constants; do printf "%s: %s, " "${pair%%=*}" "${pair#*=}"; done); constant_list=${constant_list%, }
lib_list=$(IFS=,; echo "${libs[*]}" | sed 's/,/, /g')
sed -e "s|@TOP@|$top|g" -e "s|@LIBS@|$lib_list|" -e "s|@GOLDEN_X@|$golden_x|" \
    -e "s|@CLOCKS@|$clock_list|" -e "s|@CONSTANTS@|$constant_list|" \
    -e "s|@THREADS@|$threads|" -e "s|@BUDGET@|$budget|" \
    "$tools/eqcheck.yaml.in" > "$work/job.yaml"

# Run; only exit 0 is a pass
echo "eqcheck: proving $netlist against the RTL in $work"
cd "$work"
set +e
eqcheck --config job.yaml
status=$?
set -e
case $status in
    0) echo "eqcheck: PASS, the netlist equals the RTL" ;;
    1) echo "eqcheck: FAIL, the netlist differs from the RTL (see $work/eqcheck.log)" ;;
    *) echo "eqcheck: FAIL, no answer (exit $status, see $work/eqcheck.log)" ;;
esac
exit $status
