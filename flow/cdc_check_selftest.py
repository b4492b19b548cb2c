#!/usr/bin/env python3
"""Run flow/cdc_check.py on the hand-written netlist and its broken copies."""

import os
import subprocess
import sys
import tempfile

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
CASES = os.path.join(ROOT, "tests", "cases", "cdc")


def read_cases():
    cases = []
    with open(os.path.join(CASES, "cases")) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split("\t")
            if len(fields) < 3 or len(fields) % 2 == 0 or fields[1] not in ("0", "1", "2"):
                raise ValueError("cases:%d: expected name, exit status, text and pairs of edits" % number)
            edits = list(zip(fields[3::2], fields[4::2]))
            cases.append((fields[0], int(fields[1]), fields[2], edits))
    return cases


def run_case(name, status, text, edits, scratch):
    with open(os.path.join(CASES, "good.json")) as handle:
        netlist = handle.read()

    # Each old text must occur exactly once, so an edit never lands by accident
    for old, new in edits:
        if netlist.count(old) != 1:
            raise ValueError("%s: %r occurs %d times in good.json" % (name, old, netlist.count(old)))
        netlist = netlist.replace(old, new)
    path = os.path.join(scratch, name + ".json")
    with open(path, "w") as handle:
        handle.write(netlist)

    result = subprocess.run([sys.executable, os.path.join(ROOT, "flow", "cdc_check.py"), path],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, universal_newlines=True, timeout=60)
    return result.returncode == status and text in result.stdout, result.stdout


def main():
    try:
        cases = read_cases()
    except (OSError, ValueError) as error:
        sys.stderr.write("cdc_check_selftest: error: %s\n" % error)
        return 1
    if not any(status == 0 for _, status, _, _ in cases) or not any(status == 1 for _, status, _, _ in cases):
        sys.stderr.write("cdc_check_selftest: error: the cases need a passing and a failing netlist\n")
        return 1

    failed = []
    with tempfile.TemporaryDirectory() as scratch:
        for name, status, text, edits in cases:
            try:
                ok, output = run_case(name, status, text, edits, scratch)
            except (OSError, ValueError, subprocess.TimeoutExpired) as error:
                ok, output = False, str(error)
            print("%-16s %s" % (name, "ok" if ok else "WRONG"))
            if not ok:
                failed.append(name)
                sys.stdout.write("".join("    " + line + "\n" for line in output.splitlines()[-8:]))
    print("%d passed, %d failed" % (len(cases) - len(failed), len(failed)))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
