#!/usr/bin/env python3
"""Choose the balls of every top-level port and write constraints/l1t.lpf."""

import argparse
import json
import os
import re
import sys

DEVICE = "LFE5U-85F"
PACKAGE = "CABGA756"
DATABASE = "/usr/local/share/trellis/database/ECP5"

BANK_VCCIO = {0: "3.3", 1: "3.3", 2: "2.5", 3: "2.5", 6: "2.5", 7: "2.5"}
STANDARD_VCCIO = {"LVDS": "2.5", "LVCMOS25": "2.5", "LVCMOS33": "3.3"}
LVDS_OUTPUT_BANKS = (2, 3, 6, 7)

CLOCKS = [
    ("left_link_clk", 300.0),
    ("right_link_clk", 300.0),
    ("ref_10mhz", 10.0),
    ("osc_25mhz", 25.0),
]


class PlanError(Exception):
    pass


class Site:
    def __init__(self, ball, row, col, pio, meta, rows, cols):
        self.ball = ball
        self.row = row
        self.col = col
        self.pio = pio
        self.bank = meta["bank"]
        self.function = meta.get("function", "")
        self.dqs = meta.get("dqs", "")
        if col == 0:
            self.name = "PL%d%s" % (row, pio)
        elif col == cols:
            self.name = "PR%d%s" % (row, pio)
        elif row == 0:
            self.name = "PT%d%s" % (col, pio)
        else:
            self.name = "PB%d%s" % (col, pio)
        self.partner = None


def load_sites(database):
    path = os.path.join(database, DEVICE, "iodb.json")
    with open(path) as handle:
        iodb = json.load(handle)
    meta = {(m["row"], m["col"], m["pio"]): m for m in iodb["pio_metadata"]}
    rows = max(m["row"] for m in iodb["pio_metadata"])
    cols = max(m["col"] for m in iodb["pio_metadata"])
    sites = []
    for ball, where in iodb["packages"][PACKAGE].items():
        key = (where["row"], where["col"], where["pio"])
        if key not in meta:
            raise PlanError("ball %s has no PIO metadata" % ball)
        sites.append(Site(ball, key[0], key[1], key[2], meta[key], rows, cols))

    # pair A with B and C with D of one PIC
    by_key = {(s.row, s.col, s.pio): s for s in sites}
    for site in sites:
        other = {"A": "B", "B": "A", "C": "D", "D": "C"}[site.pio]
        site.partner = by_key.get((site.row, site.col, other))
    return sites


def parse_ports(interface_path):
    with open(interface_path) as handle:
        lines = handle.read().splitlines()
    start = lines.index("Top-level ports") + 2
    ports = {}
    for line in lines[start:]:
        if re.match(r"^[A-Za-z].*$", line) and not line.startswith("``"):
            if ports:
                break
            continue
        match = re.match(r"^``(\w+)(?:\[(\d+):0\])?``\s+(in|out|inout)\s+(\S+)", line)
        if match:
            name, msb, direction, standard = match.groups()
            width = int(msb) + 1 if msb else 1
            ports[name] = (width, direction, standard)
        elif line.startswith("``"):
            raise PlanError("cannot parse port line: %s" % line)
    if not ports:
        raise PlanError("no ports found in %s" % interface_path)
    return ports


class Plan:
    def __init__(self, sites):
        self.sites = sites
        self.used = {}
        self.placed = []

    def free(self, site, differential):
        if site.ball in self.used:
            return False
        if differential and (site.partner is None or site.partner.ball in self.used):
            return False
        return True

    def take(self, port, site, standard, differential, note):
        for ball in [site.ball] + ([site.partner.ball] if differential else []):
            if ball in self.used:
                raise PlanError("ball %s used twice (%s and %s)" % (ball, self.used[ball], port))
            self.used[ball] = port
        self.placed.append((port, site, standard, note or "I/O"))

    def reserve(self, site, reason):
        # keep a PLL input's complement ball quiet, next to a clock
        if site is not None:
            self.used.setdefault(site.ball, reason)

    def function_site(self, bank, prefix, pio=None, pair_ab=False):
        found = [
            s for s in self.sites
            if s.bank == bank and s.function.startswith(prefix)
            and (pio is None or s.pio == pio)
            and (not pair_ab or (s.pio == "A" and s.partner is not None))
            and self.free(s, pair_ab)
        ]
        if not found:
            raise PlanError("no free %s site in bank %d" % (prefix, bank))
        return sorted(found, key=lambda s: s.function)[0]

    def nearest(self, banks, anchor, count, ab_pair=False, what=""):
        pool = [
            s for s in self.sites
            if s.bank in banks and self.free(s, ab_pair)
            and (not ab_pair or (s.pio == "A" and s.partner is not None and s.partner.pio == "B"))
        ]
        pool.sort(key=lambda s: (abs(edge_position(s) - edge_position(anchor)), s.pio))
        if len(pool) < count:
            raise PlanError("need %d sites for %s in banks %s, found %d" % (count, what, banks, len(pool)))
        return sorted(pool[:count], key=lambda s: (edge_position(s), s.pio))


