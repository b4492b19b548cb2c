#!/bin/sh
# Out-of-context synthesis and place and route of one core unit
# usage: flow/ooc/core_ooc.sh UNIT [PLACER], UNIT one of barrel, forward, barrel35,
# lane_group, finder_sort_barrel, finder_sort_forward
set -e
cd "$(dirname "$0")/../.."

unit=$1
placer=${2:-static}
out=build/core/$unit
test -f flow/ooc/core_$unit.ys || { echo "core_ooc.sh: no script for unit '$unit'" >&2; exit 2; }
mkdir -p $out

yosys -q -l $out/synth.log flow/ooc/core_$unit.ys

# every table and map store must land in a DP16KD
if grep "mapping memory" $out/synth.log | grep -v 'via \$__DP16KD_'; then
  echo "core_ooc.sh: memory not mapped onto DP16KD" >&2
  exit 1
fi

status=0
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --freq 160 \
  --placer $placer --seed 1 --threads 1 \
  --pre-pack flow/ooc/core_clocks.py \
  --json $out/netlist.json --report $out/report.json \
  --log $out/pnr.log > /dev/null 2>&1 || status=$?

grep -E "Max frequency for clock|Info: +(TRELLIS_COMB|TRELLIS_FF|DP16KD|MULT18X18D):" $out/pnr.log || true
exit $status
