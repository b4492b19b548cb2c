Locked runs on commit e9a6b36
=============================

Commit e9a6b36 makes the linearization's row ring, both select steps and the
address plain kept flip-flops with their loads and clears on D, and gives
each sort unit's head a start copy of its own. The shell and its lock are
those of commit 5d02b7a. Forward has 52,820 flip-flops, the barrel 50,894 and
the 35-tile barrel 51,368. ``make full``, and the 35-tile barrel on seed 1
under the same lock:

=========== ======= ========= ========== ======= ======= ============ ========
Run         proc    left link right link eth     ctrl    placer proc  router2
=========== ======= ========= ========== ======= ======= ============ ========
barrel s1   134.75  187.65    175.13     157.26  72.01   118.27       58 it.
barrel s2   118.95  171.56    166.61     140.81  74.31   118.27       47 it.
barrel s3   119.55  184.26    176.30     153.61  69.10   118.27       115 it.
barrel s4   133.46  184.74    154.37     161.66  65.09   114.25       37 it.
forward s1  127.57  163.27    173.94     142.29  69.92   94.47        62 it.
forward s2  113.96  178.16    151.45     171.17  70.23   97.38        71 it.
forward s3  126.74  180.05    158.98     146.13  64.81   111.79       55 it.
forward s4  129.13  180.21    148.85     123.03  69.66   99.18        58 it.
barrel35 s1 120.21  179.69    166.97     147.97  70.09
target      120     150       150        125     50
=========== ======= ========= ========== ======= ======= ============ ========

All nine placements legalized and routed, met hold and packed. The slot
reads took 4.40 to 6.08 ns against 8.33 ns, every other crossing was within
its limit, and ``check_lock: 8 of 8 images match``.

Every clock is met, with hold, on the committed seed 1 and on seed 4 in the
barrel, on seed 1 and seed 3 in forward, and on seed 1 of the 35-tile barrel;
``make report`` passes on these five runs. ``make full`` fails on the other
four:

- barrel s2, proc 118.95 MHz: the event builder's ``crossings_ready`` count
  through a carry and three LUTs into ``building``, a shell path (8.41 ns at
  ``first_slot``).
- barrel s3, proc 119.55 MHz: the cluster finder's ``maximum`` through the
  slot hit into a slot's enable, 5.38 ns on the last route (core).
- forward s2, proc 113.96 MHz: the slot reader's read through the slot
  memory and tag compare into ``xing_veto`` (shell, 8.77 ns).
- forward s4, right link 148.85 MHz and eth 123.03 MHz: a right receiver's
  comma counters (6.72 ns) and the MAC's entry register (8.13 ns), both
  shell paths.

Against commit e95143a (``runs/pnr-e95143a.rst``) the linearization's ring
is gone from the worst paths of every run; the remaining misses are three
locked shell paths and one core enable, each on one seed.

.. image:: place-forward-locked-e9a6b36.png

.. image:: place-barrel-locked-e9a6b36.png

.. image:: place-barrel35-locked-e9a6b36.png
