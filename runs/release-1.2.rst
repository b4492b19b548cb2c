Release 1.2
===========

Version 1.2 is built from the files of commit 53b2ce3: the RTL of commit
641f90d, the shell lock of commit 5d02b7a and the committed seed 2, as in
release 1.1, with router2's timing-driven rip-up in the flow and the 35-tile
barrel in ``make full``. The commits after it up to the tag ``v1.2`` change
only documents (the README, ``doc/`` and ``runs/``). It is the first release that
closes the 35-tile barrel on the unchanged shell, and forward now meets
every clock on all four seeds.

``make full`` ran on a clean clone of commit 53b2ce3 in an empty build folder
with an empty HOME, from 23:45 to 00:52 (3,999 s) on a 15-core machine:
synthesis of the shell and the three cores, the three variants under the
committed lock on seeds 2, 1, 3 and 4, twelve runs side by side, the
reports, the placement pictures, the bitstreams, the lock check and the
closure check. It exited with status 0. Every report it wrote is the same,
byte for byte, as that of the runs recorded in ``runs/pnr-tmg-ripup.rst``,
so those figures stand for the release. No pack needed a second attempt.
Router2 took 200 to 273 s on eleven runs and 2,527 s on the 35-tile
barrel's seed 1, which ran to the rip-up's 1,500 iterations.

=========== ======= ========= ========== ======= ======= ==========================
Run         proc    left link right link eth     ctrl    verdict
=========== ======= ========= ========== ======= ======= ==========================
barrel s2   126.82  175.72    168.21     158.25  66.02   PASS
barrel s1   131.29  162.44    160.41     160.08  71.24   PASS
barrel s3   130.68  165.32    171.12     173.28  72.86   PASS
barrel s4   122.61  182.28    154.54     150.72  67.00   PASS
forward s2  133.40  162.34    161.63     160.26  62.56   PASS
forward s1  131.30  181.09    160.36     169.87  70.90   PASS
forward s3  130.98  180.31    153.78     160.69  70.61   PASS
forward s4  128.92  175.62    168.92     165.40  68.98   PASS
barrel35 s2 132.73  166.83    158.88     151.35  71.83   PASS
barrel35 s1 118.16  182.75    173.91     156.32  69.76   FAIL proc clock core_clk
barrel35 s3 128.30  176.03    157.80     159.95  68.01   PASS
barrel35 s4 128.34  176.55    171.59     159.82  67.99   PASS
target      120     150       150        125     50
=========== ======= ========= ========== ======= ======= ==========================

Hold is met and every crossing is within its limit in all twelve runs (slot
reads 4.53 to 5.65 ns against 8.33 ns). ``check_lock: 12 of 12 images match
constraints/shell_placement.json``, all twelve bitstreams packed, and
``make closure`` wrote::

  barrel: closed on the committed seed 2 and seeds 1 3 4, 4 of 4 runs met  PASS
  barrel35: closed on the committed seed 2 and seeds 3 4, 3 of 4 runs met  PASS
  forward: closed on the committed seed 2 and seeds 1 3 4, 4 of 4 runs met  PASS

The 35-tile barrel's seed 1 misses proc on a gather lane's term bit placed
71 tiles from its sum chain; it is in the README's known issues.

``make test`` ran through ``.ci/run`` on another clean clone of commit
53b2ce3 with an empty HOME, from 00:17 to 00:30 (801 s), while the last run
of ``make full`` was routing, and passed: the core-level testbench 137,335
checks, the 15 top-level CI runs (14 clean, ``barrel skew`` with its one
listed miss), the four-state run and its negative, six of seven planted
faults caught (M004 equivalent), and the report, lock, path and closure
self-tests.

The RTL is that of release 1.1, so its line coverage (96.41 %,
``runs/coverage.rst``), rate runs (``runs/rates.rst``) and netlist smoke test
(``runs/netlist-smoke.rst``), all made on the RTL of commit 641f90d, stand
for this release and were not run again. The cores alone were run out of
context on commit 53b2ce3 (``runs/ooc-core.rst`` run 11).
