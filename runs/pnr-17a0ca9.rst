Locked runs on commit 17a0ca9
=============================

Commit 17a0ca9 has the shell netlist of the lock of commit 5d02b7a again
(the spy and the trigger as in commit 4cb1c9e) and the core of commit afb5598
with three more groups of copies: kept copies of the reset register for the
tap trees and tile taps, one copy of the gather's tile load per row of its
tile shift, and one copy of its hold strobe per lane. The forward netlist has
52,419 flip-flops (53,967 on commit 4cb1c9e), the barrel 50,493 and the
35-tile barrel 50,967. ``make full`` on the committed lock, and the 35-tile
barrel on seed 1 under the same lock:

=========== ======= ========= ========== ======= ======= ============ ========
Run         proc    left link right link eth     ctrl    placer proc  router2
=========== ======= ========= ========== ======= ======= ============ ========
barrel s1   127.44  181.32    175.90     162.97  60.03   102.80       42 it.
barrel s2   119.99  182.32    155.09     158.28  67.43   81.91        74 it.
barrel s3   127.86  184.47    155.96     165.32  67.82   96.12        52 it.
barrel s4   113.64  178.57    151.19     123.41  71.19   84.09        39 it.
forward s1  114.08  172.56    149.37     163.93  61.80   92.27        72 it.
forward s2  124.95  186.95    164.91     159.24  63.34   92.80        80 it.
forward s3  123.00  167.31    143.27     163.13  61.67   91.22        89 it.
forward s4  116.47  174.13    154.44     164.31  66.37   86.34        140 it.
barrel35 s1 121.67  181.79    160.08     162.18  62.69
target      120     150       150        125     50
=========== ======= ========= ========== ======= ======= ============ ========

All four forward placements legalized this time (two of four on commit
4cb1c9e). Every run routed, met hold, kept the slot reads within 4.69 to
5.67 ns against 8.33 ns and every other crossing within its limit, packed,
and matched the lock (``check_lock: 8 of 8 images match``).

Barrel s1 (the committed seed) and s3 meet every clock and pass ``make
report``, and so do forward s2 and the 35-tile barrel on seed 1. The misses:

- proc, barrel s2 (-0.001 ns), forward s1 and s4: the linearization's row
  counter into the reset of the address register, two levels with the
  counter, the select LUT and the address register spread over the die
  (4.62 and 3.28 ns on the two routes of forward s1).
- proc, barrel s4: the spy's ``valid_in`` through ``first_now`` into the load
  copies, a shell path with 6.26 ns on one route.
- right link, forward s1 (149.37 MHz) and s3 (143.27): a right receiver's
  state into its comma-offset and state enables, two to four levels with
  routes of 2.6 to 4.0 ns between cells of one receiver.
- eth, barrel s4 (123.41 MHz).

Next: the linearization's row select in two registered steps of six rows,
with the cluster finder and everything after it a cycle later inside the
fixed core latency (commit after 17a0ca9).

.. image:: place-forward-locked-17a0ca9.png

.. image:: place-barrel-locked-17a0ca9.png

.. image:: place-barrel35-locked-17a0ca9.png
