# nextpnr-ecp5 pre-place script: shell floorplan, or the locked shell placement
import json
import os
import re

SHELL_PREFIX = "u_shell."
CORE_PREFIX = "u_core."

# Floorplan in tiles of the 126 x 95 grid of the LFE5U-85F, where logic
# columns run from x = 2 to 124. The link sides are strips against the left
# and right edges, the rest of the shell is a band along the top, and the core
# gets the middle. Each region grows until its cells fill no more than FILL of
# its logic sites, and BRAM_FILL of its block RAMs.
GRID = (1, 1, 125, 94)
FILL = 0.7
BRAM_FILL = 0.9

# First match wins, on the flattened cell name. The registers on both sides
# of the core boundary get no region, so the placer puts them between the
# shell and the core.
SHELL_RULES = [
    (r"^u_shell\.left_side\.", "left"),
    (r"^u_shell\.right_side\.", "right"),
    (r"^u_shell\.processing\.(core_in_|result_)", None),
    (r"^u_shell\.", "top"),
]

# The slot capture registers go with the side whose slot RAM drives them
CAPTURE = re.compile(r"^u_shell\.slot_reader\.")

# Cells that the packer has placed already, or that sit at fixed sites
FIXED_TYPES = {"TRELLIS_IO", "EHXPLLL", "DCCA", "DCSC", "ECLKSYNCB", "ECLKBRIDGECS", "CLKDIVF",
               "TRELLIS_ECLKBUF", "DELAYF", "DELAYG", "IOLOGIC", "SIOLOGIC", "DQSBUFM", "DDRDLL"}
SIZED_TYPES = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD")


def bel_map():
    bels = {kind: [] for kind in SIZED_TYPES}
    for bel in ctx.getBels():
        kind = str(ctx.getBelType(bel))
        if kind in bels:
            location = ctx.getBelLocation(bel)
            bels[kind].append((location.x, location.y))
    return bels


def room(bels, kind, box):
    x0, y0, x1, y1 = box
    return sum(1 for x, y in bels[kind] if x0 <= x <= x1 and y0 <= y <= y1)


def fits(bels, need, box):
    for kind, count in need.items():
        limit = BRAM_FILL if kind == "DP16KD" else FILL
        if count > limit * room(bels, kind, box):
            return False
    return True


def grow(bels, need, boxes, name):
    for box in boxes:
        if fits(bels, need, box):
            return box
    raise Exception("place_shell: the %s region cannot hold %s" % (name, need))


def driver_region(cell, assignment):
    for port_name, port in cell.ports:
        if str(port_name) not in ("DI", "M") or port.net is None or port.net.driver.cell is None:
            continue
        region = assignment.get(str(port.net.driver.cell.name))
        if region in ("left", "right"):
            return region
    return None


def floorplan():
    assignment = {}
    for name, cell in ctx.cells:
        if str(cell.type) in FIXED_TYPES or cell.bel is not None:
            continue
        if name.startswith(CORE_PREFIX):
            assignment[name] = "middle"
            continue
        for pattern, region in SHELL_RULES:
            if re.search(pattern, name):
                assignment[name] = region
                break

    for name, cell in ctx.cells:
        if CAPTURE.match(name) and str(cell.type) == "TRELLIS_FF":
            region = driver_region(cell, assignment)
            if region is not None:
                assignment[name] = region

    need = {region: {kind: 0 for kind in SIZED_TYPES} for region in ("left", "right", "top", "middle")}
    for name, cell in ctx.cells:
        region = assignment.get(name)
        if region is not None and str(cell.type) in SIZED_TYPES:
            need[region][str(cell.type)] += 1

    bels = bel_map()
    gx0, gy0, gx1, gy1 = GRID
    left = grow(bels, need["left"], [(gx0, gy0, x1, gy1) for x1 in range(gx0 + 1, 60)], "left")
    right = grow(bels, need["right"], [(x0, gy0, gx1, gy1) for x0 in range(gx1 - 1, 66, -1)], "right")
    top = grow(bels, need["top"], [(left[2] + 1, gy0, right[0] - 1, y1) for y1 in range(gy0 + 1, 80)], "top")
    boxes = {"left": left, "right": right, "top": top, "middle": (left[2] + 1, top[3] + 1, right[0] - 1, gy1)}

    for region, box in boxes.items():
        ctx.createRectangularRegion(region, *box)
    for name, region in assignment.items():
        if region is not None:
            ctx.constrainCellToRegion(name, region)
    for region, box in boxes.items():
        use = ", ".join("%s %d/%d" % (kind, need[region][kind], room(bels, kind, box)) for kind in SIZED_TYPES)
        print("place_shell: %-6s x %d to %d, y %d to %d, %s" % ((region,) + box[0::2] + box[1::2] + (use,)))
    free = sum(1 for region in assignment.values() if region is None)
    print("place_shell: %d boundary cells without a region" % free)


