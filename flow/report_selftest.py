#!/usr/bin/env python3
"""Run flow/report.py on the report cases and check each verdict."""

import os
import shutil
import subprocess
import sys
import tempfile

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
CASES = os.path.join(ROOT, "tests", "cases", "report")
BASE = os.path.join(CASES, "good")
FILES = ["log", "report.json", "crossings.rst", "status"]


def apply_edits(case, folder):
    # Each line is file, old text and new text, separated by tabs. The old
    # text must occur exactly once, so an edit never lands by accident.
    path = os.path.join(CASES, case, "edits")
    if not os.path.exists(path):
        return
    with open(path) as handle:
        lines = [line.rstrip("\n") for line in handle if line.strip()]
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if len(fields) != 3 or fields[0] not in FILES:
            raise ValueError("%s:%d: expected file, old and new text" % (path, number))
        name, old, new = fields[0], fields[1].replace("\\n", "\n"), fields[2].replace("\\n", "\n")
        target = os.path.join(folder, name)
        text = open(target).read() if os.path.exists(target) else ""
        if old == "":
            text += new + "\n"
        elif text.count(old) != 1:
            raise ValueError("%s:%d: %r occurs %d times in %s" % (path, number, old, text.count(old), name))
        else:
            text = text.replace(old, new)
        with open(target, "w") as handle:
            handle.write(text)


def run_case(case, scratch):
    folder = os.path.join(scratch, case)
    os.makedirs(folder)
    shutil.copy(os.path.join(BASE, "log"), folder)
    shutil.copy(os.path.join(BASE, "report.json"), folder)
    shutil.copy(os.path.join(CASES, "crossings.rst"), folder)
    apply_edits(case, folder)

    with open(os.path.join(CASES, case, "expect")) as handle:
        expect = handle.read().strip()
    command = [sys.executable, os.path.join(ROOT, "flow", "report.py"), os.path.join(folder, "log"),
               "--report", os.path.join(folder, "report.json"), "--crossings", os.path.join(folder, "crossings.rst")]
    if os.path.exists(os.path.join(folder, "status")):
        command += ["--status", os.path.join(folder, "status")]
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, universal_newlines=True, timeout=60)

    if expect == "pass":
        return result.returncode == 0 and result.stdout.rstrip().endswith("\nPASS"), result.stdout
    if expect.startswith("fail "):
        return result.returncode != 0 and expect[5:] in result.stdout, result.stdout
    raise ValueError("%s: expect must be pass or fail <text>" % case)


def main():
    cases = sorted(name for name in os.listdir(CASES) if os.path.isdir(os.path.join(CASES, name)))
    if "good" not in cases or len(cases) < 2:
        sys.stderr.write("report_selftest: error: no cases in %s\n" % CASES)
        return 1
    failed = []
    with tempfile.TemporaryDirectory() as scratch:
        for case in cases:
            try:
                ok, output = run_case(case, scratch)
            except (OSError, ValueError, subprocess.TimeoutExpired) as error:
                ok, output = False, str(error)
            print("%-28s %s" % (case, "ok" if ok else "WRONG"))
            if not ok:
                failed.append(case)
                sys.stdout.write("".join("    " + line + "\n" for line in output.splitlines()[-6:]))
    if failed:
        print("FAIL %d of %d cases: %s" % (len(failed), len(cases), ", ".join(failed)))
        return 1
    print("PASS %d cases" % len(cases))
    return 0


if __name__ == "__main__":
    sys.exit(main())
