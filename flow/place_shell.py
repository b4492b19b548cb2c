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


RAM_PART = re.compile(r"^(.*)\$(DPRAM_COMB\d|RAMW_SLICE)$")


def chain_members(shell):
    # carry cells joined through FCI and FCO, by key
    key_of = {}
    for key, cell in shell.items():
        key_of[str(cell.name)] = key
    chains = {}
    for key, cell in shell.items():
        if str(cell.type) != "TRELLIS_COMB":
            continue
        for port_name, port in cell.ports:
            if str(port_name) not in ("FCI", "FCO") or port.net is None:
                continue
            ends = [port.net.driver.cell] if port.net.driver.cell is not None else []
            # the users iterator has no __iter__, so only a for loop takes it
            for user in port.net.users:
                ends.append(user.cell)
            for other in ends:
                other_key = key_of.get(str(other.name))
                if other_key is not None and other_key != key:
                    chains.setdefault(key, set()).add(other_key)
    return chains


def di_driver_key(cell):
    for port_name, port in cell.ports:
        if str(port_name) == "DI" and port.net is not None and port.net.driver.cell is not None:
            driver = str(port.net.driver.cell.name)
            return carry_key(driver) if CARRY_HELPER.match(driver) else driver
    return None


# A partial lock keeps the locked site of every shell cell that the design
# still has under its name and type, and leaves free the new cells and every
# cell that must move with a free one: the whole carry chain, the whole
# LUT-RAM, and a flip-flop and the LUT on its DI input, which the packer
# pairs. Synthesis names the LUTs after their nets, so a change in one block
# renames LUTs elsewhere too. A plain LUT on the DI input of a single locked
# flip-flop is therefore bound beside that flip-flop, whatever its own name
# was locked to, when no other kept cell holds that site. The partial lock is
# for the reference run of a changed shell, whose own placement is then
# locked in full.
def partial(placement, shell):
    free = set(shell) - set(placement)
    entries = {}
    for name, cell in shell.items():
        if name in placement:
            if str(cell.type) != placement[name]["type"]:
                free.add(name)
            else:
                entries[name] = placement[name]["bel"]
    chains = chain_members(shell)
    rams = {}
    for name in shell:
        match = RAM_PART.match(name)
        if match:
            rams.setdefault(match.group(1), set()).add(name)
    pairs = {}
    driven = {}
    for name, cell in shell.items():
        if str(cell.type) != "TRELLIS_FF":
            continue
        driver = di_driver_key(cell)
        if driver is not None and driver in shell:
            pairs[name] = driver
            driven.setdefault(driver, []).append(name)
    partner = {}
    for name, driver in pairs.items():
        partner.setdefault(name, set()).add(driver)
        partner.setdefault(driver, set()).add(name)
    # a plain LUT beside the one flip-flop it drives, where that flip-flop is locked
    rebound = {}
    for name, driver in sorted(pairs.items()):
        if name not in entries:
            continue
        site = entries[name].replace(".FF", ".K")
        if entries.get(driver) == site:
            continue
        plain = (str(shell[driver].type) == "TRELLIS_COMB" and driver not in chains
                 and not RAM_PART.match(driver) and len(driven[driver]) == 1)
        if plain:
            rebound[driver] = site
        else:
            free.add(name)
            free.add(driver)
    entries.update(rebound)
    # a site held twice: the rebound LUT keeps it, the other cell goes free
    holders = {}
    for name, bel in entries.items():
        if name not in free:
            holders.setdefault(bel, []).append(name)
    for bel, names in holders.items():
        if len(names) > 1:
            keep = [name for name in names if name in rebound][:1] or names[:1]
            for name in names:
                if name not in keep:
                    free.add(name)
    pending = list(free)
    while pending:
        name = pending.pop()
        related = set(chains.get(name, ())) | partner.get(name, set())
        match = RAM_PART.match(name)
        if match:
            related |= rams[match.group(1)]
        for other in related:
            if other not in free:
                free.add(other)
                pending.append(other)
    kept = {}
    for name, bel in entries.items():
        if name not in free:
            kept[name] = {"type": str(shell[name].type), "bel": bel}
    dropped = sorted(set(placement) - set(shell))
    print("place_shell: partial lock keeps %d of %d shell cells at locked sites (%d LUTs bound beside their "
          "flip-flops), %d locked cells are not in the design, %d shell cells are left free"
          % (len(kept), len(shell), len([name for name in rebound if name in kept]), len(dropped), len(free)))
    return kept, free


def lock(placement, path, partial_lock=False):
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
    if partial_lock:
        placement, free = partial(placement, shell)
        shell = {name: cell for name, cell in shell.items() if name not in free}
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
partial_mode = os.environ.get("SHELL_PLACEMENT_PARTIAL", "")
if partial_mode not in ("", "1"):
    raise Exception("place_shell: SHELL_PLACEMENT_PARTIAL is 1 or empty, not " + partial_mode)
lock(locked_cells, placement_path, partial_mode == "1")
