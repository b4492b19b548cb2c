#!/usr/bin/env python3
"""Clock-domain crossing check on a flattened ECP5 netlist written by yosys."""

import argparse
import collections
import json
import sys

CONSTANTS = ("0", "1", "x", "z")

# Combinational arcs, output pin to the input pins it depends on
CCU2C_LOW = ["A0", "B0", "C0", "D0", "CIN"]
CCU2C_HIGH = ["A1", "B1", "C1", "D1"]
COMBINATIONAL = {
    "LUT4": {"Z": ["A", "B", "C", "D"]},
    "PFUMX": {"Z": ["ALUT", "BLUT", "C0"]},
    "L6MUX21": {"Z": ["D0", "D1", "SD"]},
    "CCU2C": {"S0": CCU2C_LOW, "S1": CCU2C_LOW + CCU2C_HIGH, "COUT": CCU2C_LOW + CCU2C_HIGH},
    "$_TBUF_": {"Y": ["A", "E"]},
    "DELAYF": {"Z": ["A"]},
}

CLOCK_BUFFERS = {"ECLKSYNCB": ("ECLKI", ["STOP"]), "DCCA": ("CLKI", ["CE"]),
                 "ECLKBRIDGECS": ("CLK0", ["SEL", "CLK1"])}
PLL_OUTPUTS = ("CLKOP", "CLKOS", "CLKOS2", "CLKOS3")
PLL_CONTROLS = ("RST", "STDBY", "PHASESEL0", "PHASESEL1", "PHASEDIR", "PHASESTEP",
                "PHASELOADREG", "PLLWAKESYNC", "ENCLKOP", "ENCLKOS", "ENCLKOS2", "ENCLKOS3")
KNOWN_TYPES = set(COMBINATIONAL) | set(CLOCK_BUFFERS) | {
    "TRELLIS_FF", "TRELLIS_DPR16X4", "DP16KD", "EHXPLLL", "CLKDIVF", "IDDRX2F", "ODDRX1F"}

# Display names of the clocks, keyed by how each is derived
DOMAIN_NAMES = {
    "left_link_clk": "left_eclk", "left_link_clk/2": "left_clk",
    "right_link_clk": "right_eclk", "right_link_clk/2": "right_clk",
    "ref_10mhz.CLKOP": "proc_clk", "osc_25mhz.CLKOP": "eth_clk",
    "osc_25mhz.CLKOS": "eth_clk90", "osc_25mhz.CLKOS2": "ctrl_clk",
}

# Frequency-locked clock pins. The netlist cannot show that the forwarded link
# clocks follow the 10 MHz reference, so it is given here.
LOCKED_PINS = "left_link_clk,right_link_clk,ref_10mhz"

SYNCHRONIZER = "two-flop synchronizer"
RESET_SYNCHRONIZER = "reset synchronizer"
HANDSHAKE = "handshake data"
SLOT_READ = "mesochronous slot read"
DUAL_CLOCK_RAM = "dual-clock RAM"
GEARBOX = "IDDRX2F gearbox"
UNSYNCHRONIZED = "UNSYNCHRONIZED"


class NetlistError(Exception):
    pass


class Domain:
    def __init__(self, key, roots, frequency=None, asynchronous=False):
        self.key = key
        self.roots = roots
        self.frequency = frequency
        self.asynchronous = asynchronous
        self.name = DOMAIN_NAMES.get(key, key)

    def label(self):
        if self.asynchronous:
            return self.name + " (async)"
        return self.name


def rtl_source(cell):
    """Last RTL location in a cell's src attribute, for reporting."""
    source = cell.get("attributes", {}).get("src", "")
    places = [part for part in source.split("|") if part and "/share/yosys/" not in part]
    return places[-1] if places else source


def parameter_text(value):
    return value.strip() if isinstance(value, str) else str(value)


def parameter_int(value):
    text = parameter_text(value)
    if text and set(text) <= {"0", "1"} and len(text) > 8:
        return int(text, 2)
    return int(float(text))


def lut_inputs(cell):
    """LUT4 inputs that can change the output."""
    init = cell["parameters"].get("INIT", "")
    if isinstance(init, int):
        bits = [(init >> k) & 1 for k in range(16)]
    else:
        text = init.strip()
        if len(text) != 16 or not set(text) <= {"0", "1"}:
            return ["A", "B", "C", "D"]
        bits = [int(text[15 - k]) for k in range(16)]
    used = []
    for position, pin in enumerate(["A", "B", "C", "D"]):
        if any(bits[k] != bits[k ^ (1 << position)] for k in range(16)):
            used.append(pin)
    return used


