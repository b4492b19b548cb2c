#!/usr/bin/env python3
"""Self-test of flow/closure.py on reports written here: it must pass a closed
set of runs and fail each broken one."""

import os
import subprocess
import sys
import tempfile

FLOW = os.path.dirname(os.path.abspath(__file__))

PASS = "Clocks\n  proc  core_clk  134.75 MHz, target 120.00 MHz  PASS\nPASS\n"
FAIL = "Clocks\n  proc  core_clk  118.95 MHz, target 120.00 MHz  FAIL\nFAIL proc clock core_clk\n"


def closure(reports, seed="1", runs=None):
    with tempfile.TemporaryDirectory() as folder:
        for run, text in reports.items():
            with open(os.path.join(folder, run + ".txt"), "w") as handle:
                handle.write(text)
        names = sorted(reports) if runs is None else runs
        result = subprocess.run([sys.executable, os.path.join(FLOW, "closure.py"), "--dir", folder,
                                 "--seed", seed] + names, capture_output=True, text=True)
        return result.returncode, result.stdout + result.stderr


def main():
    closed = {"barrel_1": PASS, "barrel_2": FAIL, "barrel_3": FAIL, "barrel_4": PASS,
              "forward_1": PASS, "forward_2": PASS, "forward_3": FAIL, "forward_4": FAIL}
    cases = [
        ("committed seed and one other met", closed, None, 0),
        ("committed seed missed", dict(closed, barrel_1=FAIL), None, 1),
        ("only the committed seed met", dict(closed, forward_2=FAIL), None, 1),
        ("committed seed not run", {r: t for r, t in closed.items() if r != "forward_1"}, None, 1),
        ("report without a verdict", dict(closed, barrel_3=PASS.replace("\nPASS\n", "\n")), None, 1),
        ("empty report", dict(closed, forward_4=""), None, 1),
        ("bare FAIL line", dict(closed, barrel_2="FAIL\n"), None, 1),
        ("missing report", closed, sorted(closed) + ["forward_5"], 1),
        ("run name without a seed", closed, sorted(closed) + ["forward"], 1),
        ("no runs", closed, [], 1),
    ]
    failures = 0
    for name, reports, runs, expected in cases:
        status, output = closure(reports, runs=runs)
        ok = (status == 0) == (expected == 0)
        print("%-32s exit %d, expected %s  %s" % (name, status, "0" if expected == 0 else "non-zero",
                                                  "PASS" if ok else "FAIL"))
        if not ok:
            print(output)
            failures += 1
    print("closure self-test: %d of %d cases as expected" % (len(cases) - failures, len(cases)))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
