Shell lock on the full design
=============================

The shell lock is taken from one reference run of the barrel variant and then
applied to every run of both variants. ``flow/lock_shell.py`` writes the site
of every shell cell from the reference image into
``constraints/shell_placement.json``, ``flow/place_shell.py`` binds those sites
before placement, and ``flow/check_lock.py`` compares the routed images with
the lock. All runs below used the RTL as it stood before the present link
receiver changes, with the flow's synthesis commands, and nextpnr-ecp5 0.11.1
with the static placer.

Floorplan
---------

The floorplan was sized from the packed cell counts, with each region grown
until its cells filled at most 70 % of its logic sites and 90 % of its block
RAMs:

======== ================== ================ =========
Region   Tiles              LUT sites used   DP16KD
======== ================== ================ =========
left     x 1-23, y 1-94     10,093 of 14,960 0 of 36
right    x 115-125, y 1-94  4,456 of 6,800   0 of 12
top      x 24-114, y 1-28   12,672 of 18,200 28 of 40
middle   x 24-114, y 29-94  17,757 of 43,680 40 of 120
======== ================== ================ =========

The middle region holds the core. The 2,723 registers on both sides of the core boundary had no region. None
of the regioned runs got through placement:

================================ ==================================================
Run                              Outcome
================================ ==================================================
static placer                    still legalizing 55,429 cells after 25 min, stopped
analytic (HeAP) placer           ``Unable to find legal placement for cell
                                 'u_shell.right_side.link[9].receiver.up_LUT4_Z'
                                 ... after 10001 attempts``
HeAP, no placement timeout       no analytic iteration finished in 22 min, stopped
HeAP, no timeout, 60 % fill      no analytic iteration finished in 22 min, stopped
================================ ==================================================

Both placers legalize a cell by searching around its solved position, and
their solvers do not see the regions, so a cell solved far from its region
is not brought back into it. We therefore dropped the regions. The reference
run is the ordinary static placement, in which the pins hold the link
receivers and the top-side logic. It does not give the intended floorplan.
The shell takes the left two thirds of the die and the core the right third:

.. image:: pnr-reference.png

Lock
----

.. code-block:: sh

   nextpnr-ecp5 --85k --package CABGA756 --speed 8 --lpf constraints/l1t.lpf \
     --placer static --json top_barrel.json --seed 1 --no-route --write reference.json
   python3 flow/lock_shell.py reference.json constraints/shell_placement.json

The first lock held 56,205 cells: 28,837 TRELLIS_COMB, 26,522 TRELLIS_FF, 713
TRELLIS_RAMW, 28 DP16KD and the I/O, PLL and edge clock cells. A routed run
with the same command (without ``--no-route``) is the routability proof of the
reference and had not finished routing when this record was written.

Flip-flop pairing
-----------------

The earlier stand-in lock moved one cell in both locked variants, a reset
synchronizer stage (``u_ctrl_reset.stages``) from ``SLICED.FF0`` to
``SLICEA.FF1`` of its tile. That flip-flop has a constant D input. The packer
joins a flip-flop to the LUT on its D input (``FFs paired with LUTs``), here
the constant driver ``$PACKER_GND``, and the placer then puts the flip-flop
with its LUT whatever its own BEL says. ``$PACKER_GND`` was not locked. The
lock now takes in the packer's constant drivers and every cell named after a
pin (``*$tr_io``, ``*$tr_io$IOL``, ``*$tr_io$invert_T``).

On the real design the same mechanism moved more cells. When one LUT or
constant feeds several flip-flops, the packer pairs it with the first
flip-flop it meets, and that order depends on the whole netlist. After
packing, 46 shell flip-flops had a different partner in the forward variant
than in the barrel, for example::

   barrel   u_shell.right_side.tap_scan.delay_loadn_TRELLIS_FF_Q    on DI
   forward  u_shell.right_side.tap_scan.delay_loadn_TRELLIS_FF_Q_9  on DI

The locked forward runs failed to route on exactly that flip-flop, which sits
42 columns away from the LUT it was paired with::

   Warning: Failed to find a route for arc 9 of net
     u_shell.right_side.tap_scan.delay_loadn_TRELLIS_FF_Q_DI.
   ERROR: Routing design failed.