class Netlist:
    def __init__(self, path, locked_pins):
        try:
            with open(path) as handle:
                data = json.load(handle)
        except (OSError, ValueError) as error:
            raise NetlistError("cannot read %s: %s" % (path, error))
        modules = data.get("modules")
        if not isinstance(modules, dict) or not modules:
            raise NetlistError("%s holds no modules" % path)
        tops = [name for name, module in modules.items()
                if parameter_text(module.get("attributes", {}).get("top", "0")).lstrip("0")]
        if len(tops) != 1:
            tops = [name for name in modules if name not in
                    {cell["type"] for module in modules.values() for cell in module.get("cells", {}).values()}]
        if len(tops) != 1:
            raise NetlistError("cannot tell the top module among %d" % len(modules))
        self.top = modules[tops[0]]
        self.cells = self.top.get("cells", {})
        self.locked_pins = locked_pins
        unknown = collections.Counter(cell["type"] for cell in self.cells.values()
                                      if cell["type"] not in KNOWN_TYPES)
        if unknown:
            kinds = ", ".join("%s (%d)" % item for item in sorted(unknown.items()))
            raise NetlistError("unsupported or unflattened cells: " + kinds)

        self.drivers = collections.defaultdict(list)
        self.loads = collections.defaultdict(list)
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for pin, bits in cell["connections"].items():
                if pin not in directions:
                    raise NetlistError("cell %s has no direction for pin %s" % (name, pin))
                for index, bit in enumerate(bits):
                    if bit in CONSTANTS:
                        continue
                    if directions[pin] in ("output", "inout"):
                        self.drivers[bit].append((name, pin, index))
                    if directions[pin] in ("input", "inout"):
                        self.loads[bit].append((name, pin, index))
        self.port_bits = {}
        for port, info in self.top.get("ports", {}).items():
            for index, bit in enumerate(info["bits"]):
                if bit in CONSTANTS:
                    continue
                label = port if len(info["bits"]) == 1 else "%s[%d]" % (port, index)
                self.port_bits[bit] = (label, info["direction"])
        self.net_names = {}
        self.public_names = collections.defaultdict(set)
        for name, info in self.top.get("netnames", {}).items():
            for bit in info["bits"]:
                if bit not in CONSTANTS:
                    previous = self.net_names.get(bit)
                    if previous is None or (info.get("hide_name") == 0 and len(name) < len(previous)):
                        self.net_names[bit] = name
                    if info.get("hide_name") == 0:
                        self.public_names[bit].add(name)

        self.domains = {}
        self.clock_cache = {}
        self.classes = []
        self.class_index = {}
        self.handshake_cache = {}
        self.problems = []

    def net_label(self, bit):
        return self.net_names.get(bit, "net %s" % bit)

    def pin(self, name, pin):
        bits = self.cells[name]["connections"].get(pin, [])
        return bits[0] if len(bits) == 1 else None

    def driven(self, name, pin):
        return any(bit not in CONSTANTS for bit in self.cells[name]["connections"].get(pin, []))

    # clock tracing

    def domain(self, key, roots, frequency=None, asynchronous=False):
        if key not in self.domains:
            self.domains[key] = Domain(key, roots, frequency, asynchronous)
        return self.domains[key]

    def clock(self, bit):
        """Domain of a clock net, traced back to a pin, PLL output or divider."""
        if bit in CONSTANTS or bit is None:
            return None
        if bit in self.clock_cache:
            return self.clock_cache[bit]
        self.clock_cache[bit] = None
        result = self.trace_clock(bit)
        self.clock_cache[bit] = result
        return result

    def trace_clock(self, bit):
        if bit in self.port_bits:
            label, direction = self.port_bits[bit]
            if direction != "input":
                raise NetlistError("clock net %s comes from %s port %s" % (self.net_label(bit), direction, label))
            return self.domain(label, frozenset([label]))
        drivers = self.drivers.get(bit, [])
        if len(drivers) != 1:
            raise NetlistError("clock net %s has %d drivers" % (self.net_label(bit), len(drivers)))
        name, pin, _ = drivers[0]
        cell = self.cells[name]
        kind = cell["type"]
        if kind in CLOCK_BUFFERS:
            source_pin, controls = CLOCK_BUFFERS[kind]
            for control in controls:
                if self.driven(name, control):
                    raise NetlistError("clock buffer %s has a driven %s pin" % (name, control))
            return self.clock(self.pin(name, source_pin))
        if kind == "CLKDIVF" and pin == "CDIVX":
            for control in ("RST", "ALIGNWD"):
                if self.driven(name, control):
                    raise NetlistError("clock divider %s has a driven %s pin" % (name, control))
            parent = self.clock(self.pin(name, "CLKI"))
            if parent is None:
                raise NetlistError("clock divider %s has no input clock" % name)
            ratio = parameter_text(cell["parameters"].get("DIV", "2.0"))
            ratio = ratio[:-2] if ratio.endswith(".0") else ratio
            frequency = parent.frequency / float(ratio) if parent.frequency else None
            return self.domain("%s/%s" % (parent.key, ratio), parent.roots, frequency)
        if kind == "EHXPLLL" and pin in PLL_OUTPUTS:
            for control in PLL_CONTROLS:
                if self.driven(name, control):
                    raise NetlistError("PLL %s has a driven %s pin" % (name, control))
            parent = self.clock(self.pin(name, "CLKI"))
            if parent is None:
                raise NetlistError("PLL %s has no input clock" % name)
            frequency = None
            attribute = cell.get("attributes", {}).get("FREQUENCY_PIN_" + pin)
            if attribute is not None:
                frequency = float(parameter_text(attribute))
            return self.domain("%s.%s" % (parent.key, pin), parent.roots, frequency)
        raise NetlistError("clock net %s is driven by %s pin %s, not by a clock source"
                           % (self.net_label(bit), kind, pin))

    def mesochronous(self, first, second):
        return (not first.asynchronous and not second.asynchronous
                and first.roots <= self.locked_pins and second.roots <= self.locked_pins)

    # sources and sinks

    def source_class(self, domain, kind):
        key = (domain.key, kind)
        if key not in self.class_index:
            self.class_index[key] = len(self.classes)
            self.classes.append((domain, kind))
        return self.class_index[key]

    def assign_domains(self):
        """Clock domain of every sequential cell, or of each port of a RAM."""
        self.cell_domain = {}
        self.sinks = []
        self.ram_ports = {}
        for name, cell in self.cells.items():
            kind = cell["type"]
            connections = cell["connections"]
            if kind == "TRELLIS_FF":
                domain = self.clock(self.pin(name, "CLK"))
                if domain is None:
                    self.problems.append("flip-flop %s has a constant clock" % name)
                    continue
                self.cell_domain[name] = domain
                self.sinks.append((name, domain, [pin for pin in ("DI", "CE", "LSR", "M") if pin in connections]))
            elif kind == "TRELLIS_DPR16X4":
                domain = self.clock(self.pin(name, "WCK"))
                if domain is None:
                    self.problems.append("LUT RAM %s has a constant write clock" % name)
                    continue
                self.cell_domain[name] = domain
                self.sinks.append((name, domain, ["DI", "WAD", "WRE"]))
            elif kind == "DP16KD":
                self.assign_block_ram(name, cell)
            elif kind == "IDDRX2F":
                domain = self.clock(self.pin(name, "SCLK"))
                edge = self.clock(self.pin(name, "ECLK"))
                if domain is None or edge is None:
                    raise NetlistError("IDDRX2F %s has a constant clock" % name)
                self.cell_domain[name] = domain
                self.sinks.append((name, domain, ["RST", "ALIGNWD"]))
            elif kind == "ODDRX1F":
                domain = self.clock(self.pin(name, "SCLK"))
                if domain is None:
                    raise NetlistError("ODDRX1F %s has a constant clock" % name)
                self.cell_domain[name] = domain
                self.sinks.append((name, domain, ["D0", "D1", "RST"]))
        # A DELAYF is steered from the domain of the input register it feeds
        for name, cell in self.cells.items():
            if cell["type"] != "DELAYF":
                continue
            targets = {self.cell_domain.get(load) for load, _, _ in self.loads.get(self.pin(name, "Z"), [])
                       if self.cells[load]["type"] == "IDDRX2F"}
            controls = [pin for pin in ("LOADN", "MOVE", "DIRECTION") if self.driven(name, pin)]
            if len(targets) == 1 and None not in targets:
                self.cell_domain[name] = targets.pop()
                self.sinks.append((name, self.cell_domain[name], controls))
            elif controls:
                self.problems.append("DELAYF %s has driven controls but feeds no single input register" % name)

    def assign_block_ram(self, name, cell):
        connections = cell["connections"]
        clocks = {side: self.clock(self.pin(name, "CLK" + side)) for side in "AB"}
        widths = [parameter_int(cell["parameters"].get("DATA_WIDTH_" + side, "18")) for side in "AB"]
        pins = {"A": [], "B": []}
        outputs = {"A": [], "B": []}
        for pin in connections:
            side = None
            for prefix in ("AD", "DI", "CE", "OCE", "WE", "CS", "RST", "DO"):
                if pin.startswith(prefix) and pin[len(prefix)] in "AB":
                    side = pin[len(prefix)]
                    break
            if side is None:
                continue
            if pin.startswith("DO"):
                outputs[side].append(pin)
            else:
                pins[side].append(pin)
        if 36 in widths:
            # 36-bit mode: port A pins and DIB write on CLKA, DOA and DOB read on CLKB
            write_data = [pin for pin in pins["B"] if pin.startswith("DI")]
            pins["A"] += write_data
            pins["B"] = [pin for pin in pins["B"] if not pin.startswith("DI")]
            outputs["B"] += outputs["A"]
            outputs["A"] = []
        ports = {}
        for side in "AB":
            driven = [pin for pin in pins[side] + outputs[side]
                      if any(bit not in CONSTANTS for bit in connections[pin])]
            if not driven:
                continue
            if clocks[side] is None:
                raise NetlistError("block RAM %s port %s is used but has a constant clock" % (name, side))
            write_enable = connections.get("WE" + side, ["0"])
            writes = write_enable != ["0"] or (36 in widths and side == "A")
            reads = any(self.loads.get(bit) for pin in outputs[side] for bit in connections[pin]
                        if bit not in CONSTANTS)
            ports[side] = {"domain": clocks[side], "writes": writes, "reads": reads, "outputs": outputs[side],
                           "pins": pins[side]}
            self.sinks.append(((name, side), clocks[side], pins[side]))
        self.ram_ports[name] = ports

    def base_sources(self, bit):
        """Source classes at a net, and the nets it depends on combinationally."""
        classes = set()
        depends = []
        if bit in self.port_bits:
            label, direction = self.port_bits[bit]
            if direction in ("input", "inout"):
                classes.add(self.source_class(self.domain("pins", frozenset(), asynchronous=True), "input"))
            # What the fabric reads from a bidirectional pin comes from the pad
            if direction == "inout":
                return classes, depends
        for name, pin, _ in self.drivers.get(bit, []):
            cell = self.cells[name]
            kind = cell["type"]
            connections = cell["connections"]
            if kind == "TRELLIS_FF":
                if name in self.cell_domain:
                    classes.add(self.source_class(self.cell_domain[name], "ff"))
            elif kind == "TRELLIS_DPR16X4":
                if name in self.cell_domain:
                    classes.add(self.source_class(self.cell_domain[name], "lutram"))
                depends += [b for b in connections["RAD"] if b not in CONSTANTS]
            elif kind == "DP16KD":
                for port in self.ram_ports.get(name, {}).values():
                    if pin in port["outputs"]:
                        classes.add(self.source_class(port["domain"], "bram"))
            elif kind in ("IDDRX2F", "ODDRX1F"):
                classes.add(self.source_class(self.cell_domain[name], "ioreg"))
            elif kind == "EHXPLLL" and pin in PLL_OUTPUTS:
                classes.add(self.source_class(self.clock(bit), "clock"))
            elif kind == "EHXPLLL" or (kind == "DELAYF" and pin == "CFLAG"):
                label = "PLL lock" if kind == "EHXPLLL" else "delay flag"
                classes.add(self.source_class(self.domain(label, frozenset(), asynchronous=True), "status"))
            elif kind == "LUT4":
                depends += [b for p in lut_inputs(cell) for b in connections.get(p, []) if b not in CONSTANTS]
            elif kind in COMBINATIONAL:
                for input_pin in COMBINATIONAL[kind].get(pin, []):
                    depends += [b for b in connections.get(input_pin, []) if b not in CONSTANTS]
            elif is_data_buffer(self, name):
                depends += [b for b in connections["CLKI"] if b not in CONSTANTS]
            elif kind in CLOCK_BUFFERS or kind == "CLKDIVF":
                classes.add(self.source_class(self.clock(bit), "clock"))
            else:
                raise NetlistError("cannot follow %s pin %s of %s" % (kind, pin, name))
        return classes, depends

    def cones(self):
        """Source classes of every net, through combinational cells only."""
        self.cone = {}
        self.base = {}
        self.depends = {}
        interned = {}
        loops = set()
        in_progress = set()
        for root in list(self.drivers) + list(self.port_bits):
            if root in self.cone:
                continue
            stack = [(root, False)]
            while stack:
                bit, expanded = stack.pop()
                if bit in self.cone:
                    continue
                if expanded:
                    classes = set(self.base[bit])
                    for dependency in self.depends[bit]:
                        classes |= self.cone.get(dependency, frozenset())
                    key = frozenset(classes)
                    self.cone[bit] = interned.setdefault(key, key)
                    in_progress.discard(bit)
                    continue
                if bit in in_progress:
                    loops.add(bit)
                    continue
                in_progress.add(bit)
                classes, depends = self.base_sources(bit)
                self.base[bit] = classes
                self.depends[bit] = depends
                stack.append((bit, True))
                for dependency in depends:
                    if dependency not in self.cone:
                        if dependency in in_progress:
                            loops.add(dependency)
                        else:
                            stack.append((dependency, False))
        for bit in sorted(loops, key=str)[:5]:
            self.problems.append("combinational loop through %s" % self.net_label(bit))

    def cone_of(self, bit):
        if bit in CONSTANTS:
            return frozenset()
        return self.cone.get(bit, frozenset())

    def source_cells(self, bits):
        """Cells and ports behind a set of nets, through combinational cells."""
        found = set()
        seen = set()
        stack = [bit for bit in bits if bit not in CONSTANTS]
        while stack:
            bit = stack.pop()
            if bit in seen:
                continue
            seen.add(bit)
            if bit in self.port_bits and self.port_bits[bit][1] in ("input", "inout"):
                found.add(self.port_bits[bit][0])
            for name, pin, _ in self.drivers.get(bit, []):
                kind = self.cells[name]["type"]
                if kind in ("TRELLIS_FF", "DP16KD", "IDDRX2F", "EHXPLLL", "CLKDIVF") or kind in CLOCK_BUFFERS:
                    found.add(name)
                elif kind == "DELAYF" and pin == "CFLAG":
                    found.add(name)
            stack += [dependency for dependency in self.depends.get(bit, []) if dependency not in seen]
            for name, pin, _ in self.drivers.get(bit, []):
                if self.cells[name]["type"] == "TRELLIS_DPR16X4":
                    found.add(name)
        return found


