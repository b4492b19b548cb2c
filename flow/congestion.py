#!/usr/bin/env python3
"""Wire demand map (RUDY) of a placed or routed nextpnr-ecp5 image."""

import argparse
import json
import re
import struct
import sys
import zlib

import numpy as np

# LFE5U-85F tile grid
WIDTH = 127
HEIGHT = 96
SCALE = 5

# Inter-tile wires that start in one logic tile, per axis, with their span in
# tiles, counted from the nextpnr-ecp5 chip database (X60/Y50): span 1 two
# each way, span 2 eight each way, span 6 four each way. That is 84 tile
# lengths of track per axis, 168 for both. The span-0 neighbour wires are left out.
SPANS = {"1": 1, "2": 2, "6": 6}
TRACKS_PER_TILE = 2 * (4 * 1 + 16 * 2 + 8 * 6)

# Fan-out correction of half-perimeter wirelength for Steiner trees (Cheng,
# "RISA: Accurate and Efficient Placement Routability Modeling", ICCAD 1994),
# indexed by pin count and linear beyond 50 pins
STEINER = [1.0, 1.0, 1.0, 1.0, 1.0828, 1.1536, 1.2206, 1.2823, 1.3385, 1.3991,
           1.4493, 1.4974, 1.5455, 1.5937, 1.6418, 1.6899, 1.7304, 1.7709,
           1.8114, 1.8519, 1.8924, 1.9288, 1.9652, 2.0015, 2.0379, 2.0743,
           2.1061, 2.1379, 2.1698, 2.2016, 2.2334, 2.2646, 2.2958, 2.3271,
           2.3583, 2.3895, 2.4187, 2.4479, 2.4772, 2.5064, 2.5356, 2.5610,
           2.5864, 2.6117, 2.6371, 2.6625, 2.6887, 2.7148, 2.7410, 2.7671,
           2.7933]

BEL = re.compile(r"^X(\d+)/Y(\d+)/")
ROUTED_WIRE = re.compile(r"^X(\d+)/Y(\d+)/[HV]0([126])[NSEW]\d{4}$")
BIT_INDEX = re.compile(r"\[\d+\]$")
ANY_INDEX = re.compile(r"\[\d+\]")


class ImageError(Exception):
    pass


def steiner_factor(pins):
    if pins < len(STEINER):
        return STEINER[pins]
    return STEINER[-1] + 0.02616 * (pins - 50)


def load(path):
    try:
        with open(path) as handle:
            design = json.load(handle)
    except OSError as error:
        raise ImageError("cannot read %s: %s" % (path, error.strerror))
    except ValueError as error:
        raise ImageError("%s cannot be parsed as JSON: %s" % (path, error))
    if not isinstance(design, dict) or not isinstance(design.get("modules"), dict):
        raise ImageError("%s has no modules, so it is not a nextpnr image" % path)
    modules = list(design["modules"].values())
    tops = [m for m in modules if m.get("attributes", {}).get("top")]
    if len(tops) != 1:
        raise ImageError("%s: expected one top module, found %d" % (path, len(tops)))
    top = tops[0]
    if "cells" not in top or "netnames" not in top:
        raise ImageError("%s: top module has no cells or nets" % path)
    return top


def read_pins(top, path):
    bits = []
    xs = []
    ys = []
    drives = []
    unplaced = []
    for name, cell in top["cells"].items():
        match = BEL.match(cell.get("attributes", {}).get("NEXTPNR_BEL", ""))
        if not match:
            unplaced.append(name)
            continue
        x, y = int(match.group(1)), int(match.group(2))
        directions = cell.get("port_directions", {})
        for port, port_bits in cell.get("connections", {}).items():
            for bit in port_bits:
                if isinstance(bit, int):
                    bits.append(bit)
                    xs.append(x)
                    ys.append(y)
                    drives.append(directions.get(port) == "output")
    if unplaced and len(unplaced) == len(top["cells"]):
        raise ImageError("%s has no placement (no cell carries NEXTPNR_BEL)" % path)
    if unplaced:
        raise ImageError("%s: %d of %d cells are not placed, first %s"
                         % (path, len(unplaced), len(top["cells"]), unplaced[0]))
    if not bits:
        raise ImageError("%s: no cell has a connection" % path)
    return (np.array(bits, dtype=np.int64), np.array(xs), np.array(ys),
            np.array(drives, dtype=bool))


