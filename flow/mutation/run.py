#!/usr/bin/env python3
"""Plant every fault of the mutation table in its own copy of the tree and run its check."""

import argparse
import concurrent.futures
import difflib
import glob
import os
import shlex
import shutil
import signal
import subprocess
import sys
import threading
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import mutation_table
import operators

ROOT = os.path.abspath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))

# A relocated line must be at least this similar to its anchor
SIMILAR = 0.6


class Lost(Exception):
    pass


def ratio(first, second):
    return difflib.SequenceMatcher(None, first.strip(), second.strip()).ratio()


def changes(before, after):
    matcher = difflib.SequenceMatcher(None, before, after)
    return [(before[a:b], after[c:d]) for tag, a, b, c, d in matcher.get_opcodes() if tag != "equal"]


def surroundings(before, after, width=20):
    """Text around the first change, to tell apart sites with the same edit."""
    matcher = difflib.SequenceMatcher(None, before, after)
    start = next((a for tag, a, b, c, d in matcher.get_opcodes() if tag != "equal"), 0)
    return before[max(0, start - width):start + width]


# Anchor search

def context_score(lines, index, context):
    before, after = context.split("\n")
    above = lines[index - 1] if index > 0 else ""
    below = lines[index + 1] if index + 1 < len(lines) else ""
    return (ratio(before, above) + ratio(after, below)) / 2


def best_line(lines, anchor, context):
    """Index of the anchor, exact text first, and whether it had to be searched for."""
    exact = [i for i, line in enumerate(lines) if line == anchor]
    if exact:
        return max(exact, key=lambda i: context_score(lines, i, context)), 1.0
    best, best_score, best_ratio = None, -1.0, 0.0
    target = anchor.strip()
    for index, line in enumerate(lines):
        matcher = difflib.SequenceMatcher(None, target, line.strip())
        if matcher.real_quick_ratio() < SIMILAR or matcher.quick_ratio() < SIMILAR:
            continue
        line_ratio = matcher.ratio()
        if line_ratio < SIMILAR:
            continue
        score = 0.7 * line_ratio + 0.3 * context_score(lines, index, context)
        if score > best_score:
            best, best_score, best_ratio = index, score, line_ratio
    return best, best_ratio


def read_lines(path):
    with open(path, encoding="utf-8") as handle:
        return handle.read().split("\n")


def same_kind_files(copy, kind):
    patterns = {"rtl": ["rtl/**/*.sv", "rtl/**/*.v"], "constraints": ["constraints/**/*.lpf"],
                "flow": ["Makefile", "flow/**/*.ys", "flow/**/*.sh", "flow/**/*.tcl"]}[kind]
    found = []
    for pattern in patterns:
        found += [os.path.relpath(p, copy) for p in glob.glob(os.path.join(copy, pattern), recursive=True)]
    return sorted(set(found))


def locate(copy, row):
    """File, line index, new text and a remark on how the anchor was found."""
    operator = operators.BY_NAME.get(row["operator"])
    if operator is None:
        raise Lost("unknown operator %s" % row["operator"])
    path = row["file"]
    index, similarity = None, 0.0
    if os.path.exists(os.path.join(copy, path)):
        index, similarity = best_line(read_lines(os.path.join(copy, path)), row["anchor"], row["context"])
    if index is None:
        for other in same_kind_files(copy, operators.file_kind(path)):
            if other == path:
                continue
            found, found_similarity = best_line(read_lines(os.path.join(copy, other)), row["anchor"], row["context"])
            if found is not None and found_similarity > similarity:
                path, index, similarity = other, found, found_similarity
    if index is None:
        raise Lost("anchor lost, no line at least %.0f%% similar" % (100 * SIMILAR))
    line = read_lines(os.path.join(copy, path))[index]
    if line == row["anchor"]:
        remark = "line %d" % (index + 1) if path == row["file"] else "moved to %s:%d" % (path, index + 1)
        return path, index, row["mutated"], remark

    # Same fault on the rewritten line
    mutants = operator.mutants(line)
    if not mutants:
        raise Lost("anchor lost, %s does not apply to the relocated line %s:%d" % (operator.name, path, index + 1))
    wanted = changes(row["anchor"], row["mutated"])
    around = surroundings(row["anchor"], row["mutated"])
    mutated = max(mutants, key=lambda m: (changes(line, m) == wanted, ratio(surroundings(line, m), around),
                                          ratio(m, row["mutated"])))
    remark = "relocated to %s:%d (%.0f%% similar)" % (path, index + 1, 100 * similarity)
    return path, index, mutated, remark