def is_constant(netlist, bit):
    """A constant net, or one driven by a LUT4 whose output depends on no input."""
    if bit in CONSTANTS:
        return True
    drivers = netlist.drivers.get(bit, [])
    if len(drivers) != 1:
        return False
    name, pin, _ = drivers[0]
    cell = netlist.cells[name]
    return cell["type"] == "LUT4" and pin == "Z" and not lut_inputs(cell)


def is_data_buffer(netlist, name):
    """A primary clock buffer that carries a fabric signal, such as a reset, to its loads."""
    cell = netlist.cells[name]
    if cell["type"] != "DCCA" or netlist.driven(name, "CE"):
        return False
    drivers = netlist.drivers.get(netlist.pin(name, "CLKI"), [])
    return len(drivers) == 1 and netlist.cells[drivers[0][0]]["type"] in ("TRELLIS_FF", "LUT4")


def through_buffer(netlist, bit):
    """Follow a LUT4 that only passes one input through unchanged, or a data buffer."""
    drivers = netlist.drivers.get(bit, [])
    if len(drivers) != 1:
        return bit
    name, pin, _ = drivers[0]
    cell = netlist.cells[name]
    if is_data_buffer(netlist, name):
        return through_buffer(netlist, netlist.pin(name, "CLKI"))
    if cell["type"] != "LUT4" or pin != "Z":
        return bit
    used = lut_inputs(cell)
    if len(used) != 1:
        return bit
    position = "ABCD".index(used[0])
    init = cell["parameters"].get("INIT", "")
    value = init if isinstance(init, int) else int(str(init).strip(), 2)
    if (value >> (1 << position)) & 1 != 1 or value & 1 != 0:
        return bit
    return netlist.pin(name, used[0])


