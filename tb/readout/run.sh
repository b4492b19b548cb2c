#!/bin/sh
# Readout unit testbench, run in Icarus Verilog and in Verilator
set -u
cd "$(dirname "$0")/../.."
build=${L1T_BUILD:-build}/readout/tb
mkdir -p "$build"

sources="rtl/common/l1t_copy_reg.sv rtl/common/l1t_sync.sv rtl/common/l1t_reset_sync.sv rtl/common/l1t_pulse_sync.sv
  rtl/common/l1t_bus_sync.sv rtl/shell/readout/l1t_dual_clock_ram.sv
  rtl/shell/readout/l1t_latency_buffer.sv rtl/shell/readout/l1t_event_builder.sv
  rtl/shell/readout/l1t_derandomizer.sv rtl/shell/readout/l1t_mac_tx.sv
  rtl/shell/readout/l1t_spy.sv rtl/shell/readout/l1t_readout.sv
  sim/primitives/ODDRX1F.v sim/primitives/TRELLIS_FF.v tb/readout/tb_readout.sv"

rm -f "$build/icarus.log" "$build/verilator.log"

# Icarus
if iverilog -g2012 -Wall -Wno-timescale -o "$build/tb_readout.vvp" -s tb_readout $sources \
    > "$build/icarus_build.log" 2>&1; then
  vvp -n "$build/tb_readout.vvp" > "$build/icarus.log" 2>&1
else
  cat "$build/icarus_build.log"
fi

# Verilator
if verilator --binary --timing --timescale 1ps/1ps -j "${L1T_JOBS:-0}" --top-module tb_readout \
    -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC -Wno-INITIALDLY \
    -Mdir "$build/verilator" -o tb_readout $sources > "$build/verilator_build.log" 2>&1; then
  "$build/verilator/tb_readout" > "$build/verilator.log" 2>&1
else
  cat "$build/verilator_build.log"
fi

# A simulator that did not print its summary counts as one failure.
passed=0
failed=0
for simulator in icarus verilator; do
  grep '^FAIL' "$build/$simulator.log" 2>/dev/null | sed "s/^/$simulator: /"
  summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$build/$simulator.log" 2>/dev/null | tail -n 1)
  if [ -z "$summary" ]; then
    echo "$simulator: no summary"
    failed=$((failed + 1))
  else
    echo "$simulator: $summary"
    passed=$((passed + ${summary%% passed*}))
    rest=${summary#*, }
    failed=$((failed + ${rest%% failed}))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
