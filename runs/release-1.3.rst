Release 1.3
===========

Version 1.3 is built from the files of commit 33da93a: the RTL of commit
641f90d with plain term registers in the gather lanes, the shell lock of
commit 5d02b7a and the committed seed 2, routed with router2's
timing-driven rip-up. The commits after it up to the tag ``v1.3`` change
only documents (the README and ``runs/``). It is the first release in which
every variant meets every clock on all four seeds of ``make full``.

``make full`` ran on a clean clone of commit 33da93a in an empty build folder
with an empty HOME, from 02:18 to 02:53 (2,111 s) on a 15-core machine, with
``make test`` and later two netlist smoke runs and the coverage run going on
beside it: synthesis of the shell and the three cores, the three variants
under the committed lock on seeds 2, 1, 3 and 4, twelve runs side by side,
the reports, the placement pictures, the bitstreams, the lock check and the
closure check. It exited with status 0. Every report it wrote is the same,
byte for byte, as that of the runs recorded in ``runs/pnr-lane-terms.rst``
(second attempt), so those figures stand for the release. No pack needed a
second attempt.

=========== ======= ========= ========== ======= ======= =======
Run         proc    left link right link eth     ctrl    verdict
=========== ======= ========= ========== ======= ======= =======
barrel s2   121.71  166.86    159.46     160.15  73.74   PASS
barrel s1   125.71  175.35    157.16     163.00  71.77   PASS
barrel s3   132.22  166.89    163.80     154.27  59.46   PASS
barrel s4   128.72  179.12    163.35     163.00  64.21   PASS
forward s2  135.01  175.56    154.23     169.38  62.27   PASS
forward s1  124.30  163.56    165.86     149.32  65.70   PASS
forward s3  121.08  172.92    161.34     168.18  66.35   PASS
forward s4  126.68  178.22    163.99     164.66  66.33   PASS
barrel35 s2 127.78  179.69    174.46     164.80  70.01   PASS
barrel35 s1 130.91  179.95    160.64     163.11  73.04   PASS
barrel35 s3 131.56  171.44    165.78     132.33  68.72   PASS
barrel35 s4 132.07  167.67    167.70     163.11  68.34   PASS
target      120     150       150        125     50
=========== ======= ========= ========== ======= ======= =======

Hold is met and every crossing is within its limit in all twelve runs (slot
reads 4.39 to 6.14 ns against 8.33 ns). ``check_lock: 12 of 12 images match
constraints/shell_placement.json``, all twelve bitstreams packed, and
``make closure`` wrote::

  barrel: closed on the committed seed 2 and seeds 1 3 4, 4 of 4 runs met  PASS
  barrel35: closed on the committed seed 2 and seeds 1 3 4, 4 of 4 runs met  PASS
  forward: closed on the committed seed 2 and seeds 1 3 4, 4 of 4 runs met  PASS

``make test`` ran through ``.ci/run`` on another clean clone of commit
33da93a with an empty HOME, from 02:19 to 02:35 (949 s), and passed: the
core-level testbench 137,335 checks, the 15 top-level CI runs (14 clean,
``barrel skew`` with its one listed miss), the four-state run and its
negative, six of seven planted faults caught (M004 equivalent), and the
report, lock, path and closure self-tests.

The rate runs were not run again: their figures (``runs/rates.rst``) come
from the RTL of commit 641f90d, which differs from this release only in how
the lane terms are registered. The core-level testbench passes the same
137,335 checks on both, its latency and output-hold checks among them.

``make coverage`` on the working tree of commit 33da93a gave 96.40 % (2,357
of 2,445 lines) against 90 % (``runs/coverage.rst``).
The netlist smoke test passed on both netlists of commit 33da93a (barrel
2,159,626 and forward 2,002,880 checks, ``runs/netlist-smoke.rst``).