def direct_source(netlist, bit):
    """The single flip-flop, pin or status output driving a net with no logic, if any."""
    if is_constant(netlist, bit):
        return None
    bit = through_buffer(netlist, bit)
    drivers = netlist.drivers.get(bit, [])
    if bit in netlist.port_bits:
        label, direction = netlist.port_bits[bit]
        return label if direction == "inout" or not drivers else None
    if len(drivers) != 1:
        return None
    name, pin, _ = drivers[0]
    kind = netlist.cells[name]["type"]
    if (kind == "TRELLIS_FF" and pin == "Q") or (kind == "EHXPLLL" and pin == "LOCK"):
        return name
    return None


def find_synchronizers(netlist):
    """First stages, keyed by cell, with the domain they take a signal from."""
    first = {}
    for name, domain, pins in netlist.sinks:
        if not isinstance(name, str) or netlist.cells[name]["type"] != "TRELLIS_FF":
            continue
        cell = netlist.cells[name]
        data = netlist.pin(name, "DI")
        classes = netlist.cone_of(data)
        if len(classes) != 1:
            continue
        source_domain, _ = netlist.classes[next(iter(classes))]
        if source_domain is domain or direct_source(netlist, data) is None:
            continue
        others = [netlist.pin(name, pin) for pin in pins if pin != "DI"]
        if any(klass_domain is not domain for bit in others
               for klass_domain, _ in (netlist.classes[k] for k in netlist.cone_of(bit))):
            continue
        if parameter_text(cell["parameters"].get("SRMODE", "LSR_OVER_CE")) == "ASYNC":
            continue
        if netlist.driven(name, "CE"):
            continue
        output = netlist.pin(name, "Q")
        loads = netlist.loads.get(output, [])
        if not loads or not all(pin == "DI" and netlist.cells[load]["type"] == "TRELLIS_FF"
                                and netlist.cell_domain.get(load) is domain for load, pin, _ in loads):
            continue
        first[name] = source_domain
    second = {}
    for name in first:
        for load, _, _ in netlist.loads.get(netlist.pin(name, "Q"), []):
            second[load] = name
    return first, second


