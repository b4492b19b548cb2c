#!/bin/sh
# Placed test of the left edge clock through ECLKBRIDGECS into banks 7 and 6
set -e
cd "$(dirname "$0")/../.."

out=build/link/bridge
mkdir -p $out

yosys -q -l $out/synth.log flow/ooc/link_bridge.ys

nextpnr-ecp5 --85k --package CABGA756 --speed 8 --seed 1 --threads 1 \
  --lpf flow/ooc/link_bridge.lpf \
  --json $out/netlist.json --textcfg $out/bridge.config \
  --log $out/pnr.log

grep -E "Promoted|ECLKBRIDGECS:|ECLKSYNCB:|Max frequency for clock" $out/pnr.log
