#!/usr/bin/env python3
"""Draw the placement of a routed nextpnr-ecp5 image as a small PNG."""

import argparse
import json
import re
import struct
import sys
import zlib

from lock_shell import SHELL_EXTRA

WIDTH = 127
HEIGHT = 96
SCALE = 5

BACKGROUND = (255, 255, 255)
COLOURS = {
    "shell": (40, 90, 200),
    "core": (215, 60, 40),
    "other": (120, 120, 120),
}


def occupancy(routed_path):
    with open(routed_path) as handle:
        design = json.load(handle)
    tops = [m for m in design["modules"].values() if m.get("attributes", {}).get("top")]
    if len(tops) != 1:
        raise ValueError("%s: expected one top module" % routed_path)
    tiles = {}
    for name, cell in tops[0]["cells"].items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL", "")
        match = re.match(r"^X(\d+)/Y(\d+)/", bel)
        if not match:
            raise ValueError("%s: cell %s has no placement" % (routed_path, name))
        if name.startswith("u_shell.") or SHELL_EXTRA.match(name):
            owner = "shell"
        else:
            owner = "core" if name.startswith("u_core.") else "other"
        counts = tiles.setdefault((int(match.group(1)), int(match.group(2))), {})
        counts[owner] = counts.get(owner, 0) + 1
    return tiles


def png(path, pixels, width, height):
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("routed")
    parser.add_argument("output")
    args = parser.parse_args()
    try:
        tiles = occupancy(args.routed)
    except (OSError, ValueError, KeyError) as error:
        sys.stderr.write("placement_png: error: %s\n" % error)
        return 1

    pixels = [[BACKGROUND] * (WIDTH * SCALE) for _ in range(HEIGHT * SCALE)]
    for (x, y), counts in tiles.items():
        # a tile shared by shell and core cells is drawn in the shell colour
        owner = max(counts, key=lambda key: (key == "shell", counts[key]))
        for row in range(y * SCALE, y * SCALE + SCALE - 1):
            for column in range(x * SCALE, x * SCALE + SCALE - 1):
                pixels[row][column] = COLOURS[owner]
    png(args.output, pixels, WIDTH * SCALE, HEIGHT * SCALE)
    shell = sum(c.get("shell", 0) for c in tiles.values())
    core = sum(c.get("core", 0) for c in tiles.values())
    print("placement_png: %s, %d shell and %d core cells" % (args.output, shell, core))
    return 0


if __name__ == "__main__":
    sys.exit(main())
