#!/bin/sh
# Out-of-context synthesis and place-and-route of the readout block at 160 MHz
# Usage: flow/ooc/readout_run.sh [SEED...]   (default seed 1)
set -u
cd "$(dirname "$0")/../.."
mkdir -p build/readout

yosys -q -l build/readout/synth.log flow/ooc/readout_synth.ys || exit 1

status=0
pids=""
for seed in ${@:-1}; do
  nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context \
    --json build/readout/readout.json --freq 160 --seed "$seed" \
    --report "build/readout/report_seed$seed.json" \
    --log "build/readout/pnr_seed$seed.log" > /dev/null 2>&1 &
  pids="$pids $!"
done
for pid in $pids; do
  wait "$pid" || status=1
done

for seed in ${@:-1}; do
  echo "seed $seed:"
  grep -E "Max frequency for clock" "build/readout/pnr_seed$seed.log" | tail -n 3
done
exit $status
