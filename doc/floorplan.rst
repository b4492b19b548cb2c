Floorplan
=========

The LFE5U-85F has 83,640 LUT4 and flip-flops in a grid of 126 by 95 tiles, with
208 block RAMs in rows across the die. The design uses 49,544 (barrel) and
50,637 (forward) TRELLIS_COMB, 51,466 and 53,394 flip-flops and 70 block RAMs
(commit 487ccb0, ``runs/pnr-receiver-state.rst``).

Intended plan
-------------

The shell is placed once and locked, and every variant is placed around it.
We want the link receivers against the edges their pins sit on, the readout,
MAC and host logic along the top next to the 3.3 V banks, and the middle of the
die left to the core, which is the only part that changes between variants.
``flow/floorplan.py`` sizes the regions from the packed netlist, with each
region grown until its cells fill at most 70 % of its logic sites and 90 % of
its block RAMs, counting the sites each cell type really needs: a LUT RAM
takes the RAMW site of slice C and so both LUTs of that slice, LUT RAM fits
only in slices A and B, and the eight flip-flops of a tile share one clock and
one set/reset. The middle region must hold the core with 10 % to spare, so
that the 35-tile barrel fits too. On the netlists of commit 8f99328 the boxes
are the same for every variant:

======== ================== ================= =========
Region   Tiles              LUT sites used    DP16KD
======== ================== ================= =========
left     x 1-28, y 1-94     12,797 of 18,360  0 of 48
right    x 113-125, y 1-94  5,643 of 8,160    0 of 16
top      x 29-112, y 1-33   14,048 of 20,160  28 of 36
middle   x 29-112, y 34-94  20,246 of 36,960  40 of 108
======== ================== ================= =========

The slot reader and the core's boundary registers (about 2,400) have no
region, so the placer puts them between the shell and the core.

Packer clusters
---------------

The packer places a flip-flop with the LUT on its D input, the LUTs of a wide
function, a carry chain and a LUT RAM each as one cluster, and every cell of a
cluster must be legal in its own region. The first region runs assigned
regions by cell name, which split such clusters. The synchronizer flip-flop
``u_shell.control.sync_link_up.meta_TRELLIS_FF_Q_33`` (top) was paired with
the LUT ``u_shell.right_side.link[9].receiver.up_LUT4_Z`` (right) that drives
it, and 38 more link-up synchronizers were split in the same way. Such a
cluster has no legal site. The analytic placer stopped on it after 10,001
attempts, and the static placer's cluster search, which has no exit, kept
going until it was stopped. ``flow/floorplan.py`` therefore rebuilds the
clusters from the packed netlist and gives every member its root's region.

Control sets
------------

Every flip-flop of an ECP5 logic tile shares one clock and one set/reset net
with the other seven, and the two of a slice also share a clock enable. The
static placer legalizes at the end, largest macros first, and never moves a
placed macro again; a cell with no legal site left in its region is searched
for without end. A cell placed far from its region lands on the first legal
site met inside it, so the control sets of a region end up mixed over its
tiles, and a late cell of a rarer set finds no tile it may join. On the
netlists of commit 8f99328 the left and right regions alone legalized in about
4 minutes, while the top or the middle region alone never finished. The script
therefore gives each clock and set/reset pair of a region whole tiles of its
own, sized from its flip-flops, LUTs, slices and LUT RAMs at 80 % of the
tiles and handed out row by row, and the largest set of the region takes what
the others leave. The boundary registers and the slot reader get groups of
their own in the top rows of the middle region. At 70 % the groups do not fit
the die.

What the tools give today
-------------------------

