# nextpnr-ecp5 pre-place script: binds every shell cell to its locked site
import json
import os
import re

CORE_PREFIX = "u_core."

# Carry cells added by nextpnr are numbered across the whole design, so they
# are named after the chain cell on their carry ports, as flow/lock_shell.py does
CARRY_HELPER = re.compile(r"^\$nextpnr_CCU2C_\d+\$CCU2_COMB[01]$")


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


# Every cell outside the core is a shell cell, as in flow/lock_shell.py
def is_shell(key):
    return not (key.startswith(CORE_PREFIX) or key.startswith("carry@" + CORE_PREFIX))


CONSTANT_DRIVERS = ("$PACKER_GND", "$PACKER_VCC")


def lock(placement, path):
    # the cell map iterator has no __iter__, so a comprehension cannot take it
    shell = {}
    for name, cell in ctx.cells:
        key = carry_key(name) if CARRY_HELPER.match(name) else name
        # the lock holds a constant driver only when it carries a shell flip-flop
        if name in CONSTANT_DRIVERS and name not in placement:
            continue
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

    # A flip-flop on DI is paired with the LUT driving it and is placed with
    # that LUT, whatever its own lock says, so both must be locked side by side
    unpaired = []
    for name, cell in sorted(shell.items()):
        if str(cell.type) != "TRELLIS_FF":
            continue
        for port_name, port in cell.ports:
            if str(port_name) != "DI" or port.net is None or port.net.driver.cell is None:
                continue
            driver = str(port.net.driver.cell.name)
            driver_key = carry_key(driver) if CARRY_HELPER.match(driver) else driver
            partner = placement[name]["bel"].replace(".FF", ".K")
            if placement.get(driver_key, {}).get("bel") != partner:
                unpaired.append("%s on DI from %s, locked at %s" % (name, driver, placement[name]["bel"]))
    if unpaired:
        for line in unpaired[:20]:
            print("place_shell: flip-flop paired with a LUT away from its lock: " + line)
        raise Exception("place_shell: %d locked flip-flops are paired differently from the locked design" % len(unpaired))
    print("place_shell: bound %d shell cells from %s" % (bound, path))


placement_path = os.environ.get("SHELL_PLACEMENT", "")
if not placement_path:
    raise Exception("place_shell: SHELL_PLACEMENT names no placement lock")
with open(placement_path) as handle:
    locked_cells = json.load(handle)["cells"]
lock(locked_cells, placement_path)