# Copies and commands

def make_copy(files, destination):
    if os.path.lexists(destination):
        shutil.rmtree(destination)
    os.makedirs(destination)
    for name in files:
        source = os.path.join(ROOT, name)
        if not os.path.lexists(source):
            continue
        target = os.path.join(destination, name)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copy2(source, target, follow_symlinks=False)
    os.makedirs(os.path.join(destination, "build"), exist_ok=True)


def clean_environment():
    """Drop anything that would send a check back into the original tree."""
    roots = {ROOT, os.path.realpath(ROOT), os.path.realpath(os.path.join(ROOT, "build"))}
    environment = {}
    for key, value in os.environ.items():
        if key in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL") or any(root in value for root in roots):
            continue
        environment[key] = value
    return environment


def missing_paths(copy, command):
    try:
        words = shlex.split(command)
    except ValueError:
        return [command]
    return [word for word in words
            if "/" in word and not word.startswith("-") and "$" not in word and not os.path.isabs(word)
            and not os.path.exists(os.path.join(copy, word))]


def run_command(command, cwd, log, deadline):
    """Exit status, or None on a time-out. The whole process group goes on a time-out."""
    with open(log, "w") as output:
        process = subprocess.Popen(["bash", "-c", command], cwd=cwd, stdout=output, stderr=subprocess.STDOUT,
                                   env=clean_environment(), start_new_session=True)
        try:
            return process.wait(timeout=max(1.0, deadline - time.monotonic()))
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            return None


def rtl_builds(copy, log):
    listed = os.path.join(copy, "flow", "rtl_files.txt")
    if os.path.exists(listed):
        sources = [line.split("#")[0].strip() for line in read_lines(listed)]
        sources = [name for name in sources if name]
    else:
        sources = same_kind_files(copy, "rtl")
    primitives = sorted(os.path.relpath(p, copy) for p in glob.glob(os.path.join(copy, "sim", "primitives", "*.v")))
    command = ["iverilog", "-g2012", "-o", os.devnull, "-s", "l1t_top"] + sources + primitives
    with open(log, "w") as output:
        return subprocess.run(command, cwd=copy, stdout=output, stderr=subprocess.STDOUT).returncode == 0


# Jobs

def baseline_job(files, number, command, deadline, area):
    copy = os.path.join(area, "baseline-%d" % number)
    started = time.monotonic()
    make_copy(files, copy)
    if missing_paths(copy, command):
        return {"status": "check missing", "seconds": 0.0, "log": ""}
    log = os.path.join(copy, "check.log")
    status = run_command(command, copy, log, deadline)
    result = "time-out" if status is None else ("passes" if status == 0 else "fails")
    return {"status": result, "seconds": time.monotonic() - started, "log": log}


