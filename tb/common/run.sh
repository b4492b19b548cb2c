#!/usr/bin/env bash
# Common block unit tests, in Icarus Verilog and in Verilator
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
out=${L1T_BUILD:-$root/build}/common/tb
mkdir -p "$out"

passed=0
failed=0

# Adds the testbench's "N passed, N failed" line. A build that fails, or a
# run without that line or with a non-zero exit, counts as one failure.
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

build() {
  local name=$1
  shift
  if ! "$@" > "$out/$name-build.log" 2>&1; then
    failed=$((failed + 1))
    echo "FAIL $name does not build (see $out/$name-build.log)"
    return 1
  fi
}

bus_sync="$rtl/common/l1t_sync.sv $rtl/common/l1t_bus_sync.sv $root/tb/common/tb_bus_sync.sv"

build bus_sync_icarus iverilog -g2012 -o "$out/bus_sync.vvp" -s tb_bus_sync $bus_sync \
  && simulation bus_sync_icarus timeout 900 vvp -n "$out/bus_sync.vvp"

rm -rf "$out/bus_sync_verilator"
build bus_sync_verilator verilator --binary --timing --timescale 1ps/1ps -j "${L1T_JOBS:-0}" \
  -Wno-fatal -Wno-lint -Wno-style --top-module tb_bus_sync --Mdir "$out/bus_sync_verilator" -o tb_bus_sync \
  $bus_sync \
  && simulation bus_sync_verilator timeout 900 "$out/bus_sync_verilator/tb_bus_sync"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