def is_async_flop(netlist, name):
    cell = netlist.cells.get(name)
    return (cell is not None and cell["type"] == "TRELLIS_FF"
            and parameter_text(cell["parameters"].get("SRMODE", "LSR_OVER_CE")) == "ASYNC")


def is_reset_synchronizer(netlist, name, domain):
    """A stage of a chain of flops sharing one asynchronous reset, with a constant at its head."""
    if not is_async_flop(netlist, name):
        return False
    reset = netlist.pin(name, "LSR")

    def chained(other):
        return (is_async_flop(netlist, other) and netlist.cell_domain.get(other) is domain
                and netlist.pin(other, "LSR") == reset)

    data = netlist.pin(name, "DI")
    if is_constant(netlist, data):
        return any(pin == "DI" and chained(load)
                   for load, pin, _ in netlist.loads.get(netlist.pin(name, "Q"), []))
    previous = direct_source(netlist, data)
    return (previous in netlist.cells and chained(previous)
            and is_constant(netlist, netlist.pin(previous, "DI")))


def classify(netlist, first, second):
    crossings = collections.defaultdict(list)
    details = []
    for name, domain, pins in netlist.sinks:
        pin_classes = collections.defaultdict(set)
        cell_name = name if isinstance(name, str) else name[0]
        connections = netlist.cells[cell_name]["connections"]
        for pin in pins:
            for bit in connections.get(pin, []):
                pin_classes[pin] |= netlist.cone_of(bit)
        foreign = collections.defaultdict(lambda: collections.defaultdict(set))
        for pin, classes in pin_classes.items():
            for klass in classes:
                source_domain, kind = netlist.classes[klass]
                if source_domain is not domain:
                    foreign[source_domain][kind].add(pin)
        for source_domain, kinds in foreign.items():
            kind = classify_one(netlist, name, domain, source_domain, kinds, first, second)
            crossings[(source_domain.label(), domain.label(), kind)].append(name)
            if kind == UNSYNCHRONIZED:
                bits = [bit for pin in pins for bit in connections.get(pin, [])]
                sources = sorted(source for source in netlist.source_cells(bits)
                                 if source_of_domain(netlist, source, source_domain))
                details.append((name, domain, source_domain, sorted(set().union(*kinds.values())), sources))
    for name, ports in netlist.ram_ports.items():
        for writer in ports.values():
            for reader in ports.values():
                if writer["writes"] and reader["reads"] and writer["domain"] is not reader["domain"]:
                    key = (writer["domain"].label(), reader["domain"].label(), DUAL_CLOCK_RAM)
                    crossings[key].append(name)
    for name, cell in netlist.cells.items():
        if cell["type"] == "IDDRX2F":
            edge = netlist.clock(netlist.pin(name, "ECLK"))
            domain = netlist.cell_domain[name]
            if edge is not domain:
                related = domain.key.startswith(edge.key + "/") and domain.roots == edge.roots
                crossings[(edge.label(), domain.label(), GEARBOX if related else UNSYNCHRONIZED)].append(name)
                if not related:
                    details.append((name, domain, edge, ["clock"], []))
    return crossings, details


def source_of_domain(netlist, source, domain):
    if source in netlist.cell_domain:
        return netlist.cell_domain[source] is domain
    if domain.key == "pins":
        return source not in netlist.cells
    if domain.asynchronous:
        return source in netlist.cells and netlist.cells[source]["type"] in ("EHXPLLL", "DELAYF")
    return False


def classify_one(netlist, name, domain, source_domain, kinds, first, second):
    cell_name = name if isinstance(name, str) else name[0]
    is_flop = netlist.cells[cell_name]["type"] == "TRELLIS_FF"
    used_pins = set().union(*kinds.values())
    if is_flop and used_pins == {"LSR"} and is_reset_synchronizer(netlist, name, domain):
        return RESET_SYNCHRONIZER
    if is_flop and used_pins == {"DI"} and first.get(name) is source_domain:
        return SYNCHRONIZER
    if is_flop and set(kinds) == {"lutram"} and netlist.mesochronous(source_domain, domain):
        return SLOT_READ
    if is_flop and set(kinds) == {"ff"} and is_handshake(netlist, name, domain, source_domain, second):
        return HANDSHAKE
    return UNSYNCHRONIZED


def enable_cells(netlist, name):
    """Cells behind the clock enable of a flop, or behind its data if it has none."""
    connections = netlist.cells[name]["connections"]
    enable = [bit for bit in connections.get("CE", []) if bit not in CONSTANTS]
    if enable:
        return netlist.source_cells(enable)
    return netlist.source_cells([bit for bit in connections.get("DI", []) if bit not in CONSTANTS])


