#!/usr/bin/env python3
"""Summarize a nextpnr-ecp5 run: utilization, clocks against targets, worst paths."""

import argparse
import json
import re
import sys

# Clock targets in MHz, matched on the clock net name. The processing and
# control clocks take the names of the core ports that they reach at the top.
LINK_CLOCK = r"^u_shell\.(left|right)_side\.link_clk$"
PROC_CLOCK = r"^(core_clk|proc_clk|u_shell\.proc_clk)$"
TARGETS = [
    ("left edge", r"^u_shell\.left_side\.(edge_clk|bridged\.bridge_clk)", 300.0),
    ("right edge", r"^u_shell\.right_side\.edge_clk", 300.0),
    ("left link", r"^u_shell\.left_side\.link_clk$", 150.0),
    ("right link", r"^u_shell\.right_side\.link_clk$", 150.0),
    ("proc", PROC_CLOCK, 120.0),
    ("eth", r"^(u_shell\.)?eth_clk$", 125.0),
    ("ctrl", r"^(core_host_clk|ctrl_clk|u_shell\.ctrl_clk)$", 50.0),
]

# Worst allowed delay from a link slot to its capture in the processing domain, ns
SLOT_TO_CAPTURE = 1000.0 / 120.0
CAPTURE_CELL = re.compile(r"^u_shell\.slot_reader\.captured_TRELLIS_FF_Q(_\d+)?$")

