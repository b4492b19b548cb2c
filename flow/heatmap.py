#!/usr/bin/env python3
"""Summarize router2's congestion heatmaps of one nextpnr run.

nextpnr-ecp5 with ``--router2-heatmap PREFIX`` writes, for every router
iteration, ``PREFIX_congestion_by_coordinate_N.csv`` (one row per column x of
the die, one field per row y, the overused wires of each tile) and
``PREFIX_congestion_by_net_N.csv`` (net name and its overused wires). This
script reads the last iteration, or the one given, and prints the overuse in
windows of 8 x 8 tiles and the blocks of the design whose nets take it.
"""

import argparse
import collections
import glob
import re
import sys

WINDOW = 8


def fail(message):
    sys.stderr.write("heatmap: error: %s\n" % message)
    sys.exit(1)


def last_iteration(prefix):
    found = []
    for path in glob.glob(prefix + "_congestion_by_coordinate_*.csv"):
        match = re.search(r"_congestion_by_coordinate_(\d+)\.csv$", path)
        if match:
            found.append(int(match.group(1)))
    if not found:
        fail("no %s_congestion_by_coordinate_N.csv files" % prefix)
    return max(found)


def read_coordinates(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(str(error))
    tiles = {}
    for x, line in enumerate(lines):
        fields = line.strip().rstrip(",").split(",")
        for y, field in enumerate(fields):
            if not re.fullmatch(r"\d+", field):
                fail("%s line %d: field %r is not a count" % (path, x + 1, field))
            if int(field):
                tiles[(x, y)] = int(field)
    if not lines:
        fail("%s is empty" % path)
    return tiles


def block_of(net, depth):
    """The instance path of a net, cut to depth levels, without generated suffixes."""
    parts = re.sub(r"\[\d+\]", "", net).split(".")
    head = ".".join(parts[:depth])
    return re.sub(r"(_TRELLIS|_LUT4|_CCU2C|_DPR16X4|\$).*$", "", head)


def read_nets(path, depth):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(str(error))
    blocks = collections.Counter()
    nets = collections.Counter()
    for number, line in enumerate(lines, 1):
        name, _, count = line.rpartition(",")
        if not name or not re.fullmatch(r"\d+", count):
            fail("%s line %d: cannot read %r" % (path, number, line))
        blocks[block_of(name, depth)] += int(count)
        nets[block_of(name, depth)] += 1
    return blocks, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("prefix", help="the PREFIX given to --router2-heatmap")
    parser.add_argument("--iteration", type=int, help="router iteration (default: the last written)")
    parser.add_argument("--depth", type=int, default=3, help="instance levels of a block (default 3)")
    parser.add_argument("--blocks", type=int, default=15, help="blocks listed (default 15)")
    args = parser.parse_args()

    iteration = args.iteration if args.iteration is not None else last_iteration(args.prefix)
    tiles = read_coordinates("%s_congestion_by_coordinate_%d.csv" % (args.prefix, iteration))
    blocks, nets = read_nets("%s_congestion_by_net_%d.csv" % (args.prefix, iteration), args.depth)

    total = sum(tiles.values())
    print("iteration %d: %d overused wires in %d tiles" % (iteration, total, len(tiles)))
    if not tiles:
        return 0
    windows = collections.Counter()
    for (x, y), count in tiles.items():
        windows[(x // WINDOW, y // WINDOW)] += count
    width = max(x for x, _ in windows) + 1
    height = max(y for _, y in windows) + 1
    print("overused wires per %d x %d window (columns x 0.., rows y 0..):" % (WINDOW, WINDOW))
    print("      " + " ".join("x%-4d" % (WINDOW * column) for column in range(width)))
    for row in range(height):
        print("y%-4d " % (WINDOW * row) + " ".join("%5d" % windows[(column, row)] for column in range(width)))
    hottest = sorted(tiles.items(), key=lambda item: -item[1])[:10]
    print("hottest tiles: " + ", ".join("X%d/Y%d %d" % (x, y, count) for (x, y), count in hottest))
    print("blocks by overused wires of their nets:")
    for block, count in blocks.most_common(args.blocks):
        print("%7d %5d nets  %s" % (count, nets[block], block))
    return 0


if __name__ == "__main__":
    sys.exit(main())
