# nextpnr-ecp5 pre-place script, after flow/place_shell.py: the core's logic
# held to the tiles where the lock's reference run placed it
#
# Under the lock the placer fills free sites anywhere between the shell's
# cells with core cells, so parts of one core path land at opposite corners
# of the die, and some placements do not route. The reference run placed the
# same shell with a core of the same size and routed, so its core tiles
# (core_tiles in the lock, written by flow/lock_shell.py), grown by
# CORE_REGION_MARGIN tiles on every side, are where the core fits. Cells
# paired with a shell cell in a packer cluster, and block RAMs, stay free.
import json
import os
import re

MARGIN = int(os.environ.get("CORE_REGION_MARGIN", "1"))
# the share of the region's free sites the core may fill
FILL = 0.9

CORE_PREFIX = "u_core."
LOGIC_TYPES = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW")
BEL_TILE = re.compile(r"^X(\d+)/Y(\d+)/")


def tile_of(bel):
    match = BEL_TILE.match(bel)
    if match is None:
        raise Exception("core_region: cannot read the tile of bel " + bel)
    return int(match.group(1)), int(match.group(2))


def bound_bel(cell):
    if cell.bel is not None:
        return str(cell.bel)
    for key, value in cell.attrs:
        if str(key) == "BEL":
            return str(value)
    return None


placement_path = os.environ.get("SHELL_PLACEMENT", "")
if not placement_path:
    raise Exception("core_region: SHELL_PLACEMENT names no placement lock")
with open(placement_path) as handle:
    footprint = json.load(handle).get("core_tiles")
if not footprint:
    raise Exception("core_region: the lock %s holds no core_tiles, write it again with flow/lock_shell.py"
                    % placement_path)
reference_tiles = set(tile_of(tile + "/") for tile in footprint)

# logic bels by tile
logic_bels = {}
for bel in ctx.getBels():
    if str(ctx.getBelType(bel)) in LOGIC_TYPES:
        logic_bels.setdefault(tile_of(str(bel)), []).append(bel)
if not logic_bels:
    raise Exception("core_region: the device shows no logic site")

# reference tiles grown by the margin
region_tiles = set()
for x, y in reference_tiles:
    for dx in range(-MARGIN, MARGIN + 1):
        for dy in range(-MARGIN, MARGIN + 1):
            if (x + dx, y + dy) in logic_bels:
                region_tiles.add((x + dx, y + dy))

# shell cells of each kind by tile
shell_count = {}
placed = 0
core_cells = []
for name, cell in ctx.cells:
    if name.startswith(CORE_PREFIX):
        core_cells.append((name, cell))
        continue
    bel = bound_bel(cell)
    if bel is not None and BEL_TILE.match(bel):
        placed += 1
        key = (tile_of(bel), str(cell.type))
        shell_count[key] = shell_count.get(key, 0) + 1
if placed == 0:
    raise Exception("core_region: no shell cell is placed, run flow/place_shell.py first")

ctx.createRectangularRegion("core", 1, 0, 0, 0)
for tile in region_tiles:
    for bel in logic_bels[tile]:
        ctx.addBelToRegion("core", bel)


def shell_partner(cell):
    for port_name, port in cell.ports:
        net = port.net
        if net is None:
            continue
        if str(port_name) in ("DI", "FCI", "FXA", "FXB") and net.driver.cell is not None:
            if not str(net.driver.cell.name).startswith(CORE_PREFIX):
                return True
        if str(port_name) in ("F", "FCO", "OFX"):
            for user in net.users:
                if str(user.port) in ("DI", "FCI", "FXA", "FXB") and not str(user.cell.name).startswith(CORE_PREFIX):
                    return True
    return False


counts = {kind: 0 for kind in LOGIC_TYPES}
skipped = 0
for name, cell in core_cells:
    kind = str(cell.type)
    if kind not in LOGIC_TYPES:
        continue
    if bound_bel(cell) is not None or shell_partner(cell):
        skipped += 1
        continue
    ctx.constrainCellToRegion(name, "core")
    counts[kind] += 1

lut_sites = sum(8 - shell_count.get((tile, "TRELLIS_COMB"), 0) for tile in region_tiles)
ff_sites = sum(8 - shell_count.get((tile, "TRELLIS_FF"), 0) for tile in region_tiles)
message = ("core_region: %d reference tiles, %d with a margin of %d (%d free LUT and %d free flip-flop sites) "
           "for %d LUTs, %d flip-flops and %d LUT RAMs of the core, %d core cells left free" %
           (len(reference_tiles), len(region_tiles), MARGIN, lut_sites, ff_sites, counts["TRELLIS_COMB"],
            counts["TRELLIS_FF"], counts["TRELLIS_RAMW"], skipped))
print(message)
report_path = os.environ.get("CORE_REGION_REPORT", "")
if report_path:
    with open(report_path, "w") as report:
        report.write(message + "\n")
if counts["TRELLIS_COMB"] > FILL * lut_sites or counts["TRELLIS_FF"] > FILL * ff_sites:
    raise Exception("core_region: the core does not fit its region")