def read_nets(top):
    names = {}
    globals_ = set()
    routing = {}
    for name, net in top["netnames"].items():
        attributes = net.get("attributes", {})
        for bit in net.get("bits", []):
            if not isinstance(bit, int):
                continue
            hidden = net.get("hide_name", 0)
            best = names.get(bit)
            if best is None or (hidden, len(name)) < (best[0], len(best[1])):
                names[bit] = (hidden, name)
            if attributes.get("ECP5_IS_GLOBAL"):
                globals_.add(bit)
            if attributes.get("ROUTING", "").strip():
                routing[bit] = attributes["ROUTING"]
    return {bit: entry[1] for bit, entry in names.items()}, globals_, routing


def net_boxes(bits, xs, ys, drives):
    order = np.argsort(bits, kind="stable")
    bits, xs, ys, drives = bits[order], xs[order], ys[order], drives[order]
    starts = np.flatnonzero(np.r_[True, bits[1:] != bits[:-1]])
    return {
        "bit": bits[starts],
        "x0": np.minimum.reduceat(xs, starts),
        "x1": np.maximum.reduceat(xs, starts),
        "y0": np.minimum.reduceat(ys, starts),
        "y1": np.maximum.reduceat(ys, starts),
        "pins": np.diff(np.r_[starts, len(bits)]),
        "drivers": np.add.reduceat(drives.astype(np.int64), starts),
    }


def rudy(boxes, width, height):
    # Each net spreads its corrected half perimeter evenly over its box, so a
    # tile's value is in tile lengths of track, comparable with TRACKS_PER_TILE.
    span_x = boxes["x1"] - boxes["x0"] + 1
    span_y = boxes["y1"] - boxes["y0"] + 1
    factor = np.array([steiner_factor(int(p)) for p in boxes["pins"]])
    length = factor * ((span_x - 1) + (span_y - 1))
    density = length / (span_x * span_y)
    grid = np.zeros((height + 1, width + 1))
    np.add.at(grid, (boxes["y0"], boxes["x0"]), density)
    np.add.at(grid, (boxes["y0"], boxes["x1"] + 1), -density)
    np.add.at(grid, (boxes["y1"] + 1, boxes["x0"]), -density)
    np.add.at(grid, (boxes["y1"] + 1, boxes["x1"] + 1), density)
    demand = grid.cumsum(axis=0).cumsum(axis=1)[:height, :width]
    return demand, length, density


def routed_usage(routing, width, height):
    # A routed wire is counted at the tile that names it, which is the middle
    # of its span, so single tiles read high and windows of six are fair.
    usage = np.zeros((height, width))
    for text in routing.values():
        fields = text.split(";")
        for wire in fields[0::3]:
            match = ROUTED_WIRE.match(wire)
            if match:
                x, y = int(match.group(1)), int(match.group(2))
                if x < width and y < height:
                    usage[y, x] += SPANS[match.group(3)]
    return usage


def window_means(grid, size):
    padded = np.zeros((grid.shape[0] + 1, grid.shape[1] + 1))
    padded[1:, 1:] = grid.cumsum(axis=0).cumsum(axis=1)
    sums = (padded[size:, size:] - padded[:-size, size:]
            - padded[size:, :-size] + padded[:-size, :-size])
    return sums / (size * size)


def hot_windows(demand, size, count):
    means = window_means(demand, size)
    taken = np.zeros(means.shape, dtype=bool)
    windows = []
    for index in np.argsort(means, axis=None)[::-1]:
        y, x = np.unravel_index(index, means.shape)
        if taken[y, x]:
            continue
        windows.append((int(x), int(y), float(means[y, x])))
        taken[max(0, y - size + 1):y + size, max(0, x - size + 1):x + size] = True
        if len(windows) == count:
            break
    return windows


def module_of(name, depth):
    parts = name.split(".")[:-1]
    return ".".join(parts[:depth]) if parts else "(top)"


def contributors(boxes, density, names, window, size, depth, count):
    x, y = window[0], window[1]
    overlap_x = np.minimum(boxes["x1"], x + size - 1) - np.maximum(boxes["x0"], x) + 1
    overlap_y = np.minimum(boxes["y1"], y + size - 1) - np.maximum(boxes["y0"], y) + 1
    share = np.clip(overlap_x, 0, None) * np.clip(overlap_y, 0, None) * density
    total = share.sum()
    groups = {"module": {}, "bus": {}, "structure": {}}
    for index in np.flatnonzero(share > 0):
        name = names.get(int(boxes["bit"][index]), "$bit%d" % boxes["bit"][index])
        bus = BIT_INDEX.sub("", name)
        keys = {"module": module_of(name, depth), "bus": bus,
                "structure": ANY_INDEX.sub("[*]", bus)}
        for kind, key in keys.items():
            entry = groups[kind].setdefault(key, [0.0, 0])
            entry[0] += share[index]
            entry[1] += 1
    ranked = {kind: sorted(table.items(), key=lambda item: -item[1][0])[:count]
              for kind, table in groups.items()}
    return total, ranked


