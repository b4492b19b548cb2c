Core region alone and timing-driven rip-up, netlists of commit bfb6fb6
=====================================================================

These runs used the netlists of commit bfb6fb6 (the RTL of commit 4603a65,
under the lock of commit 3acf062) to try two flow settings before the next
RTL changes. Every run had one thread and ran side by side with others.

Locked runs repeat exactly
--------------------------

Forward seed 4 and barrel seed 2 were placed and routed again under the
committed lock, on a different machine from the ``make full`` of
``runs/pnr-3acf062.rst``. Both came out with the same figures to the last
digit (proc 89.09 and 87.49 MHz, left link 117.70 and 135.39, right link
146.09 and 140.49, eth 122.84 and 130.91, ctrl 52.72 and 57.26), so a locked
run on a given netlist and seed is reproducible, and a difference between two
runs of different netlists comes from the netlists.

Core region alone
-----------------

Regions have so far failed in the legalization of the shell's regions. With
``FLOORPLAN=flow/floorplan.py FLOORPLAN_REGIONS=middle FLOORPLAN_GROUPS=0``
the core alone goes into a plain rectangle (x 29 to 112, y 34 to 94) and the
shell is free. This legalized at once and routed on two of three seeds:

============= ======= ========= ========== ======= ======= =====================
Run           proc    left link right link eth     ctrl    router2
============= ======= ========= ========== ======= ======= =====================
barrel s1     84.50   121.15    145.05     104.89  59.63   128 it., 355 s
forward s1    70.62   119.42    130.26     118.08  62.50   74 it., 267 s
forward s2    --      --        --         --      --      diverged, stopped
============= ======= ========= ========== ======= ======= =====================

On forward seed 2 the overuse grew to 25,074 wires at iteration 113, and the
run was stopped. The rectangle runs to the bottom edge, so the core spreads
over the lower half of the die and the shell fills the top and both sides
around it (the processing clock then crosses between them along the whole
width). Against the unlocked runs of commit 4603a65 the barrel's processing
clock is better (84.50 against 76.04 MHz on seed 1) and every shell clock is
worse, and forward is worse on all of them. A lock taken from such a
placement would not be better than the committed one, so the core region was
not used.

Timing-driven rip-up
--------------------

``--tmg-ripup`` lets router2 rip up routes on failing paths as well as
overused wires. On the locked forward seed 4 and barrel seed 2 placements
router2 reached no overused wire within a few dozen iterations and then kept
iterating on the 1,200 to 1,700 failing endpoints without converging
(1,247 iterations on forward seed 4 in 49 minutes, stopped). The option
finishes only when timing is already met, so it cannot help until the
clocks are close.
