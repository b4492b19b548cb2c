#!/usr/bin/env python3
"""Decide whether a failed testbench run fails only in listed check groups."""
import re
import sys


def listed_groups(path, variant, test):
    groups = {}
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            match = re.fullmatch(r"(\S+)\s+(\S+)\s+(.+?)\s*\|\s*(.+)", line)
            if not match:
                sys.exit(f"{path}:{number}: cannot parse '{line}'")
            if match.group(1) == variant and match.group(2) == test:
                groups[match.group(3)] = match.group(4)
    return groups


def failed_groups(log):
    groups = {}
    closing = False
    with open(log, errors="replace") as text:
        for line in text:
            match = re.match(r"check (.+?)\s+passed (\d+), failed (\d+)$", line.rstrip())
            if match and int(match.group(3)) > 0:
                groups[match.group(1)] = int(match.group(3))
            if re.fullmatch(r"\d+ passed, \d+ failed", line.strip()):
                closing = True
    return groups, closing


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: known_failures.py LISTING LOG VARIANT TEST")
    listing, log, variant, test = sys.argv[1:]
    known = listed_groups(listing, variant, test)
    failed, closing = failed_groups(log)
    if not closing or not failed:
        print(f"{variant} {test}: no closing line or no failed group, not a listed miss")
        return 1
    unlisted = sorted(set(failed) - set(known))
    for group, count in sorted(failed.items()):
        state = "listed" if group in known else "NOT LISTED"
        print(f"{variant} {test}: {group} failed {count}, {state}")
    return 1 if unlisted else 0


if __name__ == "__main__":
    sys.exit(main())
