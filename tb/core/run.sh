#!/usr/bin/env bash
# Core-level testbench of l1t_core (Verilator)
set -uo pipefail

usage() {
  echo "usage: tb/core/run.sh [--variant barrel|forward|barrel35|all] [--crossings N] [--seed X]" >&2
  echo "                      [--pps-period P] [--plant]" >&2
  exit 2
}

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
variants=all
crossings=1000
seed=7
pps_period=250
plant=0

while [ $# -gt 0 ]; do
  case "$1" in
    --variant) [ $# -ge 2 ] || usage; variants=$2; shift 2 ;;
    --crossings) [ $# -ge 2 ] || usage; crossings=$2; shift 2 ;;
    --seed) [ $# -ge 2 ] || usage; seed=$2; shift 2 ;;
    --pps-period) [ $# -ge 2 ] || usage; pps_period=$2; shift 2 ;;
    --plant) plant=1; shift ;;
    *) usage ;;
  esac
done
[ "$variants" = all ] && variants="barrel forward barrel35"
for number in "$crossings" "$seed" "$pps_period"; do
  [[ "$number" =~ ^[0-9]+$ ]] || usage
done

total_passed=0
total_failed=0
fail() {
  echo "FAIL $*"
  total_failed=$((total_failed + 1))
}

# reference model
model="${L1T_BUILD:-$root/build}/model/l1t_model"
if ! make -s -C "$root/model" BUILD="${L1T_BUILD:-$root/build}/model" > /dev/null; then
  fail "model build"
  echo "$total_passed passed, $total_failed failed"
  exit 1
fi

# design sources
sources=()
while read -r line; do
  line=${line%%#*}
  line=$(echo "$line" | xargs)
  case "$line" in rtl/common/*|rtl/core/*) sources+=("$root/$line") ;; esac
done < "$root/flow/rtl_files.txt"
for primitive in "$root"/sim/primitives/*.v; do sources+=("$primitive"); done
for file in "${sources[@]}"; do
  [ -f "$file" ] || { fail "source $file not found"; }
done
[ "$total_failed" -eq 0 ] || { echo "$total_passed passed, $total_failed failed"; exit 1; }

run_variant() {
  local variant=$1 k s two
  case "$variant" in
    barrel)   k=8;  s=32; two=0 ;;
    forward)  k=16; s=16; two=1 ;;
    barrel35) k=8;  s=35; two=0 ;;
    *) usage ;;
  esac
  local build="${L1T_BUILD:-$root/build}/tb_core/$variant"
  local vectors="$build/vectors"
  mkdir -p "$vectors"
  echo "== $variant (K=$k S=$s TWO_ELECTRON=$two), $crossings crossings, seed $seed, PPS period $pps_period"

  # vectors and case list
  if ! "$model" generate --variant "$variant" --crossings "$crossings" --seed "$seed" \
       --pps-period "$pps_period" --out "$vectors" > "$build/model.log" 2>&1; then
    fail "$variant model generate, see $build/model.log"
    return
  fi
  ls "$root"/tests/cases/model/*.case > "$build/cases.txt" 2> /dev/null

  # A planted error: one expected energy and one case expectation off by one.
  if [ "$plant" -eq 1 ]; then
    awk '!done && NF > 3 { $5 = $5 + 1; done = 1 } { print }' "$vectors/expect_core.txt" \
      > "$vectors/expect_core.planted" && mv "$vectors/expect_core.planted" "$vectors/expect_core.txt"
    local planted_case="$build/planted.case"
    awk '!done && $1 == "expect" && $2 == "ecount" { $3 = ($3 + 1) % 2; done = 1 } { print }' \
      "$(grep -l "^variant $k $s $two" "$root"/tests/cases/model/*.case | head -1)" > "$planted_case"
    echo "$planted_case" >> "$build/cases.txt"
    echo "planted: first candidate energy of the first crossing with a candidate, +1, and the ecount of $planted_case"
  fi

  # build
  local binary="$build/obj/tb_core"
  local newest
  newest=$(ls -t "$here/tb_core.sv" "${sources[@]}" "$root/flow/rtl_files.txt" | sed -n 1p)
  if [ ! -x "$binary" ] || [ "$newest" -nt "$binary" ]; then
    local start=$SECONDS
    if ! verilator --binary --timing -j "${L1T_JOBS:-0}" --top-module tb_core --timescale 1ps/1ps \
         -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
         -GK=$k -GS=$s -GTWO_ELECTRON=$two \
         -CFLAGS -O2 -MAKEFLAGS OPT_FAST=-O2 -MAKEFLAGS OPT_SLOW=-O1 \
         --Mdir "$build/obj" -o tb_core \
         "$here/tb_core.sv" "${sources[@]}" > "$build/build.log" 2>&1; then
      tail -20 "$build/build.log"
      fail "$variant Verilator build, see $build/build.log"
      return
    fi
    echo "built in $((SECONDS - start)) s"
  fi

  # run
  local log="$build/sim.log" start=$SECONDS status
  (cd "$build" && timeout 900 "$binary" +variant="$variant" +vectors="$vectors" \
     +crossings="$crossings" +pps_period="$pps_period" +cases="$build/cases.txt") > "$log" 2>&1
  status=$?
  grep -E '^(FAIL|  |check |config:|vectors:|cases:)' "$log" | head -120
  local last
  last=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -1)
  echo "$variant: ${last:-no result line}, $((SECONDS - start)) s, log $log"
  if [ -z "$last" ] || [ "$status" -ne 0 ]; then
    fail "$variant simulation did not finish (status $status)"
    return
  fi
  local passed=${last%% passed*} failed=${last#*, }
  failed=${failed%% failed}
  total_passed=$((total_passed + passed))
  total_failed=$((total_failed + failed))
  [ "$passed" -gt 0 ] || fail "$variant compared nothing"
}

for variant in $variants; do
  run_variant "$variant"
done

echo "$total_passed passed, $total_failed failed"
[ "$total_failed" -eq 0 ] && [ "$total_passed" -gt 0 ]
