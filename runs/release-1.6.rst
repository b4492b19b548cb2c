Release 1.6
===========

Version 1.6 is built from the files of commit 487ccb0: the RTL of commit
325cc9b, with a registered scan handshake and one-hot state in the link
receivers, K28.5 and link-number flags from the decoder and a copy of
``xing_valid`` per link for the core input loads, under the shell lock taken
from the unlocked forward seed-7 reference of that shell, committed seed 2,
routed with router2's timing-driven rip-up. The commits after it up to the
tag ``v1.6`` change only documents (the README, ``doc/floorplan.rst`` and
``runs/``).

``make full`` ran on a clean clone of commit 487ccb0 in an empty build folder
with an empty HOME, from 19:04 to 19:45 (2,441 s) on a 15-core machine, with
the CI command, a lock reproduction and two netlist smoke builds going on
beside it: synthesis of the shell and the three cores, the three variants
under the committed lock on seeds 2, 1, 3 and 4, twelve runs side by side,
the reports, the placement pictures, the bitstreams, the lock check and the
closure check. It exited with status 0, and its figures are the ones of
``runs/pnr-receiver-state.rst``. No other ``make full`` ran on this commit,
so there is no second set of reports to compare with. No pack needed a
second attempt.

=========== ======= ========= ========== ======= ======= =======
Run         proc    left link right link eth     ctrl    verdict
=========== ======= ========= ========== ======= ======= =======
barrel s2   132.19  165.02    186.95     129.38  67.66   PASS
barrel s1   126.68  177.09    174.95     143.06  69.96   PASS
barrel s3   123.05  176.93    181.72     171.73  69.19   PASS
barrel s4   140.29  174.06    172.03     175.35  66.45   PASS
forward s2  125.17  178.25    180.15     175.16  65.88   PASS
forward s1  128.32  174.86    170.27     177.24  69.27   PASS
forward s3  123.50  169.98    174.98     160.00  71.36   PASS
forward s4  128.49  168.89    178.00     161.60  59.03   PASS
barrel35 s2 123.87  183.32    169.38     165.54  57.70   PASS
barrel35 s1 131.25  179.60    170.91     170.10  64.94   PASS
barrel35 s3 124.73  167.70    157.13     162.68  70.78   PASS
barrel35 s4 130.38  161.08    169.15     173.70  63.80   PASS
target      120     150       150        125     50
=========== ======= ========= ========== ======= ======= =======

Hold is met and every crossing is within its limit in all twelve runs (slot
reads 4.14 to 6.12 ns against 8.33 ns, control to left link 5.74 to 6.11 ns
against 6.67 ns). ``check_lock`` finds the 64,578 shell cells on their sites
in all twelve images, all twelve bitstreams packed, and ``make closure``
wrote::

  barrel: closed on the committed seed 2 and seeds 1 3 4, 4 of 4 runs met  PASS
  barrel35: closed on the committed seed 2 and seeds 1 3 4, 4 of 4 runs met  PASS
  forward: closed on the committed seed 2 and seeds 1 3 4, 4 of 4 runs met  PASS

``make lock-shell`` on another clean clone of commit 487ccb0 ran the seed-7
reference again and wrote a lock identical, byte for byte, to
``constraints/shell_placement.json``.

``make test`` ran through ``.ci/run`` on a third clean clone of commit
487ccb0 with an empty HOME (1,047 s), and passed: the link (174), control
(334), readout (1,100) and bus synchronizer (84) unit checks, the core-level
testbench 137,335 checks, the 15 top-level CI runs, all clean (barrel
``basic`` 4,336,537 checks, of which 2,176,843 are the new per-cycle check of
the load copies), the four-state run (6,929 checks) and its negative, six of
seven planted faults caught (M004 equivalent), the clock-crossing check
(3,536 and 3,538 synchronized endpoints, none unsynchronized), and the
report, lock, path and closure self-tests.

``make coverage`` on a clean clone of commit 487ccb0 gave 96.43 % of the RTL
lines (2,380 of 2,468), all 14 runs passing (``runs/coverage.rst``). The
netlist smoke test passed on the barrel (4,336,537 checks) and forward
(4,024,795 checks) netlists of the release RTL (``runs/netlist-smoke.rst``).

``make rates`` on a clean clone of commit 487ccb0 gave the tables of
``runs/rates.rst`` to the last digit (5,949 s).