NETLIST_CELLS = ["LUT4", "TRELLIS_FF", "CCU2C", "PFUMX", "L6MUX21", "TRELLIS_DPR16X4", "DP16KD"]
DEVICE_BELS = ["TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "TRELLIS_IO", "EHXPLLL", "DCCA"]


class ReportError(Exception):
    pass


def clock_name(net):
    return re.sub(r"^\$glbnet\$", "", net)


def parse_log(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    result = {"before_packing": {}, "bels": {}, "fmax": {}, "cross": {}, "derived": {}, "no_paths": set(),
              "hold": 0, "routed": False}

    section = None
    for number, line in enumerate(lines, 1):
        prefix = re.match(r"^(Info|ERROR|Warning):", line)
        text = line[prefix.end():] if prefix else None
        if text is None:
            if section != "before_packing":
                section = None
            continue
        stripped = text.strip()

        if stripped == "Logic utilisation before packing:":
            section = "before_packing"
            continue
        if stripped == "Device utilisation:":
            section = "bels"
            result["bels"] = {}
            continue
        if section == "before_packing":
            if not stripped:
                continue
            match = re.match(r"^(Total LUT4s|logic LUTs|carry LUTs|RAM LUTs|RAMW LUTs|Total DFFs):\s+(\d+)/\s*(\d+)\s+\d+%$", stripped)
            if match:
                result["before_packing"][match.group(1)] = (int(match.group(2)), int(match.group(3)))
                continue
            if stripped.startswith("Packing"):
                section = None
                continue
            raise ReportError("%s:%d: unparsed utilisation line: %s" % (path, number, stripped))
        if section == "bels":
            if not stripped:
                section = None
                continue
            match = re.match(r"^(\w+):\s+(\d+)/\s*(\d+)\s+\d+%$", stripped)
            if not match:
                raise ReportError("%s:%d: unparsed utilisation line: %s" % (path, number, stripped))
            result["bels"][match.group(1)] = (int(match.group(2)), int(match.group(3)))
            continue

        # nextpnr prints estimates after placement and the results after routing
        if stripped.startswith("Routing complete"):
            result["routed"] = True
            result["fmax"] = {}
            result["cross"] = {}
        elif stripped.startswith("Max frequency for clock"):
            match = re.match(r"^Max frequency for clock\s+'([^']+)': ([\d.]+) MHz \((PASS|FAIL) at ([\d.]+) MHz\)$", stripped)
            if not match:
                raise ReportError("%s:%d: unparsed clock line: %s" % (path, number, stripped))
            result["fmax"][clock_name(match.group(1))] = (float(match.group(2)), float(match.group(4)))
        elif stripped.startswith("Max delay"):
            match = re.match(r"^Max delay (.+?)\s+-> (.+?)\s*: (-?[\d.]+) ns$", stripped)
            if not match:
                raise ReportError("%s:%d: unparsed delay line: %s" % (path, number, stripped))
            key = (clock_name(match.group(1).replace("posedge ", "").replace("negedge ", "")),
                   clock_name(match.group(2).replace("posedge ", "").replace("negedge ", "")))
            result["cross"][key] = float(match.group(3))
        elif stripped.startswith("Derived frequency constraint"):
            match = re.match(r"^Derived frequency constraint of ([\d.]+) MHz for net (\S+)$", stripped)
            if not match:
                raise ReportError("%s:%d: unparsed constraint line: %s" % (path, number, stripped))
            result["derived"][match.group(2)] = float(match.group(1))
        elif stripped.startswith("Clock '") and stripped.endswith("has no interior paths"):
            result["no_paths"].add(clock_name(stripped.split("'")[1]))
        elif "Hold/min time violations" in stripped:
            match = re.match(r"^(\d+) Hold/min time violations", stripped)
            if not match:
                raise ReportError("%s:%d: unparsed hold line: %s" % (path, number, stripped))
            result["hold"] += int(match.group(1))

    if not result["before_packing"]:
        raise ReportError("%s: no utilisation before packing" % path)
    if not result["bels"]:
        raise ReportError("%s: no device utilisation" % path)
    if not result["fmax"]:
        raise ReportError("%s: no clock frequencies" % path)
    return result


def count_cells(netlist_path):
    with open(netlist_path) as handle:
        design = json.load(handle)
    tops = [m for m in design["modules"].values() if m.get("attributes", {}).get("top")]
    if len(tops) != 1:
        raise ReportError("%s: expected one top module" % netlist_path)
    counts = {}
    for cell in tops[0]["cells"].values():
        counts[cell["type"]] = counts.get(cell["type"], 0) + 1
    return counts


def worst_paths(report_path, limit):
    with open(report_path) as handle:
        report = json.load(handle)
    if "critical_paths" not in report:
        raise ReportError("%s: no critical paths" % report_path)
    paths = []
    for entry in report["critical_paths"]:
        steps = entry["path"]
        if not steps:
            continue
        delay = sum(step["delay"] for step in steps)
        paths.append((delay, entry["from"], entry["to"], steps[0]["from"]["cell"], steps[-1]["to"]["cell"]))
    paths.sort(reverse=True)
    return paths[:limit]


def slot_reads(report_path):
    # nextpnr times the slot RAM as a read-address path, so the arrival at a
    # capture register runs from the read index register through the RAM and
    # bounds the delay from the slot cell
    with open(report_path) as handle:
        report = json.load(handle)
    if "detailed_net_timings" not in report:
        raise ReportError("%s: no detailed net timing, run nextpnr with --detailed-timing-report" % report_path)
    worst = None
    count = 0
    for net in report["detailed_net_timings"]:
        for endpoint in net["endpoints"]:
            if CAPTURE_CELL.match(endpoint["cell"]) and endpoint["port"] in ("DI", "M"):
                count += 1
                delay = max(endpoint["delay"])
                if worst is None or delay > worst[0]:
                    worst = (delay, net["driver"], endpoint["cell"])
    if worst is None:
        raise ReportError("%s: no slot capture register found" % report_path)
    return count, worst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log", help="nextpnr log")
    parser.add_argument("--report", help="nextpnr JSON report")
    parser.add_argument("--netlist", help="synthesized netlist, for the cell counts")
    parser.add_argument("--status", help="file holding the exit status of nextpnr")
    parser.add_argument("--paths", type=int, default=8)
    args = parser.parse_args()

    failures = []
    try:
        log = parse_log(args.log)
        cells = count_cells(args.netlist) if args.netlist else None
        paths = worst_paths(args.report, args.paths) if args.report else None
        captures = slot_reads(args.report) if args.report else None
        if args.status:
            with open(args.status) as handle:
                status = int(handle.read().strip())
            if status != 0:
                failures.append("nextpnr exit status %d" % status)
    except (OSError, ValueError, KeyError, ReportError) as error:
        sys.stderr.write("report: error: %s\n" % error)
        return 1
    if not log["routed"]:
        failures.append("routing did not complete")

    # Utilization
    print("Utilization")
    for name in ("Total LUT4s", "logic LUTs", "carry LUTs", "RAM LUTs", "Total DFFs"):
        if name not in log["before_packing"]:
            sys.stderr.write("report: error: %s missing from the log\n" % name)
            return 1
        used, available = log["before_packing"][name]
        print("  %-16s %7d / %7d  %5.1f%%" % (name, used, available, 100.0 * used / available))
    for name in DEVICE_BELS:
        if name not in log["bels"]:
            sys.stderr.write("report: error: bel %s missing from the log\n" % name)
            return 1
        used, available = log["bels"][name]
        print("  %-16s %7d / %7d  %5.1f%%" % (name, used, available, 100.0 * used / available))
    if cells is not None:
        print("  netlist cells    " + ", ".join("%s %d" % (name, cells.get(name, 0)) for name in NETLIST_CELLS))

    # Clocks
    print("Clocks")
    for label, pattern, target in TARGETS:
        matches = [name for name in log["fmax"] if re.search(pattern, name)]
        if matches:
            for name in matches:
                achieved, constraint = log["fmax"][name]
                verdict = "PASS" if achieved >= target and constraint >= target - 0.01 else "FAIL"
                if verdict == "FAIL":
                    failures.append("%s clock %s" % (label, name))
                print("  %-10s %-40s %8.2f MHz, target %6.2f MHz  %s" % (label, name, achieved, target, verdict))
            continue
        derived = [name for name in log["derived"] if re.search(pattern, name)]
        if derived:
            # edge clocks only reach the IDDRX2F, so nextpnr finds no fabric paths on them
            for name in derived:
                verdict = "PASS" if abs(log["derived"][name] - target) < 0.01 else "FAIL"
                if verdict == "FAIL":
                    failures.append("%s clock %s constrained at %.2f MHz" % (label, name, log["derived"][name]))
                print("  %-10s %-40s constrained %6.2f MHz, no fabric paths  %s" % (label, name, log["derived"][name], verdict))
            continue
        failures.append("%s clock not found" % label)
        print("  %-10s not found  FAIL" % label)

    # Cross-domain paths
    print("Cross-domain paths")
    for (source, sink), delay in sorted(log["cross"].items(), key=lambda item: -item[1]):
        note = ""
        if re.search(LINK_CLOCK, source) and re.search(PROC_CLOCK, sink):
            note = "  link to processing, synchronizers"
        print("  %-36s -> %-36s %7.2f ns%s" % (source, sink, delay, note))

    if captures is not None:
        count, (delay, driver, sink) = captures
        verdict = "PASS" if delay < SLOT_TO_CAPTURE else "FAIL"
        if verdict == "FAIL":
            failures.append("slot read %.2f ns" % delay)
        print("  slot read to capture, worst of %d    %7.2f ns, limit %.2f ns  %s" % (count, delay, SLOT_TO_CAPTURE, verdict))
        print("    %s -> %s" % (driver, sink))

    # Hold
    print("Hold")
    if log["hold"]:
        failures.append("%d hold violations" % log["hold"])
        print("  %d hold/min time violations  FAIL" % log["hold"])
    else:
        print("  no hold/min time violation reported  PASS")

    # Worst paths
    if paths is not None:
        print("Worst paths")
        for delay, source, sink, start, end in paths:
            print("  %7.2f ns  %s -> %s  %s -> %s" % (delay, source, sink, start, end))

    if failures:
        print("FAIL " + "; ".join(failures))
        return 2
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
