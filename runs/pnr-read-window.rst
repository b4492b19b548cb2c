Read window with D up to 7, and a new shell lock
================================================

The top-level skew test's case 3 (towers 10 and tiles 14 cycles late, at
``p`` = 27 and 31) had no ``READ_OFFSET`` that kept both links inside the
read window, although they arrive only 4 cycles apart. ``D`` stopped at 3,
so a common delay of every link could not be absorbed. ``D`` now runs from 0
to 7 over the same four slots, and each receiver sends its write pointer as
``m mod 8``, so the phase is measured over 96 cycles and tells an arrival
of 60 cycles from one of 12 (specification, Crossing slots). The margin is no
longer carried from the processing domain: the host side works it out from
the phase and ``READ_OFFSET`` when ``LINK_STATUS`` is read, which drops 34
seven-bit registers and their 476 synchronizer flip-flops. ``ID`` and the event format
version went up by one, because ``LINK_STATUS`` fields moved and ``D`` in
the header grew to three bits. The shell has 30,872 flip-flops (31,170
before) and forward 52,756 in all (53,054).

With the testbenches brought to the new layout, the skew test passes all its
2,367,228 checks, case 3 at ``D`` = 4 with margin 11, and ``tb/known_failures.txt``
is empty. The link unit test adds arrivals of 45 to 78 cycles read with ``D``
from 1 to 7, and early reads. A review of the change against the
requirements found the periods that break the slot reads (rows 18 and 19 of
the design review).

Every change of the shell netlist needs a new lock from an unlocked
reference (README, item 16), so this record is mostly about finding one.

Unlocked references
-------------------

Forward, unlocked, ``--tmg-ripup``, seeds 1 to 18 (routed MHz; runs stopped
while routing show the placer's proc estimate only):

=========== ======= ========= ========== ======= ======= ============ ========
Run         proc    left link right link eth     ctrl    placer proc  router2
=========== ======= ========= ========== ======= ======= ============ ========
forward s2  128.16  156.91    170.82     142.63  67.58   103.99       73 it.
forward s5  125.11  160.54    155.76     161.32  70.72   107.61       49 it.
forward s9  121.71  158.43    157.26     139.82  70.97   106.77       52 it.
forward s10 119.90  158.68    175.78     151.95  62.79   107.61       62 it.
forward s11 122.97  153.87    153.19     168.80  74.97                54 it.
forward s12 106.89  139.92    108.05     177.09  62.79                49 it.
forward s13 120.57  173.79    172.47     168.61  72.71                44 it.
forward s14 120.21  166.11    158.78     155.18  69.19                32 it.
forward s18 122.35  153.66    165.48     132.33  60.87                75 it.
target      120     150       150        125     50
=========== ======= ========= ========== ======= ======= ============ ========

Seeds 1, 3, 4, 6, 7 and 8 were stopped while routing once three seeds had
met every clock (placer proc 91.2 to 108.9 MHz), and seeds 15 to 17 were
stopped after about 200 iterations with failing arcs left.

Lock from seed 2
----------------

The first lock came from seed 2, the fastest proc of the first ten. Under it
barrel seeds 2 and 3 and the 35-tile barrel's seed 1 met every clock (proc
121.15, 122.56 and 124.89 MHz, left link 151.24 to 152.77) and barrel seed 1
missed proc at 119.70 MHz on a core path. The forward runs and the other
35-tile barrels did not converge. Forward seed 2 was down to 10 overused
wires with no failing arc at iteration 89 and then climbed back to 3,686 by
iteration 247, with 5,355 on seed 1 at iteration 84, so the runs were
stopped. ``flow/heatmap.py`` put the overuse of forward seed 2 in one window
of the shell around x 37 to 51 and y 19 to 31, on nets of the latency
buffer (702 wires), the host registers (368) and the event builder (280).
In that reference the core had two parts, one in the upper right and one
at the bottom of the middle, and the locked runs fill both with core cells
among the readout's shell cells.

Lock from seed 9
----------------