def row_job(files, row, deadline, area):
    copy = os.path.join(area, row["id"])
    started = time.monotonic()
    result = {"where": "", "seconds": 0.0, "log": ""}
    make_copy(files, copy)
    try:
        path, index, mutated, remark = locate(copy, row)
    except Lost as error:
        result.update(status="anchor lost", where=str(error))
        return result
    result["where"] = remark
    if mutated != row["mutated"]:
        result["applied"] = mutated
    result["kind"] = operators.file_kind(path)

    target = os.path.join(copy, path)
    lines = read_lines(target)
    if mutated == "" and row["operator"].startswith("drop_"):
        del lines[index]
    else:
        lines[index] = mutated
    with open(target, "w", encoding="utf-8") as handle:
        handle.write("\n".join(lines))

    if result["kind"] == "rtl" and not rtl_builds(copy, os.path.join(copy, "build.log")):
        result.update(status="does not build", log=os.path.join(copy, "build.log"))
        return result
    missing = missing_paths(copy, row["check"])
    if missing:
        result.update(status="check missing", where="%s, no %s" % (remark, " ".join(missing)))
        return result

    log = os.path.join(copy, "check.log")
    status = run_command(row["check"], copy, log, deadline)
    result.update(seconds=time.monotonic() - started, log=log)
    result["status"] = "time-out" if status is None else ("caught" if status != 0 else "missed")
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--table", default=os.path.join(ROOT, "tests", "mutations.tsv"))
    parser.add_argument("--area", default=os.path.join(ROOT, "build", "mutation"))
    parser.add_argument("--jobs", type=int, default=6)
    parser.add_argument("--budget", type=float, default=900.0, help="seconds for the whole run")
    parser.add_argument("--rows", nargs="*", help="run only these ids")
    args = parser.parse_args()
    deadline = time.monotonic() + args.budget

    try:
        rows = mutation_table.read(args.table)
    except (OSError, mutation_table.TableError) as error:
        print("FAIL %s" % error)
        print("0 passed, 1 failed")
        return 1
    if args.rows:
        unknown = set(args.rows) - {row["id"] for row in rows}
        if unknown:
            print("FAIL unknown ids %s" % " ".join(sorted(unknown)))
            print("0 passed, 1 failed")
            return 1
        rows = [row for row in rows if row["id"] in args.rows]

    files = mutation_table.repository_files(ROOT)
    os.makedirs(args.area, exist_ok=True)
    checks = sorted({row["check"] for row in rows}, key=lambda c: ("tb/run.sh" not in c, c))
    lock = threading.Lock()

    def report(name, outcome):
        with lock:
            print("  %-12s %-14s %5.0f s" % (name, outcome["status"], outcome["seconds"]), flush=True)

    # Slow checks first, each beside its own clean run
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        baseline_futures = {}
        row_futures = {}
        for number, command in enumerate(checks):
            baseline_futures[command] = pool.submit(baseline_job, files, number, command, deadline, args.area)
            baseline_futures[command].add_done_callback(
                lambda future, number=number: report("clean-%d" % number, future.result()))
            for row in rows:
                if row["check"] == command:
                    row_futures[row["id"]] = pool.submit(row_job, files, row, deadline, args.area)
                    row_futures[row["id"]].add_done_callback(
                        lambda future, name=row["id"]: report(name, future.result()))
        baselines = {command: future.result() for command, future in baseline_futures.items()}
        results = {name: future.result() for name, future in row_futures.items()}

    # Table
    passed = failed = ran = 0
    constraint_rows = 0
    print()
    print("%-5s %-44s %-24s %-10s %s" % ("id", "file", "operator", "result", "check, where"))
    for row in rows:
        outcome = results[row["id"]]
        baseline = baselines[row["check"]]
        status = outcome["status"]
        if status in ("caught", "missed") and baseline["status"] != "passes":
            status = "clean run %s" % baseline["status"]
        equivalent = mutation_table.is_equivalent(row)
        if status in ("caught", "missed") and not equivalent:
            ran += 1
        if equivalent:
            verdict = "equivalent, %s" % status
        elif status == "caught":
            verdict = "CAUGHT"
            passed += 1
            if outcome.get("kind") in ("constraints", "flow"):
                constraint_rows += 1
        else:
            verdict = status.upper() if status == "missed" else status
            failed += 1
        print("%-5s %-44s %-24s %-10s %s; %s" % (row["id"], row["file"], row["operator"], verdict,
                                                 row["check"], outcome["where"]))
        if "applied" in outcome:
            print("      applied %s" % outcome["applied"].strip())
        if status != "caught" and outcome["log"]:
            print("      log %s" % outcome["log"])
        if status.startswith("clean run") and baseline["log"]:
            print("      clean log %s" % baseline["log"])

    if not args.rows:
        if ran < 3:
            print("FAIL %d rows ran, at least 3 are required" % ran)
            failed += 1
        if constraint_rows == 0:
            print("FAIL no caught row in the constraints or flow settings")
            failed += 1
    print("%d passed, %d failed" % (passed, failed))
    return 0 if failed == 0 and passed > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
