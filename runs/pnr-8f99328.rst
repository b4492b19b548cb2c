Full-device runs on commit 8f99328, floorplan and lock trials
=============================================================

Commit 8f99328 registers the shell and core boundary with two route stages
each way, keeps the gather's tile-table and select copies, builds the tile
select from two-slice selects, pipelines the 8b/10b checks and uses the block
RAM output registers. The netlists grew with it (``make pack``):

========== ============ ============ ======= =====
Variant    TRELLIS_COMB TRELLIS_FF   DP16KD  RAMW
========== ============ ============ ======= =====
barrel     53,090       50,285       68      701
forward    53,977       51,926       68      701
barrel35   54,377       50,679       70      701
========== ============ ============ ======= =====

against about 46,000 LUT4 and 40,000 flip-flops on commit a2ecf7d. The
machine also ran simulations, out-of-context runs and placement trials, so
the run times below are long.

With the floorplan
------------------

Barrel seeds 1 and 2 and a placement-only copy of seed 1 were started with
``flow/floorplan.py`` (all four regions; left x 1-28, right x 113-125, top
x 29-112 y 1-33, middle x 29-112 y 34-94). All three sat in
``Info: Strict legalising 65163 cells...`` for more than 12 minutes, where the
barrel of the previous netlist had legalized in about 4, and were stopped.

Placement-only runs of the barrel with one region at a time legalized with the
left or the right region alone (about 4 minutes each) and never finished with
the top or the middle region alone (stopped after 15 and 16 minutes). Those
two regions hold several large control sets (clock and set/reset pairs), and
the legalizer, which places a cell on the first legal site it meets and never
moves a placed macro again, mixes them over the tiles until a late flip-flop
of a rarer set has no tile it may join. ``flow/floorplan.py`` now gives each
control set of a region whole tiles of its own (``doc/floorplan.rst``):

=================================== ========= ===================================
Version                             Netlist   Outcome
=================================== ========= ===================================
per-set tile groups at 80 %         barrel35  legalized in 4.5 min, placed in 40
per-set tile groups at 80 %         barrel    ``Unable to find legal placement``
                                              after 3.7 min
per-set tile groups at 80 %         forward   still legalizing after 9.5 min
chain-aware sizing, free area       barrel    same error, seeds 1 and 2
chain-aware sizing, free area       forward   error after 7 min
=================================== ========= ===================================

At 70 % the groups do not fit the die. The regioned 35-tile barrel's
estimates were proc 67.7, left link 140.4, right link 141.5, eth 110.2 and
ctrl 66.4 MHz, against 89.2, 126.9, 122.1, 161.5 and 61.4 MHz for the
unconstrained barrel: the links gain from sitting at their pins, and the
processing and Ethernet clocks lose. It was not routed. The committed script
is the per-set version, and the flow runs without regions unless
``FLOORPLAN=flow/floorplan.py`` is given.

Without the floorplan
---------------------

The flow's command line without regions, two placer threads per run:

=========== ======= ========= ========== ====== ====== ==========================
Run         proc    left link right link eth    ctrl   Outcome
=========== ======= ========= ========== ====== ====== ==========================
barrel s1   89.17   126.92    122.12     161.47 61.38  router stalled, stopped
barrel s2   83.10   137.42    112.65     148.61 60.68  router stalled, stopped
forward s1  86.21   150.22    109.52     137.23 69.50  router stalled, stopped
forward s2  80.65   125.64    122.20     173.43 63.30  see below
=========== ======= ========= ========== ====== ====== ==========================

Figures are the placer's estimates in MHz. Router1 stalled on three of the
four: barrel s1 still had 245,403 arcs after 628 s and barrel s2 204,783 after
764 s, with about half of each batch ripped up and batches of 95 to 123 s;
forward s1 stalled later, at 193,487 arcs after 2,691 s. On commit a2ecf7d
one barrel seed of three and both forward seeds had routed. The wire-demand
map of barrel s1 (``flow/congestion.py``) shows no tile above 70 % of the
estimated supply, with its two hottest windows at the gather's tile-copy nets
and tile bus (x 109-114, y 47-52) and the linearization's host write data
next to a block RAM row (x 41-46, y 65-70). The map counts demand over
bounding boxes and a uniform supply per tile, so it does not see a shortage of
particular wires, such as those next to the block RAM rows, where router2 left
its overuse on the earlier netlist. So the kept copies did not make routing
easier, and the growth of the design (about 7,000 LUTs and 10,000
flip-flops) made it harder.

