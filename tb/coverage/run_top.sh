#!/usr/bin/env bash
# Top-level tests with line coverage, one data file per run
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${L1T_BUILD:-$root/build}
jobs=${COVERAGE_JOBS:-2}
out="$build/coverage"
mkdir -p "$out"
rm -f "$out/runs.txt" "$out/data.txt" "$out"/*.status "$out"/*-known.txt

# The Verilator runs of the CI set, then the extra runs given as VARIANT:TEST
sed -n '/^runs=(/,/^)/p' "$root/tb/run_ci.sh" | grep -E '^ *"[a-z0-9]+ [a-z0-9_]+ verilator"$' \
  | tr -d '"' | awk '{ print $1, $2 }' > "$out/runs.txt"
if [ ! -s "$out/runs.txt" ]; then
  echo "coverage: no Verilator runs found in tb/run_ci.sh" >&2
  exit 1
fi
for extra in "$@"; do
  case "$extra" in
    *:*) echo "${extra%%:*} ${extra#*:}" >> "$out/runs.txt" ;;
    *) echo "coverage: extra run '$extra' is not VARIANT:TEST" >&2; exit 2 ;;
  esac
done

# One build per variant first, so the runs do not queue on the build lock
for variant in $(awk '{ print $1 }' "$out/runs.txt" | sort -u); do
  if ! "$root/tb/run.sh" --variant "$variant" --test build-only --coverage > "$out/build-$variant.log" 2>&1; then
    tail -20 "$out/build-$variant.log"
    echo "coverage: $variant build failed, see $out/build-$variant.log" >&2
    exit 1
  fi
done

running=0
while read -r variant test; do
  if [ "$running" -ge "$jobs" ]; then
    wait -n
    running=$((running - 1))
  fi
  rm -f "$build/tb/$variant-coverage/$test-verilator.log" "$build/tb/$variant-coverage/$test-verilator.dat"
  (
    timeout 7200 "$root/tb/run.sh" --variant "$variant" --test "$test" --coverage > "$out/$variant-$test.log" 2>&1
    echo $? > "$out/$variant-$test.status"
  ) &
  running=$((running + 1))
done < "$out/runs.txt"
wait

# A run passes, fails only in listed check groups, or fails the target
failures=0
while read -r variant test; do
  log="$build/tb/$variant-coverage/$test-verilator.log"
  data="$build/tb/$variant-coverage/$test-verilator.dat"
  status=$(cat "$out/$variant-$test.status" 2> /dev/null || echo none)
  result=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" 2> /dev/null | tail -1)
  if [ -z "$result" ]; then
    echo "FAIL $variant $test: no result line in $log"
    failures=$((failures + 1))
  elif [ "$status" = 0 ]; then
    echo "PASS $variant $test: $result"
  elif "$root/tb/known_failures.py" "$root/tb/known_failures.txt" "$log" "$variant" "$test" \
         > "$out/$variant-$test-known.txt" 2>&1; then
    echo "KNOWN $variant $test: $result"
    sed 's/^/    /' "$out/$variant-$test-known.txt"
  else
    echo "FAIL $variant $test (exit $status): $result"
    failures=$((failures + 1))
  fi
  if [ -s "$data" ]; then
    echo "$data" >> "$out/data.txt"
  else
    echo "FAIL $variant $test: no coverage data $data"
    failures=$((failures + 1))
  fi
done < "$out/runs.txt"
echo "$(wc -l < "$out/runs.txt") runs, $failures failed"
[ "$failures" -eq 0 ]
