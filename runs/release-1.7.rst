Release 1.7
===========

Version 1.7 is built from the files of commit 74daafb: the RTL of commit
cbeae8b, which mends seven faults seen at the pins of release 1.6
(``runs/pnr-fault-mends.rst``), under the shell lock taken from the unlocked
forward seed-9 reference of that RTL, committed seed 2, routed with router2's
timing-driven rip-up. Commit a3e18fd before it changes one check of the
top-level ``linkup`` test. The commits after it up to the tag ``v1.7`` change
only documents (the README, ``doc/``, ``runs/``).

``make full`` ran on a clean clone of commit 74daafb in an empty build folder,
from 06:16 to 06:43 (1,615 s) on a 15-core machine, with the CI command going
on beside it at a lower priority: synthesis of the shell and the three cores,
the three variants under the committed lock on seeds 2, 1, 3 and 4, twelve
runs side by side, the reports, the placement pictures, the bitstreams, the
lock check and the closure check. It exited with status 0. No pack needed a
second attempt.

=========== ======= ========= ========== ======= ======= ======== ================
Run         proc    left link right link eth     ctrl    router2  verdict
=========== ======= ========= ========== ======= ======= ======== ================
barrel s2   127.57  155.79    158.55     141.06  67.34   51 it.   PASS
barrel s1   133.35  159.26    150.49     178.41  70.62   53 it.   PASS
barrel s3   123.78  157.75    152.65     175.32  72.44   45 it.   PASS
barrel s4   120.26  154.87    157.63     171.00  67.66   53 it.   PASS
forward s2  135.08  157.11    152.49     167.50  69.30   81 it.   PASS
forward s1  122.20  156.32    163.24     144.34  71.08   96 it.   PASS
forward s3  124.81  150.40    155.23     167.00  66.51   76 it.   PASS
forward s4  128.24  148.72    158.60     147.84  68.74   41 it.   FAIL left link
barrel35 s2 129.85  157.78    167.39     186.36  66.76   61 it.   PASS
barrel35 s1 122.71  161.84    157.41     167.67  67.14   61 it.   PASS
barrel35 s3 128.92  153.12    151.77     161.71  73.01   81 it.   PASS
barrel35 s4 127.50  161.60    165.56     160.05  67.02   52 it.   PASS
target      120     150       150        125     50
=========== ======= ========= ========== ======= ======= ======== ================

Forward seed 4 missed the left link by 0.05 ns (6.72 ns against 6.67 ns) on
one receiver's comma search: the history register of link 8 at (6, 35)
reaches its comma logic at (7, 55) over a 4.04 ns route, four LUT levels
before ``comma_hits_late``. Router2 had ended the run with no failing arc in
its own view after 41 iterations. Every other run met every clock, hold is
met in all twelve, and every crossing is within its limit (slot reads 5.23
to 6.78 ns against 8.33 ns, control to left link 4.34 to 5.12 ns against
6.67 ns). ``check_lock`` finds the 64,954 shell cells on their sites in all
twelve images, all twelve bitstreams packed, and ``make closure`` wrote::

  barrel: closed on the committed seed 2 and seeds 1 3 4, 4 of 4 runs met  PASS
  barrel35: closed on the committed seed 2 and seeds 1 3 4, 4 of 4 runs met  PASS
  forward: closed on the committed seed 2 and seeds 1 3, 3 of 4 runs met  PASS

On the committed seed the worst path with both ends in the shell has 0.49
(barrel), 0.93 (forward) and 0.63 ns (35-tile barrel) of proc slack, 0.25,
0.30 and 0.33 ns on the left link, 0.36, 0.11 and 0.69 ns on the right link,
and 0.91, 2.03 and 2.63 ns on eth (``flow/paths.py``, 400 endpoints per
clock). The barrel's eth figure is again the synchronized addresses into the
MAC's address sum.

The decision start bit leaves at R + 96 in every variant: the top-level
check group "decision start bit at R+96" passed in every Verilator run of
the CI set below.

``make test`` ran through ``.ci/run`` on another clean clone of commit
74daafb with an empty HOME (1,574 s, at a lower priority beside ``make
full``), and passed: the link (223), control (334), readout (1,582) and bus
synchronizer (84) unit checks, the core-level testbench 137,335 checks, the
20 top-level CI runs, all clean, the four-state run (6,929 checks) and its
negative, six of seven planted faults caught (M004 equivalent), the
clock-crossing check (3,541, 3,541 and 3,543 synchronized endpoints, none
unsynchronized, no reset taken as data), and the report, lock, path,
closure and crossing self-tests.

``make lock-shell`` on another clean clone of commit 74daafb ran the seed-9
reference again (1,166 s with its synthesis) and wrote a lock identical, byte
for byte, to ``constraints/shell_placement.json``. ``make test`` passed again
on a clean clone of commit 11be423, which adds only these records, in 1,047 s
with the same counts.

``make coverage`` on a clean clone of commit 11be423 (the same RTL) gave
96.63 % of the RTL lines (2,438 of 2,523), all 19 runs passing
(``runs/coverage.rst``). Not run on this release: ``make rates`` and the
netlist smoke test, whose last figures are those of commit 487ccb0.