=========== ======= ========= ========== ======= ======= ======== ==========
Run         proc    left link right link eth     ctrl    router2  verdict
=========== ======= ========= ========== ======= ======= ======== ==========
barrel s1   120.37  157.28    158.45     153.19  71.28   62 it.   met
barrel s2   124.91  157.90    165.56     173.01  70.32   72 it.   met
barrel s3   123.50  157.83    159.67     171.03  69.17   63 it.   met
barrel s4   119.19  149.72    154.51     144.95  67.65   36 it.   proc, left
forward s1  124.04  156.57    151.42     149.81  69.07   43 it.   met
forward s2  119.60  158.10    160.38     141.78  73.93   95 it.   proc
forward s3  120.26  157.38    167.11     170.85  66.40   72 it.   met
forward s4  120.61  154.06    162.50     159.41  71.49   90 it.   met
barrel35 s1 120.60  154.77    150.53     168.55  69.31   65 it.   met
barrel35 s2 125.52  157.85    153.00     167.17  69.90   59 it.   met
barrel35 s3 119.77  157.88    153.89     159.46  61.75   49 it.   proc
barrel35 s4 122.20  156.13    155.81     173.22  68.97   90 it.   met
target      120     150       150        125     50
=========== ======= ========= ========== ======= ======= ======== ==========

Every run converged (36 to 95 iterations, 7 to 9 minutes of routing) and
nine of twelve met, but forward missed on the committed seed, so ``make
closure`` failed (``forward: the committed seed 2 misses``). Its worst path
is between locked shell cells, from the trigger's result strobe through five
LUTs to the prescale counter's enable, 8.36 ns::

  routing  3.27  6.75 Net u_shell.processing.trigger.vetoed_LUT4_A_D[3] (73,9) -> (41,32)

In the reference the same path took 8.22 ns, 0.11 ns inside the period, so
the lock left it no room. ``flow/paths.py`` on the references gives the
worst path with both ends in the shell per clock, which the core placement
barely moves, and the next lock was chosen on it:

=========== ============ ============ ============= ============
Reference   proc         left link    right link    eth
=========== ============ ============ ============= ============
seed 5      0.340 ns     0.438 ns     0.247 ns      1.801 ns
seed 11     0.201 ns     0.168 ns     0.139 ns      2.076 ns
seed 13     0.039 ns     0.913 ns     0.869 ns      2.069 ns
seed 14     0.014 ns     0.647 ns     0.369 ns      1.556 ns
seed 18     0.380 ns     0.159 ns     0.624 ns      0.443 ns
=========== ============ ============ ============= ============

The thinnest shell paths of seeds 5, 13 and 14 are new ones of this change:
the board crossing's low bits into the 34 arrival registers, and the
configured ``D`` through the phase table into the flag decision.

Lock from seed 5
----------------

Seed 5 had the widest proc margin between shell cells of the first three
references.

=========== ======= ========= ========== ======= ======= ======== ==========
Run         proc    left link right link eth     ctrl    router2  verdict
=========== ======= ========= ========== ======= ======= ======== ==========
barrel s1   119.80  162.42    164.31     166.28  60.38   54 it.   proc
barrel s2   122.82  159.85    150.29     160.85  70.35   114 it.  met
barrel s4   121.83  158.18    149.97     164.83  72.48   76 it.   right link
forward s1  120.70  154.80    149.03     156.49  69.66   56 it.   right link
forward s2  120.73  172.68    150.69     154.92  70.99   52 it.   met
forward s3  123.78  165.92    152.65     165.45  67.34   46 it.   met
forward s4  128.87  151.33    151.77     133.44  66.77   44 it.   met
barrel35 s2 119.49  157.93    153.54     159.26  64.82   53 it.   proc
target      120     150       150        125     50
=========== ======= ========= ========== ======= ======= ======== ==========

Barrel seed 3 and the 35-tile barrel's seeds 1, 3 and 4 were still in the
rip-up with failing arcs after 395 to 432 iterations when the attempt was
stopped, because the 35-tile barrel had already missed on the committed
seed. Forward closed on three seeds, but the right link sat within 1 % of
its clock in every run, on the tap scan's dwell count into its state
decision (0.247 ns of slack in the reference), and the 35-tile barrel's
seed 2 missed by 0.04 ns on the trigger's random-trigger restart into its
fired flag, again between locked shell cells.

