Release 1.5
===========

Version 1.5 is built from the files of commit 102ce2e: the RTL of commit
e19e5a8, whose thinnest shell paths were cut at their cause and which holds
``PPS_PERIOD`` to multiples of eight and counts datagrams across the wrap of
the sent count, under the shell lock taken from the unlocked forward seed-7
reference of that shell, committed seed 2, routed with router2's
timing-driven rip-up. The commits after it up to the tag ``v1.5`` change only
documents (the README, ``doc/floorplan.rst`` and ``runs/``).

``make full`` ran on a clean clone of commit 102ce2e in an empty build folder
with an empty HOME, from 14:50 to 15:22 (1,916 s) on a 15-core machine, with
a lock reproduction and a netlist smoke run going on beside it: synthesis of
the shell and the three cores, the three variants under the committed lock on
seeds 2, 1, 3 and 4, twelve runs side by side, the reports, the placement
pictures, the bitstreams, the lock check and the closure check. It exited
with status 0. Every report it wrote is the same as that of the runs
recorded in ``runs/pnr-shell-margins.rst``, byte for byte once the build
folder's path is set aside, so those figures stand for the release. No pack
needed a second attempt.

=========== ======= ========= ========== ======= ======= =======
Run         proc    left link right link eth     ctrl    verdict
=========== ======= ========= ========== ======= ======= =======
barrel s2   128.52  156.27    163.45     146.18  73.16   PASS
barrel s1   127.40  150.83    155.06     161.06  62.11   PASS
barrel s3   127.18  170.15    160.08     158.20  66.67   PASS
barrel s4   130.77  169.72    153.00     168.49  75.02   PASS
forward s2  127.67  170.39    162.18     160.49  66.08   PASS
forward s1  127.08  178.22    154.89     162.02  66.15   PASS
forward s3  126.55  161.11    159.31     163.32  70.57   PASS
forward s4  129.75  169.55    159.54     168.10  70.01   PASS
barrel35 s2 132.36  154.97    155.67     164.58  66.95   PASS
barrel35 s1 134.90  162.58    157.38     176.40  67.81   PASS
barrel35 s3 121.01  175.10    155.06     163.85  69.40   PASS
barrel35 s4 125.87  174.40    156.15     176.46  62.39   PASS
target      120     150       150        125     50
=========== ======= ========= ========== ======= ======= =======

Hold is met and every crossing is within its limit in all twelve runs (slot
reads 4.54 to 7.01 ns against 8.33 ns). ``check_lock: 12 of 12 images match
constraints/shell_placement.json``, all twelve bitstreams packed, and
``make closure`` wrote::

  barrel: closed on the committed seed 2 and seeds 1 3 4, 4 of 4 runs met  PASS
  barrel35: closed on the committed seed 2 and seeds 1 3 4, 4 of 4 runs met  PASS
  forward: closed on the committed seed 2 and seeds 1 3 4, 4 of 4 runs met  PASS

``make lock-shell`` on a clean clone of commit 102ce2e ran the seed-7
reference again and wrote a lock identical, byte for byte, to
``constraints/shell_placement.json``.

``make test`` ran through ``.ci/run`` on another clean clone of commit
102ce2e with an empty HOME (1,074 s), and passed: the link (139), control
(334), readout (1,100) and bus synchronizer (84) unit checks, the core-level
testbench 137,335 checks, the 15 top-level CI runs, all clean, the
four-state run and its negative, six of seven planted faults caught (M004
equivalent), the clock-crossing check (3,536 and 3,538 synchronized
endpoints, none unsynchronized), and the report, lock, path and closure
self-tests.

The rate runs on commit e19e5a8, whose RTL is that of the release, gave the
tables of ``runs/rates.rst`` to the last digit. ``make coverage`` was not run
on this release; its last figure is 96.40 % on commit 8edfcf5
(``runs/coverage.rst``).

The netlist smoke test passed on the barrel netlist of commit 102ce2e
(2,159,694 checks). The forward netlist's run did not finish in time and has
no result on this release (``runs/netlist-smoke.rst``).
