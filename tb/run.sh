#!/usr/bin/env bash
# Build and run one top-level testbench test
set -euo pipefail

usage() {
  echo "usage: tb/run.sh --variant barrel|forward|barrel35 --test NAME [--sim verilator|icarus]" >&2
  echo "                 [--netlist FILE] [--vectors DIR] [--rtl-list FILE] [--plant NAME] [--coverage]" >&2
  exit 2
}

root=$(cd "$(dirname "$0")/.." && pwd)
variant=""
test=""
sim=verilator
netlist=""
vectors=""
rtl_list="$root/flow/rtl_files.txt"
plant=""
coverage=""
timeout_us=40000
extra_args=()

while [ $# -gt 0 ]; do
  case "$1" in
    --variant) variant=$2; shift 2 ;;
    --test) test=$2; shift 2 ;;
    --sim) sim=$2; shift 2 ;;
    --netlist) netlist=$2; shift 2 ;;
    --vectors) vectors=$2; shift 2 ;;
    --rtl-list) rtl_list=$2; shift 2 ;;
    --plant) plant=$2; shift 2 ;;
    --timeout-us) timeout_us=$2; shift 2 ;;
    --plusarg) extra_args+=("+$2"); shift 2 ;;
    --coverage) coverage=1; shift ;;
    *) usage ;;
  esac
done
[ -n "$variant" ] && [ -n "$test" ] || usage

case "$variant" in
  barrel)   k=8;  s=32; two=0 ;;
  forward)  k=16; s=16; two=1 ;;
  barrel35) k=8;  s=35; two=0 ;;
  *) usage ;;
esac

build="${L1T_BUILD:-$root/build}/tb/$variant"
[ -n "$netlist" ] && build="$build-netlist"
[ -n "$coverage" ] && build="$build-coverage"
mkdir -p "$build"

# Design sources
sources=()
if [ -n "$netlist" ]; then
  # Netlist, wrapper and cell models, one a line (tb/netlist/run.sh writes it)
  [ -f "$netlist" ] || { echo "FAIL netlist source list $netlist not found"; exit 1; }
  while read -r line; do [ -z "$line" ] || sources+=("$line"); done < "$netlist"
else
  [ -f "$rtl_list" ] || { echo "FAIL RTL file list $rtl_list not found"; exit 1; }
  while read -r line; do
    line=${line%%#*}
    line=$(echo "$line" | xargs)
    [ -z "$line" ] && continue
    case "$line" in /*) sources+=("$line") ;; *) sources+=("$root/$line") ;; esac
  done < "$rtl_list"
fi
if [ -z "$netlist" ]; then
  for primitive in "$root"/sim/primitives/*.v; do sources+=("$primitive"); done
fi
for file in "${sources[@]}"; do
  [ -f "$file" ] || { echo "FAIL source $file not found"; exit 1; }
done

bench=("$root/tb/l1t_tb_pkg.sv" "$root/tb/l1t_tb_link_side.sv" "$root/tb/l1t_tb_spi_master.sv"
       "$root/tb/l1t_tb_rgmii_rx.sv" "$root/tb/l1t_tb.sv")
# Icarus runs only the four-state test, with a short reference hold
if [ "$sim" = icarus ]; then bench+=("$root/tb/fourstate/reference_hold.sv"); fi

# Vectors from the model, short frames
if [ -z "$vectors" ] && [ "$test" != spi ] && [ "$test" != fourstate ] && [ "$test" != build-only ]; then
  model="${L1T_BUILD:-$root/build}/model/l1t_model"
  [ -x "$model" ] || { echo "FAIL model $model not built"; exit 1; }
  vectors="$build/vectors"
  if [ ! -f "$vectors/expect_core.txt" ] || [ "$model" -nt "$vectors/expect_core.txt" ]; then
    mkdir -p "$vectors"
    "$model" generate --variant "$variant" --crossings 800 --seed 11 --pps-period 200 --out "$vectors" \
      > "$build/model.log" 2>&1 || { echo "FAIL model generate, see $build/model.log"; exit 1; }
  fi
fi
[ -z "$vectors" ] && vectors="$build"

# Build once per variant and simulator; parallel runs wait on the lock
newest=$(ls -t "${bench[@]}" "${sources[@]}" "$rtl_list" 2>/dev/null | sed -n 1p)
coverage_options=()
[ -n "$coverage" ] && coverage_options=(--coverage-line "$root/tb/coverage/coverage_off.vlt")
if [ "$sim" = verilator ]; then
  binary="$build/verilator/l1t_tb"
  (
    flock 9
    if [ ! -x "$binary" ] || [ "$newest" -nt "$binary" ]; then
      echo "building $variant with Verilator"
      verilator --binary --timing -j "${L1T_JOBS:-0}" --top-module l1t_tb --timescale 1ps/1ps \
        -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD \
        -GK=$k -GS=$s -GTWO_ELECTRON=$two "${coverage_options[@]}" ${L1T_VERILATOR_OPTIONS:-} \
        -CFLAGS -O2 -MAKEFLAGS OPT_FAST=-O2 -MAKEFLAGS OPT_SLOW=-O1 \
        --Mdir "$build/verilator" -o l1t_tb \
        "${bench[@]}" "${sources[@]}" > "$build/build.log" 2>&1 \
        || { tail -40 "$build/build.log"; echo "FAIL Verilator build, see $build/build.log"; exit 1; }
    fi
  ) 9> "$build/.lock"
  run=("$binary")
elif [ "$sim" = icarus ] && [ -z "$coverage" ]; then
  binary="$build/icarus.vvp"
  (
    flock 9
    if [ ! -f "$binary" ] || [ "$newest" -nt "$binary" ]; then
      echo "building $variant with Icarus"
      iverilog -g2012 -o "$binary" -s l1t_tb -s l1t_reference_hold -Pl1t_tb.K=$k -Pl1t_tb.S=$s -Pl1t_tb.TWO_ELECTRON=$two \
        "${bench[@]}" "${sources[@]}" > "$build/icarus_build.log" 2>&1 \
        || { tail -40 "$build/icarus_build.log"; echo "FAIL Icarus build, see $build/icarus_build.log"; exit 1; }
    fi
  ) 9> "$build/.lock"
  run=(vvp -n "$binary")
else
  usage
fi

[ "$test" = build-only ] && { echo "$variant ($sim) built"; exit 0; }

log="$build/$test${plant:+-$plant}${extra_args:+-${extra_args[0]#+}}-$sim.log"
args=(+test="$test" +vectors="$vectors" +timeout_us="$timeout_us")
[ -n "$plant" ] && args+=(+plant="$plant")
if [ -n "$coverage" ]; then
  rm -f "${log%.log}.dat"
  args+=("+verilator+coverage+file+${log%.log}.dat")
fi
args+=("${extra_args[@]}")
cd "$build"
set +e
"${run[@]}" "${args[@]}" > "$log" 2>&1
status=$?
set -e

grep -E '^(FAIL|check |vectors|config|phases|skew|events|decision words|info)' "$log" | head -80 || true
last=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -1 || true)
echo "$variant $test ($sim): ${last:-no result line}, log $log"
[ -n "$last" ] || exit 1
[ "$status" -eq 0 ] || exit 1
passed=${last%% passed*}
failed=${last#*, }
failed=${failed%% failed}
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