def edge_position(site):
    return site.row if site.name[1] in "LR" else site.col


def make_plan(sites, ports):
    plan = Plan(sites)

    # left links, banks 7 and 6
    clock = plan.function_site(7, "PCLKT7", pio="A", pair_ab=True)
    plan.take("left_link_clk", clock, "LVDS", True, "forwarded clock, " + clock.function)
    data = plan.nearest((7, 6), clock, ports["left_link"][0], ab_pair=True, what="left_link")
    for index, site in enumerate(data):
        plan.take("left_link[%d]" % index, site, "LVDS", True, "tower link %d" % index)

    # right links, bank 3
    clock = plan.function_site(3, "PCLKT3", pio="A", pair_ab=True)
    plan.take("right_link_clk", clock, "LVDS", True, "forwarded clock, " + clock.function)
    data = plan.nearest((3,), clock, ports["right_link"][0], ab_pair=True, what="right_link")
    for index, site in enumerate(data):
        plan.take("right_link[%d]" % index, site, "LVDS", True, "tile link %d" % (24 + index))

    # decision and busy outputs, bank 2 next to bank 3
    anchor = max((s for s in sites if s.bank == 2), key=edge_position)
    for port, site in zip(("decision_out", "busy_out"), plan.nearest((2,), anchor, 2, ab_pair=True, what="outputs")):
        if site.bank not in LVDS_OUTPUT_BANKS or site.pio != "A":
            raise PlanError("%s is not on a true LVDS output site" % port)
        plan.take(port, site, "LVDS", True, "true LVDS output")

    # reference and PPS, bank 3
    reference = plan.function_site(3, "LRC_GPLL0T", pio=None)
    plan.take("ref_10mhz", reference, "LVCMOS25", False, "PLL input, " + reference.function)
    plan.reserve(reference.partner, "ref_10mhz complement")
    plan.take("pps_in", plan.nearest((3,), reference, 1)[0], "LVCMOS25", False, "")

    # local oscillator, RGMII and MDIO, bank 0
    oscillator = plan.function_site(0, "ULC_GPLL1T")
    plan.take("osc_25mhz", oscillator, "LVCMOS33", False, "PLL input, " + oscillator.function)
    plan.reserve(oscillator.partner, "osc_25mhz complement")
    ethernet = ["rgmii_txc", "rgmii_tx_ctl"] + ["rgmii_txd[%d]" % i for i in range(ports["rgmii_txd"][0])]
    ethernet += ["phy_mdc", "phy_mdio", "phy_reset_n"]
    for port, site in zip(ethernet, plan.nearest((0,), oscillator, len(ethernet), what="RGMII")):
        plan.take(port, site, "LVCMOS33", False, "")

    # SPI host port and interrupt, bank 1
    anchor = min((s for s in sites if s.bank == 1), key=edge_position)
    host = ["spi_sclk", "spi_cs_n", "spi_mosi", "spi_miso", "host_irq"]
    for port, site in zip(host, plan.nearest((1,), anchor, len(host), what="SPI")):
        plan.take(port, site, "LVCMOS33", False, "")

    return plan


def check_plan(plan, ports):
    # every port placed exactly once with its documented standard
    expected = {}
    for name, (width, direction, standard) in ports.items():
        if width == 1:
            expected[name] = (direction, standard)
        else:
            for i in range(width):
                expected["%s[%d]" % (name, i)] = (direction, standard)
    placed = {}
    for port, site, standard, _ in plan.placed:
        if port in placed:
            raise PlanError("port %s placed twice" % port)
        placed[port] = (site, standard)
    missing = sorted(set(expected) - set(placed))
    extra = sorted(set(placed) - set(expected))
    if missing:
        raise PlanError("ports without a ball: %s" % ", ".join(missing))
    if extra:
        raise PlanError("balls for unknown ports: %s" % ", ".join(extra))
    for port, (site, standard) in placed.items():
        if standard != expected[port][1]:
            raise PlanError("%s is %s, the interface says %s" % (port, standard, expected[port][1]))

    # one VCCIO per bank
    vccio = {}
    for port, site, standard, _ in plan.placed:
        need = STANDARD_VCCIO[standard]
        if site.bank not in BANK_VCCIO or BANK_VCCIO[site.bank] != need:
            raise PlanError("%s (%s) needs VCCIO %s in bank %d" % (port, standard, need, site.bank))
        if vccio.setdefault(site.bank, need) != need:
            raise PlanError("bank %d mixes VCCIO %s and %s" % (site.bank, vccio[site.bank], need))

    # LVDS outputs on A sites of left or right banks
    for port, site, standard, _ in plan.placed:
        if standard == "LVDS" and expected[port][0] == "out":
            if site.bank not in LVDS_OUTPUT_BANKS or site.pio != "A" or site.partner.pio != "B":
                raise PlanError("%s is not on a true LVDS A site" % port)