def is_handshake(netlist, name, domain, source_domain, second):
    """Destination register of a request and acknowledge handshake.

    Its enable must follow a request flop of the source domain through a
    synchronizer, and every source register behind it must be loaded under
    the same request flop and an acknowledge synchronized from this domain.
    """
    connections = netlist.cells[name]["connections"]
    requests = set()
    for cell in enable_cells(netlist, name):
        stage = second.get(cell)
        if stage is not None and netlist.cell_domain.get(cell) is domain:
            request = direct_source(netlist, netlist.pin(stage, "DI"))
            if netlist.cell_domain.get(request) is source_domain:
                requests.add(request)
    if not requests:
        return False
    bits = [bit for pin in ("DI", "CE", "LSR", "M") for bit in connections.get(pin, [])]
    held = [cell for cell in netlist.source_cells(bits) if netlist.cell_domain.get(cell) is source_domain]
    if not held:
        return False
    for cell in held:
        if netlist.cells[cell]["type"] != "TRELLIS_FF":
            return False
        if cell not in netlist.handshake_cache:
            behind = enable_cells(netlist, cell)
            stages = [second[other] for other in behind if other in second]
            acknowledged = any(netlist.cell_domain.get(stage) is source_domain
                               and netlist.cell_domain.get(direct_source(netlist, netlist.pin(stage, "DI"))) is domain
                               for stage in stages)
            netlist.handshake_cache[cell] = (behind, acknowledged)
        behind, acknowledged = netlist.handshake_cache[cell]
        if not acknowledged or not requests & behind:
            return False
    return True


# Reset sampled as data

def lut_table(cell):
    """Output of a LUT4 for each input value, indexed by A + 2B + 4C + 8D."""
    init = cell["parameters"].get("INIT", "")
    if isinstance(init, int):
        return [(init >> k) & 1 for k in range(16)]
    text = str(init).strip()
    if len(text) != 16 or not set(text) <= {"0", "1"}:
        return None
    return [int(text[15 - k]) for k in range(16)]


def settled_value(netlist, bit, assumed, memo, depth=0):
    """Value of a net while the nets in assumed hold their values and every
    other source is unknown, or None when they do not settle it."""
    if bit in assumed:
        return assumed[bit]
    if bit in CONSTANTS:
        return {"0": 0, "1": 1}.get(bit)
    if bit in memo:
        return memo[bit]
    memo[bit] = None
    drivers = netlist.drivers.get(bit, [])
    if len(drivers) != 1 or depth > 16:
        return None
    name, pin, _ = drivers[0]
    cell = netlist.cells[name]
    kind = cell["type"]

    def value(input_pin):
        return settled_value(netlist, netlist.pin(name, input_pin), assumed, memo, depth + 1)

    result = None
    if kind == "LUT4" and pin == "Z":
        table = lut_table(cell)
        if table is not None:
            used = lut_inputs(cell)
            known = {input_pin: value(input_pin) for input_pin in used}
            outputs = {table[k] for k in range(16)
                       if all(known[input_pin] in (None, (k >> "ABCD".index(input_pin)) & 1) for input_pin in used)}
            result = outputs.pop() if len(outputs) == 1 else None
    elif kind in ("PFUMX", "L6MUX21") and pin == "Z":
        select, high, low = (value(input_pin) for input_pin in
                             (("C0", "ALUT", "BLUT") if kind == "PFUMX" else ("SD", "D1", "D0")))
        if select == 1 or high == low:
            result = high
        elif select == 0:
            result = low
    elif is_data_buffer(netlist, name):
        result = value("CLKI")
    memo[bit] = result
    return result


def reset_level(cell):
    """Level of LSR that sets or clears a flip-flop, None if LSR is unused."""
    return {"LSR": 1, "INV": 0}.get(parameter_text(cell["parameters"].get("LSRMUX", "LSR")))


def reset_loads(netlist, source):
    """Input pins reached from a flip-flop's output through combinational cells."""
    reached = collections.defaultdict(set)
    seen = set()
    stack = [netlist.pin(source, "Q")]
    while stack:
        bit = stack.pop()
        if bit is None or bit in seen:
            continue
        seen.add(bit)
        for name, pin, _ in netlist.loads.get(bit, []):
            cell = netlist.cells[name]
            kind = cell["type"]
            if kind == "LUT4":
                if pin in lut_inputs(cell):
                    stack.append(netlist.pin(name, "Z"))
            elif kind in COMBINATIONAL:
                stack += [netlist.pin(name, output) for output, inputs in COMBINATIONAL[kind].items()
                          if pin in inputs]
            elif kind == "TRELLIS_DPR16X4" and pin == "RAD":
                stack += [output for output in cell["connections"].get("DO", []) if output not in CONSTANTS]
            elif is_data_buffer(netlist, name):
                stack.append(netlist.pin(name, "CLKO"))
            else:
                reached[name].add(pin)
    return reached


def asserted_resets(netlist):
    """Flip-flops set or cleared asynchronously from outside their own clock,
    with the ancestors that set or clear each one.

    These are first the stages of every reset synchronizer, whose outputs
    change at any phase of their clock and are released on it. A copy of one
    of them on the same clock that it also sets or clears asynchronously
    changes at that phase too, so the copy is a reset in its turn.
    """
    ancestors = {}
    for name, cell in netlist.cells.items():
        if not is_async_flop(netlist, name) or name not in netlist.cell_domain:
            continue
        request = netlist.pin(name, "LSR")
        if request is None or reset_level(cell) is None or is_constant(netlist, request):
            continue
        domain = netlist.cell_domain[name]
        if any(netlist.classes[klass][0] is not domain for klass in netlist.cone_of(request)):
            ancestors[name] = []
    loads = {}
    pending = list(ancestors)
    while pending:
        source = pending.pop()
        loads[source] = reset_loads(netlist, source)
        for name, pins in loads[source].items():
            if ("LSR" not in pins or name in ancestors or not is_async_flop(netlist, name)
                    or netlist.cell_domain.get(name) is not netlist.cell_domain[source]):
                continue
            data = netlist.pin(name, "DI")
            copies = is_constant(netlist, data) or direct_source(netlist, data) == source
            if copies and cleared_by(netlist, name, [source] + ancestors[source]):
                ancestors[name] = [source] + ancestors[source]
                pending.append(name)
    return ancestors, loads


