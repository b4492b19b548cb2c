#!/usr/bin/env python3
"""Compare the shell placement and routes of routed images with the shell lock."""

import argparse
import gzip
import json
import sys

from lock_routes import read_top, shell_routes
from lock_shell import shell_cells, unplaced_cells


def read_lock(path):
    with open(path) as handle:
        cells = json.load(handle)["cells"]
    if not isinstance(cells, dict) or not cells:
        raise ValueError("%s: the lock holds no cells" % path)
    sites = {}
    for name, entry in cells.items():
        if not entry.get("type") or not entry.get("bel"):
            raise ValueError("%s: %s has no type or site" % (path, name))
        if entry["bel"] in sites:
            raise ValueError("%s: %s and %s are locked on %s" % (path, sites[entry["bel"]], name, entry["bel"]))
        sites[entry["bel"]] = name
    return cells


def read_routes(path):
    with gzip.open(path, "rt") as handle:
        nets = json.load(handle)["nets"]
    if not isinstance(nets, dict) or not nets:
        raise ValueError("%s: the routing lock holds no nets" % path)
    for driver, entry in nets.items():
        if not entry.get("users") or not entry.get("route") or len(entry["route"]) % 2:
            raise ValueError("%s: the net from %s has no users or no whole route" % (path, driver))
    return nets


def wire_pairs(route):
    return set(zip(route[0::2], route[1::2]))


# The pre-route script releases a locked net to the router where it held the
# last way into a pin of another net, and lists it next to the image
def released_path(image_path):
    if image_path.endswith(".routed.json"):
        return image_path[:-len(".routed.json")] + ".released"
    return image_path + ".released"


def read_released(image_path, lock):
    with open(released_path(image_path)) as handle:
        released = set(line.strip() for line in handle if line.strip())
    strange = sorted(released - set(lock))
    if strange:
        raise ValueError("%s lists %d released nets that the routing lock does not hold, the first %s" % (
            released_path(image_path), len(strange), strange[0]))
    return released


def compare_routes(lock, image, released):
    differing = []
    for driver, want in sorted(lock.items()):
        if driver in released:
            continue
        have = image.get(driver)
        if have is None:
            differing.append("net from %s not routed as a net of the shell alone" % driver)
        elif have["users"] != want["users"]:
            differing.append("net from %s reaches %d users, locked with %d" % (driver, len(have["users"]), len(want["users"])))
        else:
            off = wire_pairs(have["route"]) ^ wire_pairs(want["route"])
            if off:
                wire, pip = min(off)
                differing.append("net from %s differs from its locked route in %d wires, first %s %s" % (
                    driver, len(off), wire, pip or "(source)"))
    return differing


def compare(lock, image):
    missing, moved, extra = [], [], []
    for name, want in sorted(lock.items()):
        have = image.get(name)
        if have is None:
            missing.append("%s missing, locked at %s" % (name, want["bel"]))
        elif have["bel"] != want["bel"] or have["type"] != want["type"]:
            moved.append("%s %s at %s, locked as %s at %s" % (name, have["type"], have["bel"], want["type"], want["bel"]))
    for name in sorted(set(image) - set(lock)):
        extra.append("%s at %s, not in the lock" % (name, image[name]["bel"]))
    return missing, moved, extra


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lock", required=True, help="placement lock")
    parser.add_argument("--routes", help="routing lock of the shell's own nets")
    parser.add_argument("routed", nargs="+", help="routed JSON images")
    args = parser.parse_args()
    try:
        lock = read_lock(args.lock)
        routes = read_routes(args.routes) if args.routes else None
    except (OSError, ValueError, KeyError, AttributeError, TypeError) as error:
        sys.stderr.write("check_lock: error: %s\n" % error)
        return 1

    # Every image is checked, so that one bad file does not hide the others
    failed = 0
    for path in args.routed:
        try:
            top = read_top(path)
            unplaced = unplaced_cells(top["cells"])
            image = shell_cells(top["cells"], path)
            released = read_released(path, routes) if routes is not None else set()
            differing = compare_routes(routes, shell_routes(top, path), released) if routes is not None else []
        except (OSError, ValueError, KeyError, AttributeError, TypeError) as error:
            print("check_lock: FAIL %s: %s" % (path, error))
            failed += 1
            continue
        missing, moved, extra = compare(lock, image)
        if missing or moved or extra or unplaced or differing:
            print("check_lock: FAIL %s: %d shell cells missing, %d moved, %d not in the lock, %d cells unplaced, "
                  "%d shell nets off their locked routes" % (
                      path, len(missing), len(moved), len(extra), len(unplaced), len(differing)))
            for line in (missing + moved + extra)[:20] + ["%s unplaced" % name for name in unplaced[:5]] + differing[:20]:
                print("  " + line)
            failed += 1
        elif routes is not None:
            print("check_lock: PASS %s: %d shell cells on their locked sites, %d shell nets on their locked routes, "
                  "%d released to the router" % (path, len(image), len(routes) - len(released), len(released)))
        else:
            print("check_lock: PASS %s: %d shell cells on their locked sites" % (path, len(image)))
    locks = args.lock + (" and " + args.routes if args.routes else "")
    print("check_lock: %d of %d images match %s" % (len(args.routed) - failed, len(args.routed), locks))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
