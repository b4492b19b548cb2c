# Names of shell cells inside nextpnr-ecp5 scripts, as flow/lock_shell.py
# gives them in a routed image
import re

CORE_PREFIX = "u_core."

CONSTANT_DRIVERS = ("$PACKER_GND", "$PACKER_VCC")

# Carry cells added by nextpnr are numbered across the whole design, so they
# are named after the chain cell on their carry ports
CARRY_HELPER = re.compile(r"^\$nextpnr_CCU2C_\d+\$CCU2_COMB[01]$")


def carry_key(ctx, name):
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


def cell_key(ctx, name):
    return carry_key(ctx, name) if CARRY_HELPER.match(name) else name


# Every cell outside the core is a shell cell
def is_shell(key):
    return not (key.startswith(CORE_PREFIX) or key.startswith("carry@" + CORE_PREFIX))