def bus_key(port):
    match = re.match(r"^(\w+)\[(\d+)\]$", port)
    return (match.group(1), int(match.group(2))) if match else (port, -1)


def write_lpf(plan, path):
    placed = {port: (site, standard) for port, site, standard, _ in plan.placed}
    lines = [
        "# Generated by flow/pinplan.py from the Trellis iodb (%s %s), do not edit" % (DEVICE, PACKAGE),
        "",
    ]
    for bank in sorted(BANK_VCCIO):
        lines.append("BANK %d VCCIO %s V;" % (bank, BANK_VCCIO[bank]))

    groups = [
        ("left forwarded clock and links", ["left_link_clk", "left_link"], "300 MHz edge"),
        ("right forwarded clock and links", ["right_link_clk", "right_link"], "300 MHz edge"),
        ("reference and PPS", ["ref_10mhz", "pps_in"], None),
        ("decision and busy", ["decision_out", "busy_out"], None),
        ("local oscillator", ["osc_25mhz"], None),
        ("RGMII transmit and MDIO", ["rgmii_txc", "rgmii_tx_ctl", "rgmii_txd", "phy_mdc", "phy_mdio", "phy_reset_n"], None),
        ("SPI host port", ["spi_sclk", "spi_cs_n", "spi_mosi", "spi_miso", "host_irq"], None),
    ]
    frequency = dict(CLOCKS)
    for title, names, _ in groups:
        lines += ["", "# " + title]
        for name in names:
            if name in frequency:
                lines.append('FREQUENCY PORT "%s" %g MHz;' % (name, frequency[name]))
        for port in sorted((p for p in placed if bus_key(p)[0] in names), key=lambda p: (names.index(bus_key(p)[0]), bus_key(p)[1])):
            site, standard = placed[port]
            lines.append('LOCATE COMP "%s" SITE "%s";' % (port, site.ball))
            lines.append('IOBUF PORT "%s" %s;' % (port, io_attributes(port, standard)))
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def io_attributes(port, standard):
    attributes = ["IO_TYPE=%s" % standard]
    if standard == "LVDS" and port.startswith(("left_link", "right_link")):
        attributes.append("DIFFRESISTOR=100")
    if port.startswith("rgmii_"):
        attributes += ["SLEWRATE=FAST", "DRIVE=8"]
    if port in ("spi_cs_n", "phy_mdio"):
        attributes.append("PULLMODE=UP")
    if port in ("pps_in", "spi_sclk", "spi_mosi"):
        attributes.append("PULLMODE=DOWN")
    return " ".join(attributes)


def print_banks(plan, out):
    for bank in sorted({site.bank for _, site, _, _ in plan.placed}):
        rows = [(port, site, standard) for port, site, standard, _ in plan.placed if site.bank == bank]
        balls = sum(2 if standard == "LVDS" else 1 for _, _, standard in rows)
        out.write("bank %d VCCIO %s V: %d ports, %d balls\n" % (bank, BANK_VCCIO[bank], len(rows), balls))
        for port, site, standard in rows:
            pair = "/%s" % site.partner.ball if standard == "LVDS" else ""
            out.write("  %-16s %s%s %s %s %s\n" % (port, site.ball, pair, site.name, standard, site.function))


def print_tables(plan, out):
    for bank in sorted({site.bank for _, site, _, _ in plan.placed}):
        rows = [("Port", "Ball", "Bank", "Site", "Standard", "VCCIO", "Function")]
        for port, site, standard, note in plan.placed:
            if site.bank == bank:
                ball = "%s, %s" % (site.ball, site.partner.ball) if standard == "LVDS" else site.ball
                rows.append(("``%s``" % port, ball, str(bank), site.name, standard, BANK_VCCIO[bank], note))
        widths = [max(len(row[i]) for row in rows) for i in range(len(rows[0]))]
        rule = " ".join("=" * width for width in widths)
        out.write("Bank %d\n%s\n\n%s\n" % (bank, "~" * len("Bank %d" % bank), rule))
        for number, row in enumerate(rows):
            out.write(" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() + "\n")
            if number == 0:
                out.write(rule + "\n")
        out.write(rule + "\n\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--database", default=DATABASE)
    parser.add_argument("--interface", default="doc/interface.rst")
    parser.add_argument("--output", default="constraints/l1t.lpf")
    parser.add_argument("--tables", action="store_true", help="print the pin plan tables in reStructuredText")
    args = parser.parse_args()
    try:
        ports = parse_ports(args.interface)
        plan = make_plan(load_sites(args.database), ports)
        check_plan(plan, ports)
    except (PlanError, OSError, KeyError, ValueError) as error:
        sys.stderr.write("pinplan: error: %s\n" % error)
        return 1
    if args.tables:
        print_tables(plan, sys.stdout)
        return 0
    write_lpf(plan, args.output)
    print_banks(plan, sys.stdout)
    print("wrote %s" % args.output)
    return 0


if __name__ == "__main__":
    sys.exit(main())
