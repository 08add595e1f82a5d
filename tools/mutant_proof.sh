#!/usr/bin/env bash
# Equivalence of a mutant with the patched RTL
set -euo pipefail

usage="usage: tools/mutant_proof.sh MUTANT_COPY WORK_DIR RECORD EXCERPT"
[ $# -eq 4 ] || { echo "$usage" >&2; exit 3; }
copy=$1 work=$2 record=$3 excerpt=$4
design=${DESIGN:-eco/design.json}
top=${TOP:-wve}
lanes=${LANES:-8}
views=${VIEWS:-build/views}
threads=${THREADS:-4}
budget=${BUDGET:-1800}
constants=${CONSTANTS-scan_en=0 scan_mode=0}
unset_registers=${UNSET_REGISTERS:-}
target=${TARGET:-make eco-mutant16-proof}
root=$(pwd)
kit=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd

fail_setup() {
    echo "mutant proof: $1" >&2
    exit 3
}

for file in "$design" "$copy/files.txt" "$copy/mutant.txt" "$views/sky130_sram_1kbyte_1rw1r_8x1024_8_TT_1p8V_25C.lib"; do
    [ -e "$file" ] || fail_setup "missing input $file"
done
mapfile -t patched < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design")
mapfile -t mutated < "$copy/files.txt"
for file in "${patched[@]}" "${mutated[@]}"; do
    [ -f "$file" ] || fail_setup "missing RTL file $file"
done
field() { sed -n "s/^$1 //p" "$copy/mutant.txt"; }

# Work in the real folder, inputs one folder below, since the checker refuses links and inputs beside the job
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/synth" "$work"/*.yaml "$work"/*.json "$work"/*.log "$work"/*.out
mkdir -p "$work/in"
log=$work/steps.txt
: > "$log"

# Copy the libraries; the SRAM macros have no function in Liberty and stay black boxes
libs=()
job_libs=()
for lib in "$kit/lib/sky130_fd_sc_hd__ss_100C_1v60.lib" \
           "$views/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib" \
           "$views/sky130_sram_1kbyte_1rw1r_8x1024_8_TT_1p8V_25C.lib"; do
    cp "$lib" "$work/in/"
    libs+=(--lib "$work/in/$(basename "$lib")")
    job_libs+=("'in/$(basename "$lib")'")
done
lib_list=$(IFS=,; echo "${job_libs[*]}" | sed 's/,/, /g')

# Synthesize the mutant with the project's script and settings
echo "mutant proof: synthesis of mutant $(field name)"
start=$(date +%s)
gatesyn tools/synth.tcl top="$top" lanes="$lanes" threads="$threads" out="$work/synth" views="$views" \
    sdc=constraints/wve_func.sdc "${mutated[@]}" > "$work/synth.log" 2>&1 || { tail -20 "$work/synth.log"; fail_setup "synthesis failed"; }
echo "synthesis of the mutant|done|$(( $(date +%s) - start ))" >> "$log"
cp "$work/synth/$top.synth.v" "$work/in/mutant.net.v"
cp -r "$work/synth/stages" "$work/in/stages"

# Write the references of the patched and the mutated RTL
echo "mutant proof: references"
for side in patched mutated; do
    declare -n files=$side
    gatesyn ref --top "$top" -G "NUM_LANES=$lanes" --threads "$threads" "${libs[@]}" \
        --findings "$work/in/$side.ref.found" -o "$work/in/$side.ref.v" "${files[@]}" > "$work/$side.ref.log" 2>&1 \
        || { tail -20 "$work/$side.ref.log"; fail_setup "no reference of the $side RTL"; }
    unset -n files
done

# Hold the inserted scan inputs, as the sign-off's mutant runs do
clock_list="'clk', 'hclk'"
constant_list=$(for pair in $constants; do printf "%s: %s, " "${pair%%=*}" "${pair#*=}"; done); constant_list=${constant_list%, }

write_job() {
    local name=$1 golden=$2 mode=$3
    {
        echo "input_paths:"
        echo "  - ['in/$golden.ref.v', 'in/patched.ref.v.boxes']"
        echo "  - ['in/mutant.net.v', 'in/patched.ref.v.boxes']"
        echo "verilog_design1_top: '$top'"
        echo "verilog_design2_top: '$top'"
        echo "liberty_files: [$lib_list]"
        echo "mode: $mode"
        [ "$mode" = reset ] && printf "reset: {rst_n: 0, hresetn: 0}\nreset_cycles: 4\n"
        [ "$mode" = reset ] && [ -n "$unset_registers" ] && echo "unset_registers: $unset_registers"
        echo "golden_x: free"
        echo "coarse_cells: true"
        echo "clock: [$clock_list]"
        echo "control_rule: off"
        [ -n "$constant_list" ] && echo "constants: {$constant_list}"
        echo "hints: ['in/stages']"
        echo "threads: $threads"
        echo "budget_wall_s: $budget"
        echo "report_json: '$name.json'"
        echo "log_file: '$name.log'"
        echo "trace_vcd: '$name.vcd'"
    } > "$work/$name.yaml"
}

# Run a job, keep its verdict lines and sort its outcome from the exit and the report
run_job() {
    local name=$1 title=$2 start status outcome
    echo "mutant proof: $title"
    start=$(date +%s)
    set +e
    (cd "$work" && eqcheck --config "$name.yaml" > "$name.out" 2>&1)
    status=$?
    set -e
    grep -E 'Verdict:|Found difference for PO|diagnosis: suspect' "$work/$name.out" | sed -E "s/^\[[^]]*\] //; s/^/$name: /" \
        >> "$work/excerpt.txt" || true
    outcome=$(python3 - "$work/$name.json" "$status" "$work/$name.vcd" <<'PY'
import json, sys
path, status, trace = sys.argv[1], int(sys.argv[2]), sys.argv[3]


def clock_edges():
    # Count rising edges of the golden's clk after rst_n rises, in the trace of the difference
    try:
        lines = open(trace)
    except OSError:
        return None
    codes, scope, level, edges = {}, [], {}, 0
    for line in lines:
        line = line.strip()
        if line.startswith("$scope"):
            scope.append(line.split()[2])
        elif line.startswith("$upscope"):
            scope.pop()
        elif line.startswith("$var") and scope == ["golden"] and line.split()[4] in ("clk", "rst_n"):
            codes[line.split()[3]] = line.split()[4]
        elif line[:1] in ("0", "1") and line[1:] in codes:
            signal = codes[line[1:]]
            if signal == "clk" and line[0] == "1" and level.get("clk") == "0" and level.get("rst_n") == "1":
                edges += 1
            level[signal] = line[0]
    return edges

try:
    report = json.load(open(path))
except (OSError, ValueError):
    print("unread|no report")
    sys.exit()
verdict = report.get("verdict", "")
if status == 0 and verdict == "EQUIVALENT":
    print("equivalent|")
elif status == 1 and verdict == "NOT-EQUIVALENT":
    found = report["comparison"]["differences"]
    edges = clock_edges()
    after = f", {edges} rising edges of clk after reset in the trace" if edges is not None else ""
    print("not equivalent|" + "; ".join(f"{item['golden']} in frame {item['frames']}" for item in found) + after)
elif status == 2:
    words = {"budget-exhausted": "budget used up", "no-proof": "no relation between the registers found"}
    print("undecided|" + ", ".join(words.get(reason["code"], reason["code"]) for reason in report.get("reasons", [])))
else:
    print(f"unread|exit {status}, verdict {verdict or 'none'}")
PY
)
    echo "$title|${outcome%%|*}|$(( $(date +%s) - start ))|${outcome#*|}" >> "$log"
    echo "mutant proof: $title: ${outcome%%|*} ${outcome#*|} (exit $status, $(( $(date +%s) - start )) s)"
}

# Check that the netlist stands for the mutated RTL, then compare it with the patched RTL from reset
: > "$work/excerpt.txt"
write_job synthesis mutated replace
run_job synthesis "mutant netlist against mutated RTL"
if grep -q '^mutant netlist against mutated RTL|equivalent|' "$log"; then
    write_job proof patched reset
    run_job proof "mutant against patched RTL"
    outcome=$(grep '^mutant against patched RTL|' "$log" | cut -d'|' -f2)
    detail=$(grep '^mutant against patched RTL|' "$log" | cut -d'|' -f4)
else
    outcome="not run"
    detail="the netlist of the mutant was not shown equal to the mutated RTL"
fi

# Record
mkdir -p "$(dirname "$record")" "$(dirname "$excerpt")"
{
    echo "Mutant $(field name) of the patched copy against the patched RTL"
    echo
    echo "Generated by $target (tools/mutant_proof.mk, tools/mutant_proof.sh); do not edit."
    echo
    echo "Mutant:        $(field file), line $(field line), in $(field instance) alone"
    echo "               '$(field from)' became '$(field to)'"
    echo "Patched copy:  $(cat "$(dirname "${patched[0]}")/../changes.txt" 2>/dev/null || echo unknown)"
    echo "Compared:      every output port of $top, from a reset of rst_n and hresetn, clk and hclk independent"
    echo "Registers:     free, not paired by name"
    echo "SRAM macros:   black boxes, outputs free in each cycle, inputs compared at their pins"
    if [ "$constants" = "scan_en=0 scan_mode=0" ]; then
        echo "Held inputs:   $constants (scan is inserted by the layout, and the sign-off holds both at 0)"
    else
        echo "Held inputs:   ${constants:-none}"
    fi
    case $unset_registers in
        "") ;;
        chosen_after_reset)
            echo "Unset:         registers that the reset leaves unset take, in the patched RTL, values picked after"
            echo "               the reset to suit the mutant, not only values reached from a power-up through the"
            echo "               reset (an assumption, see the run record)" ;;
        *) echo "Unset:         $unset_registers" ;;
    esac
    echo "Budget:        $budget s per run, $threads threads"
    echo
    printf "%-40s %-16s %8s  %s\n" "Step" "Result" "Time (s)" "Detail"
    while IFS='|' read -r step result seconds detail_text; do
        printf "%-40s %-16s %8s  %s\n" "$step" "$result" "$seconds" "$detail_text"
    done < "$log"
    echo
    echo "Outcome: $outcome${detail:+ ($detail)}"
    case $outcome in
        equivalent) echo "No sequence of inputs from reset tells the mutant from the patched RTL at the ports." ;;
        "not equivalent") echo "The mutant shows at the port named above." ;;
        *) echo "An undecided or failed proof is no pass: the mutant is neither shown equivalent nor caught." ;;
    esac
} > "$record"
{
    echo "# Verdict lines of the runs behind $(realpath --relative-to="$root" "$record" 2>/dev/null || echo "$record")"
    echo "# Generated by $target (tools/mutant_proof.mk, tools/mutant_proof.sh); do not edit."
    cat "$work/excerpt.txt"
} > "$excerpt"
cat "$record"

case $outcome in
    equivalent) exit 0 ;;
    "not equivalent") exit 1 ;;
    undecided) exit 2 ;;
    *) exit 3 ;;
esac