def asserted_nets(netlist, sources):
    """For each source, its output and its request held at their asserted levels."""
    cases = []
    for source in sources:
        cell = netlist.cells[source]
        asserted = 1 if parameter_text(cell["parameters"].get("REGSET", "RESET")) == "SET" else 0
        cases += [{netlist.pin(source, "Q"): asserted}, {netlist.pin(source, "LSR"): reset_level(cell)}]
    return cases


def cleared_by(netlist, name, sources):
    """A flip-flop whose LSR is asserted whenever one of the sources is."""
    level = reset_level(netlist.cells[name])
    if level is None:
        return False
    reset = netlist.pin(name, "LSR")
    return any(settled_value(netlist, reset, assumed, {}) == level for assumed in asserted_nets(netlist, sources))


def depends_on(netlist, bit, target, assumed, seen):
    """Whether a net can still follow the target net while assumed holds."""
    if bit == target:
        return True
    if bit in seen or bit in CONSTANTS or bit in assumed:
        return False
    seen.add(bit)
    if settled_value(netlist, bit, assumed, {}) is not None:
        return False
    drivers = netlist.drivers.get(bit, [])
    if len(drivers) != 1:
        return False
    name, pin, _ = drivers[0]
    cell = netlist.cells[name]
    kind = cell["type"]
    inputs = []
    if kind == "LUT4" and lut_table(cell) is not None:
        # An input counts only where some value of the unknown inputs lets it change the output
        table = lut_table(cell)
        used = lut_inputs(cell)
        known = {input_pin: settled_value(netlist, netlist.pin(name, input_pin), assumed, {}) for input_pin in used}
        for input_pin in used:
            position = 1 << "ABCD".index(input_pin)
            if any(table[k] != table[k ^ position] for k in range(16)
                   if all(known[other] in (None, (k >> "ABCD".index(other)) & 1)
                          for other in used if other != input_pin)):
                inputs.append(netlist.pin(name, input_pin))
    elif kind in ("PFUMX", "L6MUX21"):
        select, high, low = ("C0", "ALUT", "BLUT") if kind == "PFUMX" else ("SD", "D1", "D0")
        chosen = settled_value(netlist, netlist.pin(name, select), assumed, {})
        pins = {1: [high], 0: [low]}.get(chosen, [select, high, low])
        inputs = [netlist.pin(name, input_pin) for input_pin in pins]
    elif kind in COMBINATIONAL:
        inputs = [bit for input_pin in COMBINATIONAL[kind].get(pin, [])
                  for bit in cell["connections"].get(input_pin, []) if bit not in CONSTANTS]
    elif is_data_buffer(netlist, name):
        inputs = [netlist.pin(name, "CLKI")]
    return any(depends_on(netlist, input_bit, target, assumed, seen) for input_bit in inputs)


def reloaded(netlist, name, sources, resets):
    """A flip-flop that no other reset sets or clears and that loads a value
    not its own on every edge while the source is asserted, as a synchronous
    reset written in logic or a plain copy of the reset does."""
    cell = netlist.cells[name]
    reset = netlist.pin(name, "LSR")
    if reset_level(cell) is not None and not is_constant(netlist, reset):
        if (netlist.source_cells([reset]) & set(resets)) - set(sources):
            return False
    output = netlist.pin(name, "Q")
    mode = parameter_text(cell["parameters"].get("CEMUX", "1"))
    for assumed in asserted_nets(netlist, sources[:1]):
        if mode in ("0", "1"):
            enable = int(mode)
        else:
            enable = settled_value(netlist, netlist.pin(name, "CE"), assumed, {})
            if enable is not None and mode == "INV":
                enable = 1 - enable
        if enable == 1 and not depends_on(netlist, netlist.pin(name, "DI"), output, assumed, set()):
            return True
    return False


def sampled_pins(netlist, name, pins):
    """The pins among those reached that a flip-flop samples on its clock."""
    cell = netlist.cells[name]
    sampled = []
    for pin in sorted(pins):
        if pin == "CE" and parameter_text(cell["parameters"].get("CEMUX", "1")) in ("0", "1"):
            continue
        if pin == "LSR" and (is_async_flop(netlist, name) or reset_level(cell) is None):
            continue
        if pin in ("DI", "M", "CE", "LSR"):
            sampled.append(pin)
    return sampled


def reset_samplers(netlist):
    """Cells of a reset's own domain that sample it on their clock: flip-flops
    that it neither sets or clears nor reloads, RAM writes and output
    registers. Flip-flops that it reloads are counted apart."""
    ancestors, loads = asserted_resets(netlist)
    findings = []
    reloads = collections.Counter()
    for source, reached in loads.items():
        domain = netlist.cell_domain[source]
        sources = [source] + ancestors[source]
        for name, pins in reached.items():
            kind = netlist.cells[name]["type"]
            if kind == "TRELLIS_FF":
                sampled = sampled_pins(netlist, name, pins)
                if not sampled or netlist.cell_domain.get(name) is not domain or cleared_by(netlist, name, sources):
                    continue
                if reloaded(netlist, name, sources, ancestors):
                    reloads[source] += 1
                else:
                    findings.append((name, source, sampled))
            elif kind in ("TRELLIS_DPR16X4", "ODDRX1F", "IDDRX2F"):
                sampled = sorted(pins & {"DI", "WAD", "WRE", "D0", "D1", "ALIGNWD"})
                if sampled and netlist.cell_domain.get(name) is domain:
                    findings.append((name, source, sampled))
            elif kind == "DP16KD":
                for side, port in netlist.ram_ports.get(name, {}).items():
                    sampled = sorted(pin for pin in pins & set(port["pins"]) if not pin.startswith("RST"))
                    if sampled and port["domain"] is domain:
                        findings.append(((name, side), source, sampled))
    return ancestors, findings, reloads


