Plain term registers in the gather lanes
========================================

With router2's timing-driven rip-up (``runs/pnr-tmg-ripup.rst``) the only run
of commit 53b2ce3 that missed was the 35-tile barrel's seed 1, on a term bit
of gather lane 1 placed 71 tiles from its sum chain. The term registers were
written as ``first_term <= owner ? value : 0``, which yosys maps onto
flip-flops reset through LSR by a LUT of the owner bit. Each lane's first and
second terms thus had a set/reset net that no other flip-flop shares, and the
legalizer scatters such flip-flops over whatever slices are free (the
README's resources item). In that image three of the four term bits of lane
1 sat in three different slices and the fourth 71 tiles away.

Both attempts below make the term, flag and restart registers plain kept
flip-flops (``l1t_copy_reg``) with the owner mask in a LUT in front. The
latency and the sums are unchanged, and the core-level testbench passes its
137,335 checks on the three variants. The shell netlist and the lock are
unchanged (``check_lock: 12 of 12``). Every run is ``make full``, twelve runs
side by side.

First attempt, commit 3a8b360
-----------------------------

=========== ======= ========= ========== ======= ======= ======== =====================
Run         proc    left link right link eth     ctrl    router2  verdict
=========== ======= ========= ========== ======= ======= ======== =====================
barrel s1   134.39  190.77    164.37     164.28  72.02   52 it.   PASS
barrel s2   119.99  185.60    162.84     159.24  65.45   44 it.   FAIL proc
barrel s3   123.23  174.64    149.99     158.58  64.77   39 it.   FAIL right link
barrel s4   132.80  188.29    166.03     170.82  70.62   31 it.   PASS
forward s1  126.33  175.59    152.51     141.40  68.72   60 it.   PASS
forward s2  124.02  180.96    165.04     166.92  63.62   61 it.   PASS
forward s3  129.18  175.87    153.09     140.59  66.23   50 it.   PASS
forward s4  130.53  161.50    165.10     155.42  65.85   62 it.   PASS
barrel35 s1 122.62  159.46    151.88     160.05  69.12   48 it.   PASS
barrel35 s2 134.84  176.49    154.32     163.13  67.20   64 it.   PASS
barrel35 s3 128.30  167.39    170.18     143.27  63.29   47 it.   PASS
barrel35 s4 135.57  169.95    162.95     156.49  69.54   56 it.   PASS
target      120     150       150        125     50
=========== ======= ========= ========== ======= ======= ======== =====================

The change worked where it was aimed. Over the lanes of an image, the
largest distance from a first-term register to the nearest cell of its own
sum chain (x plus y, read from the routed images) fell from 81 to 45 tiles
on barrel seed 2, from 72 to 33 on forward seed 2 and from 111 to 40 on the
35-tile barrel's seed 1, which now meets every clock, so the 35-tile barrel
met on all four seeds and forward on all four.

The barrel missed on its committed seed, by 1 ps on each of two shell
paths::

  -0.001   8.334      5    84%  u_shell.slot_reader.read[17].copy.bits[1].free.copy.Q
                                    -> u_shell.slot_reader.xing_veto_TRELLIS_FF_Q_4.DI
  -0.000   6.667      4    83%  u_shell.right_side.link[7].receiver.history_TRELLIS_FF_Q_3.Q
                                    -> u_shell.right_side.link[7].receiver.comma_hits_late_TRELLIS_FF_Q_3.DI

and ``make closure`` failed (``barrel: the committed seed 2 misses``).
Router2 reached ``tmgfail=0`` in both runs, so its own analysis saw every arc
met: router2 times its arcs with clock network delay (its analyser is set up
with clock skew), while nextpnr's final report, which ``make report`` reads,
leaves clock network delay out. A path that the router judges met by less
than that difference can fail the report, and here two did.

The attempt also kept idle logic. In a lane without lookups of a second
candidate the second term is always zero, and yosys used to remove that
term with the second sum chain and its hold registers; as a kept flip-flop
it could no longer see the zero. The barrel grew by 85 flip-flops and 80
LUTs (51,211 and 31,519), and those constant registers were placed far
from everything, for example at (120,39) and (9,91) for lane 1.

Second attempt
--------------

Only lanes with lookups of a second candidate keep second registers; the
others tie the second term and flag to zero as before.
This is commit 33da93a. The flip-flop counts are those of commit 641f90d
again (barrel 51,126, forward 53,054, 35-tile barrel 51,600), with 78 to 96
LUT4 more for the masks (barrel 31,517).

=========== ======= ========= ========== ======= ======= ======== =======
Run         proc    left link right link eth     ctrl    router2  verdict
=========== ======= ========= ========== ======= ======= ======== =======
barrel s1   125.71  175.35    157.16     163.00  71.77   75 it.   PASS
barrel s2   121.71  166.86    159.46     160.15  73.74   76 it.   PASS
barrel s3   132.22  166.89    163.80     154.27  59.46   97 it.   PASS
barrel s4   128.72  179.12    163.35     163.00  64.21   50 it.   PASS
forward s1  124.30  163.56    165.86     149.32  65.70   107 it.  PASS
forward s2  135.01  175.56    154.23     169.38  62.27   56 it.   PASS
forward s3  121.08  172.92    161.34     168.18  66.35   75 it.   PASS
forward s4  126.68  178.22    163.99     164.66  66.33   59 it.   PASS
barrel35 s1 130.91  179.95    160.64     163.11  73.04   64 it.   PASS
barrel35 s2 127.78  179.69    174.46     164.80  70.01   105 it.  PASS
barrel35 s3 131.56  171.44    165.78     132.33  68.72   65 it.   PASS
barrel35 s4 132.07  167.67    167.70     163.11  68.34   62 it.   PASS
target      120     150       150        125     50
=========== ======= ========= ========== ======= ======= ======== =======

Every run meets every clock, hold and crossing (slot reads 4.39 to
6.14 ns against 8.33 ns), matches the lock (``check_lock: 12 of 12``) and
packs, and ``make closure`` finds each variant closed on all four seeds::

  barrel: closed on the committed seed 2 and seeds 1 3 4, 4 of 4 runs met  PASS
  barrel35: closed on the committed seed 2 and seeds 1 3 4, 4 of 4 runs met  PASS
  forward: closed on the committed seed 2 and seeds 1 3 4, 4 of 4 runs met  PASS

No run needed the rip-up's 1,500 iterations, so ``make full`` took 25
minutes, synthesis included. The largest term-to-chain distance is 33 tiles on barrel seed 2,
33 on forward seed 2 and 34 on the 35-tile barrel's seed 1. The margins
left are on shell paths, and some are thin: proc slack 0.117 ns on barrel
seed 2 (the slot reader's veto flag) and 0.074 ns on forward seed 3 (the
event builder's ready count into a slot enable), from ``make paths``. The
first attempt showed that such a path can miss by a picosecond where the
router judged it met.

Placements of the committed seed 2 (shell blue, core red, a tile with cells
of both drawn blue):

.. image:: place-barrel-locked-33da93a.png

.. image:: place-forward-locked-33da93a.png

.. image:: place-barrel35-locked-33da93a.png

The first attempt's barrel seed 2 and 35-tile barrel seed 1:

.. image:: place-barrel-locked-3a8b360.png

.. image:: place-barrel35-locked-3a8b360-s1.png

Not run: the cores alone out of context with the new lane, and seeds
other than 1 to 4.