def colour(value):
    # black, red, yellow, white
    value = min(max(value, 0.0), 1.0)
    return (int(255 * min(1.0, 3 * value)),
            int(255 * min(1.0, max(0.0, 3 * value - 1))),
            int(255 * max(0.0, 3 * value - 2)))


def write_png(path, demand, full_scale, windows, size):
    height, width = demand.shape
    pixels = np.zeros((height * SCALE, width * SCALE, 3), dtype=np.uint8)
    for y in range(height):
        for x in range(width):
            pixels[y * SCALE:(y + 1) * SCALE, x * SCALE:(x + 1) * SCALE] = colour(demand[y, x] / full_scale)
    for x, y, _ in windows:
        left, top = x * SCALE, y * SCALE
        right, bottom = (x + size) * SCALE - 1, (y + size) * SCALE - 1
        pixels[top, left:right + 1] = (0, 200, 255)
        pixels[bottom, left:right + 1] = (0, 200, 255)
        pixels[top:bottom + 1, left] = (0, 200, 255)
        pixels[top:bottom + 1, right] = (0, 200, 255)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    rows = np.concatenate([np.zeros((pixels.shape[0], 1), dtype=np.uint8),
                           pixels.reshape(pixels.shape[0], -1)], axis=1)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", pixels.shape[1], pixels.shape[0], 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows.tobytes(), 9)))
        handle.write(chunk(b"IEND", b""))


