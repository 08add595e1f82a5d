#!/usr/bin/env bash
# Model checking run
set -u

usage() {
  echo "usage: $0 --model messages|pipeline --build DIR [--live] [--break N] [--set NAME=VALUE]... [--expect 'TEXT[;TEXT]']" >&2
  echo "       $0 --model messages|pipeline --build DIR --faults" >&2
  exit 2
}

model=""
build=""
live=0
break_rule=0
expect=""
settings=""
faults=0
threads=${MODEL_THREADS:-8}
limit=${MODEL_TIMEOUT:-600}
here=$(cd "$(dirname "$0")" && pwd)

while [ $# -gt 0 ]; do
  case $1 in
    --model) model=$2; shift 2 ;;
    --build) build=$2; shift 2 ;;
    --live) live=1; shift ;;
    --break) break_rule=$2; shift 2 ;;
    --expect) expect=$2; shift 2 ;;
    --set) settings="$settings $2"; shift 2 ;;
    --faults) faults=1; shift ;;
    *) usage ;;
  esac
done
[ -n "$model" ] && [ -n "$build" ] || usage

case $model in
  messages) source_file=$here/wve_messages.m; deadlock=stuttering ;;
  pipeline) source_file=$here/wve_pipeline.m; deadlock=off ;;
  *) usage ;;
esac

# Each fault re-introduces a reviewed or found fault and must fail with its message
# Each fault re-introduces a reviewed or found fault and must fail with one of its
# messages (";" separates them, since the first error found depends on thread timing)
message_faults=(
  "0|1|fill outstanding;picked, in a lane or done"
  "0|2|a DONE entry is released within the reads already queued"
  "0|3|picked, in a lane or done;mixes the beats of two writes;fill done for an entry"
  "0|4|no longer holds the line;other data than the newest write"
  "0|5|response ahead of an older read"
  "0|6|may no longer be replaced;picked, in a lane or done;other data than the newest write"
  "0|7|fill outstanding;mixes the beats of two writes;fill done for an entry"
  "0|8|other data than the newest write"
  "0|9|a write held on pending reads is not kept waiting by new reads"
  "0|10|deadlock"
)
pipeline_faults=(
  "0|1|no pulse started or half-sent;command and arr_cancel to one bank;second pulse without a verify read"
  "0|2|pulse beat reaches a bank;still running 3 edges;half pulse left in the array"
  "0|3|pulse beat reaches a bank;still running 3 edges;half pulse left in the array"
  "1|4|an iteration is cancelled at most once"
  "1|5|granted within its bound|READ_BANKS=1"
  "1|6|granted within its bound|READ_BANKS=1"
  "0|7|no pulse started or half-sent;second pulse without a verify read"
  "0|8|arr_cancel that no miss to its bank asked for"
  "0|9|busy or holds a half pulse"
)

# Run one configuration; print the outcome, return 0 if it matches the expectation
run_one() {
  local run_live=$1 run_break=$2 run_expect=$3 run_settings=$4
  local name=wve_${model}_l${run_live}_b${run_break}
  local log=$build/$name.log

  mkdir -p "$build"
  for tool in rumur gcc timeout; do
    if ! command -v $tool >/dev/null; then
      echo "FAIL $name: $tool not found"
      return 1
    fi
  done

  # Apply the constants
  sed -e "s/^\(  BREAK *: \)0;/\1$run_break;/" \
      -e "s/^\(  LIVE *: \)0;/\1$run_live;/" "$source_file" > "$build/$name.m"
  if ! grep -q "^  BREAK *: $run_break;" "$build/$name.m"; then
    echo "FAIL $name: BREAK constant not found in $source_file"
    return 1
  fi
  local setting
  for setting in $run_settings; do
    sed -i "s/^\(  ${setting%%=*} *: \)[^;]*;/\1${setting#*=};/" "$build/$name.m"
    if ! grep -q "^  ${setting%%=*} *: ${setting#*=};" "$build/$name.m"; then
      echo "FAIL $name: constant ${setting%%=*} not found in $source_file"
      return 1
    fi
  done

  # Generate and compile the verifier
  echo "model $name: generating the verifier"
  if ! rumur --threads "$threads" --deadlock-detection "$deadlock" \
       --output "$build/$name.c" "$build/$name.m" > "$build/$name.rumur.log" 2>&1; then
    echo "FAIL $name: rumur failed, see $build/$name.rumur.log"
    return 1
  fi
  if ! gcc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread > "$build/$name.cc.log" 2>&1; then
    echo "FAIL $name: compile failed, see $build/$name.cc.log"
    return 1
  fi

  # Check the model
  echo "model $name: checking (limit ${limit} s)"
  local start=$SECONDS rc
  timeout "$limit" "$build/$name" > "$log" 2>&1
  rc=$?
  local seconds=$((SECONDS - start))
  local states found
  states=$(grep -E '^[[:space:]]*[0-9]+ states,' "$log" | sed 's/^[[:space:]]*//')
  found=$(awk '/error trace for the error/ { getline; getline; sub(/^[ \t]+/, ""); print; exit }' "$log")

  if [ $rc -eq 124 ]; then
    echo "FAIL $name: time-out after ${limit} s"
    return 1
  fi
  if [ -z "$states" ]; then
    echo "FAIL $name: no state count in $log (exit $rc)"
    return 1
  fi
  if [ -z "$run_expect" ]; then
    if [ $rc -eq 0 ] && grep -q "No error found" "$log"; then
      echo "PASS $name: $states (${seconds} s)"
      return 0
    fi
    echo "FAIL $name: ${found:-exit $rc} ($states), trace in $log"
    grep 'not hit' "$log"
    return 1
  fi
  if [ $rc -ne 0 ] && [ -n "$found" ]; then
    local text
    IFS=';' read -r -a wanted <<< "$run_expect"
    for text in "${wanted[@]}"; do
      if [[ "$found" == *"$text"* ]]; then
        echo "PASS $name fails as intended: $found ($states)"
        return 0
      fi
    done
  fi
  echo "FAIL $name: expected \"$run_expect\", got \"${found:-no error}\" (exit $rc)"
  return 1
}

if [ $faults -eq 0 ]; then
  run_one $live $break_rule "$expect" "$settings"
  exit $?
fi

# Run every fault of the model
if [ "$model" = messages ]; then
  list=("${message_faults[@]}")
else
  list=("${pipeline_faults[@]}")
fi
passed=0
failed=0
for entry in "${list[@]}"; do
  IFS='|' read -r fault_live fault_break fault_text fault_settings <<< "$entry"
  if run_one "$fault_live" "$fault_break" "$fault_text" "$fault_settings"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done
echo "faults: $passed passed, $failed failed"
[ $failed -eq 0 ]
