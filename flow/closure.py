#!/usr/bin/env python3
"""Timing closure verdict of make full, from the reports that make report wrote.

Every run named variant_seed must have its report (RUN.txt in the given folder)
ending in a verdict line that flow/report.py writes: "PASS", or "FAIL " with the
failed checks. A variant is closed when its committed seed passes and at least
one other seed passes. Every run is listed with its verdict. The check fails on
a variant that is not closed, on a run without a report or with a last line
that is no verdict, and on an empty run list.
"""

import argparse
import os
import sys


def verdict(path):
    """PASS, FAIL with its reason, or None when the report has no verdict."""
    if not os.path.isfile(path):
        return None, "no report"
    with open(path) as handle:
        lines = [line.rstrip("\n") for line in handle if line.strip()]
    if not lines:
        return None, "empty report"
    last = lines[-1]
    if last == "PASS":
        return True, "every check passed"
    if last.startswith("FAIL ") and len(last) > 5:
        return False, last[5:]
    return None, "last line is no verdict: %r" % last[:80]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, help="folder of the RUN.txt reports")
    parser.add_argument("--seed", required=True, help="the committed seed")
    parser.add_argument("runs", nargs="*", help="runs as variant_seed")
    args = parser.parse_args()

    if not args.runs:
        print("closure: no runs given  FAIL")
        return 1

    variants = {}
    status = 0
    for run in args.runs:
        variant, separator, seed = run.rpartition("_")
        if not separator or not variant or not seed:
            print("closure: run name %r is not variant_seed  FAIL" % run)
            status = 1
            continue
        passed, reason = verdict(os.path.join(args.dir, run + ".txt"))
        if passed is None:
            print("  %-12s seed %-3s %s  FAIL" % (variant, seed, reason))
            status = 1
            continue
        print("  %-12s seed %-3s %s%s" % (variant, seed, "met" if passed else "missed: ",
                                          "" if passed else reason))
        variants.setdefault(variant, {})[seed] = passed

    for variant in sorted(variants):
        seeds = variants[variant]
        committed = seeds.get(args.seed)
        others = sorted(s for s, passed in seeds.items() if s != args.seed and passed)
        if committed is None:
            print("%s: the committed seed %s was not run  FAIL" % (variant, args.seed))
            status = 1
        elif not committed:
            print("%s: the committed seed %s misses  FAIL" % (variant, args.seed))
            status = 1
        elif not others:
            print("%s: no seed but the committed one meets every check  FAIL" % variant)
            status = 1
        else:
            print("%s: closed on the committed seed %s and seed%s %s, %d of %d runs met  PASS" %
                  (variant, args.seed, "s" if len(others) > 1 else "", " ".join(others),
                   1 + len(others), len(seeds)))
    if not variants:
        status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
