#!/usr/bin/env python3
"""Draw new rows for the mutation table and append them."""

import argparse
import glob
import os
import random
import subprocess
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import mutation_table
import operators

# Cheapest check that sees each part of the tree, first match wins
CHECKS = [
    ("rtl/shell/link/", "tb/link/run.sh"),
    ("rtl/shell/control/", "tb/control/run.sh"),
    ("rtl/shell/readout/", "tb/readout/run.sh"),
    ("rtl/", "make model && tb/run.sh --variant barrel --test basic"),
    ("constraints/", "python3 flow/check_lpf.py constraints/l1t.lpf --pinplan flow/pinplan.py"),
    ("Makefile", "python3 flow/check_lpf.py constraints/l1t.lpf --makefile Makefile"),
]


def check_for(path):
    for prefix, command in CHECKS:
        if path.startswith(prefix):
            return command
    return None


def eligible_files(root, rtl_list):
    list_path = os.path.join(root, rtl_list)
    if not os.path.exists(list_path):
        raise SystemExit("draw: %s not found (make rtl-files writes it)" % rtl_list)
    with open(list_path) as handle:
        files = [line.split("#")[0].strip() for line in handle]
    files = [name for name in files if name]
    files += sorted(os.path.relpath(path, root) for path in glob.glob(os.path.join(root, "constraints", "*.lpf")))
    files.append("Makefile")
    return [name for name in files if check_for(name) and os.path.exists(os.path.join(root, name))]


def candidate_lines(root, path):
    """(index, line, context) for every line some operator changes."""
    with open(os.path.join(root, path), encoding="utf-8") as handle:
        lines = handle.read().split("\n")
    counts = {}
    for line in lines:
        counts[line.strip()] = counts.get(line.strip(), 0) + 1
    contexts = {}
    for index, line in enumerate(lines):
        before = lines[index - 1] if index > 0 else ""
        after = lines[index + 1] if index + 1 < len(lines) else ""
        contexts[index] = before + "\n" + after
    result = []
    seen_contexts = {}
    for index, line in enumerate(lines):
        key = (line, contexts[index])
        seen_contexts[key] = seen_contexts.get(key, 0) + 1
    for index, line in enumerate(lines):
        if counts[line.strip()] > 1 and seen_contexts[(line, contexts[index])] > 1:
            continue
        if operators.applicable(path, line):
            result.append((index, line, contexts[index]))
    return result


def builds(root, path, index, mutated, rtl_list):
    """Compile the RTL with one line changed, as the runner does before a check."""
    if operators.file_kind(path) != "rtl":
        return True
    with open(os.path.join(root, rtl_list)) as handle:
        sources = [line.split("#")[0].strip() for line in handle]
    sources = [os.path.join(root, name) for name in sources if name]
    with open(os.path.join(root, path), encoding="utf-8") as handle:
        lines = handle.read().split("\n")
    lines[index] = mutated
    with tempfile.TemporaryDirectory() as scratch:
        changed = os.path.join(scratch, os.path.basename(path))
        with open(changed, "w", encoding="utf-8") as handle:
            handle.write("\n".join(lines))
        sources = [changed if source == os.path.join(root, path) else source for source in sources]
        primitives = sorted(glob.glob(os.path.join(root, "sim", "primitives", "*.v")))
        command = ["iverilog", "-g2012", "-o", os.devnull, "-s", "l1t_top"] + sources + primitives
        return subprocess.run(command, capture_output=True).returncode == 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, required=True)
    parser.add_argument("--count", type=int, required=True)
    parser.add_argument("--pool", action="append", default=[],
                        help="draw only from files under this path (repeatable)")
    parser.add_argument("--table", default="tests/mutations.tsv")
    parser.add_argument("--rtl-list", default="flow/rtl_files.txt")
    parser.add_argument("--root", default=".")
    parser.add_argument("--dry-run", action="store_true", help="print the rows instead of appending them")
    args = parser.parse_args()
    root = os.path.abspath(args.root)
    table_path = os.path.join(root, args.table)

    existing = mutation_table.read(table_path) if os.path.exists(table_path) else []
    taken = {(row["file"], row["anchor"]) for row in existing}
    numbers = [int(row["id"][1:]) for row in existing if row["id"][1:].isdigit()]
    next_number = max(numbers, default=0) + 1

    files = eligible_files(root, args.rtl_list)
    if args.pool:
        files = [name for name in files if any(name.startswith(pool) for pool in args.pool)]
    if not files:
        raise SystemExit("draw: no eligible file in the pool")
    pool = [(path, index, line, context)
            for path in files
            for index, line, context in candidate_lines(root, path)
            if (path, line) not in taken]
    if not pool:
        raise SystemExit("draw: no eligible line left")

    generator = random.Random(args.seed)
    rows = []
    attempts = 0
    while len(rows) < args.count:
        if not pool or attempts >= 50 * args.count:
            raise SystemExit("draw: only %d of %d rows drawn" % (len(rows), args.count))
        attempts += 1
        path, index, line, context = pool.pop(generator.randrange(len(pool)))
        operator = generator.choice(operators.applicable(path, line))
        mutated = generator.choice(operator.mutants(line))
        if not builds(root, path, index, mutated, args.rtl_list):
            print("draw: %s:%d %s does not build, drawing again" % (path, index + 1, operator.name),
                  file=sys.stderr)
            continue
        print("%s %s:%d %s\n  - %s\n  + %s" % ("M%03d" % next_number, path, index + 1, operator.name,
                                               line.strip(), mutated.strip()))
        rows.append({
            "id": "M%03d" % next_number,
            "file": path,
            "anchor": line,
            "context": context,
            "operator": operator.name,
            "mutated": mutated,
            "check": check_for(path),
            "note": "seed %d, pool %s" % (args.seed, " ".join(args.pool) or "all"),
        })
        next_number += 1

    if not args.dry_run:
        mutation_table.append(table_path, rows)
        print("appended %d rows to %s" % (len(rows), args.table))
    return 0


if __name__ == "__main__":
    sys.exit(main())
