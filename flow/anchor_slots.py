# nextpnr-ecp5 pre-place script: each receiver's slot memory next to its pin
#
# Left to the placer, the LUT-RAM blocks of one receiver's crossing slots sit
# halfway between the receiver and the slot reader, pulled equally by their
# write and read nets, so the receiver's own write address and enables cross
# tens of columns on the link clock. Binding the blocks a few columns in from
# the receiver's pin keeps the link-clock side short and leaves the long route
# to the processing clock, which has the longer period. Used only in runs
# without a shell lock, since the lock holds these places afterwards.
import os
import re

DEPTH = int(os.environ.get("SLOT_ANCHOR_DEPTH", "8"))

SIDES = (
    ("left", "left_link[%d]$tr_io", "u_shell.left_side.link[%d].receiver.", 1),
    ("right", "right_link[%d]$tr_io", "u_shell.right_side.link[%d].receiver.", -1),
)

# members of one LUT-RAM block, all in one logic tile
BLOCK_SITES = {
    "DPRAM_COMB0": "SLICEA.K0",
    "DPRAM_COMB1": "SLICEA.K1",
    "DPRAM_COMB2": "SLICEB.K0",
    "DPRAM_COMB3": "SLICEB.K1",
    "RAMW_BLOCK0": "SLICEC.K0",
    "RAMW_BLOCK1": "SLICEC.K1",
    "RAMW_SLICE": "SLICEC.RAMW",
}

BEL_TILE = re.compile(r"^X(\d+)/Y(\d+)/")


def tile_of(bel):
    match = BEL_TILE.match(bel)
    if match is None:
        raise Exception("anchor_slots: cannot read the tile of bel " + bel)
    return int(match.group(1)), int(match.group(2))


# tiles with a LUT-RAM site
ram_tiles = set()
for bel in ctx.getBels():
    if str(ctx.getBelType(bel)) == "TRELLIS_RAMW":
        ram_tiles.add(tile_of(str(bel)))
if not ram_tiles:
    raise Exception("anchor_slots: the device shows no LUT-RAM site")

# LUT-RAM blocks by receiver
blocks = {}
for name, cell in ctx.cells:
    if str(cell.type) != "TRELLIS_RAMW" or ".receiver." not in name or not name.endswith("$RAMW_SLICE"):
        continue
    blocks.setdefault(name.split(".receiver.", 1)[0], []).append(name[:-len("$RAMW_SLICE")])

def paired_flip_flops(cell):
    flip_flops = []
    for port_name, port in cell.ports:
        if str(port_name) != "F" or port.net is None:
            continue
        for user in port.net.users:
            if str(user.cell.type) == "TRELLIS_FF" and str(user.port) == "DI":
                flip_flops.append(user.cell)
    return flip_flops


used = set()
bound_flip_flops = 0
summary = []
for side, port_pattern, prefix_pattern, inward in SIDES:
    link = 0
    while port_pattern % link in ctx.cells:
        port = ctx.cells[port_pattern % link]
        pin_bel = None
        for key, value in port.attrs:
            if str(key) == "BEL":
                pin_bel = str(value)
        if pin_bel is None:
            raise Exception("anchor_slots: %s has no pin location" % (port_pattern % link))
        pin_x, pin_y = tile_of(pin_bel)
        anchor = (pin_x + inward * DEPTH, pin_y)

        receiver = (prefix_pattern % link)[:-len(".receiver.")]
        bases = sorted(blocks.pop(receiver, []))
        if not bases:
            raise Exception("anchor_slots: %s has no LUT-RAM block" % receiver)

        # nearest free tiles, rows weighted so that the blocks stay in the pin's band
        free = sorted((abs(x - anchor[0]) + 2 * abs(y - anchor[1]), x, y)
                      for x, y in ram_tiles if (x, y) not in used)
        chosen = [(x, y) for _, x, y in free[:len(bases)]]
        for base, (x, y) in zip(bases, chosen):
            used.add((x, y))
            for member, site in BLOCK_SITES.items():
                name = base + "$" + member
                if name not in ctx.cells:
                    raise Exception("anchor_slots: LUT-RAM block %s has no %s" % (base, member))
                cell = ctx.cells[name]
                if cell.bel is not None:
                    raise Exception("anchor_slots: %s is already placed" % name)
                cell.setAttr("BEL", "X%d/Y%d/%s" % (x, y, site))
                # A flip-flop on the read output shares the slice as a packer
                # cluster, and the static placer leaves such a flip-flop
                # unplaced when only its LUT is bound
                paired = paired_flip_flops(cell)
                if len(paired) > 1:
                    raise Exception("anchor_slots: %s drives %d flip-flops on DI" % (name, len(paired)))
                for flip_flop in paired:
                    flip_flop.setAttr("BEL", "X%d/Y%d/%s" % (x, y, site.replace(".K", ".FF")))
                    bound_flip_flops += 1

        xs = [x for x, _ in chosen]
        ys = [y for _, y in chosen]
        summary.append("%s: pin X%d/Y%d, %d blocks in x %d-%d, y %d-%d" %
                       (receiver, pin_x, pin_y, len(bases), min(xs), max(xs), min(ys), max(ys)))
        link += 1
    if link == 0:
        raise Exception("anchor_slots: no %s link port found" % side)

if blocks:
    raise Exception("anchor_slots: LUT-RAM blocks of no known receiver: " + ", ".join(sorted(blocks)))

summary.append("%d LUT-RAM blocks and %d flip-flops on their outputs bound %d columns in from their pins" %
               (len(used), bound_flip_flops, DEPTH))
report_path = os.environ.get("SLOT_ANCHOR_REPORT", "")
if report_path:
    with open(report_path, "w") as report:
        report.write("".join("anchor_slots: %s\n" % line for line in summary))
for line in summary:
    print("anchor_slots: " + line)
