Receiver state and load copies under a new shell lock
======================================================

On commit 102ce2e two runs met their clock by little on a single shell path,
and the left link side missed 200 MHz out of context on two of three seeds
(README, items 1 and 6). Commit 325cc9b cut those paths at their cause:

- the slot reader gives each link's core input load its own copy of
  ``xing_valid``, made from that link's capture register, in place of one
  flip-flop that drove all 34 load copies (35-tile barrel seed 3, proc
  121.01 MHz, a 7.87 ns net around the core);
- the receiver registers the tap scan's ``scan_done``, decides the exit from
  ``SCAN`` into a register that enables both the state and the ``tap``
  field, and sends its request from a register (barrel seed 1, left link
  150.83 MHz);
- the receiver's state is held one-hot, the decoder flags K28.5 and the
  link's own number beside the byte, and the error window's ``ended_bad``
  is a register, which took the framing paths of the out-of-context runs
  away (``runs/ooc-link.rst``).

The decision words, events and registers are the same cycle for cycle. A
receiver leaves ``SCAN`` two link cycles later, and its status state and
``up`` change one link cycle after the one-hot state.

Unlocked references
-------------------

Forward, unlocked, ``--tmg-ripup``, seeds 1 to 12 side by side on the
netlist of commit 325cc9b. The proc, link and eth columns are the routed
figures in MHz, and the shell columns the worst slack of a path with both
ends in the shell (``flow/paths.py``, 400 endpoints per clock):

=========== ======= ========= ========== ======= ======= ======== ========= ========= ==========
Run         proc    left link right link eth     ctrl    router2  shell     shell     shell
                                                                  proc      left      right
=========== ======= ========= ========== ======= ======= ======== ========= ========= ==========
forward s1  135.03  150.15    168.07     162.79  69.99   46 it.   0.927 ns  0.007 ns  0.717 ns
forward s3  138.72  161.42    150.49     156.52  55.62   31 it.   1.124 ns  0.472 ns  0.022 ns
forward s4  123.49  152.46    153.33     165.62  63.75   55 it.   0.235 ns  0.108 ns  0.145 ns
forward s5  123.15  163.45    163.61     159.97  69.17   39 it.   0.583 ns  0.549 ns  0.555 ns
forward s7  125.91  175.93    176.80     172.06  69.35   36 it.   0.391 ns  0.983 ns  0.927 ns
forward s9  130.02  153.70    154.06     165.73  69.35   50 it.   0.642 ns  0.161 ns  0.176 ns
forward s12 125.57  182.68    151.24     161.94  67.58   83 it.   0.369 ns  1.193 ns  0.055 ns
target      120     150       150        125     50
=========== ======= ========= ========== ======= ======= ======== ========= ========= ==========

All seven references that finished met every clock. Seeds 2, 6, 8, 10 and 11
were stopped in router2's rip-up, after 181 to 238 iterations, once the locks
had been chosen, so they have no result; seed 2 had no failing arc left in
router2's own view when it was stopped.

The left link is the clock with least margin on the unlocked device. On
seed 1 its worst path is a receiver's reset copy through the error window's
clear into ``bad_history`` (6.66 ns, 5.80 ns of routing), from x 43 to x 96,
because the placer spread that receiver over half the die's width. Out of
context the same receiver stays together. A first form of the change,
whose one-hot copies were registered from a decode of the next state, gave
150.20 to 155.26 MHz on the left link over seven references (the copies
then sat behind a 6.3 ns decode), which is why the state is now written out
one-hot from the copies themselves.

Lock from seed 7
----------------

The locks of seeds 7, 5 and 9, the references with the widest margins on
every clock, were tried side by side on the committed seed of each variant:

=========== ======= ========= ========== ======= ======= ======== ========
Run         proc    left link right link eth     ctrl    router2  lock
=========== ======= ========= ========== ======= ======= ======== ========
barrel s2   132.19  165.02    186.95     129.38  67.66   82 it.   seed 7
forward s2  125.17  178.25    180.15     175.16  65.88   74 it.   seed 7
barrel35 s2 123.87  183.32    169.38     165.54  57.70   78 it.   seed 7
barrel s2   131.75  162.26    163.03     162.84  72.19   62 it.   seed 5
forward s2  126.84  151.77    160.93     136.37  64.84   69 it.   seed 5
barrel35 s2 128.02  156.52    170.30     159.67  68.98   39 it.   seed 5
barrel s2   103.52  104.12    101.91     175.16  54.34   stopped  seed 9
forward s2  128.49  150.26    152.49     147.32  65.69   53 it.   seed 9
barrel35 s2 120.53  151.54    155.71     153.94  63.64   44 it.   seed 9
target      120     150       150        125     50
=========== ======= ========= ========== ======= ======= ======== ========

