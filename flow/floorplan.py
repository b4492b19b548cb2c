# nextpnr-ecp5 pre-place script: shell and core regions
import os

# Region of each hierarchy prefix, first match wins. None leaves the cells to
# the placer. The slot reader sits between the link sides and the core, and
# its capture registers follow the slot RAM they are paired with.
RULES = [
    ("u_shell.left_side.", "left"),
    ("u_shell.right_side.", "right"),
    ("u_shell.slot_reader.", None),
    ("u_shell.", "top"),
    ("u_core.", "middle"),
]
CORE_PREFIX = "u_core."
SHELL_PREFIX = "u_shell."

# Logic tiles of the LFE5U-85F run from x = 2 to 124 and y = 1 to 94
GRID = (1, 1, 125, 94)
FILL = 0.7
BRAM_FILL = 0.9

# The middle region must also take the 35-tile barrel core
CORE_MARGIN = 1.1

SIZED_TYPES = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD")

# Packer clusters, as (user type, user port, driver type, driver ports). A
# flip-flop on DI is paired with its LUT, the LUTs of a LUT5 to LUT7 and the
# cells of a carry chain or a LUT RAM are placed as one macro. The Python API
# shows no cluster, so the clusters are rebuilt from these connections.
CLUSTER_LINKS = [
    ("TRELLIS_FF", ("DI",), "TRELLIS_COMB", ("F",)),
    ("TRELLIS_COMB", ("F1",), "TRELLIS_COMB", ("F",)),
    ("TRELLIS_COMB", ("FXA", "FXB"), "TRELLIS_COMB", ("OFX",)),
    ("TRELLIS_COMB", ("FCI",), "TRELLIS_COMB", ("FCO",)),
    ("TRELLIS_COMB", ("WAD0", "WAD1", "WAD2", "WAD3", "WD", "WCK", "WRE"), "TRELLIS_RAMW",
     ("WADO0", "WADO1", "WADO2", "WADO3", "WDO0", "WDO1", "WDO2", "WDO3", "WCKO", "WREO")),
]

# Data pins that make a core register a boundary register
BOUNDARY_INPUTS = ("DI", "M")
BOUNDARY_OUTPUTS = ("Q",)


def rule_region(name):
    for prefix, region in RULES:
        if name.startswith(prefix):
            return region
    return None


def is_cluster_link(user_type, user_port, driver_type, driver_port):
    for link_user, user_ports, link_driver, driver_ports in CLUSTER_LINKS:
        if user_type == link_user and user_port in user_ports and driver_type == link_driver and driver_port in driver_ports:
            return True
    return False


def find_clusters(cells):
    parent = {}

    def root(name):
        while parent.get(name, name) != name:
            parent[name] = parent.get(parent[name], parent[name])
            name = parent[name]
        return name

    driven = set()
    for name, cell in cells.items():
        for port_name, port in cell.ports:
            net = port.net
            if net is None or net.driver.cell is None:
                continue
            driver = net.driver.cell
            if is_cluster_link(str(cell.type), str(port_name), str(driver.type), str(net.driver.port)):
                a, b = root(name), root(str(driver.name))
                if a != b:
                    parent[a] = b
                driven.add(name)
    members = {}
    for name in cells:
        members.setdefault(root(name), []).append(name)
    # The packer roots a cluster at a cell that no other member drives
    clusters = []
    for names in members.values():
        if len(names) == 1:
            continue
        names.sort(key=lambda member: (member in driven, member))
        clusters.append(names)
    return clusters


def touches_shell(cell):
    for port_name, port in cell.ports:
        net = port.net
        if net is None:
            continue
        if str(port_name) in BOUNDARY_INPUTS and net.driver.cell is not None:
            if not str(net.driver.cell.name).startswith(CORE_PREFIX):
                return True
        if str(port_name) in BOUNDARY_OUTPUTS:
            for user in net.users:
                if not str(user.cell.name).startswith(CORE_PREFIX):
                    return True
    return False


def assign(cells, clusters):
    assignment = {}
    boundary = set()
    for name, cell in cells.items():
        region = rule_region(name)
        if region == "middle" and str(cell.type) == "TRELLIS_FF" and touches_shell(cell):
            region = None
            boundary.add(name)
        assignment[name] = region

    # Every member takes the region of its cluster root, or of the first
    # member that has one when the root is a packer cell without hierarchy
    moved = []
    for names in clusters:
        regions = [assignment[name] for name in names if assignment[name] is not None]
        if not regions:
            continue
        region = assignment[names[0]] if assignment[names[0]] is not None else regions[0]
        for name in names:
            if assignment[name] != region:
                if assignment[name] is not None:
                    moved.append((name, assignment[name], region, names[0]))
                assignment[name] = region
    return assignment, boundary, moved


def site_map():
    sites = {kind: {} for kind in SIZED_TYPES}
    for bel in ctx.getBels():
        kind = str(ctx.getBelType(bel))
        if kind in sites:
            location = ctx.getBelLocation(bel)
            key = (location.x, location.y)
            sites[kind][key] = sites[kind].get(key, 0) + 1
    return sites


def room(sites, box):
    x0, y0, x1, y1 = box
    count = {}
    for kind, tiles in sites.items():
        count[kind] = sum(n for (x, y), n in tiles.items() if x0 <= x <= x1 and y0 <= y <= y1)
    return count