# Carry cells added by nextpnr are numbered across the whole design, so they
# are named after the chain cell on their carry ports, as flow/lock_shell.py does
CARRY_HELPER = re.compile(r"^\$nextpnr_CCU2C_\d+\$CCU2_COMB[01]$")

# The shell owns every pin, so the cells that nextpnr names after a top-level
# port are shell cells. The packer's constant drivers are locked as well,
# because a flip-flop with a constant input is paired with one of them and
# then follows it wherever it is placed.
SHELL_EXTRA = re.compile(r"^(\$PACKER_(GND|VCC)$|[A-Za-z_][A-Za-z0-9_]*(\[\d+\])?\$tr_io)")


def carry_key(name):
    base, suffix = name.rsplit("$", 1)
    neighbours = []
    for member in (base + "$CCU2_COMB0", base + "$CCU2_COMB1"):
        if member not in ctx.cells:
            continue
        for port_name, port in ctx.cells[member].ports:
            if str(port_name) not in ("FCI", "FCO") or port.net is None:
                continue
            net = port.net
            ends = [(net.driver.cell, net.driver.port)] if net.driver.cell is not None else []
            for user in net.users:
                ends.append((user.cell, user.port))
            for cell, other_port in ends:
                other = str(cell.name)
                if not other.startswith(base + "$"):
                    neighbours.append((other, str(other_port)))
    if not neighbours:
        return name
    other, other_port = min(neighbours)
    return "carry@%s.%s$%s" % (other, other_port, suffix)


def is_shell(key):
    return key.startswith(SHELL_PREFIX) or key.startswith("carry@" + SHELL_PREFIX) or SHELL_EXTRA.match(key)


def lock(path):
    with open(path) as handle:
        placement = json.load(handle)["cells"]
    # the cell map iterator has no __iter__, so a comprehension cannot take it
    shell = {}
    for name, cell in ctx.cells:
        key = carry_key(name) if CARRY_HELPER.match(name) else name
        if is_shell(key):
            if key in shell:
                raise Exception("place_shell: two cells map to " + key)
            shell[key] = cell
    missing = sorted(set(placement) - set(shell))
    extra = sorted(set(shell) - set(placement))
    if missing or extra:
        for name in missing[:20]:
            print("place_shell: locked cell not in the design: " + name)
        for name in extra[:20]:
            print("place_shell: shell cell without a locked place: " + name)
        raise Exception("place_shell: %d locked cells missing, %d shell cells unlocked" % (len(missing), len(extra)))
    bound = 0
    for name, entry in sorted(placement.items()):
        cell = shell[name]
        if str(cell.type) != entry["type"]:
            raise Exception("place_shell: %s is %s, locked as %s" % (name, cell.type, entry["type"]))
        if cell.bel is not None:
            if str(cell.bel) != entry["bel"]:
                raise Exception("place_shell: %s is fixed at %s, locked at %s" % (name, cell.bel, entry["bel"]))
            continue
        # the placers bind BEL attributes first, at user strength
        cell.setAttr("BEL", entry["bel"])
        bound += 1
    print("place_shell: bound %d shell cells from %s" % (bound, path))


placement_path = os.environ.get("SHELL_PLACEMENT", "")
if placement_path:
    lock(placement_path)
else:
    floorplan()
