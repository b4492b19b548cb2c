#!/usr/bin/env python3
"""Self-test of the shell lock tools on the small image in tests/cases/lock."""

import copy
import json
import os
import subprocess
import sys
import tempfile

FLOW = os.path.dirname(os.path.abspath(__file__))
IMAGE = os.path.join(FLOW, "..", "tests", "cases", "lock", "image.json")

SHELL = [
    "$PACKER_VCC",
    "$gbuf$core_clk",
    "carry@u_shell.control.count_CCU2C_S0$CCU2_COMB1.FCO$CCU2_COMB0",
    "carry@u_shell.control.count_CCU2C_S0$CCU2_COMB1.FCO$CCU2_COMB1",
    "pps_in$tr_io",
    "pps_in$tr_io$IOL",
    "u_shell.control.count_CCU2C_S0$CCU2_COMB0",
    "u_shell.control.count_CCU2C_S0$CCU2_COMB1",
    "u_shell.control.enable_q",
    "u_shell.link.data_q",
    "u_shell.link.data_q_DI_LUT4_Z",
]


def run(tool, *args):
    result = subprocess.run([sys.executable, os.path.join(FLOW, tool)] + list(args),
                            capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def write(path, design):
    with open(path, "w") as handle:
        json.dump(design, handle)
    return path


def cells_of(design):
    return design["modules"]["top"]["cells"]


def renumber(design, old, new):
    cells = cells_of(design)
    for suffix in ("$CCU2_COMB0", "$CCU2_COMB1"):
        cells["$nextpnr_CCU2C_%d%s" % (new, suffix)] = cells.pop("$nextpnr_CCU2C_%d%s" % (old, suffix))


def main():
    with tempfile.TemporaryDirectory(prefix="check_lock_") as work:
        return check(work)


def check(work):
    with open(IMAGE) as handle:
        base = json.load(handle)
    lock = os.path.join(work, "lock.json")
    failures = []

    def expect(label, result, code, text):
        rc, output = result
        if rc != code or text not in output:
            failures.append("%s: exit %d, wanted %d with '%s'\n%s" % (label, rc, code, text, output))
        else:
            print("check_lock_selftest: ok   %s" % label)

    # Lock written from the fixture
    rc, output = run("lock_shell.py", IMAGE, lock)
    if rc != 0:
        print(output)
        print("check_lock_selftest: FAIL lock_shell.py exited %d" % rc)
        return 1
    with open(lock) as handle:
        locked = sorted(json.load(handle)["cells"])
    if locked != SHELL:
        print("check_lock_selftest: FAIL locked cells %s, wanted %s" % (locked, SHELL))
        return 1
    print("check_lock_selftest: ok   lock holds the %d shell cells" % len(SHELL))

    # Images that must pass
    expect("image matches its own lock", run("check_lock.py", "--lock", lock, IMAGE), 0, "PASS")
    design = copy.deepcopy(base)
    renumber(design, 7, 12)
    renumber(design, 3, 7)
    expect("carry cells renumbered by nextpnr",
           run("check_lock.py", "--lock", lock, write(os.path.join(work, "renumbered.json"), design)), 0, "PASS")
    design = copy.deepcopy(base)
    cells_of(design)["u_core.sum_q"]["attributes"]["NEXTPNR_BEL"] = "X95/Y44/SLICEC.FF1"
    expect("core cell moved", run("check_lock.py", "--lock", lock, write(os.path.join(work, "core.json"), design)),
           0, "PASS")

    # Images that must fail
    moved = copy.deepcopy(base)
    cells_of(moved)["u_shell.link.data_q"]["attributes"]["NEXTPNR_BEL"] = "X40/Y22/SLICEB.FF1"
    moved_path = write(os.path.join(work, "moved.json"), moved)
    expect("shell cell moved", run("check_lock.py", "--lock", lock, moved_path), 1,
           "u_shell.link.data_q TRELLIS_FF at X40/Y22/SLICEB.FF1, locked as TRELLIS_FF at X10/Y10/SLICEA.FF0")

    cases = []
    design = copy.deepcopy(base)
    cells_of(design)["u_shell.link.data_q"]["attributes"]["NEXTPNR_BEL"] = "X10/Y10/SLICEA.FF1"
    cases.append(("shell flip-flop moved within its slice", design, "locked as TRELLIS_FF at X10/Y10/SLICEA.FF0"))
    design = copy.deepcopy(base)
    cells_of(design)["$nextpnr_CCU2C_7$CCU2_COMB1"]["attributes"]["NEXTPNR_BEL"] = "X11/Y11/SLICEB.K1"
    cases.append(("shell carry cell moved", design, "FCO$CCU2_COMB1 TRELLIS_COMB at X11/Y11/SLICEB.K1"))
    design = copy.deepcopy(base)
    cells_of(design)["$gbuf$core_clk"]["attributes"]["NEXTPNR_BEL"] = "X126/Y47/DCC_R0"
    cases.append(("global buffer moved", design, "$gbuf$core_clk DCCA at X126/Y47/DCC_R0"))
    design = copy.deepcopy(base)
    del cells_of(design)["u_shell.link.data_q_DI_LUT4_Z"]
    cases.append(("shell cell missing", design, "u_shell.link.data_q_DI_LUT4_Z missing"))
    design = copy.deepcopy(base)
    cells_of(design)["u_shell.link.data_q_1"] = copy.deepcopy(cells_of(design)["u_shell.link.data_q"])
    cells_of(design)["u_shell.link.data_q_1"]["attributes"]["NEXTPNR_BEL"] = "X10/Y10/SLICEB.FF0"
    cases.append(("shell cell not in the lock", design, "u_shell.link.data_q_1 at X10/Y10/SLICEB.FF0, not in the lock"))
    design = copy.deepcopy(base)
    cells_of(design)["$auto$clock_buffer"] = {"type": "DCCA", "attributes": {"NEXTPNR_BEL": "X0/Y48/DCC_L1"},
                                              "connections": {}}
    cases.append(("new tool cell outside the core", design, "$auto$clock_buffer at X0/Y48/DCC_L1, not in the lock"))
    design = copy.deepcopy(base)
    cells_of(design)["u_shell.link.data_q"]["type"] = "TRELLIS_COMB"
    cases.append(("shell cell of another type", design, "locked as TRELLIS_FF"))
    design = copy.deepcopy(base)
    del cells_of(design)["u_core.sum_q"]["attributes"]["NEXTPNR_BEL"]
    cases.append(("core cell unplaced", design, "u_core.sum_q unplaced"))
    design = copy.deepcopy(base)
    del cells_of(design)["pps_in$tr_io$IOL"]["attributes"]["NEXTPNR_BEL"]
    cases.append(("shell cell unplaced", design, "shell cell pps_in$tr_io$IOL has no placement"))
    design = copy.deepcopy(base)
    cells_of(design)["$nextpnr_CCU2C_7$CCU2_COMB0"]["connections"] = {}
    cells_of(design)["$nextpnr_CCU2C_7$CCU2_COMB1"]["connections"] = {}
    cases.append(("carry cell on no chain", design, "touches no chain cell"))
    design = copy.deepcopy(base)
    design["modules"]["top"]["attributes"] = {}
    cases.append(("no top module", design, "expected one top module"))
    design = copy.deepcopy(base)
    cells_of(design)["$PACKER_VCC"]["attributes"]["NEXTPNR_BEL"] = "X91/Y42/SLICEA.K0"
    cells_of(design)["u_shell.control.enable_q"]["connections"]["DI"] = [21]
    cells_of(design)["u_core.zero_q"]["connections"]["DI"] = [18]
    cells_of(design)["u_core.zero_q"]["attributes"]["NEXTPNR_BEL"] = "X91/Y42/SLICEA.FF0"
    cases.append(("constant driver carrying a core flip-flop", design, "$PACKER_VCC missing"))
    for label, design, text in cases:
        path = write(os.path.join(work, "case.json"), design)
        expect(label, run("check_lock.py", "--lock", lock, path), 1, text)

    # Files that cannot be read
    truncated = os.path.join(work, "truncated.json")
    with open(IMAGE) as source, open(truncated, "w") as handle:
        handle.write(source.read()[:500])
    expect("truncated image", run("check_lock.py", "--lock", lock, truncated), 1, "FAIL " + truncated)
    missing = os.path.join(work, "absent.json")
    expect("missing image", run("check_lock.py", "--lock", lock, missing), 1, "FAIL " + missing)
    expect("missing lock", run("check_lock.py", "--lock", missing, IMAGE), 1, "check_lock: error")
    expect("truncated lock", run("check_lock.py", "--lock", truncated, IMAGE), 1, "check_lock: error")
    with open(lock) as handle:
        twice = json.load(handle)
    twice["cells"]["u_shell.link.data_q"]["bel"] = twice["cells"]["u_shell.link.data_q_DI_LUT4_Z"]["bel"]
    expect("lock with two cells on one site",
           run("check_lock.py", "--lock", write(os.path.join(work, "twice.json"), twice), IMAGE), 1, "are locked on")
    expect("no image given", run("check_lock.py", "--lock", lock), 2, "")

    # One bad image among several fails the run, and each is reported
    rc, output = run("check_lock.py", "--lock", lock, IMAGE, moved_path, IMAGE)
    expect("bad image among good ones", (rc, output), 1, "2 of 3 images match")
    expect("good image reported with a bad one", (rc, output), 1, "PASS " + IMAGE)

    # A locked LUT must not carry a core flip-flop, or the placer drops it
    design = copy.deepcopy(base)
    cells_of(design)["u_core.zero_q"]["connections"]["DI"] = [3]
    cells_of(design)["u_core.zero_q"]["attributes"]["NEXTPNR_BEL"] = "X10/Y10/SLICEA.FF0"
    del cells_of(design)["u_shell.link.data_q"]
    expect("shell LUT carrying a core flip-flop",
           run("lock_shell.py", write(os.path.join(work, "crossed.json"), design), os.path.join(work, "bad_lock.json")),
           1, "carries core flip-flop u_core.zero_q")

    # The lock is taken only from a complete placement
    design = copy.deepcopy(base)
    del cells_of(design)["u_core.sum_q"]["attributes"]["NEXTPNR_BEL"]
    expect("lock from an image with an unplaced cell",
           run("lock_shell.py", write(os.path.join(work, "unplaced.json"), design), os.path.join(work, "bad_lock.json")),
           1, "1 cells have no placement")

    if failures:
        for line in failures:
            print("check_lock_selftest: FAIL " + line)
        return 1
    print("check_lock_selftest: all cases passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
