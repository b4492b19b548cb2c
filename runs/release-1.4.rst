Release 1.4
===========

Version 1.4 is built from the files of commit 8edfcf5: the read window of
commit d776fcf (``READ_OFFSET`` up to 7 over the four slots, arrival phases
over 96 cycles) under the shell lock taken from the unlocked forward seed-14
reference of that shell, committed seed 2, routed with router2's
timing-driven rip-up. The commits after it up to the tag ``v1.4`` change only
documents (the README and ``runs/``). It is the first release in which the
top-level testbench has no listed miss: the skew test passes case 3.

``make full`` ran on a clean clone of commit 8edfcf5 in an empty build folder
with an empty HOME, from 08:28 to 08:53 (1,483 s) on a 15-core machine, with
a netlist smoke run going on beside it: synthesis of the shell and the three
cores, the three variants under the committed lock on seeds 2, 1, 3 and 4,
twelve runs side by side, the reports, the placement pictures, the
bitstreams, the lock check and the closure check. It exited with status 0.
Every report it wrote is the same as that of the runs recorded in
``runs/pnr-read-window.rst`` (lock from seed 14), byte for byte once the
build folder's path is set aside, so those figures stand for the release.
No pack needed a second attempt.

=========== ======= ========= ========== ======= ======= =======
Run         proc    left link right link eth     ctrl    verdict
=========== ======= ========= ========== ======= ======= =======
barrel s2   122.62  169.84    168.15     157.80  75.63   PASS
barrel s1   124.64  157.31    176.12     153.23  72.26   PASS
barrel s3   128.78  160.36    158.08     131.94  70.31   PASS
barrel s4   127.02  170.71    167.28     163.83  74.72   PASS
forward s2  127.50  156.03    164.99     146.74  75.05   PASS
forward s1  123.44  163.67    165.56     150.31  68.32   PASS
forward s3  123.17  152.37    159.90     139.76  64.45   PASS
forward s4  123.69  167.87    160.80     146.52  68.92   PASS
barrel35 s2 125.16  159.85    179.05     144.89  68.67   PASS
barrel35 s1 128.09  163.99    172.09     154.49  69.30   PASS
barrel35 s3 122.37  166.97    175.72     139.57  62.47   PASS
barrel35 s4 121.08  161.11    154.66     150.83  54.95   PASS
target      120     150       150        125     50
=========== ======= ========= ========== ======= ======= =======

Hold is met and every crossing is within its limit in all twelve runs (slot
reads 4.71 to 5.75 ns against 8.33 ns). ``check_lock: 12 of 12 images match
constraints/shell_placement.json``, all twelve bitstreams packed, and
``make closure`` wrote::

  barrel: closed on the committed seed 2 and seeds 1 3 4, 4 of 4 runs met  PASS
  barrel35: closed on the committed seed 2 and seeds 1 3 4, 4 of 4 runs met  PASS
  forward: closed on the committed seed 2 and seeds 1 3 4, 4 of 4 runs met  PASS

``make test`` ran through ``.ci/run`` on another clean clone of commit
8edfcf5 with an empty HOME, from 08:00 to 08:16 (930 s), and passed: the
link (139), control (311), readout (1,100) and bus synchronizer (84) unit
checks, the core-level testbench 137,335 checks, the 15 top-level CI runs,
all clean, the four-state run and its negative, six of seven planted faults
caught (M004 equivalent), the clock-crossing check (3,520 and 3,522
synchronized endpoints, none unsynchronized), and the report, lock, path and
closure self-tests.

The rate runs were not run on this release: their figures
(``runs/rates.rst``) come from the RTL of commit 641f90d, and the rate
testbench's changes for the new register layout were only linted.

The netlist smoke test passed on both netlists of commit 8edfcf5 (barrel
2,159,694 and forward 2,002,948 checks, ``runs/netlist-smoke.rst``).
``make coverage`` on the working tree of commit 8edfcf5 gave 96.40 % (2,355
of 2,443 lines) against 90 % (``runs/coverage.rst``).
