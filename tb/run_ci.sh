#!/usr/bin/env bash
# CI set of the top-level testbench, run in parallel
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
logs="${L1T_BUILD:-$root/build}/tb/ci"
mkdir -p "$logs"
rm -f "$logs"/*-known.txt
extra=("$@")

runs=(
  "barrel basic verilator"
  "forward basic verilator"
  "barrel35 basic verilator"
  "barrel spi verilator"
  "barrel linkerr verilator"
  "barrel resets verilator"
  "barrel runstate verilator"
  "barrel ratecap verilator"
  "barrel skew verilator"
  "barrel outage verilator"
  "forward linkerr verilator"
  "forward resets verilator"
  "barrel host verilator"
  "barrel linkup verilator"
  "barrel clockstop verilator"
  "barrel forcewindow verilator"
  "barrel scalerreset verilator"
  "barrel resetrun verilator"
  "forward resetrun verilator"
  "barrel35 ppsoutage verilator"
  "barrel fourstate icarus"
)

# One build per variant and simulator first, so the runs do not queue on the lock
pids=()
for build in "barrel basic verilator" "forward basic verilator" "barrel35 basic verilator" "barrel fourstate icarus"; do
  set -- $build
  "$root/tb/run.sh" --variant "$1" --test build-only --sim "$3" "${extra[@]}" > "$logs/build-$1-$3.log" 2>&1 &
  pids+=($!)
done
for pid in "${pids[@]}"; do wait "$pid"; done

pids=()
for entry in "${runs[@]}"; do
  set -- $entry
  timeout_us=40000
  [ "$2" = fourstate ] && timeout_us=300
  timeout 1500 "$root/tb/run.sh" --variant "$1" --test "$2" --sim "$3" --timeout-us "$timeout_us" "${extra[@]}" \
    > "$logs/$1-$2-$3.log" 2>&1 &
  pids+=($!)
done

failures=0
known=0
index=0
for entry in "${runs[@]}"; do
  wait "${pids[$index]}"
  status=$?
  set -- $entry
  result=$(tail -1 "$logs/$1-$2-$3.log")
  if [ "$status" -eq 0 ]; then
    echo "PASS $entry: $result"
  elif [ "$3" = verilator ] && "$root/tb/known_failures.py" "$root/tb/known_failures.txt" \
         "${L1T_BUILD:-$root/build}/tb/$1/$2-$3.log" "$1" "$2" > "$logs/$1-$2-known.txt" 2>&1; then
    echo "KNOWN $entry: $result"
    sed 's/^/    /' "$logs/$1-$2-known.txt"
    known=$((known + 1))
  else
    echo "FAIL $entry (exit $status): $result"
    [ -f "$logs/$1-$2-known.txt" ] && sed 's/^/    /' "$logs/$1-$2-known.txt"
    failures=$((failures + 1))
  fi
  index=$((index + 1))
done
echo "${#runs[@]} runs, $failures failed, $known failed only in listed checks (tb/known_failures.txt)"
[ "$failures" -eq 0 ]
