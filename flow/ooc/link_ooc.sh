#!/bin/sh
# Out-of-context synthesis and place and route of the left link side
# usage: flow/ooc/link_ooc.sh [SEED], output in build/link/ooc-SEED
set -e
cd "$(dirname "$0")/../.."

seed=${1:-1}
out=build/link/ooc-$seed
mkdir -p $out

yosys -q -l $out/synth.log \
  -p "script flow/ooc/link_side.ys; tee -o $out/stat.txt stat; write_json $out/netlist.json"

status=0
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context \
  --seed $seed --threads 1 \
  --pre-pack flow/ooc/link_clocks.py \
  --json $out/netlist.json --report $out/report.json \
  --log $out/pnr.log || status=$?

grep -E "TRELLIS_DPR16X4|LUT4|TRELLIS_FF|CCU2C" $out/stat.txt | sort -u
grep -E "Max frequency for clock|Info: +(TRELLIS_COMB|TRELLIS_FF|TRELLIS_RAMW):" $out/pnr.log || true
exit $status
