PPS epoch in an outage, under a new shell lock
==============================================

During a PPS outage the last ``READ_OFFSET`` crossings of every free-running
second carried the PPS count of the last PPS minus one. The trigger stamps a
crossing with the processing domain's PPS copy less the lag between the
present epoch and the crossing's own, and it gave every crossing whose number
is above the board crossing it was read at (``xing_m > read_n``) the epoch
below the present one. That is right after a real PPS, where the epoch
advances, but in an outage the board crossing wraps at ``PPS_PERIOD`` with no
PPS, the epoch and the copy stay, and those crossings came out one low.

Commit 3d2a2e6 keeps a second epoch in ``l1t_proc_timing``, the epoch of the
board second before the present one: the old epoch after a PPS and the
present one after a free-running wrap. The trigger takes it with the board
crossing at each slot capture and gives it to the crossings read after the
wrap. The run gate and the random type's restart compare the same ring epoch
against the epoch of a start or rejoin load, which only a real PPS brings, so
they are unchanged, and nothing else uses the epoch. The change adds four
flip-flops to the shell, and a shell change needs a new lock (README, item
16).

The new top-level test ``ppsoutage`` (35-tile barrel, ``PPS_PERIOD`` 96,
``READ_OFFSET`` 4) holds the board's PPS low for 3 and then for 100 edges
while the senders run on:

=================================== ======================= =================================================
RTL                                 Result                  Failing checks
=================================== ======================= =================================================
commit 2dd6c89 (release 1.7)        4,617,362 passed,       all 28 events of crossings 92 to 95 read after
                                    28 failed               a free-running wrap: PPS counter 0 for 1 in the
                                                            first outage, 7 for 8 in the second
commit 3d2a2e6                      4,617,390 passed,       none
                                    0 failed
=================================== ======================= =================================================

Crossings of the last held second that are decided after the returning PPS
take their count from the copy at the decision. The copy is loaded with the
filled-in count 0.1 to 0.3 us after the edge and holds the last count plus
one before that, so such a crossing carries the filled-in count of its own
second when it is decided after the load, and the last count seen when it is
decided in the 0.3 us before it. The specification's Counters and time
section now says so, and the test's checker expects it. The run accepts only
crossings 92 to 95 of the last held seconds, which are read after the
returning PPS and decided about 1 us after it (two events, PPS counter 4 and
108), so the last-count and either-count cases of that rule were not
exercised.

Unlocked references
-------------------

Ten unlocked forward references of commit 3d2a2e6, two threads each, side by
side:

=========== ======= ========= ========== ======= ======= ======== ==========================
Run         proc    left link right link eth     ctrl    router2  result
=========== ======= ========= ========== ======= ======= ======== ==========================
forward s1  123.33  150.63    149.16     169.12  75.40   56 it.   right link missed
forward s2  123.85  158.43    152.53     172.21  66.07   69 it.   met
forward s4  131.65  155.50    161.94     157.53  68.01   63 it.   met
forward s5  120.60  150.81    169.92     163.51  73.00   45 it.   met
forward s6  134.25  161.60    161.84     147.41  62.64   70 it.   met
forward s7  124.53  163.45    167.08     159.31  65.49   30 it.   met
forward s10 124.69  149.21    164.37     169.61  68.55   51 it.   left link missed
=========== ======= ========= ========== ======= ======= ======== ==========================

Seeds 3, 8 and 9 were stopped in router2's rip-up at iterations 239, 289 and
256 with 26 to 33 failing arcs. The least slack of paths with both ends in the
shell (``flow/paths.py``, 400 endpoints per clock) was:

=========== ======= ========= ========== =======
Reference   proc    left link right link eth
=========== ======= ========= ========== =======
forward s2  0.29    0.36      0.11       2.19
forward s4  0.74    0.24      0.49       1.65
forward s6  0.88    0.48      0.49       1.22
forward s7  0.30    0.55      0.68       1.72
=========== ======= ========= ========== =======

Seed 6 had the widest least margin, so it was locked first. Router2 diverged
on all twelve runs of ``make full`` under that lock. Barrel seed 1 came down
to 72 overused wires at iteration 54 and rose again to 5,237 by iteration 128,
and every other run had more overused wires and failing arcs at its last
iteration than ten minutes before it. At iteration 60 its overuse sat in
78 tiles between columns 32 and 47 and rows 16 and 40, on the nets of the
control domain's run control and register file (``flow/heatmap.py``), where
the core fills the holes of a dense part of the shell. The twelve runs were
stopped at iterations 42 to 127.

Under the seed-7 lock barrel, forward and the 35-tile barrel on seed 2
converged in 53, 74 and 46 iterations and met every clock, so it was
committed (commit 88bb15e, 65,006 cells on 7,286 logic tiles). A seed-4 lock
and six more references (seeds 11 to 16) had been started beside it and were
stopped in placement, unjudged. ``make full`` under the seed-7 lock is in
``runs/release-1.8.rst``.