def reset_name(netlist, source):
    """The design's name for a reset: among the names of its output, before
    and after plain buffers, one in the rst_ or clear_ style if there is one."""
    names = set()
    seen = set()
    stack = [netlist.pin(source, "Q")]
    while stack:
        bit = stack.pop()
        if bit in seen:
            continue
        seen.add(bit)
        names |= netlist.public_names.get(bit, set())
        for name, pin, _ in netlist.loads.get(bit, []):
            output = netlist.pin(name, "CLKO") if is_data_buffer(netlist, name) else netlist.pin(name, "Z")
            if output is not None and through_buffer(netlist, output) == bit:
                stack.append(output)
    if not names:
        return netlist.net_label(netlist.pin(source, "Q"))

    def rank(name):
        last = name.split(".")[-1]
        return (not last.startswith(("rst_", "clear_")), name.count("."), len(name), name)

    return min(names, key=rank)


def display(name):
    return name if isinstance(name, str) else "%s port %s" % name


def main():
    parser = argparse.ArgumentParser(
        description=__doc__,
        epilog="Exit status 0 when every crossing is classified and no reset is sampled as data, 1 otherwise, "
               "2 when the netlist cannot be read.")
    parser.add_argument("netlist", help="flattened yosys JSON netlist")
    parser.add_argument("--locked-pins", default=LOCKED_PINS,
                        help="comma-separated clock pins that follow one reference (default %(default)s)")
    parser.add_argument("--examples", type=int, default=2, help="example cells per row")
    args = parser.parse_args()

    try:
        netlist = Netlist(args.netlist, frozenset(pin for pin in args.locked_pins.split(",") if pin))
        netlist.assign_domains()
        netlist.cones()
        first, second = find_synchronizers(netlist)
        crossings, details = classify(netlist, first, second)
        resets, samplers, reloads = reset_samplers(netlist)
    except NetlistError as error:
        sys.stderr.write("cdc_check: error: %s\n" % error)
        return 2
    except (KeyError, TypeError, IndexError, ValueError) as error:
        sys.stderr.write("cdc_check: error: malformed netlist (%s: %s)\n" % (type(error).__name__, error))
        return 2

    print("Clock domains")
    counts = collections.Counter(domain for domain in netlist.cell_domain.values())
    for domain in sorted(netlist.domains.values(), key=lambda item: (item.asynchronous, item.name)):
        if domain.asynchronous:
            continue
        frequency = "%.6g MHz" % domain.frequency if domain.frequency else "-"
        print("  %-12s %-20s %-10s %6d cells" % (domain.name, domain.key, frequency, counts[domain]))
    print()
    header = ("From", "To", "Kind", "Count", "Examples")
    rows = []
    order = sorted(crossings.items(), key=lambda item: (item[0][2] != UNSYNCHRONIZED, item[0]))
    for (source, destination, kind), names in order:
        examples = ", ".join(display(name) for name in sorted(names, key=display)[:args.examples])
        rows.append((source, destination, kind, str(len(names)), examples))
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(4)]
    line = "  ".join("%%-%ds" % width for width in widths) + "  %s"
    print(line % header)
    print(line % tuple("-" * width for width in widths + [8]))
    for row in rows:
        print((line % row).rstrip())

    failed = False
    if details:
        failed = True
        print()
        print("Unsynchronized crossings")
        for name, domain, source_domain, pins, sources in sorted(details, key=lambda item: display(item[0])):
            cell_name = name if isinstance(name, str) else name[0]
            print("  %s (%s, %s) pins %s" % (display(name), domain.label(), rtl_source(netlist.cells[cell_name]),
                                             "/".join(pins)))
            for source in sources[:4]:
                place = rtl_source(netlist.cells[source]) if source in netlist.cells else "top-level port"
                print("      from %s (%s, %s)" % (source, source_domain.label(), place))
            if len(sources) > 4:
                print("      and %d more" % (len(sources) - 4))

    # A flop that samples the asynchronous rise of a reset on the reset's own
    # clock can resolve apart from its neighbours at that edge. The flops that
    # the reset clears or reloads lose the split at the next edge, and every
    # other one can keep it after the release.
    print()
    print("Asynchronously asserted resets")
    reset_names = {source: reset_name(netlist, source) for source in resets}
    sampled = collections.Counter(source for _, source, _ in samplers)
    for source in sorted(resets, key=lambda item: (netlist.cell_domain[item].name, reset_names[item], item)):
        following = " (follows %s)" % reset_names[resets[source][0]] if resets[source] else ""
        print("  %-10s %-42s %5d sampled %5d reloaded  %s%s" % (netlist.cell_domain[source].name, reset_names[source],
                                                               sampled[source], reloads[source], source, following))
    if samplers:
        failed = True
        print()
        print("Resets sampled as data")
        for name, source, pins in sorted(samplers, key=lambda item: (reset_names[item[1]], display(item[0]))):
            cell_name = name if isinstance(name, str) else name[0]
            place = [netlist.cell_domain[source].name, rtl_source(netlist.cells[cell_name])]
            print("  %s takes %s (%s) pins %s" % (display(name), reset_names[source], ", ".join(filter(None, place)),
                                                 "/".join(pins)))

    for problem in netlist.problems:
        failed = True
        print("cdc_check: error: %s" % problem)
    total = sum(len(names) for names in crossings.values())
    bad = sum(len(names) for (_, _, kind), names in crossings.items() if kind == UNSYNCHRONIZED)
    print()
    print("%d crossing endpoints, %d unsynchronized, %d other problems" % (total, bad, len(netlist.problems)))
    print("%d asynchronously asserted resets, %d sampled as data" % (len(resets), len(samplers)))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
