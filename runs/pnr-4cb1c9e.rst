Locked runs on commit 4cb1c9e
=============================

Commit 4cb1c9e is commit 91171bb without the linearization's address rings,
so the core keeps the sort start copies and has the one-hot row select of
commit 5d02b7a again. The shell netlist and the lock of commit 5d02b7a are
unchanged. The runs are those of ``make full`` on the same RTL (commit
c6e079f, whose ``rtl/`` and ``doc/specification.rst`` are those of 4cb1c9e);
the forward runs were made again on their own after they had been stopped by
mistake in placement, with ``PNR_THREADS=3``, which does not change the
placement.

=========== ======= ========= ========== ======= ======= ============ ========
Run         proc    left link right link eth     ctrl    placer proc  router2
=========== ======= ========= ========== ======= ======= ============ ========
barrel s1   119.59  159.36    168.86     154.37  63.51   108.32       53 it.
barrel s2   127.63  175.62    169.38     148.63  73.42   118.27       55 it.
barrel s3   116.54  153.87    162.63     156.54  63.32   112.16       77 it.
barrel s4   127.83  167.84    165.65     141.68  71.73   102.86       69 it.
forward s1  118.72  177.87    170.82     150.47  66.05   86.76        57 it.
forward s2  115.37  176.37    159.77     143.41  67.93   96.12        83 it.
forward s3  no route                                     54.31        diverged
forward s4  no route                                     87.75        diverged
target      120     150       150        125     50
=========== ======= ========= ========== ======= ======= ============ ========

Barrel s2 and s4 meet every clock and pass ``make report``. The six routed
runs met hold, kept every crossing within its limit (slot reads 4.65 to 5.88
ns against 8.33 ns), packed, and ``check_lock: 6 of 6 images match``. The left
link, the right link, eth and ctrl are met on all six. Forward s3 left strict
legalization at a wire length of 0.91 million (0.52 to 0.61 million on the
others) and router2 was at 14,942 overused wires after 6 iterations; forward s4
came down to 1,141 at iteration 52 and rose again to 2,529 at 57. Both were
stopped.

The proc misses are small and spread over shell and core:

- barrel s1, -0.029 ns at 3 endpoints: ``readout.spy.from_accept`` into the
  clock enables of ``spy.first_m``, 2 levels.
- barrel s3, -0.248 ns: ``spy.decision_in`` into the spy's load copies, 2
  levels, and ``candidate_sort.step`` into a head copy, -0.117 ns.
- forward s1, -0.090 ns at 2 endpoints: ``timing.load_apply`` into the
  trigger's ``rejoin_flag`` enable (3 levels), and the spy path above.
- forward s2, -0.335 ns at 2 endpoints: the core's ``stage`` register into
  two of its tap copies, one level.

Against commit 5d02b7a the barrel went from one seed meeting every clock
(proc 107.02 to 124.13 MHz) to two (116.54 to 127.83), and the best forward
proc from 117.61 to 118.72 MHz. Forward still meets proc on no seed, and its
placements under the lock fail on two seeds of four here and on one of four
there.

Next: the spy's enables from ``from_accept`` and ``decision_in`` and the
trigger's ``rejoin_flag`` enable decoded a cycle ahead in the shell (a new
lock), the core's tap copies from a copy of ``stage``, and fewer core
flip-flops, so that the forward placement has room to legalize.

.. image:: place-forward-locked-4cb1c9e.png

.. image:: place-barrel-locked-4cb1c9e.png
