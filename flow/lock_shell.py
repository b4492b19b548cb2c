#!/usr/bin/env python3
"""Write the shell placement lock from a routed nextpnr-ecp5 image."""

import argparse
import json
import re
import sys

SHELL_PREFIX = "u_shell."

# nextpnr names the carry cells it adds to a chain with a design-wide counter,
# so we name them after the chain cell that their carry ports touch instead
CARRY_HELPER = re.compile(r"^\$nextpnr_CCU2C_\d+\$CCU2_COMB[01]$")

# Cells named after a top-level port belong to the shell, which owns every
# pin, and so do the packer's constant drivers, which carry a shell flip-flop
# with a constant input along wherever they are placed
SHELL_EXTRA = re.compile(r"^(\$PACKER_(GND|VCC)$|[A-Za-z_][A-Za-z0-9_]*(\[\d+\])?\$tr_io)")


def is_shell(key):
    return key.startswith(SHELL_PREFIX) or key.startswith("carry@" + SHELL_PREFIX) or bool(SHELL_EXTRA.match(key))


def carry_keys(cells):
    users = {}
    for name, cell in cells.items():
        for port, bits in cell.get("connections", {}).items():
            for bit in bits:
                if isinstance(bit, int):
                    users.setdefault(bit, []).append((name, port))
    keys = {}
    for name in cells:
        if not CARRY_HELPER.match(name):
            continue
        base, suffix = name.rsplit("$", 1)
        neighbours = []
        for member in (base + "$CCU2_COMB0", base + "$CCU2_COMB1"):
            connections = cells.get(member, {}).get("connections", {})
            for port in ("FCI", "FCO"):
                for bit in connections.get(port, []):
                    for other, other_port in users.get(bit, []):
                        if not other.startswith(base + "$"):
                            neighbours.append((other, other_port))
        if neighbours:
            other, other_port = min(neighbours)
            keys[name] = "carry@%s.%s$%s" % (other, other_port, suffix)
    return keys


def shell_cells(routed_path):
    with open(routed_path) as handle:
        design = json.load(handle)
    tops = [m for m in design["modules"].values() if m.get("attributes", {}).get("top")]
    if len(tops) != 1:
        raise ValueError("%s: expected one top module, found %d" % (routed_path, len(tops)))
    keys = carry_keys(tops[0]["cells"])
    cells = {}
    for name, cell in tops[0]["cells"].items():
        key = keys.get(name, name)
        if not is_shell(key):
            continue
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        if not bel:
            raise ValueError("%s: shell cell %s has no placement" % (routed_path, name))
        if key in cells:
            raise ValueError("%s: two cells map to %s" % (routed_path, key))
        cells[key] = {"type": cell["type"], "bel": bel}
    if not cells:
        raise ValueError("%s: no cells named %s*" % (routed_path, SHELL_PREFIX))
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("routed", help="routed JSON of the reference run")
    parser.add_argument("output", help="placement lock to write")
    args = parser.parse_args()
    try:
        cells = shell_cells(args.routed)
    except (OSError, ValueError, KeyError) as error:
        sys.stderr.write("lock_shell: error: %s\n" % error)
        return 1
    lock = {
        "generator": "flow/lock_shell.py",
        "source": args.routed,
        "cells": dict(sorted(cells.items())),
    }
    with open(args.output, "w") as handle:
        json.dump(lock, handle, indent=0, sort_keys=False)
        handle.write("\n")
    print("lock_shell: %d shell cells written to %s" % (len(cells), args.output))
    return 0


if __name__ == "__main__":
    sys.exit(main())
