#!/usr/bin/env python3
"""Compare the shell placement of routed images with the placement lock."""

import argparse
import json
import sys

from lock_shell import read_cells, shell_cells, unplaced_cells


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
    parser.add_argument("routed", nargs="+", help="routed JSON images")
    args = parser.parse_args()
    try:
        lock = read_lock(args.lock)
    except (OSError, ValueError, KeyError, AttributeError, TypeError) as error:
        sys.stderr.write("check_lock: error: %s\n" % error)
        return 1

    # Every image is checked, so that one bad file does not hide the others
    failed = 0
    for path in args.routed:
        try:
            cells = read_cells(path)
            unplaced = unplaced_cells(cells)
            image = shell_cells(cells, path)
        except (OSError, ValueError, KeyError, AttributeError, TypeError) as error:
            print("check_lock: FAIL %s: %s" % (path, error))
            failed += 1
            continue
        missing, moved, extra = compare(lock, image)
        if missing or moved or extra or unplaced:
            print("check_lock: FAIL %s: %d shell cells missing, %d moved, %d not in the lock, %d cells unplaced" % (
                path, len(missing), len(moved), len(extra), len(unplaced)))
            for line in (missing + moved + extra)[:20] + ["%s unplaced" % name for name in unplaced[:5]]:
                print("  " + line)
            failed += 1
        else:
            print("check_lock: PASS %s: %d shell cells on their locked sites" % (path, len(image)))
    print("check_lock: %d of %d images match %s" % (len(args.routed) - failed, len(args.routed), args.lock))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
