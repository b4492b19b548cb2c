# nextpnr-ecp5 pre-place script: binds every shell cell to its locked site
import json
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from shell_keys import CONSTANT_DRIVERS, cell_key, is_shell  # noqa: E402


def lock(placement, path):
    # the cell map iterator has no __iter__, so a comprehension cannot take it
    shell = {}
    for name, cell in ctx.cells:
        key = cell_key(ctx, name)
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
            driver_key = cell_key(ctx, driver)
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
