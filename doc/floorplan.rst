Floorplan
=========

The LFE5U-85F has 83,640 LUT4 and flip-flops in a grid of 126 by 95 tiles, with
208 block RAMs in rows across the die. The design uses about 46,000 LUT4,
39,000 flip-flops, 68 block RAMs and 713 LUT-RAM slices (first full-device run,
``runs/pnr-barrel-first.rst``).

Intended plan
-------------

The shell is placed once and locked, and every variant is placed around it.
We want the link receivers against the edges their pins sit on, the readout,
MAC and host logic along the top next to the 3.3 V banks, and the middle of the
die left to the core, which is the only part that changes between variants.
Sized from the packed cell counts, at most 70 % of the logic sites and 90 % of
the block RAMs of each region:

======== ================== ================ =========
Region   Tiles              LUT sites used   DP16KD
======== ================== ================ =========
left     x 1-23, y 1-94     10,093 of 14,960 0 of 36
right    x 115-125, y 1-94  4,456 of 6,800   0 of 12
top      x 24-114, y 1-28   12,672 of 18,200 28 of 40
middle   x 24-114, y 29-94  17,757 of 43,680 40 of 120
======== ================== ================ =========

The middle region holds the forward core, the larger of the two, with room
for the 35-tile barrel.

What the tools give today
-------------------------

nextpnr-ecp5 0.11.1 did not legalize a placement with these regions. The
static placer was still legalizing after 25 minutes, and the analytic placer
gave up on a right-side receiver cell after 10,001 attempts, because both
solve positions without the regions and then search for a legal site near the
solved position. The reference placement is therefore the unconstrained static
placement, in which the pins hold the link receivers and the top-side logic.
The shell takes the left two thirds of the die and the core the right third
(``runs/pnr-reference.png``).

The shell lock (``flow/lock_shell.py``, ``flow/place_shell.py``,
``flow/check_lock.py``) binds every shell cell, the packer's constant drivers
and the I/O cells to the sites of the reference run. In the joined netlist
every shell flip-flop that loads a core output gets a LUT of its own
(``flow/split_drivers.py --prefix``), so both variants have the same shell
cells and the packer pairs them alike. On commit 0bda89c a lock taken from a
barrel placement placed both variants with every shell cell on its site
(``runs/pnr-fe16817.rst``). The lock is not committed, because no locked run
has routed and the shell has changed since. The open items are listed in the
README.
