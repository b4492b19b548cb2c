#!/bin/sh
# Readout unit testbenches, run in Icarus Verilog and in Verilator
set -u
cd "$(dirname "$0")/../.."
build=${L1T_BUILD:-build}/readout/tb
mkdir -p "$build"

common="rtl/common/l1t_copy_reg.sv rtl/common/l1t_sync.sv rtl/common/l1t_reset_sync.sv rtl/common/l1t_pulse_sync.sv
  rtl/common/l1t_bus_sync.sv"
readout="rtl/shell/readout/l1t_dual_clock_ram.sv
  rtl/shell/readout/l1t_latency_buffer.sv rtl/shell/readout/l1t_event_builder.sv
  rtl/shell/readout/l1t_derandomizer.sv rtl/shell/readout/l1t_mac_tx.sv
  rtl/shell/readout/l1t_spy.sv rtl/shell/readout/l1t_readout.sv
  sim/primitives/ODDRX1F.v sim/primitives/TRELLIS_FF.v"
control="rtl/shell/control/l1t_spi_slave.sv rtl/shell/control/l1t_loss_monitor.sv rtl/shell/control/l1t_mdio.sv
  rtl/shell/control/l1t_run_control.sv rtl/shell/control/l1t_host_regs.sv rtl/shell/control/l1t_control.sv
  sim/primitives/LUT4.v"

# name, top, Icarus plusargs, sources
simulate() {
  name=$1
  top=$2
  icarus_args=$3
  shift 3
  rm -f "$build/$name-icarus.log" "$build/$name-verilator.log"

  if iverilog -g2012 -Wall -Wno-timescale -o "$build/$name.vvp" -s "$top" "$@" \
      > "$build/$name-icarus_build.log" 2>&1; then
    vvp -n "$build/$name.vvp" $icarus_args > "$build/$name-icarus.log" 2>&1
  else
    cat "$build/$name-icarus_build.log"
  fi

  if verilator --binary --timing --timescale 1ps/1ps -j "${L1T_JOBS:-0}" --top-module "$top" \
      -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC -Wno-INITIALDLY \
      -Mdir "$build/$name-verilator" -o "$top" "$@" > "$build/$name-verilator_build.log" 2>&1; then
    "$build/$name-verilator/$top" > "$build/$name-verilator.log" 2>&1
  else
    cat "$build/$name-verilator_build.log"
  fi
}

simulate readout tb_readout "" $common $readout tb/readout/tb_readout.sv

# Icarus takes about a minute for four of the sixteen trials
simulate spy_done tb_spy_done "+trials=4" $common $readout $control tb/readout/tb_spy_done.sv

# A simulator that did not print its summary counts as one failure.
passed=0
failed=0
for run in readout-icarus readout-verilator spy_done-icarus spy_done-verilator; do
  grep '^FAIL' "$build/$run.log" 2>/dev/null | sed "s/^/$run: /"
  summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$build/$run.log" 2>/dev/null | tail -n 1)
  if [ -z "$summary" ]; then
    echo "$run: no summary"
    failed=$((failed + 1))
  else
    echo "$run: $summary"
    passed=$((passed + ${summary%% passed*}))
    rest=${summary#*, }
    failed=$((failed + ${rest%% failed}))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