Two changes followed. ``flow/place_shell.py`` now checks, before placement,
that every locked flip-flop on a DI input sits next to the LUT that drives
it, and stops with a list of the cells otherwise. On the forward netlist
against the first lock it stopped at once with ``23 locked flip-flops are
paired differently from the locked design``, while the barrel netlist passed.
And the shell synthesis now ends with ``flow/split_drivers.py``, which gives
every shell flip-flop a LUT of its own on its D input (738 LUT copies and 53
constant LUTs on this shell). With it the pairing differences after packing
fell from 46 to 4.

The reference placement was then run again on the split netlists with the
same command, and the committed lock (56,996 cells) was written from it. The
placement check gives:

========== =========================================================
Netlist    Check before placement
========== =========================================================
barrel     all 56,996 cells bound, no pairing difference
forward    ``2 locked flip-flops are paired differently``, both in
           ``readout.event_builder.captured`` and paired with
           ``$PACKER_VCC`` and ``$PACKER_GND``
========== =========================================================

The two left are shell registers fed by core outputs that are constant in one
variant only (candidate positions ``K`` to 15), so the packer pairs them with
its constant drivers in that variant. They are not fixed. Either the core
drives every output from a register that synthesis keeps, or the top-level
synthesis gives each such shell register a constant LUT of its own that the
lock then places next to the register.

Runs
----

``make full`` with the lock above (before the split step), eight runs side by
side, on the same netlists as the reference:

.. code-block:: sh

   make full RTL_FILES=<list of the RTL snapshot>


=========== ======================= ===========================================
Run         Placement estimate      Outcome
=========== ======================= ===========================================
barrel 1-4  proc 62.4, left link    routing, not finished when this was written
            131.0, right link
            104.9, eth 162.8, ctrl
            51.1 MHz
forward 1-4 same                    routing failed on the arc above
=========== ======================= ===========================================

The placement estimates are the same in all eight runs to 0.1 MHz. We took
this to mean that each clock's worst path lies in the locked shell, which a
later timing of the placed images showed to be wrong for the processing clock
(see below).

Not done
--------

The committed lock belongs to the RTL snapshot of these runs. The link
receiver RTL has changed since, so the lock must be written again with
``make lock-shell`` (after removing the old file) once the shell RTL is
settled. No run has been placed and routed with the second lock, and
``make check-lock`` has not passed on the real design. The reference run with
routing had not finished either.

Why the processing estimate fell under the lock
-----------------------------------------------

On commit 0bda89c the placer's estimate of the processing clock fell from
95.3 MHz (barrel, seed 1, unlocked) to 67.1 MHz when the shell of that same
placement was locked and the design placed again. The placed images were
written as SDF (``--no-pack --no-place --no-route --sdf``) and timed with a
small script, which reproduces nextpnr's 67.12 MHz. Every one of the 61,143
locked cells sat on its reference site, and the shell clocks kept their
estimates to 0.01 MHz, so the lock itself held. The loss was in the core,
which was placed again around the fixed shell: its worst path (14.90 ns) ran
through a sixteen-way tile-select cluster of gather lane 12 that the placer had
legalized at x 20, y 80, in a hole of the shell, 55 to 80 columns from every
cell that drives or loads it::

   select_low_TRELLIS_FF_Q_1           X86/Y33 (reference)  X102/Y33 (locked)
   plane[1].group[2].group_select.lut  X90/Y91 (reference)  X20/Y80  (locked)
   net into the cluster 8.99 ns, net out of it 4.96 ns

Nineteen such clusters (eight LUTs, four PFUMX and three L6MUX21 each, a whole
tile) sat in shell holes, and 85 of the 200 worst processing endpoints passed
through them. The unlocked reference had the same kind of path as its worst
(10.49 ns), with these clusters a median of 21 tiles from their drivers. A
trial that held the core to columns 70 to 126 moved the clusters 60 rows away
instead (77.5 MHz). Commit 8f99328 builds the tile select from two-slice
eight-way selects only.

The same study found two faults in the lock tooling, both fixed in commit
f20e3fc: the lock bound the packer's constant drivers, whose paired
flip-flops were core cells, so two core flip-flops were never placed (and the
old check passed the image), and the six global clock buffers were not in the
lock. The shell is now every cell outside ``u_core``, and ``check_lock.py``
fails on any unplaced cell.
