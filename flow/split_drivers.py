#!/usr/bin/env python3
"""Give every flip-flop of the shell netlist its own LUT on its D input."""

import argparse
import json
import os
import sys

# nextpnr-ecp5 pairs a flip-flop with the LUT on its D input, and when one
# LUT or constant feeds several flip-flops it takes whichever it meets first.
# That order depends on the whole design, so the two variants paired
# different shell flip-flops and the locked placement became unroutable. We
# copy such a LUT once per further flip-flop and give each flip-flop with a
# constant D input a constant LUT of its own, which leaves no choice.
CONSTANT_INIT = {"0": "0000000000000000", "1": "1111111111111111"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="yosys JSON netlist of the shell, rewritten in place")
    parser.add_argument("--top", default="l1t_shell")
    parser.add_argument("--prefix", help="joined netlist: only flip-flops whose names start with this "
                        "get a LUT of their own, when their D input is a constant or a LUT outside the prefix")
    args = parser.parse_args()
    try:
        with open(args.netlist) as handle:
            design = json.load(handle)
        module = design["modules"][args.top]
        cells = module["cells"]
    except (OSError, ValueError, KeyError) as error:
        sys.stderr.write("split_drivers: error: %s: %s\n" % (args.netlist, error))
        return 1

    next_bit = 1 + max(bit for net in module["netnames"].values() for bit in net["bits"] if isinstance(bit, int))
    luts = {}
    for name, cell in cells.items():
        if cell["type"] == "LUT4":
            luts[cell["connections"]["Z"][0]] = name

    loads = {}
    for name, cell in sorted(cells.items()):
        if cell["type"] == "TRELLIS_FF":
            bit = cell["connections"]["DI"][0]
            if args.prefix is not None:
                # In the joined netlist a shell flip-flop can be fed by a core
                # output that is a constant in one variant only, or by a core
                # LUT that the packer may pair with a core flip-flop instead.
                if not name.startswith(args.prefix):
                    continue
                if bit in luts and luts[bit].startswith(args.prefix):
                    continue
            if bit in luts or bit in CONSTANT_INIT:
                loads.setdefault(bit, []).append(name)

    added = {}
    copies = 0
    for bit, flops in sorted(loads.items(), key=lambda item: str(item[0])):
        # the first flip-flop keeps a LUT driver, a constant one gets its own,
        # and in the joined netlist every shell flip-flop gets its own
        keep = 1 if bit in luts and args.prefix is None else 0
        for flop in flops[keep:]:
            if bit in luts:
                source = cells[luts[bit]]
                lut = json.loads(json.dumps(source))
                if args.prefix is None:
                    name = "%s_split%d" % (luts[bit], flops.index(flop))
                else:
                    name = "%s_driver" % flop
            else:
                lut = {"hide_name": 0, "type": "LUT4", "parameters": {"INIT": CONSTANT_INIT[bit]},
                       "attributes": {}, "port_directions": {"A": "input", "B": "input", "C": "input",
                                                             "D": "input", "Z": "output"},
                       "connections": {"A": ["0"], "B": ["0"], "C": ["0"], "D": ["0"]}}
                name = "%s_constant" % flop
            lut["connections"]["Z"] = [next_bit]
            cells[flop]["connections"]["DI"] = [next_bit]
            module["netnames"][name + "_Z"] = {"hide_name": 0, "bits": [next_bit], "attributes": {}}
            added[name] = lut
            next_bit += 1
            copies += 1
    cells.update(added)

    with open(args.netlist + ".tmp", "w") as handle:
        json.dump(design, handle)
    os.replace(args.netlist + ".tmp", args.netlist)
    print("split_drivers: %d LUTs added in %s" % (copies, args.netlist))
    return 0


if __name__ == "__main__":
    sys.exit(main())
