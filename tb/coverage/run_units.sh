#!/usr/bin/env bash
# Unit testbenches rebuilt in Verilator with line coverage, one report per unit
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${L1T_BUILD:-$root/build}
jobs=${L1T_JOBS:-2}
out="$build/coverage/units"
rtl="$root/rtl"
models="$root/sim/primitives"
mkdir -p "$out"

failures=0

# name, unit, top, plusargs, parameters, then the sources. The files are the
# ones that the unit's own run.sh compiles.
bench() {
  local name=$1 unit=$2 top=$3 plusargs=$4 parameters=$5
  shift 5
  local folder="$out/$unit/$name"
  rm -rf "$folder"
  mkdir -p "$folder"
  if ! verilator --binary --timing --timescale 1ps/1ps -j "$jobs" --top-module "$top" \
       -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -I"$root/tb/$unit" $parameters \
       --coverage-line "$root/tb/coverage/coverage_off.vlt" \
       -CFLAGS -O2 -MAKEFLAGS OPT_FAST=-O2 -MAKEFLAGS OPT_SLOW=-O1 \
       --Mdir "$folder/obj" -o "$top" "$@" > "$folder/build.log" 2>&1; then
    echo "FAIL $unit $name: Verilator build, see $folder/build.log"
    failures=$((failures + 1))
    return
  fi
  (cd "$folder" && timeout 3600 "$folder/obj/$top" $plusargs "+verilator+coverage+file+$folder/coverage.dat") \
    > "$folder/sim.log" 2>&1
  local status=$?

  # "N passed, M failed" closes most benches, the control ones count PASS: and FAIL: lines
  local result passed failed ok=0
  result=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$folder/sim.log" | tail -1)
  if [ -z "$result" ] && grep -q '^DONE ' "$folder/sim.log"; then
    result="$(grep -c '^PASS:' "$folder/sim.log") passed, $(grep -c '^FAIL:' "$folder/sim.log") failed"
  fi
  if [ -z "$result" ]; then
    echo "FAIL $unit $name: no result line (exit $status), see $folder/sim.log"
    failures=$((failures + 1))
  else
    passed=${result%% passed*}
    failed=${result#*, }
    failed=${failed%% failed}
    if [ "$status" -ne 0 ] || [ "$failed" -ne 0 ] || [ "$passed" -eq 0 ]; then
      echo "FAIL $unit $name: $result (exit $status), see $folder/sim.log"
      failures=$((failures + 1))
    else
      echo "PASS $unit $name: $result"
      ok=1
    fi
  fi

  # Only a passing run counts towards its unit
  if [ ! -s "$folder/coverage.dat" ]; then
    echo "FAIL $unit $name: no coverage data"
    failures=$((failures + 1))
  elif [ "$ok" -eq 1 ]; then
    echo "$folder/coverage.dat" >> "$out/$unit.txt"
  fi
}

rm -f "$out"/*.txt

# link
link_common="$rtl/common/l1t_sync.sv $rtl/common/l1t_bus_sync.sv $rtl/common/l1t_reset_sync.sv $rtl/common/l1t_copy_reg.sv"
link="$rtl/shell/link/l1t_dec8b10b.sv $rtl/shell/link/l1t_link_rx.sv $rtl/shell/link/l1t_tap_scan.sv
      $rtl/shell/link/l1t_link_side.sv $rtl/shell/link/l1t_slot_reader.sv"
link_models="$models/DELAYF.v $models/IDDRX2F.v $models/ECLKSYNCB.v $models/ECLKBRIDGECS.v $models/CLKDIVF.v
             $models/TRELLIS_FF.v $models/LUT4.v"
bench decoder link tb_dec8b10b "" "" "$root/tb/link/tb_dec8b10b.sv" "$rtl/shell/link/l1t_dec8b10b.sv"
bench link link tb_link "" "" "$root/tb/link/tb_link.sv" $link_common $link $link_models
bench link_reset link tb_link_reset "" "" "$root/tb/link/tb_link_reset.sv" $link_common $link \
  "$rtl/shell/control/l1t_proc_timing.sv" $link_models
bench link_scan link tb_link_scan "" "" "$root/tb/link/tb_link_scan.sv" $link_common $link $link_models

# control
control="$rtl/shell/control"
control_common="$rtl/common/l1t_sync.sv $rtl/common/l1t_pulse_sync.sv $rtl/common/l1t_bus_sync.sv
                $rtl/common/l1t_copy_reg.sv $models/TRELLIS_FF.v $models/LUT4.v"
ctrl_files="$control/l1t_spi_slave.sv $control/l1t_loss_monitor.sv $control/l1t_mdio.sv
            $control/l1t_run_control.sv $control/l1t_host_regs.sv $control/l1t_control.sv"
proc_files="$control/l1t_proc_timing.sv $control/l1t_rate_cap.sv $control/l1t_scalers.sv
            $control/l1t_trigger.sv $control/l1t_processing.sv"
here="$root/tb/control"
bench spi_host control tb_spi_host "" "" $control_common $ctrl_files "$here/tb_spi_host.sv"
bench run_control control tb_run_control "" "" $control_common "$control/l1t_run_control.sv" "$here/tb_run_control.sv"
bench pps_fast control tb_pps_fill "+ppm=100" "" $control_common "$control/l1t_run_control.sv" "$here/tb_pps_fill.sv"
bench pps_slow control tb_pps_fill "+ppm=-100" "" $control_common "$control/l1t_run_control.sv" "$here/tb_pps_fill.sv"
bench rate_cap control tb_rate_cap "" "" $control_common "$control/l1t_rate_cap.sv" "$here/tb_rate_cap.sv"
bench proc_timing control tb_proc_timing "" "" $control_common "$control/l1t_proc_timing.sv" "$here/tb_proc_timing.sv"
bench decision control tb_decision "" "" $control_common $proc_files "$here/tb_decision.sv"
bench joined control tb_control_processing "" "" $control_common "$rtl/common/l1t_reset_sync.sv" $ctrl_files \
  $proc_files "$here/tb_control_processing.sv"

# readout
readout="$rtl/shell/readout"
bench readout readout tb_readout "" "" "$rtl/common/l1t_copy_reg.sv" "$rtl/common/l1t_sync.sv" "$rtl/common/l1t_reset_sync.sv" \
  "$rtl/common/l1t_pulse_sync.sv" "$rtl/common/l1t_bus_sync.sv" "$readout/l1t_dual_clock_ram.sv" \
  "$readout/l1t_latency_buffer.sv" "$readout/l1t_event_builder.sv" "$readout/l1t_derandomizer.sv" \
  "$readout/l1t_mac_tx.sv" "$readout/l1t_spy.sv" "$readout/l1t_readout.sv" "$models/ODDRX1F.v" "$models/TRELLIS_FF.v" \
  "$root/tb/readout/tb_readout.sv"
bench spy_done readout tb_spy_done "" "" "$rtl/common/l1t_copy_reg.sv" "$rtl/common/l1t_sync.sv" \
  "$rtl/common/l1t_reset_sync.sv" "$rtl/common/l1t_pulse_sync.sv" "$rtl/common/l1t_bus_sync.sv" \
  "$readout/l1t_dual_clock_ram.sv" "$readout/l1t_latency_buffer.sv" "$readout/l1t_event_builder.sv" \
  "$readout/l1t_derandomizer.sv" "$readout/l1t_mac_tx.sv" "$readout/l1t_spy.sv" "$readout/l1t_readout.sv" \
  $ctrl_files "$models/ODDRX1F.v" "$models/TRELLIS_FF.v" "$models/LUT4.v" "$root/tb/readout/tb_spy_done.sv"

# core, with the vectors and case files of tb/core/run.sh
model="$build/model/l1t_model"
core_sources=()
while read -r line; do
  line=${line%%#*}
  line=$(echo "$line" | xargs)
  case "$line" in rtl/common/*|rtl/core/*) core_sources+=("$root/$line") ;; esac
done < "$root/flow/rtl_files.txt"
for primitive in "$models"/*.v; do core_sources+=("$primitive"); done
for variant in barrel forward barrel35; do
  case "$variant" in
    barrel)   parameters="-GK=8 -GS=32 -GTWO_ELECTRON=0" ;;
    forward)  parameters="-GK=16 -GS=16 -GTWO_ELECTRON=1" ;;
    barrel35) parameters="-GK=8 -GS=35 -GTWO_ELECTRON=0" ;;
  esac
  vectors="$out/core/vectors-$variant"
  mkdir -p "$vectors"
  if ! [ -x "$model" ] || ! "$model" generate --variant "$variant" --crossings 1000 --seed 7 --pps-period 250 \
       --out "$vectors" > "$vectors/model.log" 2>&1; then
    echo "FAIL core $variant: model $model missing or generate failed"
    failures=$((failures + 1))
    continue
  fi
  ls "$root"/tests/cases/model/*.case > "$vectors/cases.txt"
  bench "$variant" core tb_core "+variant=$variant +vectors=$vectors +crossings=1000 +pps_period=250 +cases=$vectors/cases.txt" \
    "$parameters" "$root/tb/core/tb_core.sv" "${core_sources[@]}"
done

# One report per unit, over the files that the unit compiles
for unit in link control readout core; do
  if [ ! -s "$out/$unit.txt" ]; then
    echo "FAIL $unit: no coverage data"
    failures=$((failures + 1))
    continue
  fi
  python3 "$root/tb/coverage/report.py" --rtl-files "$root/flow/rtl_files.txt" --root "$root" --partial \
    --data-list "$out/$unit.txt" --out "$out/$unit" --title "Unit testbenches of $unit" \
    || failures=$((failures + 1))
done
echo "unit coverage: $failures failures"
[ "$failures" -eq 0 ]
