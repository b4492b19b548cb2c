#!/usr/bin/env bash
# Link block unit tests
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${LINK_RTL:-$root/rtl}
out=${L1T_BUILD:-$root/build}/link/tb
mkdir -p "$out"

passed=0
failed=0

step() {
  local name=$1
  shift
  if "$@" > "$out/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "pass $name"
  else
    failed=$((failed + 1))
    echo "FAIL $name (see $out/$name.log)"
  fi
}

# Adds the testbench's own "N passed, N failed" line. A run without that
# line, or with a non-zero exit, counts as one more failure.
simulation() {
  local name=$1
  shift
  local summary
  "$@" > "$out/$name.log" 2>&1
  local status=$?
  summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$out/$name.log" | tail -1)
  if [ $status -ne 0 ] || [ -z "$summary" ]; then
    failed=$((failed + 1))
    echo "FAIL $name did not finish (see $out/$name.log)"
    return
  fi
  grep '^FAIL' "$out/$name.log"
  passed=$((passed + $(echo "$summary" | cut -d' ' -f1)))
  failed=$((failed + $(echo "$summary" | cut -d' ' -f3)))
  echo "$name: $summary"
}

common="$rtl/common/l1t_sync.sv $rtl/common/l1t_bus_sync.sv $rtl/common/l1t_reset_sync.sv $rtl/common/l1t_copy_reg.sv"
link="$rtl/shell/link/l1t_dec8b10b.sv $rtl/shell/link/l1t_link_rx.sv $rtl/shell/link/l1t_tap_scan.sv
      $rtl/shell/link/l1t_link_side.sv $rtl/shell/link/l1t_slot_reader.sv"
models="$root/sim/primitives/DELAYF.v $root/sim/primitives/IDDRX2F.v $root/sim/primitives/ECLKSYNCB.v
        $root/sim/primitives/ECLKBRIDGECS.v $root/sim/primitives/CLKDIVF.v $root/sim/primitives/TRELLIS_FF.v
        $root/sim/primitives/LUT4.v"

# The models carry a timescale and the RTL does not.
step lint_link_side verilator --lint-only -Wall -Wno-TIMESCALEMOD --top-module l1t_link_side $common $link $models
step lint_slot_reader verilator --lint-only -Wall -Wno-TIMESCALEMOD --top-module l1t_slot_reader $common $link \
  $root/sim/primitives/TRELLIS_FF.v $root/sim/primitives/LUT4.v

cells=$(yosys-config --datdir)/ecp5/cells_bb.v
step elaborate yosys -q -p "read_slang -v $cells -v $root/flow/ecp5_fabric_bb.v --empty-blackboxes $(echo $common $link) --top l1t_link_side --top l1t_slot_reader; hierarchy -check"

cd "$root/tb/link"
step compile_decoder iverilog -g2012 -I . -o "$out/decoder.vvp" tb_dec8b10b.sv "$rtl/shell/link/l1t_dec8b10b.sv"
simulation decoder vvp -n "$out/decoder.vvp"

step compile_link iverilog -g2012 -I . -o "$out/link.vvp" tb_link.sv $common $link $models
simulation link timeout 1800 vvp -n "$out/link.vvp"

step compile_link_reset iverilog -g2012 -I . -o "$out/link_reset.vvp" tb_link_reset.sv $common $link \
  "$rtl/shell/control/l1t_proc_timing.sv" $models
simulation link_reset timeout 1800 vvp -n "$out/link_reset.vvp"

step compile_link_scan iverilog -g2012 -I . -o "$out/link_scan.vvp" tb_link_scan.sv $common $link $models
simulation link_scan timeout 900 vvp -n "$out/link_scan.vvp"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
