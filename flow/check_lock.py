#!/usr/bin/env python3
"""Compare the shell placement of routed images and fail on any difference."""

import argparse
import json
import sys

from lock_shell import shell_cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("routed", nargs="+", help="routed JSON images, the first is the reference")
    parser.add_argument("--lock", help="placement lock that every image must also match")
    args = parser.parse_args()
    if len(args.routed) + (1 if args.lock else 0) < 2:
        sys.stderr.write("check_lock: error: need two images, or an image and --lock\n")
        return 1
    try:
        images = [(path, shell_cells(path)) for path in args.routed]
        if args.lock:
            with open(args.lock) as handle:
                images.insert(0, (args.lock, json.load(handle)["cells"]))
    except (OSError, ValueError, KeyError) as error:
        sys.stderr.write("check_lock: error: %s\n" % error)
        return 1

    reference_path, reference = images[0]
    failed = False
    for path, cells in images[1:]:
        differences = []
        for name in sorted(set(reference) | set(cells)):
            want = reference.get(name)
            have = cells.get(name)
            if want is None or have is None:
                differences.append("%s only in %s" % (name, path if want is None else reference_path))
            elif want["bel"] != have["bel"] or want["type"] != have["type"]:
                differences.append("%s at %s %s, in %s at %s %s" % (
                    name, have["type"], have["bel"], reference_path, want["type"], want["bel"]))
        if differences:
            failed = True
            print("check_lock: %s differs from %s in %d shell cells" % (path, reference_path, len(differences)))
            for line in differences[:20]:
                print("  " + line)
        else:
            print("check_lock: %s matches %s, %d shell cells" % (path, reference_path, len(cells)))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
