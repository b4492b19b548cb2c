#!/bin/sh
# Out-of-context synthesis and place-and-route of the readout block at 160 MHz
# Usage: [BUILD=folder] flow/ooc/readout_run.sh [SEED...]   (default seed 1)
set -u
cd "$(dirname "$0")/../.."
out=${BUILD:-build}/readout
mkdir -p "$out"

yosys -q -l "$out/synth.log" -p "script flow/ooc/readout_synth.ys; write_json $out/readout.json" || exit 1

# every block RAM must be an explicit DP16KD with its output register
rams=$(grep -c '"type": "DP16KD"' "$out/readout.json")
outreg=$(grep -c '"REGMODE_B": "OUTREG"' "$out/readout.json")
echo "DP16KD: $rams, with OUTREG: $outreg"
if [ "$rams" -eq 0 ] || [ "$rams" -ne "$outreg" ]; then
  echo "readout_run.sh: block RAM without its output register" >&2
  exit 1
fi

status=0
pids=""
for seed in ${@:-1}; do
  nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context \
    --threads 1 \
    --json "$out/readout.json" --freq 160 --seed "$seed" \
    --report "$out/report_seed$seed.json" \
    --log "$out/pnr_seed$seed.log" > /dev/null 2>&1 &
  pids="$pids $!"
done
for pid in $pids; do
  wait "$pid" || status=1
done

# Every clock of the block must be reported and pass on every seed.
for seed in ${@:-1}; do
  echo "seed $seed:"
  grep -E "Max frequency for clock" "$out/pnr_seed$seed.log" | tail -n 3
  for clock in proc_clk eth_clk ctrl_clk; do
    if ! grep -E "Max frequency for clock +'$clock'" "$out/pnr_seed$seed.log" | tail -n 1 | grep -q PASS; then
      echo "readout_run.sh: $clock not met or not reported on seed $seed" >&2
      status=1
    fi
  done
done
exit $status
