# nextpnr-ecp5 pre-route script: binds every net of the shell alone to its locked route
import gzip
import json
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from shell_keys import cell_key  # noqa: E402


def end_name(keys, cell, port):
    return "%s.%s" % (keys[str(cell.name)], port)


def bind(routes, path):
    keys = {}
    for name, cell in ctx.cells:
        keys[name] = cell_key(ctx, name)
    by_driver = {}
    for name, net in ctx.nets:
        if net.driver.cell is not None:
            by_driver[end_name(keys, net.driver.cell, net.driver.port)] = net

    # The same driver must reach the same users as in the reference
    missing, differing = [], []
    for driver, entry in sorted(routes.items()):
        net = by_driver.get(driver)
        if net is None:
            missing.append(driver)
            continue
        # the users iterator has no __iter__, so a comprehension cannot take it
        users = []
        for user in net.users:
            users.append(end_name(keys, user.cell, user.port))
        users.sort()
        if users != entry["users"]:
            differing.append("%s has %d users, locked with %d" % (driver, len(users), len(entry["users"])))
    if missing or differing:
        for line in missing[:10]:
            print("route_shell: locked net not in the design: driven by " + line)
        for line in differing[:10]:
            print("route_shell: locked net with other users: " + line)
        raise Exception("route_shell: %d locked nets missing, %d with other users" % (len(missing), len(differing)))

    # nextpnr-ecp5 0.11.1 keeps a slice's LUT input swap rule from the last
    # LUT bound to it, and does not clear it when that LUT moves on. A carry
    # or RAM cell that the placer tried in a slice and moved away leaves the
    # swaps closed on the logic LUT that stays, for the router too, so every
    # LUT is bound again to set the rule from what the slice holds now.
    placed = []
    for name, cell in ctx.cells:
        if str(cell.type) == "TRELLIS_COMB" and cell.bel is not None:
            placed.append(cell)
    for cell in placed:
        bel = cell.bel
        strength = cell.belStrength
        ctx.unbindBel(bel)
        ctx.bindBel(bel, cell, strength)

    # A net left to the router must still find a way into each of its pins.
    # Where every way within two wires of a pin is held by locked routes, or
    # closed, the locked nets that hold them are released to the router, and
    # their own pins are then checked in turn.
    owner = {}
    for driver, entry in routes.items():
        for wire in entry["route"][0::2]:
            owner[wire] = driver
    released = set()

    def ways_into(wire, depth, held):
        for pip in ctx.getPipsUphill(wire):
            if not ctx.checkPipAvail(pip):
                continue
            source = ctx.getPipSrcWire(pip)
            holder = owner.get(source)
            if holder is not None and holder not in released:
                held.add(holder)
                continue
            if depth == 1 or ways_into(source, depth - 1, held):
                return True
        return False

    def check_pins(net, work):
        for user in net.users:
            if user.cell.bel is None:
                continue
            sink = ctx.getBelPinWire(user.cell.bel, user.port)
            if sink is None:
                continue
            holder = owner.get(sink)
            if holder is not None and holder not in released:
                continue
            held = set()
            if not ways_into(sink, 2, held):
                for driver in held - released:
                    released.add(driver)
                    work.append(driver)

    work = []
    for name, net in ctx.nets:
        if net.driver.cell is None or end_name(keys, net.driver.cell, net.driver.port) not in routes:
            check_pins(net, work)
    while work:
        check_pins(by_driver[work.pop()], work)
    for driver in sorted(released):
        del routes[driver]
    released_path = os.environ.get("SHELL_ROUTES_RELEASED", "")
    print("route_shell: %d locked nets released to the router, as they held the last ways into other pins" % len(released))

    # Some nets come with wires that the packer bound for them, the edge
    # clocks among them, so every locked net is unbound before its route is
    # bound again
    for driver in sorted(routes):
        ctx.ripupNet(by_driver[driver].name)

    def refuse(taken, what, driver):
        holder = "closed" if taken is None else "held by %s" % taken.name
        raise Exception("route_shell: %s of the net from %s is %s" % (what, driver, holder))

    # Wires are taken at locked strength, so the router keeps them and routes
    # every other net around them
    for driver, entry in sorted(routes.items()):
        net = by_driver[driver]
        route = entry["route"]
        for index in range(0, len(route), 2):
            wire, pip = route[index], route[index + 1]
            if pip:
                if not ctx.checkPipAvail(pip):
                    refuse(ctx.getConflictingPipNet(pip), "pip " + pip, driver)
                if not ctx.checkWireAvail(wire):
                    refuse(ctx.getConflictingWireNet(wire), "wire " + wire, driver)
                ctx.bindPip(pip, net, STRENGTH_LOCKED)
            else:
                if not ctx.checkWireAvail(wire):
                    refuse(ctx.getConflictingWireNet(wire), "wire " + wire, driver)
                ctx.bindWire(wire, net, STRENGTH_LOCKED)
    # Router2 of nextpnr-ecp5 0.11.1 also reserves wires for a pre-routed
    # net: where one pin of it has exactly one free wire among the ways in
    # besides its own, that wire is held back from every other net, which
    # then may not route at all. Such a net is released to the router.
    late = release_lonely_pins(routes, by_driver)
    for driver in late:
        released.add(driver)
    if released_path:
        with open(released_path, "w") as handle:
            for driver in sorted(released):
                handle.write(driver + "\n")
    print("route_shell: %d more locked nets released to the router, as a pin of theirs had one free way in besides their own" % len(late))
    print("route_shell: %d shell nets keep their locked routes from %s" % (len(routes) - len(late), path))


def release_lonely_pins(routes, by_driver):
    late = []
    changed = True
    while changed:
        changed = False
        for driver in sorted(routes):
            if driver in late:
                continue
            net = by_driver[driver]
            lonely = False
            for user in net.users:
                sink = ctx.getBelPinWire(user.cell.bel, user.port)
                if sink is None:
                    continue
                free = 0
                for pip in ctx.getPipsUphill(sink):
                    if ctx.checkPipAvail(pip) and ctx.checkWireAvail(ctx.getPipSrcWire(pip)):
                        free += 1
                if free == 1:
                    lonely = True
                    break
            if lonely:
                ctx.ripupNet(net.name)
                late.append(driver)
                changed = True
    return late


routes_path = os.environ.get("SHELL_ROUTES", "")
if not routes_path:
    raise Exception("route_shell: SHELL_ROUTES names no routing lock")
with gzip.open(routes_path, "rt") as handle:
    locked_routes = json.load(handle)["nets"]
bind(locked_routes, routes_path)
