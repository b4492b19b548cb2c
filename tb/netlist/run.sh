#!/usr/bin/env bash
# Top-level test of one variant on its synthesized netlist
set -euo pipefail

usage() {
  echo "usage: tb/netlist/run.sh --variant barrel|forward|barrel35 --json FILE [--test NAME] [--plant NAME]" >&2
  echo "                         [--time-limit SECONDS]" >&2
  exit 2
}

root=$(cd "$(dirname "$0")/../.." && pwd)
variant=""
json=""
test=basic
plant=()
time_limit=3600

while [ $# -gt 0 ]; do
  case "$1" in
    --variant) variant=$2; shift 2 ;;
    --json) json=$2; shift 2 ;;
    --test) test=$2; shift 2 ;;
    --plant) plant=(--plant "$2"); shift 2 ;;
    --time-limit) time_limit=$2; shift 2 ;;
    *) usage ;;
  esac
done
[ -n "$variant" ] && [ -n "$json" ] || usage
[ -f "$json" ] || { echo "FAIL netlist $json not found"; exit 1; }
command -v yosys > /dev/null || { echo "FAIL yosys not found"; exit 1; }

out="${L1T_BUILD:-$root/build}/netlist/$variant"
mkdir -p "$out"
cells=$(yosys-config --datdir)/ecp5

# Verilog netlist. The two tristate pins are still yosys-internal cells after
# synthesis, so we map them to plain assignments. Each generated file is
# replaced only when it changes, to keep an unchanged build.
netlist="$out/top_$variant.v"
yosys -q -l "$out/convert.log" -p "read_json $json; techmap -map +/simcells.v t:\$_TBUF_; \
  rename l1t_top l1t_top_netlist; write_verilog -noattr $netlist.tmp"
if cmp -s "$netlist.tmp" "$netlist"; then rm "$netlist.tmp"; else mv "$netlist.tmp" "$netlist"; fi

# Fabric cells from the yosys library, without its DP16KD blackbox and the
# FD* and I/O wrappers, which the netlist does not use
{
  echo '`define NO_INCLUDES'
  cat "$cells/common_sim.vh" "$cells/ccu2c_sim.vh"
  echo '`undef NO_INCLUDES'
} > "$out/yosys_cells.v.tmp"
if cmp -s "$out/yosys_cells.v.tmp" "$out/yosys_cells.v"; then rm "$out/yosys_cells.v.tmp"; else mv "$out/yosys_cells.v.tmp" "$out/yosys_cells.v"; fi

# One model for every cell type in the netlist
if ! python3 - "$json" "$root" "$out" > "$out/models.txt" <<'EOF'
import collections, json, sys
netlist, root, out = sys.argv[1:]
cells = collections.Counter(cell["type"] for cell in json.load(open(netlist))["modules"]["l1t_top"]["cells"].values())
yosys = {"LUT4", "PFUMX", "L6MUX21", "TRELLIS_FF", "CCU2C", "TRELLIS_DPR16X4"}
project = {"EHXPLLL", "IDDRX2F", "ODDRX1F", "DELAYF", "ECLKSYNCB", "CLKDIVF", "ECLKBRIDGECS", "DCCA"}
missing = 0
for kind, count in sorted(cells.items()):
    if kind in yosys:
        model = out + "/yosys_cells.v"
    elif kind in project:
        model = root + "/sim/primitives/" + kind + ".v"
    elif kind == "DP16KD":
        model = root + "/tb/netlist/DP16KD.v"
    elif kind == "$_TBUF_":
        model = "assignment"
    else:
        model = "none"
        missing += 1
    print(f"cell {kind} {count} model {model}")
sys.exit(1 if missing else 0)
EOF
then
  cat "$out/models.txt"
  echo "FAIL cell types without a model"
  exit 1
fi
cat "$out/models.txt"

{
  echo "$netlist"
  echo "$root/tb/netlist/l1t_top.sv"
  awk '$5 != "assignment" {print $5}' "$out/models.txt" | sort -u
} > "$out/sources.txt"

# A run that cannot build, crashes or runs past the limit fails. The netlist
# model is some 200 MB of C++, so it is compiled in many smaller groups at -O1.
export L1T_VERILATOR_OPTIONS="--output-groups 16 -CFLAGS -O1"
set +e
timeout "$time_limit" "$root/tb/run.sh" --variant "$variant" --test "$test" --sim verilator --netlist "$out/sources.txt" "${plant[@]}"
status=$?
set -e
[ "$status" -eq 124 ] && echo "FAIL $variant $test on the netlist ran past $time_limit s"
exit "$status"
