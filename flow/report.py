#!/usr/bin/env python3
"""Judge a routed nextpnr-ecp5 run: utilization, clocks, hold and the clock crossings."""

import argparse
import hashlib
import json
import os
import re
import sys

# Clock domains, matched on the clock net name. The processing and control
# clocks take the names of the core ports that they reach at the top. The
# domain names are those of the crossing table in the clock crossing document.
CLOCKS = [
    ("left edge", "eclk", r"^u_shell\.left_side\.(edge_clk|bridged\.bridge_clk)", 300.0),
    ("right edge", "eclk", r"^u_shell\.right_side\.edge_clk", 300.0),
    ("left link", "left", r"^u_shell\.left_side\.link_clk$", 150.0),
    ("right link", "right", r"^u_shell\.right_side\.link_clk$", 150.0),
    ("proc", "proc", r"^(core_clk|proc_clk|u_shell\.proc_clk)$", 120.0),
    ("eth", "eth", r"^(u_shell\.)?eth_clk$", 125.0),
    ("eth 90", "eth90", r"^(u_shell\.)?eth_clk90$", 125.0),
    ("ctrl", "ctrl", r"^(core_host_clk|ctrl_clk|u_shell\.ctrl_clk)$", 50.0),
]
DOMAIN_TARGET = {domain: target for _, domain, _, target in CLOCKS}
DOCUMENT_DOMAINS = {"link": ["left", "right"], "eclk": ["eclk"], "proc": ["proc"], "ctrl": ["ctrl"],
                    "eth": ["eth"], "pins": ["pins"]}

# Crossing limits, ns
LINK_TO_PROC = 8.33
# Slot LUT RAM, one memory or one per slot group
SLOT_RAM = re.compile(r"^u_shell\.(left|right)_side\.link\[\d+\]\.receiver\.slots(\[\d+\]\.memory)?\..*\$DPRAM_COMB\d+$")
IO_CELL_BOUND = "inside the I/O cell"

SEGMENT_TYPES = {"clk-to-q", "source", "logic", "routing", "setup", "clk-to-clk", "clk-skew"}
NETLIST_CELLS = ["LUT4", "TRELLIS_FF", "CCU2C", "PFUMX", "L6MUX21", "TRELLIS_DPR16X4", "DP16KD"]
DEVICE_BELS = ["TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "TRELLIS_IO", "EHXPLLL", "DCCA"]
DEFAULT_CROSSINGS = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "doc", "clock_crossings.rst")


class ReportError(Exception):
    pass


def clock_name(net):
    return re.sub(r"^\$glbnet\$", "", net)


def parse_event(text):
    text = text.strip()
    if text == "<async>":
        return ("async", "<async>")
    match = re.match(r"^(posedge|negedge) (\S+)$", text)
    if not match:
        raise ReportError("unparsed clock event: %s" % text)
    return (match.group(1), clock_name(match.group(2)))


def event_text(event):
    return event[1] if event[0] == "async" else "%s %s" % event


def domain_of(clock):
    if clock == "<async>":
        return "pins"
    for _, domain, pattern, _ in CLOCKS:
        if re.search(pattern, clock):
            return domain
    return None