Lock from seed 14
-----------------

Instead of one lock at a time, the locks of seeds 11, 13, 14 and 18 were
tried side by side on the committed seed of each variant (twelve runs).
Seed 11 missed the right link in forward (148.85 MHz) and seed 13 left the
35-tile barrel in the rip-up with failing arcs, while seeds 14 and 18 met
every clock in all three. Seed 14 had the wider margins (forward proc
127.50 against 121.14 MHz, eth 146.74 against 126.09 MHz), so the lock was
taken from it (commit 8edfcf5, ``LOCK_SEED`` 14). ``make full`` on that
commit, with the synthesis already done, took 17 minutes:

=========== ======= ========= ========== ======= ======= ======== =======
Run         proc    left link right link eth     ctrl    router2  verdict
=========== ======= ========= ========== ======= ======= ======== =======
barrel s1   124.64  157.31    176.12     153.23  72.26   118 it.  PASS
barrel s2   122.62  169.84    168.15     157.80  75.63   57 it.   PASS
barrel s3   128.78  160.36    158.08     131.94  70.31   45 it.   PASS
barrel s4   127.02  170.71    167.28     163.83  74.72   50 it.   PASS
forward s1  123.44  163.67    165.56     150.31  68.32   61 it.   PASS
forward s2  127.50  156.03    164.99     146.74  75.05   49 it.   PASS
forward s3  123.17  152.37    159.90     139.76  64.45   70 it.   PASS
forward s4  123.69  167.87    160.80     146.52  68.92   53 it.   PASS
barrel35 s1 128.09  163.99    172.09     154.49  69.30   62 it.   PASS
barrel35 s2 125.16  159.85    179.05     144.89  68.67   58 it.   PASS
barrel35 s3 122.37  166.97    175.72     139.57  62.47   49 it.   PASS
barrel35 s4 121.08  161.11    154.66     150.83  54.95   56 it.   PASS
target      120     150       150        125     50
=========== ======= ========= ========== ======= ======= ======== =======

Every run meets every clock with hold, keeps every crossing in its limit
(slot reads 4.71 to 5.75 ns against 8.33 ns), matches the lock and packs::

  check_lock: PASS /var/cache/leiria-l1t/rw/pnr/barrel_2.routed.json: 63942 shell cells on their locked sites
  barrel: closed on the committed seed 2 and seeds 1 3 4, 4 of 4 runs met  PASS
  barrel35: closed on the committed seed 2 and seeds 1 3 4, 4 of 4 runs met  PASS
  forward: closed on the committed seed 2 and seeds 1 3 4, 4 of 4 runs met  PASS

Router2 needed 45 to 118 iterations and 241 to 374 s, against 417 to
557 s under the lock of seed 9 and 568 to 808 s on commit 4603a65. The
worst proc paths are still between shell cells, and some are thin: 8.26 ns
on the 35-tile barrel's seed 4 (the board crossing's low bits into a link's
arrival register, a path of this change), 8.17 and 8.15 ns on the slot
reader's veto flag (35-tile barrel seed 3, barrel seed 2) and 8.02 ns on the
trigger's prescale enable (barrel seed 1).

What failed or was not run: the locks of seeds 2, 9 and 5 did not close,
and seeds 1, 3, 4, 6, 7, 8, 15, 16 and 17 and the 35-tile barrel under the
lock of seed 13 were stopped before they ended. The arrival path could take
its board-crossing bits from a copy per group of links, a cycle late, but
that changes the shell and needs another lock, so it was not done.

``make lock-shell`` on commit 8edfcf5 ran the seed-14 reference again in the
working tree's build folder and wrote a lock identical, byte for byte, to
``constraints/shell_placement.json``.

Placements of the committed seed 2 (shell blue, core red, a tile with cells
of both drawn blue):

.. image:: place-barrel-locked-8edfcf5.png

.. image:: place-forward-locked-8edfcf5.png

.. image:: place-barrel35-locked-8edfcf5.png