def demand(cells, names):
    need = {kind: 0 for kind in SIZED_TYPES}
    for name in names:
        kind = str(cells[name].type)
        if kind in need:
            need[kind] += 1
    return need


# A LUT RAM takes the RAMW site of slice C, which blocks both LUTs of that
# slice, so every RAMW costs two logic sites besides its own.
def usage(need, space, margin=1.0):
    logic = (need["TRELLIS_COMB"] + 2 * need["TRELLIS_RAMW"]) * margin
    checks = [
        ("LUT", logic, space["TRELLIS_COMB"], FILL),
        ("FF", need["TRELLIS_FF"] * margin, space["TRELLIS_FF"], FILL),
        ("RAMW", need["TRELLIS_RAMW"] * margin, space["TRELLIS_RAMW"], FILL),
        ("DP16KD", need["DP16KD"] * margin, space["DP16KD"], BRAM_FILL),
    ]
    return checks


def fits(need, space, margin=1.0):
    return all(used <= limit * total for _, used, total, limit in usage(need, space, margin))


def grow(sites, need, boxes, region):
    for box in boxes:
        if fits(need, room(sites, box)):
            return box
    raise Exception("floorplan: the %s region cannot hold %s" % (region, need))


def floorplan():
    cells = {}
    for name, cell in ctx.cells:
        cells[name] = cell

    # Cells that the packer or the shell lock has placed keep their sites
    locked = set()
    for name, cell in cells.items():
        if cell.bel is not None or "BEL" in cell.attrs:
            locked.add(name)
    if os.environ.get("SHELL_PLACEMENT") and not any(name.startswith(SHELL_PREFIX) and name in locked and
                                                     str(cells[name].type) == "TRELLIS_COMB" for name in cells):
        raise Exception("floorplan: the shell lock is set but no shell cell is bound, run flow/place_shell.py first")

    clusters = find_clusters(cells)
    assignment, boundary, moved = assign(cells, clusters)

    # A cluster with members in two regions has no legal site, and the
    # static placer then searches for one without end
    split = 0
    for names in clusters:
        if len(set(assignment[name] for name in names if assignment[name] is not None)) > 1:
            split += 1
            if split <= 10:
                print("floorplan: cluster of %s spans %s" % (names[0], sorted(set(assignment[n] for n in names))))
    if split:
        raise Exception("floorplan: %d clusters span two regions" % split)

    members = {region: [] for region in ("left", "right", "top", "middle")}
    for name, region in assignment.items():
        if region is not None and str(cells[name].type) in SIZED_TYPES:
            members[region].append(name)
    need = {region: demand(cells, names) for region, names in members.items()}

    sites = site_map()
    gx0, gy0, gx1, gy1 = GRID
    left = grow(sites, need["left"], [(gx0, gy0, x1, gy1) for x1 in range(gx0 + 1, gx1 // 2)], "left")
    right = grow(sites, need["right"], [(x0, gy0, gx1, gy1) for x0 in range(gx1 - 1, gx1 // 2, -1)], "right")
    top = grow(sites, need["top"], [(left[2] + 1, gy0, right[0] - 1, y1) for y1 in range(gy0 + 1, gy1)], "top")
    boxes = {"left": left, "right": right, "top": top, "middle": (left[2] + 1, top[3] + 1, right[0] - 1, gy1)}
    if not fits(need["middle"], room(sites, boxes["middle"]), CORE_MARGIN):
        raise Exception("floorplan: the middle region %s cannot hold %s with a margin of %.2f"
                        % (boxes["middle"], need["middle"], CORE_MARGIN))

    # Locked cells count towards the region sizes but keep their sites, so
    # the boxes come out the same with and without the shell lock
    for names in clusters:
        if any(name in locked for name in names):
            for name in names:
                assignment[name] = None
    for name in locked:
        assignment[name] = None

    # FLOORPLAN_REGIONS names the regions to apply, all by default
    applied = os.environ.get("FLOORPLAN_REGIONS", "left,right,top,middle").split(",")
    unknown = sorted(set(applied) - set(boxes))
    if unknown:
        raise Exception("floorplan: FLOORPLAN_REGIONS names unknown regions %s" % unknown)
    for name, region in assignment.items():
        if region not in applied:
            assignment[name] = None
    for region in applied:
        ctx.createRectangularRegion(region, *boxes[region])
    constrained = 0
    for name, region in sorted(assignment.items()):
        if region is not None and str(cells[name].type) in SIZED_TYPES:
            ctx.constrainCellToRegion(name, region)
            constrained += 1

    for region, box in boxes.items():
        use = ", ".join("%s %d/%d" % (label, used, total) for label, used, total, _ in usage(need[region], room(sites, box)))
        print("floorplan: %-6s x %d to %d, y %d to %d, %s" % ((region,) + box[0::2] + box[1::2] + (use,)))
    free = [name for name, region in assignment.items()
            if region is None and str(cells[name].type) in SIZED_TYPES and name not in locked]
    core_free = sum(1 for name in free if name in boundary)
    print("floorplan: %d cells in regions, %d clusters, %d cells moved to their cluster's region, "
          "%d core boundary registers and %d other cells without a region"
          % (constrained, len(clusters), len(moved), core_free, len(free) - core_free))
    for name, old, new, root in moved[:10]:
        print("floorplan: %s moved from %s to %s with %s" % (name, old, new, root))


floorplan()