def parse_log(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    result = {"before_packing": {}, "bels": {}, "derived": {}, "routed": False, "finished": False}

    def reset_timing():
        result.update(fmax={}, max_delay={}, sections=set(), related={}, clock_delay={}, no_paths=set(),
                      hold=0, errors=[], allow_fail=[])

    reset_timing()
    section = None
    for number, line in enumerate(lines, 1):
        prefix = re.match(r"^(Info|ERROR|Warning):", line)
        text = line[prefix.end():] if prefix else None
        if text is None:
            if section != "before_packing":
                section = None
            continue
        kind = prefix.group(1)
        stripped = text.strip()
        where = "%s:%d" % (path, number)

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
            raise ReportError("%s: unparsed utilisation line: %s" % (where, stripped))
        if section == "bels":
            if not stripped:
                section = None
                continue
            match = re.match(r"^(\w+):\s+(\d+)/\s*(\d+)\s+\d+%$", stripped)
            if not match:
                raise ReportError("%s: unparsed utilisation line: %s" % (where, stripped))
            result["bels"][match.group(1)] = (int(match.group(2)), int(match.group(3)))
            continue

        # nextpnr prints estimates after placement and the results after routing
        if stripped.startswith("Routing complete"):
            result["routed"] = True
            reset_timing()
            continue
        if stripped == "Program finished normally.":
            result["finished"] = True
            continue

        explained = False
        if stripped.startswith("Max frequency for clock"):
            match = re.match(r"^Max frequency for clock\s+'([^']+)': ([\d.]+) MHz \((PASS|FAIL) at ([\d.]+) MHz\)$", stripped)
            if not match:
                raise ReportError("%s: unparsed clock line: %s" % (where, stripped))
            result["fmax"][clock_name(match.group(1))] = (float(match.group(2)), float(match.group(4)))
            explained = True
        elif stripped.startswith("Max frequency for"):
            # related clocks, that is a crossing that nextpnr judges itself
            match = re.match(r"^Max frequency for\s+(.+?)\s+-> (.+?)\s*: ([\d.]+|inf) MHz \((PASS|FAIL) at ([\d.]+) MHz\)$", stripped)
            if not match:
                raise ReportError("%s: unparsed crossing frequency line: %s" % (where, stripped))
            key = (parse_event(match.group(1)), parse_event(match.group(2)))
            result["related"][key] = (float(match.group(3)), match.group(4), float(match.group(5)))
            explained = True
        elif stripped.startswith("Clock to clock delay"):
            match = re.match(r"^Clock to clock delay (.+?)\s+-> (.+?)\s*: (-?[\d.]+) ns$", stripped)
            if not match:
                raise ReportError("%s: unparsed clock delay line: %s" % (where, stripped))
            result["clock_delay"][(parse_event(match.group(1)), parse_event(match.group(2)))] = float(match.group(3))
        elif stripped.startswith("Max delay"):
            match = re.match(r"^Max delay (.+?)\s+-> (.+?)\s*: (-?[\d.]+) ns$", stripped)
            if not match:
                raise ReportError("%s: unparsed delay line: %s" % (where, stripped))
            result["max_delay"][(parse_event(match.group(1)), parse_event(match.group(2)))] = float(match.group(3))
        elif stripped.startswith("Critical path report for cross-domain path"):
            match = re.match(r"^Critical path report for cross-domain path '([^']+)' -> '([^']+)':$", stripped)
            if not match:
                raise ReportError("%s: unparsed path header: %s" % (where, stripped))
            result["sections"].add((parse_event(match.group(1)), parse_event(match.group(2))))
        elif stripped.startswith("Derived frequency constraint"):
            match = re.match(r"^Derived frequency constraint of ([\d.]+) MHz for net (\S+)$", stripped)
            if not match:
                raise ReportError("%s: unparsed constraint line: %s" % (where, stripped))
            result["derived"][match.group(2)] = float(match.group(1))
        elif stripped.startswith("Clock '") and stripped.endswith("has no interior paths"):
            result["no_paths"].add(clock_name(stripped.split("'")[1]))
        elif "Hold/min time violation" in stripped:
            match = re.match(r"^(\d+) Hold/min time violations", stripped)
            if match:
                result["hold"] += int(match.group(1))
            elif not re.match(r"^Hold/min time violation for (clock|path) '", stripped):
                raise ReportError("%s: unparsed hold line: %s" % (where, stripped))
            explained = True

        # A timing verdict that nextpnr prints as a warning means --timing-allow-fail
        if kind == "Warning" and explained:
            result["allow_fail"].append("%s: %s" % (where, stripped))
        if kind == "ERROR" and not explained:
            result["errors"].append("%s: %s" % (where, stripped))

    if not result["before_packing"]:
        raise ReportError("%s: no utilisation before packing" % path)
    if not result["bels"]:
        raise ReportError("%s: no device utilisation" % path)
    if not result["fmax"]:
        raise ReportError("%s: no clock frequencies" % path)
    return result


def read_report(path):
    with open(path) as handle:
        report = json.load(handle)
    for key in ("critical_paths", "fmax", "detailed_net_timings"):
        if key not in report:
            raise ReportError("%s: no %s, run nextpnr with --detailed-timing-report" % (path, key))

    paths = []
    for entry in report["critical_paths"]:
        steps = entry["path"]
        if not steps:
            raise ReportError("%s: empty critical path %s -> %s" % (path, entry["from"], entry["to"]))
        for step in steps:
            if step["type"] not in SEGMENT_TYPES:
                raise ReportError("%s: unknown path segment type %s" % (path, step["type"]))
        paths.append({"from": parse_event(entry["from"]), "to": parse_event(entry["to"]),
                      "delay": sum(step["delay"] for step in steps),
                      "start": steps[0]["from"]["cell"], "end": steps[-1]["to"]["cell"]})

    fmax = {clock_name(name): (value["achieved"], value["constraint"]) for name, value in report["fmax"].items()}
    return paths, fmax, report["detailed_net_timings"]


def is_crossing(launch, capture):
    return launch[1] != capture[1] or launch[0] == "async"


def own_fmax(paths, clock):
    # nextpnr gives a path from one edge to the other half a period
    best = None
    for path in paths:
        if path["from"][1] == clock and path["to"][1] == clock and path["from"][0] != "async":
            scale = 1000.0 if path["from"][0] == path["to"][0] else 500.0
            value = scale / path["delay"] if path["delay"] > 0 else float("inf")
            if best is None or value < best[0]:
                best = (value, path)
    return best


def read_crossing_table(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    start = None
    for index in range(len(lines) - 1):
        if lines[index].strip() == "Crossings" and re.match(r"^-+$", lines[index + 1].strip()):
            start = index + 2
            break
    if start is None:
        raise ReportError("%s: no Crossings section" % path)

    borders = [index for index in range(start, len(lines)) if re.match(r"^=+( +=+)+$", lines[index])]
    if len(borders) < 3:
        raise ReportError("%s: no crossing table under Crossings" % path)
    columns = [(match.start(), match.end()) for match in re.finditer(r"=+", lines[borders[0]])]
    header = [lines[borders[0] + 1][begin:end].strip() for begin, end in columns]
    if header[:2] != ["From", "To"] or header[-1] != "Bound":
        raise ReportError("%s: crossing table columns are %s" % (path, ", ".join(header)))

    rows = []
    for number in range(borders[1] + 1, borders[2]):
        line = lines[number]
        if not line.strip():
            continue
        cells = [line[begin:end if index < len(columns) - 1 else None].strip()
                 for index, (begin, end) in enumerate(columns)]
        if cells[0]:
            if cells[0] not in DOCUMENT_DOMAINS or cells[1] not in DOCUMENT_DOMAINS:
                raise ReportError("%s:%d: unknown domain in %s -> %s" % (path, number + 1, cells[0], cells[1]))
            rows.append({"from": cells[0], "to": cells[1], "bound": cells[-1], "line": number + 1})
        elif not rows:
            raise ReportError("%s:%d: continuation before the first row" % (path, number + 1))
        else:
            rows[-1]["bound"] = (rows[-1]["bound"] + " " + cells[-1]).strip()
    if not rows:
        raise ReportError("%s: empty crossing table" % path)

    # A row whose synchronizer sits in an I/O cell has no fabric path to report
    listed, in_io_cell = {}, set()
    for row in rows:
        for source in DOCUMENT_DOMAINS[row["from"]]:
            for sink in DOCUMENT_DOMAINS[row["to"]]:
                if row["from"] == "link" and row["to"] == "link":
                    continue
                pair = (source, sink)
                if row["bound"].startswith(IO_CELL_BOUND):
                    in_io_cell.add(pair)
                else:
                    listed.setdefault(pair, []).append(row["line"])
    return listed, in_io_cell


def slot_reads(timings):
    # nextpnr has no arc from the write clock of a LUT RAM to its output, so
    # a slot read shows up only as a processing-clock path from the read index
    # through the RAM. Its arrival at the register fed by the RAM output bounds
    # the delay from the slot cell to the capture.
    sides = {}
    for net in timings:
        match = SLOT_RAM.match(net["driver"])
        if not match:
            continue
        for endpoint in net["endpoints"]:
            capture = parse_event(endpoint["event"])
            delay = max(endpoint["delay"])
            side = sides.setdefault(match.group(1), {"count": 0, "worst": None, "captures": set()})
            side["count"] += 1
            side["captures"].add(domain_of(capture[1]))
            if side["worst"] is None or delay > side["worst"][0]:
                side["worst"] = (delay, net["driver"], "%s.%s" % (endpoint["cell"], endpoint["port"]))
    return sides


def hash_file(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log", help="nextpnr log")
    parser.add_argument("--report", required=True, help="nextpnr JSON report written with --detailed-timing-report")
    parser.add_argument("--crossings", default=DEFAULT_CROSSINGS, help="clock crossing document")
    parser.add_argument("--netlist", help="synthesized netlist, for the cell counts")
    parser.add_argument("--stamp", help="stamp of the run, to tell whether --netlist is the routed netlist")
    parser.add_argument("--status", help="file holding the exit status of nextpnr")
    parser.add_argument("--paths", type=int, default=8)
    args = parser.parse_args()

    failures = []
    try:
        log = parse_log(args.log)
        paths, json_fmax, timings = read_report(args.report)
        listed, in_io_cell = read_crossing_table(args.crossings)
        status = None
        if args.status:
            with open(args.status) as handle:
                status = int(handle.read().strip())
        cells, netlist_note = None, None
        if args.netlist:
            if args.stamp:
                with open(args.stamp) as handle:
                    routed = {line.split()[0] for line in handle.read().splitlines()[2:] if line.strip()}
                if hash_file(args.netlist) in routed:
                    cells, netlist_note = count_cells(args.netlist), "the routed netlist"
                else:
                    netlist_note = "%s is not the netlist of this run, no counts" % args.netlist
            else:
                cells, netlist_note = count_cells(args.netlist), "not checked against the run"
    except (OSError, ValueError, KeyError, TypeError, IndexError, ReportError) as error:
        sys.stderr.write("report: error: %s\n" % error)
        return 1

    if not log["routed"]:
        failures.append("routing did not complete")
    if log["allow_fail"]:
        failures.append("timing verdicts printed as warnings, nextpnr ran with --timing-allow-fail")
    for error in log["errors"]:
        failures.append("nextpnr error %s" % error)
    if status is not None and status != 0:
        # nextpnr exits with 1 after timing errors, which are judged below
        if not log["finished"]:
            failures.append("nextpnr exit status %d without a finished run" % status)
        elif not any(verdict == "FAIL" for _, verdict, _ in log["related"].values()) and \
                all(achieved > constraint for achieved, constraint in log["fmax"].values()) and not log["hold"]:
            failures.append("nextpnr exit status %d without a timing error in the log" % status)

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
    if netlist_note:
        counts = ", ".join("%s %d" % (name, cells.get(name, 0)) for name in NETLIST_CELLS) + ", " if cells else ""
        print("  netlist cells    %s%s" % (counts, netlist_note))

    # Clocks
    # A clock is judged on its own paths only. nextpnr 0.11 leaves crossings
    # out of a clock's Fmax, and should its figure ever come from a crossing,
    # the crossing is judged below against its own limit instead.
    print("Clocks")
    unknown = sorted(name for name in log["fmax"] if domain_of(name) is None)
    for name in unknown:
        failures.append("clock %s has no target" % name)
        print("  %-10s %-40s no target  FAIL" % ("unknown", name))
    for label, _, pattern, target in CLOCKS:
        matches = [name for name in log["fmax"] if re.search(pattern, name)]
        if matches:
            for name in matches:
                logged, constraint = log["fmax"][name]
                if name not in json_fmax:
                    failures.append("%s clock %s missing from the JSON report" % (label, name))
                    continue
                own = own_fmax(paths, name)
                if own is None:
                    failures.append("%s clock %s has no critical path in the JSON report" % (label, name))
                    continue
                achieved, path = own
                note = ""
                reported = json_fmax[name][0]
                if abs(reported - achieved) > 0.01 or abs(logged - achieved) > 0.006:
                    crossing = [p for p in paths if is_crossing(p["from"], p["to"]) and name in (p["from"][1], p["to"][1])
                                and p["delay"] > 0 and abs(1000.0 / p["delay"] - reported) < 0.01]
                    if reported < achieved and crossing:
                        note = "  (nextpnr %.2f MHz from crossing %s -> %s)" % (
                            reported, event_text(crossing[0]["from"]), event_text(crossing[0]["to"]))
                    else:
                        failures.append("%s clock %s: nextpnr gives %.2f MHz, its own paths %.2f MHz" %
                                        (label, name, reported, achieved))
                        note = "  (nextpnr %.2f MHz, not explained)" % reported
                verdict = "PASS" if achieved >= target and constraint >= target - 0.01 else "FAIL"
                if verdict == "FAIL":
                    failures.append("%s clock %s" % (label, name))
                print("  %-10s %-40s %8.2f MHz, target %6.2f MHz  %s%s" % (label, name, achieved, target, verdict, note))
            continue
        derived = [name for name in log["derived"] if re.search(pattern, name)]
        if derived:
            # edge clocks only reach the IDDRX2F and the 90 degree clock only its ODDRX1F
            for name in derived:
                verdict = "PASS" if abs(log["derived"][name] - target) < 0.01 else "FAIL"
                if verdict == "FAIL":
                    failures.append("%s clock %s constrained at %.2f MHz" % (label, name, log["derived"][name]))
                print("  %-10s %-40s constrained %6.2f MHz, no fabric paths  %s" % (label, name, log["derived"][name], verdict))
            continue
        failures.append("%s clock not found" % label)
        print("  %-10s not found  FAIL" % label)

    # Crossings
    print("Clock crossings")
    crossings = {(p["from"], p["to"]): p for p in paths if is_crossing(p["from"], p["to"])}
    if set(crossings) != set(log["max_delay"]) or set(crossings) != log["sections"]:
        failures.append("crossing paths of the log and of the JSON report differ")
    for key, logged in log["max_delay"].items():
        if key in crossings and abs(crossings[key]["delay"] - logged) > 0.006:
            failures.append("crossing %s -> %s is %.2f ns in the log, %.3f ns in the JSON report" %
                            (event_text(key[0]), event_text(key[1]), logged, crossings[key]["delay"]))
    for net in timings:
        launch = parse_event(net["event"])
        for endpoint in net["endpoints"]:
            capture = parse_event(endpoint["event"])
            if not is_crossing(launch, capture):
                continue
            if (launch, capture) not in crossings:
                failures.append("endpoint %s.%s crosses %s -> %s without a critical path" %
                                (endpoint["cell"], endpoint["port"], event_text(launch), event_text(capture)))
            elif max(endpoint["delay"]) > crossings[(launch, capture)]["delay"] + 0.001:
                failures.append("endpoint %s.%s arrives after the critical path of %s -> %s" %
                                (endpoint["cell"], endpoint["port"], event_text(launch), event_text(capture)))

    seen = set()
    outputs = []
    for key in sorted(crossings, key=lambda item: -crossings[item]["delay"]):
        path = crossings[key]
        source, sink = domain_of(key[0][1]), domain_of(key[1][1])
        pair = (source, sink)
        if sink == "pins":
            outputs.append(path)
            continue
        if source is None or sink is None:
            failures.append("crossing %s -> %s on a clock without a domain" % (event_text(key[0]), event_text(key[1])))
            print("  %-34s -> %-34s %7.2f ns  unknown clock  FAIL" % (event_text(key[0]), event_text(key[1]), path["delay"]))
            continue
        seen.add(pair)
        limit = LINK_TO_PROC if source in ("left", "right") and sink == "proc" else 1000.0 / DOMAIN_TARGET[sink]
        verdict = "PASS" if path["delay"] < limit else "FAIL"
        if verdict == "FAIL":
            failures.append("crossing %s -> %s %.2f ns, limit %.2f ns" % (event_text(key[0]), event_text(key[1]), path["delay"], limit))
        note = ""
        if pair in in_io_cell:
            failures.append("crossing %s -> %s is listed as inside the I/O cell" % (source, sink))
            note += "  listed as inside the I/O cell"
        elif pair not in listed:
            failures.append("crossing %s -> %s is not listed in the clock crossing document" % (source, sink))
            note += "  not listed"
        if key in log["related"]:
            fmax, nextpnr_verdict, target = log["related"][key]
            note += "  (nextpnr %s at %.2f MHz, %.2f MHz)" % (nextpnr_verdict, target, fmax)
        print("  %-5s -> %-5s %-34s -> %-34s %7.2f ns, limit %5.2f ns  %s%s" %
              (source, sink, event_text(key[0]), event_text(key[1]), path["delay"], limit, verdict, note))
        print("      %s -> %s" % (path["start"], path["end"]))
    for pair in sorted(set(listed) - seen):
        failures.append("listed crossing %s -> %s missing from the report" % pair)
        print("  %-5s -> %-5s listed at line %s, no path in the report  FAIL" %
              (pair[0], pair[1], ", ".join(str(line) for line in listed[pair])))
    for pair in sorted(in_io_cell - seen):
        print("  %-5s -> %-5s inside the I/O cell, no fabric path" % pair)

    # Slot reads
    sides = slot_reads(timings)
    for side in ("left", "right"):
        if side not in sides:
            failures.append("no slot read from the %s side found" % side)
            print("  %-5s -> proc  slot read not found  FAIL" % side)
            continue
        data = sides[side]
        delay, driver, sink = data["worst"]
        verdict = "PASS" if delay < LINK_TO_PROC and data["captures"] == {"proc"} else "FAIL"
        if data["captures"] != {"proc"}:
            failures.append("%s slot RAM feeds %s" % (side, ", ".join(sorted(str(d) for d in data["captures"]))))
        if delay >= LINK_TO_PROC:
            failures.append("%s slot read %.2f ns" % (side, delay))
        print("  %-5s -> proc  slot read, worst of %4d captures %22s %7.2f ns, limit %5.2f ns  %s" %
              (side, data["count"], "", delay, LINK_TO_PROC, verdict))
        print("      %s -> %s" % (driver, sink))

    # Output pins are judged by the interface budgets, not as crossings
    print("Output paths")
    for path in outputs:
        print("  %-34s -> %-10s %7.2f ns  %s -> %s" % (event_text(path["from"]), "pins", path["delay"], path["start"], path["end"]))

    # Hold
    # nextpnr prints the number of hold violations only when it is not zero,
    # so the report is also required to hold the minimum arrival times.
    print("Hold")
    minimum = sum(1 for net in timings for endpoint in net["endpoints"]
                  if len(endpoint["delay"]) == 2 and 0 <= endpoint["delay"][0] <= endpoint["delay"][1])
    total = sum(len(net["endpoints"]) for net in timings)
    if log["hold"]:
        failures.append("%d hold violations" % log["hold"])
        print("  %d hold/min time violations  FAIL" % log["hold"])
    elif total == 0 or minimum != total:
        failures.append("minimum arrival times missing at %d of %d endpoints" % (total - minimum, total))
        print("  minimum arrival times missing, hold not known  FAIL")
    else:
        print("  no hold/min time violation reported, minimum arrivals at %d endpoints  PASS" % total)

    # Worst paths
    print("Worst paths")
    for path in sorted(paths, key=lambda item: -item["delay"])[:args.paths]:
        print("  %7.2f ns  %s -> %s  %s -> %s" % (path["delay"], event_text(path["from"]), event_text(path["to"]),
                                                 path["start"], path["end"]))

    if failures:
        print("FAIL " + "; ".join(failures))
        return 2
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
