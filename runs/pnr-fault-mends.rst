Fault mends under a new shell lock
==================================

Commit cbeae8b mends seven faults that top-level runs of release 1.6 showed
at the pins: a stopped forwarded clock that left its links UP, a FORCE lost
between a crossing's type decision and its accept, a missed spy-done
interrupt, a stale scaler answer after a time-out, an accept in flight at
``RESET_RUN`` counted in the new run, a coarse tap scan that loaded an
unmeasured tap, and resets taken as data. Every mend is in the shell, so the
shell netlist changed all over and a new lock was taken from an unlocked
reference (README, item 16).

Each fault has a test that fails on commit ab44bd8 and passes on commit
cbeae8b:

=========================== ================================= ================================================
Fault                       Test                              On commit ab44bd8
=========================== ================================= ================================================
stopped forwarded clock     top-level ``clockstop``           ``RUN_STATUS`` 0x884 while stopped, 1 crossing
                                                              accepted during the stop, 38 failed
FORCE before the accept     top-level ``forcewindow``         writes 24 to 28 cycles ahead lose the request,
                                                              572 failed
spy-done interrupt          ``tb_spy_done`` (readout)         22 of 64 one-crossing recordings without bit 4
scaler time-out             top-level ``scalerreset``         first read after the reset 4,487, expected 30
accept at ``RESET_RUN``     top-level ``resetrun``, barrel    ``EVENT_COUNTER`` 1 after ``RESET_RUN``, new run
                            and forward                       numbered from 2, 14 failed each
coarse tap scan             ``tb_link_scan`` (link)           tap 48 loaded where 32 was measured, 18 failed
resets taken as data        ``flow/cdc_check.py``             389 flip-flops (400 pairs) in every variant
=========================== ================================= ================================================

In the CI run on commit 74daafb (the RTL of commit cbeae8b) the new
top-level tests passed with 4,298,105 (``clockstop``), 4,349,411
(``forcewindow``), 4,577,373 (``scalerreset``) and 4,336,259 and 4,024,515
(``resetrun``, barrel and forward) checks and none failed, the unit benches
passed (``link_scan`` 48, ``spy_done`` 97 in Icarus and 385 in Verilator),
and the crossing check found no reset taken as data in any variant. The
stopped-clock rule changed one check of the existing ``linkup`` test, which
expected a link of the stopped side to keep its ``ALIGN`` or ``WAIT_SYNC``
state and now expects ``DOWN`` (commit a3e18fd).

Two shell paths cut on the way
------------------------------

The first six unlocked forward references of the mended RTL (before the two
changes below) gave:

=========== ======= ========= ========== ======= ======= ======== =================================
Run         proc    left link right link eth     ctrl    router2  result
=========== ======= ========= ========== ======= ======= ======== =================================
forward s2  122.37  167.20    166.72     163.05  59.52   43 it.   ctrl to left crossing 7.18 ns
forward s3  123.23  149.25    178.92     167.56  73.76   71 it.   left link missed
forward s6  131.15  152.32    150.35     176.12  60.49   46 it.   met
=========== ======= ========= ========== ======= ======= ======== =================================

Seeds 1, 4 and 5 were stopped when these came in. The crossing of seed 2 is
the left side's clock-loss flag into its stopped-clock synchronizers, which
now also feeds the control domain's 34 link views and the slot reader, so the
placer pulled the loss monitor further from the left edge (5.74 to 6.11 ns on
commit 487ccb0, item 2 of the README). The flag is now copied on the control
clock beside each group's synchronizer, as the reset request already was.
The left link of seed 3 missed on a receiver's reset copy, routed 5.08 ns
across a receiver that the placer had spread, into the set/reset of the
error window's 21 flip-flops. The window now takes the reset through its
registered clear only, so that route ends at one D input.

Out of context the left link side then gave 217.96, 221.93 and 201.78 MHz on
seeds 1 to 3 (``flow/ooc/link_ooc.sh``), where the RTL before the window
change gave 222.47, 213.27 and 194.14 MHz. Seed 3's worst path is the
decoder's match flag, as on commit 325cc9b.

References and lock
-------------------

Forward, unlocked, ``--tmg-ripup``, seeds 1 to 6 side by side on the netlist
of commit cbeae8b. The shell columns are the worst slack of a path with both
ends in the shell (``flow/paths.py``, 400 endpoints per clock):

=========== ======= ========= ========== ======= ======= ======== ========= ========= ==========
Run         proc    left link right link eth     ctrl    router2  shell     shell     shell
                                                                  proc      left      right
=========== ======= ========= ========== ======= ======= ======== ========= ========= ==========
forward s2  127.29  152.93    159.26     160.80  61.54   69 it.   0.477 ns  0.128 ns  0.388 ns
forward s5  139.66  152.21    174.19     165.81  66.38   76 it.   1.280 ns  0.097 ns  0.926 ns
target      120     150       150        125     50
=========== ======= ========= ========== ======= ======= ======== ========= ========= ==========

Seeds 1, 3, 4 and 6 were still in router2's rip-up after 697 to 824
iterations with 11 to 50 failing arcs when they were stopped. The worst left
link path of seed 5 is the configuration synchronizer's acknowledge into the
enables of its 45 destination flip-flops (0.097 ns).

The locks of seeds 5 and 2 were tried on the committed seed of every
variant:

=========== ======= ========= ========== ======= ======= ======== ========
Run         proc    left link right link eth     ctrl    router2  lock
=========== ======= ========= ========== ======= ======= ======== ========
barrel s2   137.42  154.08    155.84     170.42  71.98   101 it.  seed 5
forward s2  126.39  154.99    167.81     161.73  63.44   81 it.   seed 5
barrel35 s2 126.65  156.18    169.06     156.74  57.22   90 it.   seed 5
barrel s2   124.61  151.70    158.81     142.76  59.55   79 it.   seed 2
forward s2  --      --        --         --      --      stopped  seed 2
barrel35 s2 120.74  150.11    153.94     142.92  62.91   79 it.   seed 2
target      120     150       150        125     50
=========== ======= ========= ========== ======= ======= ======== ========

The forward run under the seed-2 lock was stopped with 7,233 overused wires
after 56 iterations. The seed-5 lock closed the committed seed of all three
and was committed
(commit 4cca9dd, 64,954 shell cells). ``make full`` on a clean clone of that
commit did not pass:

=========== ======= ========= ========== ======= ======= ===============================
Run         proc    left link right link eth     ctrl    verdict
=========== ======= ========= ========== ======= ======= ===============================
barrel s2   137.42  154.08    155.84     170.42  71.98   PASS
barrel s1   131.93  157.53    161.16     172.77  66.60   PASS
barrel s3   126.87  150.58    173.52     177.02  63.80   PASS
barrel s4   132.68  151.58    180.18     168.98  64.89   PASS
forward s2  126.39  154.99    167.81     161.73  63.44   PASS
forward s1  --      --        --         --      --      stopped, diverged
forward s3  121.08  152.42    163.91     149.23  67.41   PASS
forward s4  --      --        --         --      --      stopped, diverged
barrel35 s2 126.65  156.18    169.06     156.74  57.22   PASS
barrel35 s1 110.29  150.99    164.45     129.40  66.87   FAIL proc
barrel35 s3 116.24  141.28    154.25     174.19  68.14   FAIL proc, left link
barrel35 s4 106.37  154.44    157.85     136.09  66.70   FAIL proc
target      120     150       150        125     50
=========== ======= ========= ========== ======= ======= ===============================

The 35-tile barrel's proc misses are core paths (ring flags, a gather lane's
address, the coincidence), placed in the holes that this lock leaves, and
router2 ended all three at its 1,500th iteration. Its left link miss on seed
3 is the left side's configuration synchronizer, whose acknowledge enables 45
destination flip-flops spread along the edge (7.08 ns). The two forward runs
diverged (10,674 and 8,612 overused wires after 95 and 298 iterations) and
were stopped so that the next lock could be tried.

Six more references, seeds 7 to 12, ran on the same netlist. Seeds 8 to 11
met every clock, and seeds 7 and 12 were stopped in the rip-up (478 and 490
iterations, 2 and 8 failing arcs):

=========== ======= ========= ========== ======= ======= ========= ========= ==========
Run         proc    left link right link eth     ctrl    shell     shell     shell
                                                         proc      left      right
=========== ======= ========= ========== ======= ======= ========= ========= ==========
forward s8  131.68  150.53    166.28     155.86  70.87   0.739 ns  0.024 ns  0.653 ns
forward s9  130.62  153.99    155.57     182.45  66.87   0.677 ns  0.173 ns  0.239 ns
forward s10 120.12  153.09    182.98     165.86  69.04   0.008 ns  0.135 ns  1.202 ns
forward s11 127.02  153.80    152.91     165.21  67.51   0.460 ns  0.165 ns  0.127 ns
target      120     150       150        125     50
=========== ======= ========= ========== ======= ======= ========= ========= ==========

Seed 9 has the widest least shell margin, and its lock is committed (commit
74daafb, 64,954 shell cells on 7,252 logic tiles). It was not screened on the
committed seed first: ``make full`` on a clean clone of that commit was its
first trial, and it met every clock on eleven of twelve runs, forward seed 4
missing the left link by 0.05 ns on one receiver's comma search, so every
variant is closed (``runs/release-1.7.rst``):

=========== ======= ========= ========== ======= ======= ================
Run         proc    left link right link eth     ctrl    verdict
=========== ======= ========= ========== ======= ======= ================
barrel s2   127.57  155.79    158.55     141.06  67.34   PASS
forward s2  135.08  157.11    152.49     167.50  69.30   PASS
barrel35 s2 129.85  157.78    167.39     186.36  66.76   PASS
forward s4  128.24  148.72    158.60     147.84  68.74   FAIL left link
=========== ======= ========= ========== ======= ======= ================

Against release 1.6 the left link lost its margin (148.72 to 161.84 MHz,
against 161.08 to 183.32 MHz), and the control to left link crossing gained
it (4.34 to 5.12 ns, against 5.74 to 6.11 ns). The left link's worst paths
are long routes inside one spread receiver or from the side's configuration
synchronizer. No reference of the mended shell reached 170 MHz on the left
link, where release 1.6's seed-7 reference had 175.93 MHz. We did not find
which change moved the receivers.

What was not run
----------------

The processing clock could not be stopped at the pins, because the PLL model
keeps its outputs running when its reference stops, so the scaler time-out
with a stopped processing clock is covered by reasoning only. The top-level
``clockstop`` test stops the left clock for about 85 us. The coarse tap scan
is tested on four links of one side in the unit bench, not at the top level.
