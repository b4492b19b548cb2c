#!/usr/bin/env bash
# Build and run one full-length rate run of the top-level design in Verilator
set -euo pipefail

usage() {
  echo "usage: tb/rates/run.sh --variant barrel|forward|barrel35 --run sustained|limit|short" >&2
  echo "                       [--threads N] [--plusarg NAME=VALUE]... [--log FILE]" >&2
  exit 2
}

root=$(cd "$(dirname "$0")/../.." && pwd)
variant=""
run=""
threads=1
log=""
extra_args=()

while [ $# -gt 0 ]; do
  case "$1" in
    --variant) variant=$2; shift 2 ;;
    --run) run=$2; shift 2 ;;
    --threads) threads=$2; shift 2 ;;
    --plusarg) extra_args+=("+$2"); shift 2 ;;
    --log) log=$2; shift 2 ;;
    *) usage ;;
  esac
done
[ -n "$variant" ] && [ -n "$run" ] || usage
[ "$threads" -ge 1 ] && [ "$threads" -le 2 ] || { echo "FAIL at most 2 threads" >&2; exit 2; }

case "$variant" in
  barrel)   k=8;  s=32; two=0 ;;
  forward)  k=16; s=16; two=1 ;;
  barrel35) k=8;  s=35; two=0 ;;
  *) usage ;;
esac

# Run plans: offered rate in Hz and length in crossings for each step
case "$run" in
  sustained)
    plan=(+steps=50000:440000 +gap_min=6 +min_events=2000 +budget_mbps=700 +timeout_us=60000) ;;
  limit)
    plan=(+steps=70000:35000,85000:35000,95000:35000,100000:35000,105000:35000,120000:35000,150000:35000
          +gap_min=6 +rate_cap_w=1 +min_events=2000 +timeout_us=40000) ;;
  short)
    plan=(+steps=50000:20000 +gap_min=6 +min_events=90 +timeout_us=15000) ;;
  *) usage ;;
esac

build="${L1T_BUILD:-$root/build}/rates/$variant"
mkdir -p "$build"
[ -n "$log" ] || log="$build/$run.log"

sources=()
while read -r line; do
  line=${line%%#*}
  line=$(echo "$line" | xargs)
  [ -z "$line" ] && continue
  sources+=("$root/$line")
done < "$root/flow/rtl_files.txt"
for primitive in "$root"/sim/primitives/*.v; do sources+=("$primitive"); done
bench=("$root/tb/l1t_tb_pkg.sv" "$root/tb/l1t_tb_link_side.sv" "$root/tb/l1t_tb_spi_master.sv"
       "$root/tb/l1t_tb_rgmii_rx.sv" "$root/tb/rates/l1t_tb_rates.sv")

# One build per variant and thread count, shared by its runs. It is redone
# when a source is newer or the command has changed.
mdir="$build/verilator-t$threads"
binary="$mdir/l1t_tb_rates"
command=(verilator --binary --timing -O3 --threads "$threads" -j 1 --top-module l1t_tb_rates --timescale 1ps/1ps
         -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD
         -GK=$k -GS=$s -GTWO_ELECTRON=$two
         -CFLAGS -O3 -MAKEFLAGS OPT_FAST=-O3 -MAKEFLAGS OPT_SLOW=-O1
         --Mdir "$mdir" -o l1t_tb_rates "${bench[@]}" "${sources[@]}")
newest=$(ls -t "${bench[@]}" "${sources[@]}" | sed -n 1p)
(
  flock 9
  if [ ! -x "$binary" ] || [ "$newest" -nt "$binary" ] || [ "${command[*]}" != "$(cat "$mdir/command.txt" 2>/dev/null)" ]; then
    echo "building $variant with Verilator, $threads thread(s)"
    start=$(date +%s)
    "${command[@]}" > "$build/build-t$threads.log" 2>&1 \
      || { tail -40 "$build/build-t$threads.log"; echo "FAIL Verilator build, see $build/build-t$threads.log"; exit 1; }
    echo "${command[*]}" > "$mdir/command.txt"
    echo "built in $(( $(date +%s) - start )) s"
  fi
) 9> "$build/.lock"

start=$(date +%s)
set +e
# A plusarg is read from its first match, so options given here go ahead of the plan
(cd "$build" && "$binary" "${extra_args[@]}" +run="$run" "${plan[@]}") > "$log" 2>&1
status=$?
set -e
seconds=$(( $(date +%s) - start ))
echo "rates wall_seconds $seconds" >> "$log"
echo "rates exit_status $status" >> "$log"

grep -E '^(FAIL|rates (accepted|datagrams|missing|accepted_hz|busy_pin|mbps) )' "$log" | head -40 || true
last=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -1 || true)
echo "$variant $run: ${last:-no result line}, $seconds s, log $log"
[ -n "$last" ] || exit 1
[ "$status" -eq 0 ] || exit 1
passed=${last%% passed*}
failed=${last#*, }
failed=${failed%% failed}
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
