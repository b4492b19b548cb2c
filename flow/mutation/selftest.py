#!/usr/bin/env python3
"""Unit tests of the operators, the table reader, the anchor search and the constraints check."""

import contextlib
import io
import os
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import mutation_table
import operators
import run

ROOT = run.ROOT
passed = 0
failed = 0


def expect(condition, message):
    global passed, failed
    if condition:
        passed += 1
    else:
        failed += 1
        print("FAIL " + message)


# Operators on hand-picked lines, an empty list meaning "does not apply"
OPERATOR_CASES = [
    ("invert_condition", "    if (rst) begin", ["    if (!rst) begin"]),
    ("invert_condition", "    end else if (a && b) x <= 1'b1;", ["    end else if (!(a && b)) x <= 1'b1;"]),
    ("invert_condition", '    $display("if (x)");', []),
    ("swap_relational", "  assign ends = (bits < 4'd4);", ["  assign ends = (bits <= 4'd4);"]),
    ("swap_relational", "      count <= count + 1'b1;", []),
    ("swap_relational", "  x <= (a <= b);", ["  x <= (a < b);"]),
    ("swap_relational", "    for (int j = 0; j < 4; j++) begin", []),
    ("swap_equality", "  assign y = a == b;", ["  assign y = a != b;"]),
    ("swap_and_or", "  assign y = a & b | &c;", ["  assign y = a | b | &c;", "  assign y = a & b & &c;"]),
    ("swap_and_or", "  assign y = &c;", []),
    ("off_by_one", "  localparam int DEPTH = 32;", ["  localparam int DEPTH = 33;", "  localparam int DEPTH = 31;"]),
    ("off_by_one", "  assign z = x + 4'hF;", ["  assign z = x + 4'hE;"]),
    ("off_by_one", "  assign z = 2'(j) + y[3];", []),
    ("off_by_one", "  parameter int K = 8,", []),
    ("stuck_at_zero", "      state <= ALIGN;", ["      state <= '0;"]),
    ("stuck_at_zero", "      state <= '0;", []),
    ("stuck_at_zero", "  assign x = a ||", []),
    ("drop_reset_term", "    if (rst || write_hold) begin", ["    if (write_hold) begin"]),
    ("drop_reset_term", "    if (write_hold | host_rst) begin", ["    if (write_hold) begin"]),
    ("drop_reset_term", "    if (rst) begin // reset", ["    if (1'b0) begin // reset"]),
    ("drop_reset_term", "    if (first) begin", []),
    ("change_io_type", 'IOBUF PORT "x" IO_TYPE=LVCMOS33 DRIVE=8;', ['IOBUF PORT "x" IO_TYPE=LVCMOS25 DRIVE=8;']),
    ("change_frequency", 'FREQUENCY PORT "ref_10mhz" 10 MHz;',
     ['FREQUENCY PORT "ref_10mhz" 5 MHz;', 'FREQUENCY PORT "ref_10mhz" 20 MHz;']),
    ("drop_locate", 'LOCATE COMP "x" SITE "A2";', [""]),
    ("drop_locate", 'IOBUF PORT "x" IO_TYPE=LVDS;', []),
    ("change_site", 'LOCATE COMP "x" SITE "A2";', ['LOCATE COMP "x" SITE "A3";', 'LOCATE COMP "x" SITE "A1";']),
    ("change_vccio", "BANK 0 VCCIO 3.3 V;", ["BANK 0 VCCIO 2.5 V;"]),
    ("change_tool_option", "NEXTPNR = nextpnr-ecp5 --85k --speed 8",
     ["NEXTPNR = nextpnr-ecp5 --45k --speed 8", "NEXTPNR = nextpnr-ecp5 --85k --speed 6"]),
    ("change_tool_option", "# nextpnr-ecp5 --85k", []),
    ("change_variant_parameter", "params_forward := K=16 TWO_ELECTRON=1",
     ["params_forward := K=17 TWO_ELECTRON=1", "params_forward := K=15 TWO_ELECTRON=1",
      "params_forward := K=16 TWO_ELECTRON=2", "params_forward := K=16 TWO_ELECTRON=0"]),
]

for name, line, expected in OPERATOR_CASES:
    got = operators.BY_NAME[name].mutants(line)
    expect(got == expected, "%s on %r gave %r, expected %r" % (name, line, got, expected))

# Every RTL fault changes its line and keeps the brackets balanced
with open(os.path.join(ROOT, "flow", "rtl_files.txt")) as handle:
    rtl_files = [line.strip() for line in handle if line.strip()]
rtl_faults = 0
for path in rtl_files:
    with open(os.path.join(ROOT, path)) as handle:
        for line in handle.read().split("\n"):
            balance = [line.count(a) - line.count(b) for a, b in ("()", "[]", "{}")]
            for operator in operators.applicable(path, line):
                for mutated in operator.mutants(line):
                    rtl_faults += 1
                    expect(mutated != line and [mutated.count(a) - mutated.count(b) for a, b in ("()", "[]", "{}")]
                           == balance, "%s makes %r from %r" % (operator.name, mutated, line))
expect(rtl_faults > 1000, "only %d RTL faults made" % rtl_faults)

