#!/usr/bin/env python3
"""Write the shell routing lock from a routed nextpnr-ecp5 image."""

import argparse
import gzip
import json
import re
import sys

from lock_shell import CARRY_HELPER, CONSTANT_DRIVERS, carry_keys, is_shell, read_top


def net_ends(cells, keys):
    drivers, users = {}, {}
    for name, cell in cells.items():
        key = keys.get(name, name)
        directions = cell.get("port_directions", {})
        for port, bits in cell.get("connections", {}).items():
            for bit in bits:
                if not isinstance(bit, int):
                    continue
                end = (name, key, port)
                if directions.get(port) == "output":
                    drivers[bit] = end
                else:
                    users.setdefault(bit, []).append(end)
    return drivers, users


TILE = re.compile(r"^X(\d+)/Y(\d+)/")


def span(route):
    columns, rows = [], []
    for wire in route[0::2]:
        match = TILE.match(wire)
        columns.append(int(match.group(1)))
        rows.append(int(match.group(2)))
    return max(columns) - min(columns) + max(rows) - min(rows)


# A net runs from a shell cell to shell cells alone. Clock nets are left to
# the global router and constant nets reach the core, so neither is locked.
# The lock holds the nets that span at least min_span tiles, because those
# are the ones that the router takes around a core placed across their way,
# and a lock of every shell net leaves some core pins without a free way in.
def shell_routes(top, routed_path, min_span=0):
    cells = top["cells"]
    keys = carry_keys(cells)
    for name in cells:
        if CARRY_HELPER.match(name) and name not in keys:
            raise ValueError("%s: carry cell %s touches no chain cell to be named after" % (routed_path, name))
    drivers, users = net_ends(cells, keys)
    routes = {}
    for net_name, net in top["netnames"].items():
        routing = net.get("attributes", {}).get("ROUTING")
        if not routing or net_name.startswith("$glbnet$") or len(net["bits"]) != 1:
            continue
        bit = net["bits"][0]
        driver = drivers.get(bit)
        sinks = users.get(bit, [])
        if driver is None or not sinks or driver[0] in CONSTANT_DRIVERS:
            continue
        if not is_shell(driver[1]) or not all(is_shell(key) for _, key, _ in sinks):
            continue
        fields = routing.split(";")
        if len(fields) % 3:
            raise ValueError("%s: net %s has a routing string of %d fields" % (routed_path, net_name, len(fields)))
        route = []
        for index in range(0, len(fields), 3):
            route += fields[index:index + 2]
        if span(route) < min_span:
            continue
        driver_key = "%s.%s" % (driver[1], driver[2])
        if driver_key in routes:
            raise ValueError("%s: two routed nets from %s" % (routed_path, driver_key))
        routes[driver_key] = {
            "users": sorted("%s.%s" % (key, port) for _, key, port in sinks),
            "route": route,
        }
    if not routes:
        raise ValueError("%s: no routed shell nets" % routed_path)
    for driver in swapped_into_open_luts(cells, routes):
        del routes[driver]
    return routes


LUT_SITE = re.compile(r"^(X\d+/Y\d+)/SLICE([ABCD])\.K([01])$")
LUT_INPUT_PIP = re.compile(r"^(X\d+/Y\d+)/0_0_([ABCD])(\d)->0_0_([ABCD])(\d)_SLICE$")


# The router may find a slice's LUT input swaps closed (README, shell routing
# lock), so a net that the lock leaves to the router must find the straight
# input wire of its LUT pin free. A locked net that enters such a LUT through
# a swapped input is therefore left out too, and so on for the LUTs it feeds.
def swapped_into_open_luts(cells, routes):
    locked_pins, swapped, feeds = {}, {}, {}
    for driver, entry in routes.items():
        for pip in entry["route"][1::2]:
            match = LUT_INPUT_PIP.match(pip)
            if not match:
                continue
            lut = (match.group(1), int(match.group(5)))
            locked_pins.setdefault(lut, set()).add(match.group(4))
            feeds.setdefault(driver, set()).add(lut)
            if match.group(2) != match.group(4):
                swapped.setdefault(lut, set()).add(driver)
    open_luts = []
    for cell in cells.values():
        match = LUT_SITE.match(cell.get("attributes", {}).get("NEXTPNR_BEL", ""))
        if cell["type"] != "TRELLIS_COMB" or not match:
            continue
        lut = (match.group(1), "ABCD".index(match.group(2)) * 2 + int(match.group(3)))
        connections = cell.get("connections", {})
        used = [pin for pin in "ABCD" if any(isinstance(bit, int) for bit in connections.get(pin, []))]
        if any(pin not in locked_pins.get(lut, ()) for pin in used):
            open_luts.append(lut)
    left_out = set()
    for lut in open_luts:
        left_out |= swapped.get(lut, set())
    work = list(left_out)
    while work:
        for lut in feeds.get(work.pop(), ()):
            for driver in swapped.get(lut, set()) - left_out:
                left_out.add(driver)
                work.append(driver)
    return sorted(left_out)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("routed", help="routed JSON of the reference run")
    parser.add_argument("output", help="routing lock to write, gzip-compressed JSON")
    parser.add_argument("--source", help="how the reference was made, recorded in the lock instead of its path")
    parser.add_argument("--min-span", type=int, default=16, help="least span of a locked net, in tiles across and down")
    args = parser.parse_args()
    try:
        routes = shell_routes(read_top(args.routed), args.routed, args.min_span)
    except (OSError, ValueError, KeyError) as error:
        sys.stderr.write("lock_routes: error: %s\n" % error)
        return 1
    lock = {
        "generator": "flow/lock_routes.py",
        "source": args.source or args.routed,
        "min_span": args.min_span,
        "nets": dict(sorted(routes.items())),
    }
    # no name and mtime 0 keep the file the same for the same routes
    with open(args.output, "wb") as raw, gzip.GzipFile(filename="", fileobj=raw, mode="wb", mtime=0) as handle:
        handle.write(json.dumps(lock, indent=0).encode() + b"\n")
    pips = sum(len(entry["route"]) // 2 for entry in routes.values())
    print("lock_routes: %d shell nets with %d wires written to %s" % (len(routes), pips, args.output))
    return 0


if __name__ == "__main__":
    sys.exit(main())
