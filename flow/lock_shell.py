#!/usr/bin/env python3
"""Write the shell placement lock from a routed nextpnr-ecp5 image."""

import argparse
import json
import re
import sys

CORE_PREFIX = "u_core."

# nextpnr names the carry cells it adds to a chain with a design-wide counter,
# so we name them after the chain cell that their carry ports touch instead
CARRY_HELPER = re.compile(r"^\$nextpnr_CCU2C_\d+\$CCU2_COMB[01]$")


# Every cell outside the core belongs to the shell, which holds the u_shell
# hierarchy, the pins with their I/O registers and the global clock buffers.
# A cell that the tools add under a new name is then locked rather than left
# out.
def is_shell(key):
    return not (key.startswith(CORE_PREFIX) or key.startswith("carry@" + CORE_PREFIX))


CONSTANT_DRIVERS = ("$PACKER_GND", "$PACKER_VCC")

# Tool-made shell cells by name, for the placement plot
SHELL_EXTRA = re.compile(r"^(\$gbuf\$|[A-Za-z_][A-Za-z0-9_]*(\[\d+\])?\$tr_io)")


# The packer joins a flip-flop to the LUT on its DI input, and the placer puts
# the pair wherever the LUT goes. A flip-flop left out of the lock is never
# placed when its LUT is locked, and nextpnr writes the image all the same.
def flip_flop_partners(cells):
    drivers = {}
    for name, cell in cells.items():
        for port, bits in cell.get("connections", {}).items():
            if cell.get("port_directions", {}).get(port) == "output":
                for bit in bits:
                    drivers[bit] = name
    partners = {}
    for name, cell in cells.items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL", "")
        if cell["type"] != "TRELLIS_FF" or ".FF" not in bel:
            continue
        for bit in cell.get("connections", {}).get("DI", []):
            driver = drivers.get(bit)
            if driver and cells[driver].get("attributes", {}).get("NEXTPNR_BEL") == bel.replace(".FF", ".K"):
                partners[driver] = name
    return partners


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


def read_cells(routed_path):
    with open(routed_path) as handle:
        design = json.load(handle)
    tops = [m for m in design["modules"].values() if m.get("attributes", {}).get("top")]
    if len(tops) != 1:
        raise ValueError("%s: expected one top module, found %d" % (routed_path, len(tops)))
    return tops[0]["cells"]


def shell_cells(all_cells, routed_path):
    keys = carry_keys(all_cells)
    partners = flip_flop_partners(all_cells)
    cells = {}
    for name, cell in all_cells.items():
        if CARRY_HELPER.match(name) and name not in keys:
            raise ValueError("%s: carry cell %s touches no chain cell to be named after" % (routed_path, name))
        key = keys.get(name, name)
        partner = partners.get(name)

        # A constant driver goes with the flip-flop that the packer paired it
        # with, a core one now that every shell flip-flop has a LUT of its own
        if name in CONSTANT_DRIVERS:
            if partner is None or not is_shell(partner):
                continue
        elif not is_shell(key):
            continue
        elif partner is not None and not is_shell(partner):
            raise ValueError("%s: shell LUT %s carries core flip-flop %s" % (routed_path, name, partner))
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        if not bel:
            raise ValueError("%s: shell cell %s has no placement" % (routed_path, name))
        if key in cells:
            raise ValueError("%s: two cells map to %s" % (routed_path, key))
        cells[key] = {"type": cell["type"], "bel": bel}
    if not any(key.startswith("u_shell.") for key in cells):
        raise ValueError("%s: no u_shell cells" % routed_path)
    return cells


# Tiles where the reference placed the core's logic, for flow/core_region.py
LOGIC_TYPES = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW")
BEL_TILE = re.compile(r"^(X\d+/Y\d+)/")


def core_tiles(all_cells):
    tiles = set()
    for name, cell in all_cells.items():
        if cell["type"] not in LOGIC_TYPES or not name.startswith(CORE_PREFIX):
            continue
        match = BEL_TILE.match(cell.get("attributes", {}).get("NEXTPNR_BEL", ""))
        if match:
            tiles.add(match.group(1))
    return sorted(tiles, key=lambda tile: tuple(int(part[1:]) for part in tile.split("/")))


def unplaced_cells(all_cells):
    return sorted(name for name, cell in all_cells.items() if not cell.get("attributes", {}).get("NEXTPNR_BEL"))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("routed", help="routed JSON of the reference run")
    parser.add_argument("output", help="placement lock to write")
    parser.add_argument("--source", help="how the reference was made, recorded in the lock instead of its path")
    args = parser.parse_args()
    try:
        all_cells = read_cells(args.routed)
        unplaced = unplaced_cells(all_cells)
        if unplaced:
            raise ValueError("%s: %d cells have no placement, the first %s" % (args.routed, len(unplaced), unplaced[0]))
        cells = shell_cells(all_cells, args.routed)
    except (OSError, ValueError, KeyError) as error:
        sys.stderr.write("lock_shell: error: %s\n" % error)
        return 1
    lock = {
        "generator": "flow/lock_shell.py",
        "source": args.source or args.routed,
        "cells": dict(sorted(cells.items())),
        "core_tiles": core_tiles(all_cells),
    }
    with open(args.output, "w") as handle:
        json.dump(lock, handle, indent=0, sort_keys=False)
        handle.write("\n")
    print("lock_shell: %d shell cells written to %s" % (len(cells), args.output))
    return 0


if __name__ == "__main__":
    sys.exit(main())