def print_table(title, rows, total):
    print("  %s" % title)
    for key, (share, nets) in rows:
        print("    %7.1f  %5.1f %%  %6d nets  %s" % (share, 100 * share / total, nets, key))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("image", help="placed or routed nextpnr JSON image")
    parser.add_argument("--png", help="heat map of wire demand")
    parser.add_argument("--routed-png", help="heat map of routed wire use, routed images only")
    parser.add_argument("--full-scale", type=float, default=TRACKS_PER_TILE,
                        help="demand drawn white, in tile lengths per tile (default %(default)s)")
    parser.add_argument("--window", type=int, default=6, help="hotspot window in tiles")
    parser.add_argument("--regions", type=int, default=4, help="hotspots to report")
    parser.add_argument("--at", action="append", default=[], metavar="X,Y",
                        help="also report the window with this lower corner, repeatable")
    parser.add_argument("--depth", type=int, default=3, help="module path depth in the tables")
    parser.add_argument("--top", type=int, default=8, help="rows per table")
    args = parser.parse_args()
    if not 1 <= args.window <= min(WIDTH, HEIGHT) or args.full_scale <= 0:
        parser.error("the window must be 1 to %d tiles and the full scale positive" % min(WIDTH, HEIGHT))
    corners = []
    for text in args.at:
        match = re.match(r"^(\d+),(\d+)$", text)
        if not match or int(match.group(1)) + args.window > WIDTH or int(match.group(2)) + args.window > HEIGHT:
            parser.error("--at %s is not a window corner inside the %d by %d grid" % (text, WIDTH, HEIGHT))
        corners.append((int(match.group(1)), int(match.group(2))))

    try:
        top = load(args.image)
        bits, xs, ys, drives = read_pins(top, args.image)
    except ImageError as error:
        sys.stderr.write("congestion: error: %s\n" % error)
        return 1
    names, globals_, routing = read_nets(top)
    # a placed image already holds the routes of the edge clocks
    if not top.get("settings", {}).get("route"):
        routing = {}
    if args.routed_png and not routing:
        sys.stderr.write("congestion: error: %s carries no routing\n" % args.image)
        return 1

    width = max(WIDTH, int(xs.max()) + 1)
    height = max(HEIGHT, int(ys.max()) + 1)
    boxes = net_boxes(bits, xs, ys, drives)
    keep = ~np.isin(boxes["bit"], np.fromiter(globals_, dtype=np.int64, count=len(globals_)))
    keep &= boxes["pins"] > 1
    boxes = {key: value[keep] for key, value in boxes.items()}
    demand, length, density = rudy(boxes, width, height)

    # summary
    print("congestion: %s" % args.image)
    print("  %d cells, %d signal nets, %d global nets left out"
          % (len(top["cells"]), len(boxes["bit"]), len(globals_)))
    print("  estimated wirelength %.0f tile lengths, device supply %d per tile"
          % (length.sum(), TRACKS_PER_TILE))
    logic = demand[1:-1, 1:-1]
    print("  demand per tile: mean %.1f, 99th percentile %.1f, peak %.1f"
          % (logic.mean(), np.percentile(logic, 99), logic.max()))
    for fraction in (0.5, 0.7, 1.0):
        print("  tiles above %3d %% of supply: %d"
              % (100 * fraction, int((logic > fraction * TRACKS_PER_TILE).sum())))

    if routing:
        usage = routed_usage(routing, width, height)
        print("  routed: %d nets, %.0f tile lengths of wire, peak tile %.0f (%.0f %% of supply)"
              % (len(routing), usage.sum(), usage.max(), 100 * usage.max() / TRACKS_PER_TILE))
        print("  routed over estimated wirelength: %.2f" % (usage.sum() / length.sum()))

    # hotspots
    windows = hot_windows(demand, args.window, args.regions)
    chosen = [(x, y, float(demand[y:y + args.window, x:x + args.window].mean())) for x, y in corners]
    for rank, window in enumerate(windows + chosen, 1):
        x, y, mean = window
        tile = demand[y:y + args.window, x:x + args.window]
        print()
        print("%s: X%d-%d Y%d-%d, mean %.1f, peak %.1f tile lengths per tile (%.0f %% of supply)"
              % ("region %d" % rank if rank <= len(windows) else "window", x, x + args.window - 1,
                 y, y + args.window - 1, mean, tile.max(), 100 * mean / TRACKS_PER_TILE))
        if routing:
            used = usage[y:y + args.window, x:x + args.window].mean()
            print("  routed use %.1f per tile (%.0f %% of supply)" % (used, 100 * used / TRACKS_PER_TILE))
        in_window = (xs >= x) & (xs < x + args.window) & (ys >= y) & (ys < y + args.window)
        print("  %d pins placed in the region" % int(in_window.sum()))
        total, ranked = contributors(boxes, density, names, window, args.window, args.depth, args.top)
        print_table("by module", ranked["module"], total)
        print_table("by bus", ranked["bus"], total)
        print_table("by structure", ranked["structure"], total)

    # whole die
    structures = {}
    for index, bit in enumerate(boxes["bit"]):
        name = names.get(int(bit), "$bit%d" % bit)
        entry = structures.setdefault(ANY_INDEX.sub("[*]", BIT_INDEX.sub("", name)), [0.0, 0, 0])
        entry[0] += length[index]
        entry[1] += 1
        entry[2] += boxes["pins"][index]
    print()
    print("largest estimated wirelength by structure")
    for key, (total, nets, pins) in sorted(structures.items(), key=lambda item: -item[1][0])[:args.top]:
        print("  %8.0f  %5.1f %%  %6d nets  %5.1f pins  %5.1f per net  %s"
              % (total, 100 * total / length.sum(), nets, pins / nets, total / nets, key))

    # widest nets
    hpwl = (boxes["x1"] - boxes["x0"]) + (boxes["y1"] - boxes["y0"])
    for title, key in (("highest fan-out", boxes["pins"]), ("widest bounding box", hpwl)):
        print()
        print("%s nets" % title)
        for index in np.argsort(key, kind="stable")[::-1][:args.top]:
            print("  %5d pins  X%d-%d Y%d-%d  %s"
                  % (boxes["pins"][index], boxes["x0"][index], boxes["x1"][index],
                     boxes["y0"][index], boxes["y1"][index],
                     names.get(int(boxes["bit"][index]), "$bit%d" % boxes["bit"][index])))

    try:
        if args.png:
            write_png(args.png, demand, args.full_scale, windows, args.window)
            print()
            print("congestion: demand map %s, white at %.0f tile lengths per tile" % (args.png, args.full_scale))
        if args.routed_png:
            write_png(args.routed_png, usage, args.full_scale, windows, args.window)
            print("congestion: routed map %s" % args.routed_png)
    except OSError as error:
        sys.stderr.write("congestion: error: cannot write %s: %s\n" % (error.filename, error.strerror))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
