Release 1.8
===========

Version 1.8 is built from the files of commit 121eaea. Its build inputs
(RTL, constraints, Makefile and the synthesis and layout scripts) are those
of commit 88bb15e: the RTL of commit 3d2a2e6, which keeps the PPS count of
events in a PPS outage (``runs/pnr-pps-epoch.rst``), under the shell lock
taken from the unlocked forward seed-7 reference of that RTL, committed seed
2, routed with router2's timing-driven rip-up. The commits after 88bb15e add
the top-level ``ppsoutage`` test, raise the planted-bug run's budget and
change documents. Release 1.7 stamps the events of the last ``READ_OFFSET``
crossings of each free-running second of a PPS outage with the PPS count less
one.

``make full`` ran on a clean clone of commit 88bb15e in an empty build folder,
from 21:55 to 22:40 (2,672 s) on a 15-core machine, with top-level
testbench builds and runs going on beside it: synthesis of the shell and the
three cores, the three variants under the committed lock on seeds 2, 1, 3
and 4, twelve runs side by side, the reports, the placement pictures, the
bitstreams, the lock check and the closure check. It exited with status 0.

=========== ======= ========= ========== ======= ======= ======== ================
Run         proc    left link right link eth     ctrl    router2  verdict
=========== ======= ========= ========== ======= ======= ======== ================
barrel s2   124.27  155.69    155.06     156.15  66.49   53 it.   PASS
barrel s1   129.52  161.32    160.75     156.89  60.73   48 it.   PASS
barrel s3   122.99  159.95    163.80     146.37  54.66   71 it.   PASS
barrel s4   120.34  165.62    148.68     168.55  60.54   48 it.   FAIL right link
forward s2  131.23  153.68    166.83     160.88  66.89   74 it.   PASS
forward s1  128.78  160.41    161.84     152.46  70.95   53 it.   PASS
forward s3  129.42  158.43    157.53     153.49  67.63   62 it.   PASS
forward s4  122.35  169.41    163.37     148.43  63.59   187 it.  PASS
barrel35 s2 135.89  165.59    166.92     147.67  59.82   46 it.   PASS
barrel35 s1 132.50  163.08    154.11     155.84  64.17   61 it.   PASS
barrel35 s3 130.36  151.10    156.18     149.05  66.46   64 it.   PASS
barrel35 s4 131.37  163.77    174.09     162.76  60.86   59 it.   PASS
target      120     150       150        125     50
=========== ======= ========= ========== ======= ======= ======== ================

Barrel seed 4 missed the right link by 0.06 ns (6.73 ns against 6.67 ns) on
receiver 0 of the right side: its symbol copy at (102, 57) reaches its
decoder's lookup at (77, 60) over a 3.93 ns route, then four LUT levels. Both
ends are locked shell cells, so they sit 25 columns apart in every run, and
the route was slower in this run alone. nextpnr exited with status 1 on it.
Forward seed 4 met every clock after 187 iterations of router2's rip-up.
Every other run met every clock, hold is met in all twelve, and every
crossing is within its limit (slot reads 3.95 to 6.37 ns against 8.33 ns,
control to left link 3.85 to 4.37 ns against 6.67 ns). ``check_lock`` finds
the 65,006 shell cells on their sites in all twelve images, all twelve
bitstreams packed, and ``make closure`` wrote::

  barrel: closed on the committed seed 2 and seeds 1 3, 3 of 4 runs met  PASS
  barrel35: closed on the committed seed 2 and seeds 1 3 4, 4 of 4 runs met  PASS
  forward: closed on the committed seed 2 and seeds 1 3 4, 4 of 4 runs met  PASS

On the committed seed the worst path with both ends in the shell has 0.47
(barrel), 0.71 (forward) and 1.12 ns (35-tile barrel) of proc slack, 0.24,
0.16 and 0.63 ns on the left link, 0.22, 0.67 and 0.68 ns on the right link,
and 1.60, 1.78 and 1.23 ns on eth (``flow/paths.py``, 400 endpoints per
clock). The lowest eth figure, 146.37 MHz in barrel seed 3, is the MAC's byte
count into its byte select.

Resources: 49,805 (barrel), 50,898 (forward) and 50,525 (35-tile barrel)
TRELLIS_COMB, 51,633, 53,561 and 52,107 flip-flops, 70, 70 and 72 block RAMs.

``make lock-shell`` on another clean clone of commit 88bb15e ran the seed-7
reference again (1,998 s with its synthesis) and wrote a lock identical, byte
for byte, to ``constraints/shell_placement.json``.

``make test`` ran through ``.ci/run`` on a clean clone of commit 28c6b17 with
an empty HOME (1,758 s, beside one more top-level testbench run) and failed in
the planted-bug run alone: the link testbench with M001 planted (24 failing
checks) was still running when the run's 420 s budget ran out, so M001 counted
as a time-out. Everything else passed: the link (223), control (334), readout
(1,582) and bus synchronizer (84) unit checks, the core-level testbench
137,335 checks, the 21 top-level CI runs, all clean (``ppsoutage`` 4,617,390
checks, barrel ``basic`` 4,336,537), the four-state run (6,929 checks) and its
negative, the clock-crossing check (3,541, 3,541 and 3,543 synchronized
endpoints, none unsynchronized, no reset taken as data), and the report, lock,
path, closure and crossing self-tests. Commit 121eaea raises the budget to
900 s. On a clean clone of commit 121eaea, on a quiet machine, ``make test``
passed in 1,583 s with the same counts, M001 caught in 326 s and six of seven
planted faults caught (M004 equivalent).

The final form of ``ppsoutage`` run on the RTL of commit 2dd6c89 (release
1.7) failed 28 checks, every event of crossings 92, 94 and 95 read after a
free-running wrap (PPS counter 0 for 1 and 7 for 8), and passed every other
check group.

``make coverage`` on a clean clone of commit 49732a6 (the same RTL) gave
96.64 % of the RTL lines (2,442 of 2,527), all 20 runs passing
(``runs/coverage.rst``). Not run on this release: ``make rates`` and the
netlist smoke test, whose last figures are those of commit 487ccb0.