(The seed-9 barrel run was stopped in router2 once the choice was made; its
figures are the placer's estimate.) The lock of seed 7 has the widest least
margin, 3.2 % on proc in the 35-tile barrel against 1.2 % on the left link
under seed 5, so it was committed (commit 487ccb0, ``LOCK_SEED`` 7 as
before). Its shell covers 7,257 of the 10,455 logic tiles with 64,578 cells.

make full
---------

``make full`` ran on a clean clone of commit 487ccb0 in an empty build folder
with an empty HOME (the release run, ``runs/release-1.6.rst``), in 2,441 s:

=========== ======= ========= ========== ======= ======= ======== =======
Run         proc    left link right link eth     ctrl    router2  verdict
=========== ======= ========= ========== ======= ======= ======== =======
barrel s1   126.68  177.09    174.95     143.06  69.96   47 it.   PASS
barrel s2   132.19  165.02    186.95     129.38  67.66   82 it.   PASS
barrel s3   123.05  176.93    181.72     171.73  69.19   47 it.   PASS
barrel s4   140.29  174.06    172.03     175.35  66.45   37 it.   PASS
forward s1  128.32  174.86    170.27     177.24  69.27   68 it.   PASS
forward s2  125.17  178.25    180.15     175.16  65.88   74 it.   PASS
forward s3  123.50  169.98    174.98     160.00  71.36   70 it.   PASS
forward s4  128.49  168.89    178.00     161.60  59.03   45 it.   PASS
barrel35 s1 131.25  179.60    170.91     170.10  64.94   46 it.   PASS
barrel35 s2 123.87  183.32    169.38     165.54  57.70   78 it.   PASS
barrel35 s3 124.73  167.70    157.13     162.68  70.78   46 it.   PASS
barrel35 s4 130.38  161.08    169.15     173.70  63.80   44 it.   PASS
target      120     150       150        125     50
=========== ======= ========= ========== ======= ======= ======== =======

Every run meets every clock with hold, keeps every crossing in its limit,
matches the lock and packs::

  check_lock: PASS build/pnr/barrel_2.routed.json: 64578 shell cells on their locked sites
  barrel: closed on the committed seed 2 and seeds 1 3 4, 4 of 4 runs met  PASS
  barrel35: closed on the committed seed 2 and seeds 1 3 4, 4 of 4 runs met  PASS
  forward: closed on the committed seed 2 and seeds 1 3 4, 4 of 4 runs met  PASS

Against commit 102ce2e the lowest left link went from 150.83 to 161.08 MHz
and the lowest right link from 153.00 to 157.13 MHz, and the lowest proc
from 121.01 to 123.05 MHz. The 35-tile barrel's seed 3, the run with the
``xing_valid`` net, went from 121.01 to 124.73 MHz. The slot reads take 4.14
to 6.12 ns against 8.33 ns (4.54 to 7.01 ns before). Router2 takes 37 to 82
iterations (240 to 405 s).

Two figures got thinner. The lowest eth is 129.38 MHz (barrel seed 2,
146.18 MHz before), on a shell path from the synchronized addresses into the
MAC's address sum, 0.27 ns of slack. The control clock's loss flag for the
left side into that side's stopped-clock synchronizer takes 5.74 to 6.11 ns
against the 6.67 ns of a left link period (2.38 to 3.66 ns for the
control-to-link crossings before), because the lock put the loss monitor far
from the left side's settings. A copy of the flag on the control clock next
to the synchronizer, as the reset request already has, would cut it and
needs another lock.

On the committed seed, ``flow/paths.py`` puts the worst proc path between
shell cells at 0.77 ns (barrel), 0.79 ns (forward) and 1.30 ns (35-tile
barrel) of slack, against 0.50 to 0.78 ns on commit 102ce2e.

``make lock-shell`` on a clean clone of commit 487ccb0 ran the seed-7
reference again and wrote a lock identical, byte for byte, to the committed
one.

Placements of the committed seed 2 (shell blue, core red, a tile with cells
of both drawn blue). The shell takes the left half of the die and its lower
rows, and the core the upper right, a block in the top left corner and a
strip down the middle:

.. image:: place-barrel-locked-487ccb0.png

.. image:: place-forward-locked-487ccb0.png

.. image:: place-barrel35-locked-487ccb0.png
