#!/usr/bin/env python3
"""Merge Verilator line coverage and tabulate it per RTL file."""
import argparse
import os
import re
import shutil
import subprocess
import sys

POINT = re.compile(r"C '([^']*)' (\d+)")
INFO_KEYS = ("TN", "SF", "DA", "BRDA", "BRF", "BRH", "LF", "LH", "FN", "FNDA", "FNF", "FNH")
PROCEDURAL = re.compile(r"\b(always|always_ff|always_comb|always_latch|initial|final|function|task)\b")


class CoverageError(Exception):
    pass


def check_data(path):
    """A data file must exist, carry the coverage header and parse line by line."""
    if not os.path.isfile(path):
        raise CoverageError(f"coverage data {path} is missing")
    points = 0
    with open(path, errors="replace") as text:
        first = text.readline().rstrip("\n")
        if first != "# SystemC::Coverage-3":
            raise CoverageError(f"{path}: first line '{first[:60]}' is not a Verilator coverage header")
        for number, line in enumerate(text, 2):
            line = line.rstrip("\n")
            if not line or line.startswith("#"):
                continue
            if not POINT.fullmatch(line):
                raise CoverageError(f"{path}:{number}: cannot parse '{line[:80]}'")
            points += 1
    if points == 0:
        raise CoverageError(f"{path} holds no coverage points")
    return points


def run_tool(command):
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        raise CoverageError(f"{' '.join(command[:2])} failed ({result.returncode}): {result.stderr.strip()[:400]}")
    return result.stdout


def read_info(path):
    """Line counts per source file from an lcov trace file."""
    files = {}
    current = None
    with open(path) as text:
        for number, line in enumerate(text, 1):
            line = line.rstrip("\n")
            if not line:
                continue
            if line == "end_of_record":
                current = None
                continue
            key, _, value = line.partition(":")
            if key not in INFO_KEYS:
                raise CoverageError(f"{path}:{number}: cannot parse '{line[:80]}'")
            if key == "SF":
                current = files.setdefault(os.path.realpath(value), {})
            elif key == "DA":
                fields = value.split(",")
                if current is None or len(fields) < 2 or not fields[0].isdigit() or not fields[1].isdigit():
                    raise CoverageError(f"{path}:{number}: cannot parse '{line[:80]}'")
                line_number, count = int(fields[0]), int(fields[1])
                current[line_number] = max(current.get(line_number, 0), count)
    return files


def has_procedural_code(path):
    with open(path) as text:
        source = text.read()
    source = re.sub(r"/\*.*?\*/", "", source, flags=re.S)
    source = re.sub(r"//[^\n]*", "", source)
    return bool(PROCEDURAL.search(source))


def uncovered_blocks(lines):
    """Runs of lines never hit, joined across lines that carry no point."""
    blocks = []
    numbers = sorted(lines)
    for index, number in enumerate(numbers):
        if lines[number] > 0:
            continue
        if blocks and blocks[-1][1] == numbers[index - 1]:
            blocks[-1][1] = number
        else:
            blocks.append([number, number])
    return blocks


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("data", nargs="*", help="coverage .dat files of the runs")
    parser.add_argument("--data-list", help="file naming one .dat per line, read before the arguments")
    parser.add_argument("--rtl-files", required=True, help="RTL file list, one path a line")
    parser.add_argument("--root", default=".", help="repository root of the paths in the list")
    parser.add_argument("--out", required=True, help="folder for the merged data and tables")
    parser.add_argument("--threshold", type=float, help="fail below this merged percentage")
    parser.add_argument("--partial", action="store_true",
                        help="leave out the files without data instead of failing")
    parser.add_argument("--title", default="RTL line coverage")
    args = parser.parse_args()

    try:
        data = []
        if args.data_list:
            if not os.path.isfile(args.data_list):
                raise CoverageError(f"data list {args.data_list} is missing")
            with open(args.data_list) as listing:
                data += [line.strip() for line in listing if line.strip()]
        data += args.data
        if not data:
            raise CoverageError("no coverage data files given")
        tool = shutil.which("verilator_coverage")
        if tool is None:
            raise CoverageError("verilator_coverage not found")
        for path in data:
            check_data(path)

        os.makedirs(args.out, exist_ok=True)
        merged = os.path.join(args.out, "merged.dat")
        info = os.path.join(args.out, "merged.info")
        for stale in (merged, info):
            if os.path.exists(stale):
                os.remove(stale)
        run_tool([tool, "--write", merged] + data)
        check_data(merged)
        run_tool([tool, "--write-info", info, merged])
        if not os.path.isfile(info):
            raise CoverageError(f"verilator_coverage wrote no {info}")
        files = read_info(info)

        root = os.path.realpath(args.root)
        with open(args.rtl_files) as listing:
            rtl = [line.split("#")[0].strip() for line in listing]
        rtl = [path for path in rtl if path]
        if not rtl:
            raise CoverageError(f"{args.rtl_files} names no RTL file")

        rows = []
        total_lines = total_hit = 0
        notes = []
        skipped = 0
        blocks_text = []
        for path in rtl:
            full = os.path.realpath(os.path.join(root, path))
            lines = files.get(full)
            if lines is None:
                if not os.path.isfile(full):
                    raise CoverageError(f"RTL file {path} not found")
                if args.partial:
                    skipped += 1
                    continue
                if has_procedural_code(full):
                    raise CoverageError(f"{path} has procedural code but no coverage data")
                notes.append(f"{path}: no procedural code, so no line points")
                rows.append((path, 0, 0, "n/a"))
                continue
            hit = sum(1 for count in lines.values() if count > 0)
            rows.append((path, len(lines), hit, f"{100.0 * hit / len(lines):.1f}"))
            total_lines += len(lines)
            total_hit += hit
            with open(full) as text:
                source = text.read().split("\n")
            for first, last in uncovered_blocks(lines):
                span = f"{first}" if first == last else f"{first}-{last}"
                blocks_text.append(f"{path}:{span}: {source[first - 1].strip()[:100]}")
        outside = sorted(set(files) - {os.path.realpath(os.path.join(root, path)) for path in rtl})
        if total_lines == 0:
            raise CoverageError("no RTL line carries a coverage point")
        percent = 100.0 * total_hit / total_lines
        rows.append(("total", total_lines, total_hit, f"{percent:.1f}"))

        table = rst_table(("File", "Lines", "Covered", "Percent"), rows)
        with open(os.path.join(args.out, "table.rst"), "w") as out:
            out.write(table + "\n")
        with open(os.path.join(args.out, "uncovered.txt"), "w") as out:
            out.write("\n".join(blocks_text) + ("\n" if blocks_text else ""))
        print(args.title)
        print(table)
        for note in notes:
            print(f"note: {note}")
        if skipped:
            print(f"note: {skipped} files of the RTL list have no data from these runs and are left out")
        for path in outside:
            print(f"note: {path} is outside the RTL list and not counted")
        print(f"{len(data)} data files, {len(blocks_text)} uncovered blocks in {args.out}/uncovered.txt")
        print(f"merged line coverage {total_hit}/{total_lines} = {percent:.2f} %")
        if args.threshold is not None and percent < args.threshold:
            raise CoverageError(f"merged line coverage {percent:.2f} % is under {args.threshold:g} %")
    except (CoverageError, OSError) as error:
        print(f"coverage: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
