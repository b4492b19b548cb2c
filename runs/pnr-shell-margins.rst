Shell margins cut at their cause, and a new shell lock
======================================================

Every run of commit 8edfcf5 met its clocks, but some proc paths between
locked shell cells had little slack left: 0.07 ns on the board crossing's
low bits into the 34 arrival registers (35-tile barrel, seed 4), 0.16 ns on
the slot reader's veto flag and 0.27 ns on the trigger's prescale enable.
``flow/paths.py`` on six routed images of that commit listed the shell paths
below 0.8 ns. The worst were fixed at their cause in commit e19e5a8:

================================================ ======== ===============================================
Path (commit 8edfcf5)                            Slack    Fix (commit e19e5a8)
================================================ ======== ===============================================
``board_crossing`` into every link's             0.074 ns stamp copied per group of six links a cycle
``arrival``, one LUT, 93 % routing                        late, the pointer move held for that cycle
slot read index through the LUT-RAM, tag check   0.161 ns veto part registered per link at the capture,
and veto LUT into the group flag                          group flag a kept LUT over four registers
result registers through the valid OR into the   0.269 ns valid OR registered when the results load,
prescale counter's enable, 2.9 ns across the die          prescale-on flag registered
``random_restart_q`` through the LFSR select     0.628 ns restart values picked at stage 1 into
and match into ``fired``                                  registers
left receiver ``state`` through the decoder's    0.104 ns return to ``ALIGN`` on a code error taken
code error into the state enable (link clock)             from a register
================================================ ======== ===============================================

The decision words, events and registers are the same cycle for cycle: the
15 top-level runs of ``make test`` give the same check counts as on commit
8edfcf5. The same commit holds ``PPS_PERIOD`` to multiples of eight and makes
the datagram scaler count across the wrap of the sent count, which are
register and scaler changes of the shell too.

Any change of the shell netlist needs a new lock from an unlocked reference
(README, item 16), so the lock was taken again.

Unlocked references
-------------------

Forward, unlocked, ``--tmg-ripup``, seeds 1 to 12, run side by side, and
``flow/paths.py`` on each for the worst path with both ends in the shell:

=========== ======= ========= ========== ======= ======= ======== ========= ========= ========== =======
Run         proc    left link right link eth     ctrl    router2  shell     shell     shell      shell
                                                                  proc      left      right      eth
=========== ======= ========= ========== ======= ======= ======== ========= ========= ========== =======
forward s1  125.44  166.28    160.57     159.52  68.67   38 it.   0.361 ns  0.653 ns  0.439 ns   1.731 ns
forward s2  132.10  153.73    170.39     156.72  60.34   55 it.   0.763 ns  0.162 ns  0.798 ns   1.619 ns
forward s3  129.55  160.82    152.79     157.11  74.41   52 it.   0.614 ns  0.449 ns  0.122 ns   1.635 ns
forward s4  125.30  151.38    175.22     162.55  59.83   43 it.   0.352 ns  0.061 ns  0.960 ns   1.848 ns
forward s5  125.71  165.10    156.57     142.31  68.40   38 it.   0.378 ns  0.610 ns  0.280 ns   0.973 ns
forward s6  128.25  158.86    154.54     171.59  64.57   36 it.   0.536 ns  0.372 ns  0.196 ns   2.172 ns
forward s7  126.07  176.30    161.37     171.47  71.96   56 it.   0.401 ns  0.995 ns  0.470 ns   2.168 ns
forward s8  133.98  165.15    166.14     177.34  68.55   38 it.   0.961 ns  0.612 ns  0.648 ns   2.361 ns
forward s9  131.84  155.50    162.68     144.15  65.36   86 it.   0.748 ns  0.236 ns  0.520 ns   1.063 ns
forward s10 135.70  169.98    162.47     165.32  61.75   71 it.   0.979 ns  0.784 ns  0.512 ns   1.951 ns
forward s11 124.95  161.68    139.65     135.08  70.20   1500 it.
forward s12 132.54  178.73    131.30     154.73  66.30   1500 it.
target      120     150       150        125     50
=========== ======= ========= ========== ======= ======= ======== ========= ========= ========== =======

Ten of twelve met every clock, against three of the first ten on commit
d776fcf (``runs/pnr-read-window.rst``), and the best proc went from 128.16 to
135.70 MHz. The shell's own proc margin of the best references went from
0.38 ns to 0.98 ns. Seeds 11 and 12 ran the rip-up to its 1,500th iteration
with no failing arc left in router2's own view and then missed the right
link in the report, which leaves out clock network delay (README, item 1).

Lock from seed 7
----------------

The locks of seeds 7, 8 and 10, the references with the widest shell
margins, were tried side by side on the committed seed of each variant:

=========== ======= ========= ========== ======= ======= ======== ========
Run         proc    left link right link eth     ctrl    router2  lock
=========== ======= ========= ========== ======= ======= ======== ========
barrel s2   133.19  161.50    152.21     159.41  75.81   45 it.   seed 8
forward s2  125.25  159.82    163.51     136.31  76.64   51 it.   seed 8
barrel35 s2 125.38  166.50    151.15     148.08  75.95   50 it.   seed 8
barrel s2   123.02  155.59    157.88     149.66  64.50   41 it.   seed 10
forward s2  122.65  156.62    154.54     168.21  70.17   101 it.  seed 10
barrel35 s2 125.38  151.52    174.86     156.03  66.90   64 it.   seed 10
barrel s2   128.52  156.27    163.45     146.18  73.16   39 it.   seed 7
forward s2  127.67  170.39    162.18     160.49  66.08   45 it.   seed 7
barrel35 s2 132.36  154.97    155.67     164.58  66.95   55 it.   seed 7
target      120     150       150        125     50
=========== ======= ========= ========== ======= ======= ======== ========

All nine runs met every clock. Seed 7 had the widest minimum margins
(proc 127.67, links 154.97, eth 146.18 MHz), so the lock was taken from it
(commit 102ce2e, ``LOCK_SEED`` 7). Its shell covers 7,084 of the 10,455 logic
tiles with 64,149 cells.

make full
---------

``make full`` on commit 102ce2e, with the synthesis already done, took
1,212 s:

=========== ======= ========= ========== ======= ======= ======== =======
Run         proc    left link right link eth     ctrl    router2  verdict
=========== ======= ========= ========== ======= ======= ======== =======
barrel s1   127.40  150.83    155.06     161.06  62.11   37 it.   PASS
barrel s2   128.52  156.27    163.45     146.18  73.16   39 it.   PASS
barrel s3   127.18  170.15    160.08     158.20  66.67   35 it.   PASS
barrel s4   130.77  169.72    153.00     168.49  75.02   51 it.   PASS
forward s1  127.08  178.22    154.89     162.02  66.15   67 it.   PASS
forward s2  127.67  170.39    162.18     160.49  66.08   45 it.   PASS
forward s3  126.55  161.11    159.31     163.32  70.57   42 it.   PASS
forward s4  129.75  169.55    159.54     168.10  70.01   48 it.   PASS
barrel35 s1 134.90  162.58    157.38     176.40  67.81   57 it.   PASS
barrel35 s2 132.36  154.97    155.67     164.58  66.95   55 it.   PASS
barrel35 s3 121.01  175.10    155.06     163.85  69.40   56 it.   PASS
barrel35 s4 125.87  174.40    156.15     176.46  62.39   46 it.   PASS
target      120     150       150        125     50
=========== ======= ========= ========== ======= ======= ======== =======

Every run meets every clock with hold, keeps every crossing in its limit
(slot reads 4.54 to 7.01 ns against 8.33 ns), matches the lock and packs::

  check_lock: 12 of 12 images match constraints/shell_placement.json
  barrel: closed on the committed seed 2 and seeds 1 3 4, 4 of 4 runs met  PASS
  barrel35: closed on the committed seed 2 and seeds 1 3 4, 4 of 4 runs met  PASS
  forward: closed on the committed seed 2 and seeds 1 3 4, 4 of 4 runs met  PASS

The lowest proc went from 121.08 to 121.01 MHz and the lowest left link
from 152.37 to 150.83 MHz, so the worst run did not gain, although eleven of
twelve runs have proc at 125 MHz or more (seven of twelve on commit 8edfcf5).
On the committed seed, ``flow/paths.py`` puts the worst proc path between
shell cells at 0.50 to 0.78 ns of slack in the three variants, against
0.07 to 0.18 ns on commit 8edfcf5. Two runs still have a thin shell path:

- 35-tile barrel seed 3, proc 121.01 MHz: the slot reader's ``xing_valid``
  into one link's core input load copy is a single net of 7.87 ns from
  x 19 to x 87, a route around the core. A copy of the start strobe per
  side, one cycle ahead, would shorten it, and needs another lock.
- barrel seed 1, left link 150.83 MHz: a receiver's state through its scan
  request, the tap scan's ``scan_done`` and back into the receiver's ``tap``
  enable, 6.63 ns with 5.88 ns of routing (the tap scan at x 16, y 53 and the
  receiver's register at x 3, y 88). The same path is the worst of the left
  side out of context on seed 1 (``runs/ooc-link.rst``). Registering the
  receiver's tap load would cut it, and needs another lock.

The CI command on a clean clone of commit 102ce2e passed in 1,074 s, with the
same top-level check counts as on commit 8edfcf5 (barrel ``basic``
2,159,694), the control unit tests at 334 checks, and the clock-crossing check
at 3,536 synchronized endpoints in the barrel and forward netlists and 3,538
in the 35-tile barrel's, none unsynchronized.

The lock was written by ``flow/lock_shell.py`` from the seed-7 reference.
``make lock-shell`` on a clean clone of commit 102ce2e ran that reference
again and wrote a lock identical, byte for byte, to the committed one. The
coverage run was not repeated on this commit.

Placements of the committed seed 2 (shell blue, core red, a tile with cells
of both drawn blue):

.. image:: place-barrel-locked-102ce2e.png

.. image:: place-forward-locked-102ce2e.png

.. image:: place-barrel35-locked-102ce2e.png