With the per-set groups the 35-tile barrel placed with all four regions
(strict legalization in about 4.5 minutes). Barrel and forward did not: they
end with ``Unable to find legal placement`` (the legalizer's rip-up budget)
or legalize without end. The placer's estimates of the regioned 35-tile
barrel were worse than unconstrained on the processing (67.7 against
89.2 MHz) and Ethernet clocks (110.2 against 161.5 MHz), and better on the
link clocks (left 140.4 against 126.9, right 141.5 against 122.1 MHz). None
of the regioned placements was routed. The flow therefore runs without regions
by default (``FLOORPLAN=flow/floorplan.py`` turns them on), and the open
items are listed in the README.

nextpnr-ecp5 0.11.1 gives no name for a cell it cannot legalize, and its
strict legalizer has no exit for a cell without a legal site in its region,
so a failing region shows only as a run that does not end. A lock taken
from an unconstrained placement does not combine with the core region either:
in an unconstrained placement the shell spreads over the left two thirds of
the die, so much of the middle region holds locked shell cells, and the
placer's overlap stayed at 66 to 69 % for 40 minutes
(``runs/pnr-8f99328.rst``).

The shell lock (``flow/lock_shell.py``, ``flow/place_shell.py``,
``flow/check_lock.py``) binds every cell outside ``u_core`` to its site in the
reference run. In the joined netlist every shell flip-flop that loads a core
output gets a LUT of its own (``flow/split_drivers.py --prefix``), so both
variants have the same shell cells and the packer pairs them alike. On commit
8f99328 a lock taken from an unconstrained barrel placement placed forward and
the 35-tile barrel with every shell cell on its site (``check_lock`` passed on
all three images), with the processing estimate at 42.8 MHz for forward and
79.0 MHz for the 35-tile barrel, against 89.2 MHz for the barrel reference.
The lock is not committed, because no locked run has routed.

What the committed lock gives
-----------------------------

The committed lock (commit 88bb15e) comes from the routed forward seed-7
run of the RTL of commit 3d2a2e6, placed without regions, which met every
clock with hold and every crossing in its limit
(``runs/pnr-pps-epoch.rst``). The shell takes the left half of the die and
its lower rows, and the core a block in the upper right and a strip down the
middle to the bottom edge, so the receivers are not held at their pins. The
left receivers sit in the left half, but their slot memories lie towards the
slot reader in the middle, and the placer spreads some receivers over 20 or
more rows. The link clocks met 150 MHz on eleven of the twelve locked runs
(left 151.10 to 169.41 MHz, right 148.68 to 174.09 MHz), the miss being a
right receiver whose symbol copy and decoder sit 25 columns apart.
``make check-lock`` finds the 65,006 shell cells on their sites in every
routed image, the 35-tile barrel's too, whose core fits and routes under the
same lock. The shell covers 7,286 of the 10,455 logic tiles.

A lock is only as good as the shell paths its reference leaves. Locks from
references that met every clock still failed when a path between shell cells
had about 0.1 ns of slack in the reference, because the core's routes take
some of the shell's wires, or when the reference had split its core in two
parts among the readout's cells (router2 diverged there), or, as with the
seed-6 reference of commit 3d2a2e6, when the core had to fill the holes of a
dense part of the shell around the control block (router2 diverged on all
twelve runs). The committed lock was picked by routing the committed seed of
each variant under it.

The shell takes 7,286 of the 10,455 logic tiles at about half their sites,
because the reference placed shell and
core together at an even density over the whole die. With the shell fixed, the
static placer fills the holes between shell cells with core cells, and some
core paths then run the length of the die. We tried three ways to hold the
core together under a fixed shell on the lock of commit 0a10e15
(``runs/pnr-0a10e15.rst``): a region of lightly used tiles, the analytic
placer, and a region made of the tiles where the reference had placed its own
core (``CORE_REGION=flow/core_region.py``, fed from the ``core_tiles`` that
``flow/lock_shell.py`` writes into the lock). Router2 diverged on most
placements of each, so none is on by default. What helped instead was to make
the core's long nets tolerant of distance: registered copies of every wide
enable, host requests copied to each RAM, and no logic after a long route.

Under the previous lock (commit 5d02b7a), commit 641f90d met every clock on all four barrel seeds
and on forward seeds 2 and 3, and every forward placement of commits
17a0ca9 to 641f90d legalized (``runs/pnr-641f90d.rst``). Most of its misses
were single shell nets between locked sites that the router took around the
core of that placement. With router2's timing-driven rip-up (commit
53b2ce3, ``runs/pnr-tmg-ripup.rst``) those nets take their direct routes on
the same placements, and every run meets every clock but the 35-tile
barrel's seed 1, where a gather lane's term bit sits 71 tiles from its sum
chain. Flip-flops whose
set/reset or enable net no other flip-flop shares go wherever whole free
slices are left in the locked shell, which scattered the linearization's row
rings as far as the die's corners until they became plain flip-flops. A
lock taken from forward seed 4 of commit 7bafc84 for a changed shell
(commit 564ce54) gave fewer passing runs and was not kept
(``runs/pnr-564ce54.rst``).

We also tried to lock the routes of the shell's own nets from the same
reference, so that those shell nets could not be detoured around the core.
Router2 of nextpnr-ecp5 0.11.1 cannot complete a partly routed net, and it
found some pin of a net left to it without a way in under each of the four
forms of that lock we tried, down to the 2,749 nets spanning 16 tiles or
more, so the lock holds the sites alone (``runs/pnr-routelock.rst``). The
same work showed that this nextpnr keeps a slice's LUT input swap rule from
the last LUT bound there, so a carry or RAM cell that the placer tried in a
slice and moved away leaves the swaps of the logic LUT that stays closed.

Earlier locks were taken from forward seed 9 of commit cbeae8b's RTL (commit
74daafb), forward seed 7 of commit 325cc9b's RTL (commit
487ccb0), forward seed 5 of commit cbeae8b's RTL (commit 4cca9dd), forward seed
7 of commit e19e5a8's RTL (commit 102ce2e), forward seed 14 of commit 8edfcf5's RTL,
forward seed 10 of commit 5d02b7a's RTL (used up
to commit 33da93a), forward seed 3 of commit 4603a65 (commit
3acf062), forward seed 4 of commit 6fc9b98's RTL, forward seed 5 of commit
c80fbb9 and forward seed 3 of commit 0a10e15.

.. image:: ../runs/place-forward-locked-88bb15e.png
