#!/usr/bin/env bash
# Datapath unit testbenches
set -u

usage() {
    echo "usage: tests/unit/run_unit.sh [--bad-expect] [--seed N] [BENCH...]"
    echo "benches: encoder lane gather gather3 lbuf sram misc (default: all)"
    echo "--bad-expect runs the encoder bench with one expected bit flipped, which must fail"
}

repo=$(cd "$(dirname "$0")/../.." && pwd)
build=${UNIT_BUILD:-$repo/build/unit}
: "${PDK_ROOT:?PDK_ROOT must point at the PDK}"

bad=0
seed=1
benches=()
while [ $# -gt 0 ]; do
    case $1 in
        --bad-expect) bad=1 ;;
        --seed) seed=$2; shift ;;
        -h|--help) usage; exit 0 ;;
        *) benches+=("$1") ;;
    esac
    shift
done
[ ${#benches[@]} -eq 0 ] && benches=(encoder lane gather gather3 lbuf sram misc)
[ $bad -eq 1 ] && benches=(encoder)

# Bench table: file list, top module, extra options
bench_opts() {
    case $1 in
        encoder) echo "encoder.f encoder_tb" ;;
        lane)    echo "lane.f lane_tb" ;;
        gather)  echo "gather.f gather_tb -GNUM_LANES=8" ;;
        gather3) echo "gather.f gather_tb -GNUM_LANES=3" ;;
        lbuf)    echo "lbuf.f lbuf_tb" ;;
        sram)    echo "sram.f sram_tb" ;;
        misc)    echo "misc.f misc_tb" ;;
        *)       return 1 ;;
    esac
}

cd "$repo"
failed=0
for bench in "${benches[@]}"; do
    if ! set -- $(bench_opts "$bench"); then
        echo "unknown bench: $bench"
        failed=1
        continue
    fi
    flist=$1 top=$2
    shift 2
    dir=$build/$bench
    mkdir -p "$dir"
    start=$(date +%s.%N)

    # Build with the kit's functional cell models, without optimization to keep it quick
    echo "== $bench: building"
    if ! verilator --binary --timing -j 8 --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= \
            -Wno-fatal -Wno-lint -Wno-style --top-module "$top" "$@" -f "tests/unit/$flist" \
            -Mdir "$dir/obj" -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" > "$dir/build.log" 2>&1; then
        echo "== $bench: FAIL (build, see $dir/build.log)"
        failed=1
        continue
    fi

    # Run; the macro models log every access, so only the bench's own lines are shown
    plusargs=(+verilator+seed+"$seed")
    [ $bad -eq 1 ] && plusargs+=(+bad_expect)
    "$dir/obj/V$top" "${plusargs[@]}" > "$dir/sim.log" 2>&1
    rc=$?
    grep -E "^($top:|\[[0-9]+\] %Error|%Error|%Fatal)" "$dir/sim.log" | head -20
    elapsed=$(printf "%.1f" "$(echo "$(date +%s.%N) - $start" | bc)")
    if [ $rc -eq 0 ] && grep -q "^$top: PASS" "$dir/sim.log"; then
        echo "== $bench: PASS (${elapsed} s)"
    else
        echo "== $bench: FAIL (exit $rc, ${elapsed} s, see $dir/sim.log)"
        failed=1
    fi
done

exit $failed