Forward seed 2 routed (router1 3,838 s; nextpnr exit status 1 for the
failing clocks, routed image written). ``flow/report.py`` reads:

============ ========= =========== ============= ======
Clock        Target    8f99328 s2  a2ecf7d s2    Result
============ ========= =========== ============= ======
left link    150 MHz   164.99 MHz  140.92 MHz    pass
right link   150 MHz   149.81 MHz  144.43 MHz    fail
proc         120 MHz   96.95 MHz   98.39 MHz     fail
eth          125 MHz   156.89 MHz  138.50 MHz    pass
ctrl         50 MHz    83.69 MHz   82.75 MHz     pass
============ ========= =========== ============= ======

No hold violation is reported. Every crossing is inside its limit: the slot
reads reach their capture registers in 4.52 ns (left) and 4.30 ns (right),
the link-to-processing nets in 2.22 and 1.40 ns, and the tightest, control to
the right link clock (the link reset synchronizer), takes 5.99 ns of 6.67.
The worst paths:

* Processing clock, 10.32 ns: the random trigger's run-gate compare and its
  two carry chains in series, as on commit a2ecf7d. Commit f24d225, which
  splits them over two stages, came after this netlist.
* Right link clock, 6.68 ns, 0.01 ns over: the comma search of right link 5,
  whose receiver the placer put at (58, 90), 3.94 ns of routing away from the
  history register next to its pins at (123, 71). A receiver next to its own
  pins, which the floorplan asks for, removes this route.
* Left link clock: 6.06 ns, the decoder's abcdei table; the decoder checks
  are no longer among the worst paths.
* Control clock: 11.95 ns into ``run_running``, passing at 50 MHz.

.. image:: pnr-forward-8f99328.png

Lock from an unconstrained placement
------------------------------------

A lock was written from the placement-only barrel seed-1 image (the same
placement as barrel s1 above), ``flow/lock_shell.py``: 63,572 shell cells.
Forward and the 35-tile barrel were then placed with ``flow/place_shell.py``
and the core region of ``flow/floorplan.py``. Neither converged: the static
placer's overlap stayed at 66 to 69 % of the logic cells for 2,900 iterations
(40 minutes), and they were stopped. The middle region is sized from the site
counts alone, but in an unconstrained reference the shell spreads over the
left two thirds of the die, so a large part of the middle region holds locked
shell cells and the core cannot fit in the rest. A lock meant for the core
region has to come from a regioned reference, as the floorplan study did on
the previous netlist. The same two placements were then run under the lock
without the core region.

Placed under the lock with ``flow/place_shell.py`` alone (no region), both
placed, and ``flow/check_lock.py`` passed on the reference and both locked
images (63,572 shell cells each on their locked sites). The shell clocks kept
the reference estimates exactly (eth 161.47, left link 126.92, right link
122.12 MHz), while the processing estimate fell to 79.0 MHz for the 35-tile
barrel and 42.8 MHz for forward, against 89.2 MHz for the barrel reference,
and the control estimate to 55.2 MHz for forward. The core fits, but only in
what the barrel's shell placement left, and the forward core is the larger.
Neither locked placement was routed.

.. image:: place-barrel35-locked-8f99328.png

The 35-tile barrel under the lock: the core (red) fills the right edge, the
bottom rows and holes in the shell.

What comes next
---------------

Find why the regioned barrel no longer legalizes, take the lock from a
regioned barrel, and cut the routing demand of the gather, which the larger
netlist made worse. The trigger fix (commit f24d225) and the PPS register
fix (commit a19ff82) have not been on the device yet.