# Table reader
with tempfile.TemporaryDirectory() as scratch:
    table = os.path.join(scratch, "mutations.tsv")
    row = {"id": "M001", "file": "rtl/a.sv", "anchor": "  x <= a\\b;", "context": "before\nafter",
           "operator": "stuck_at_zero", "mutated": "  x <= '0;", "check": "true", "note": ""}
    mutation_table.append(table, [row])
    read_back = mutation_table.read(table)
    expect(read_back[0]["anchor"] == row["anchor"] and read_back[0]["context"] == row["context"],
           "table does not read back what was appended")
    bad_lines = [
        "M002\trtl/a.sv\tx\tb\\na\tstuck_at_zero\ty",
        "M001\trtl/a.sv\tx\tb\\na\tstuck_at_zero\ty\ttrue\t",
        "M003\trtl/a.sv\tx\tb\\qa\tstuck_at_zero\ty\ttrue\t",
        "M004\trtl/a.sv\tx\tno context\tstuck_at_zero\ty\ttrue\t",
    ]
    for bad in bad_lines:
        with open(table, "w") as handle:
            handle.write("\t".join(mutation_table.COLUMNS) + "\n")
            handle.write("M001\trtl/a.sv\tx\tb\\na\tstuck_at_zero\ty\ttrue\t\n" + bad + "\n")
        try:
            mutation_table.read(table)
            expect(False, "table reader accepted %r" % bad)
        except mutation_table.TableError:
            expect(True, "")

# Of two sites with the same edit, the one in the same surroundings
site_row = {"file": "rtl/m.sv", "anchor": "  assign x[10] = (ones == 3'd1) || (four == 4'b1100);",
            "context": "\n", "operator": "swap_equality",
            "mutated": "  assign x[10] = (ones == 3'd1) || (four != 4'b1100);"}
with tempfile.TemporaryDirectory() as scratch:
    os.makedirs(os.path.join(scratch, "rtl"))
    with open(os.path.join(scratch, "rtl", "m.sv"), "w") as handle:
        handle.write("  assign ends_negative = (four_ones == 3'd1) || (four == 4'b1100);\n")
    found = run.locate(scratch, site_row)
    expect(found[2] == "  assign ends_negative = (four_ones == 3'd1) || (four != 4'b1100);",
           "relocated fault moved to another site: %r" % found[2])

# Anchor search: exact, moved, rewritten and lost
original = ["module m;", "  always_ff @(posedge clk) begin", "    if (rst || hold) begin",
            "      count <= '0;", "    end", "  end", "endmodule"]
row = {"file": "rtl/m.sv", "anchor": "    if (rst || hold) begin", "operator": "swap_and_or",
       "context": "  always_ff @(posedge clk) begin\n      count <= '0;", "mutated": "    if (rst && hold) begin"}
variants = {
    "exact": (original, 2, "    if (rst && hold) begin"),
    "moved": (original[:1] + ["  logic a;", "  logic b;"] + original[1:], 4, "    if (rst && hold) begin"),
    "renamed": ([line.replace("hold", "write_hold") for line in original], 2, "    if (rst && write_hold) begin"),
    "rewritten": ([line.replace("if (rst || hold)", "if (hold || rst)") for line in original], 2,
                  "    if (hold && rst) begin"),
}
with tempfile.TemporaryDirectory() as scratch:
    os.makedirs(os.path.join(scratch, "rtl"))
    for name, (lines, index, mutated) in variants.items():
        with open(os.path.join(scratch, "rtl", "m.sv"), "w") as handle:
            handle.write("\n".join(lines))
        try:
            found = run.locate(scratch, row)
            expect(found[:3] == ("rtl/m.sv", index, mutated), "%s anchor found as %r" % (name, found))
        except run.Lost as error:
            expect(False, "%s anchor lost: %s" % (name, error))
    with open(os.path.join(scratch, "rtl", "m.sv"), "w") as handle:
        handle.write("\n".join(original[:2] + original[3:]))
    try:
        run.locate(scratch, row)
        expect(False, "a deleted anchor was found")
    except run.Lost:
        expect(True, "")

# Every constraint fault on the committed file is caught. Moves to a free ball
# of the same bank and kind pass the rules and only the pin plan sees them.
sys.path.insert(0, os.path.join(ROOT, "flow"))
import check_lpf

interface = os.path.join(ROOT, "doc", "interface.rst")
ports = check_lpf.port_table(interface)
sites = check_lpf.load_sites(check_lpf.DATABASE)
planned = check_lpf.planned_sites(os.path.join(ROOT, "flow", "pinplan.py"), interface)
with open(os.path.join(ROOT, "constraints", "l1t.lpf")) as handle:
    lines = handle.read().split("\n")
tried = 0
rule_survivors = 0
with tempfile.TemporaryDirectory() as scratch:
    path = os.path.join(scratch, "l1t.lpf")
    for index, line in enumerate(lines):
        for operator in operators.applicable("constraints/l1t.lpf", line):
            for mutated in operator.mutants(line):
                with open(path, "w") as handle:
                    handle.write("\n".join(lines[:index] + ([] if mutated == "" else [mutated]) + lines[index + 1:]))
                rules = check_lpf.Checker()
                plan = check_lpf.Checker()
                with contextlib.redirect_stdout(io.StringIO()):
                    check_lpf.check_constraints(path, ports, sites, rules)
                    check_lpf.check_pinplan(planned, path, plan)
                tried += 1
                if rules.failed == 0:
                    rule_survivors += 1
                    expect(operator.name == "change_site", "check_lpf rules pass %s: %s" % (operator.name, mutated))
                expect(rules.failed + plan.failed > 0, "check_lpf passes %s: %s" % (operator.name, mutated))
expect(tried > 200, "only %d constraint faults tried" % tried)
print("constraint faults: %d tried, %d pass the rules alone" % (tried, rule_survivors))

print("%d passed, %d failed" % (passed, failed))
sys.exit(0 if failed == 0 and passed > 0 else 1)
