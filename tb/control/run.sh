#!/usr/bin/env bash
# Unit testbenches of the control and processing blocks (Icarus Verilog)
set -u

here="$(cd "$(dirname "$0")" && pwd)"
root="$(cd "$here/../.." && pwd)"
rtl="${RTL_DIR:-$root/rtl}"
build="${BUILD_DIR:-${L1T_BUILD:-$root/build}/control/tb}"
mkdir -p "$build"

common="$rtl/common/l1t_sync.sv $rtl/common/l1t_pulse_sync.sv $rtl/common/l1t_bus_sync.sv $rtl/common/l1t_copy_reg.sv $root/sim/primitives/TRELLIS_FF.v
        $root/sim/primitives/LUT4.v"
control="$rtl/shell/control"
ctrl_files="$control/l1t_spi_slave.sv $control/l1t_loss_monitor.sv $control/l1t_mdio.sv
            $control/l1t_run_control.sv $control/l1t_host_regs.sv $control/l1t_control.sv"
proc_files="$control/l1t_proc_timing.sv $control/l1t_rate_cap.sv $control/l1t_scalers.sv
             $control/l1t_trigger.sv $control/l1t_processing.sv"

passed=0
failed=0

# name, top, plusargs, sources
run() {
  local name="$1" top="$2" args="$3"
  shift 3
  local log="$build/$name.log"
  if ! command -v iverilog > /dev/null || ! command -v vvp > /dev/null; then
    echo "FAIL $name: iverilog or vvp not found"
    failed=$((failed + 1))
    return
  fi
  if ! iverilog -g2012 -o "$build/$name.vvp" -s "$top" "$@" > "$log" 2>&1; then
    echo "FAIL $name: does not compile (see $log)"
    failed=$((failed + 1))
    return
  fi
  timeout 900 vvp -n "$build/$name.vvp" $args >> "$log" 2>&1
  local status=$?
  local pass_count fail_count
  pass_count=$(grep -c '^PASS:' "$log")
  fail_count=$(grep -c '^FAIL:' "$log")
  grep '^FAIL:' "$log" | sed "s/^/  $name: /"
  if [ "$status" -ne 0 ] || ! grep -q '^DONE ' "$log"; then
    echo "FAIL $name: simulation did not finish (status $status, see $log)"
    fail_count=$((fail_count + 1))
  fi
  echo "$name: $pass_count passed, $fail_count failed"
  passed=$((passed + pass_count))
  failed=$((failed + fail_count))
}

run spi_host     tb_spi_host     ""          $common $ctrl_files "$here/tb_spi_host.sv"
run run_control  tb_run_control  ""          $common "$control/l1t_run_control.sv" "$here/tb_run_control.sv"
run pps_fast     tb_pps_fill     "+ppm=100"  $common "$control/l1t_run_control.sv" "$here/tb_pps_fill.sv"
run pps_slow     tb_pps_fill     "+ppm=-100" $common "$control/l1t_run_control.sv" "$here/tb_pps_fill.sv"
run rate_cap     tb_rate_cap     ""          $common "$control/l1t_rate_cap.sv" "$here/tb_rate_cap.sv"
run proc_timing  tb_proc_timing  ""          $common "$control/l1t_proc_timing.sv" "$here/tb_proc_timing.sv"
run decision     tb_decision     ""          $common $proc_files "$here/tb_decision.sv"
run scaler_datagram tb_scaler_datagram "" $common $proc_files "$here/tb_scaler_datagram.sv"
run joined       tb_control_processing "" $common "$rtl/common/l1t_reset_sync.sv" $ctrl_files $proc_files "$here/tb_control_processing.sv"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
