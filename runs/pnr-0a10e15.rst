Locked runs on commit 0a10e15, make full
========================================

This round merged the path fixes that followed ``runs/pnr-c80fbb9.rst``. On the
link side the processing strobes and the PPS edge are registered a cycle
ahead, the slot reader's read copies sit one LUT behind per-group candidate
copies (tag check from 6 to 4 levels, phase flag from 5 to 1), the receiver's
payload enable has three copies and its slot RAM is split into four memories,
each with its own write enable and address copy. In processing each link has
a veto copy fed by a kept OR tree per link group, and the scaler event
decodes and the slot pick are registered. The readout decodes the spy control
on the control clock before its synchronizer, and the recording and done
enables went from 12 to 2 levels. The core sorts on one carry chain per
compare with per-group count and candidate copies, and keeps a row ring per
table RAM.

The PPS input register had its clock enable tied high. With that tie every
pack of the forward and 35-tile netlists crashed in nextpnr-ecp5's constant
packer (10 of 10), and with the enable left open (``CEMUX "1"``) every pack
went through, the CI pack with no retry.

Unlocked candidates, forward (proc / left link / right link / eth / ctrl,
routed MHz):

=========== ======= ========= ========== ======= =======
Run         proc    left link right link eth     ctrl
=========== ======= ========= ========== ======= =======
forward s1  92.41   123.17    163.48     157.46  58.17
forward s2  99.80   116.67    136.44     140.31  68.37
forward s3  121.95  165.37    172.00     119.20  58.13
forward s4  116.81  90.43     130.43     124.72  52.65
forward s5  87.34   152.58    141.50     129.33  67.58
forward s6  97.27   102.89    162.84     139.02  60.55
=========== ======= ========= ========== ======= =======

Seed 3 was the only one to meet proc and both link clocks, and its eth missed
125 MHz by 0.39 ns (the MAC's ``count`` into the ``header_word`` select, 6
levels with a 3.23 ns detour). The lock was taken from it (65,383 shell
cells). Run again on a clean build, the reference gave the same five figures
to the last digit, and ``flow/lock_shell.py`` wrote the same cells from it.

``make full`` under this lock: the six runs below routed, held every crossing
within its limit (slot reads 4.79 to 7.39 ns against 8.33 ns), met hold,
packed and matched the lock (``check_lock: 6 of 8 images match``). Forward
seeds 1 and 3 did not route: router2's overuse came down to 74 at iteration
203 on seed 1 and then rose again, to 964 at iteration 245, and seed 3 stood
above 6,000 after 40 iterations. Both were stopped.

=========== ======= ========= ========== ======= ======= ============ ========
Run         proc    left link right link eth     ctrl    placer proc  router2
=========== ======= ========= ========== ======= ======= ============ ========
barrel s1   115.67  147.99    173.34     135.56  65.48   95.50        50 it.
barrel s2   63.12   157.31    134.01     104.57  49.18   43.86        53 it.
barrel s3   114.86  146.54    168.35     139.66  44.59   78.65        88 it.
barrel s4   102.55  154.51    169.35     137.19  63.55   72.36        58 it.
forward s1  no route                                     68.61        diverged
forward s2  112.17  154.56    151.63     144.13  66.73   95.50        69 it.
forward s3  no route                                     52.41        diverged
forward s4  104.09  168.72    154.27     139.78  47.49   81.39        78 it.
target      120     150       150        125     50
=========== ======= ========= ========== ======= ======= ============ ========

Against the lock of commit c80fbb9 (proc 103.16 to 119.06 MHz, left link
115.87 to 147.65) the left link is better (146.54 to 168.72, met on four of
six) and the right link met on five of six, but proc and ctrl are worse, and
two placements do not route.

Cause
-----

The locked forward seed 3 has the same netlist, seed and shell sites as the
reference, and still gets a placer estimate of 52.41 MHz against 121.95 routed
in the reference, and does not route. The shell takes 7,340 of the 10,455
logic tiles at about half their sites (32,159 flip-flops and 32,380 LUTs of
the shell), because the reference placed shell and core together at an even
density over the whole die. Only 3,115 tiles are left wholly free. With the
shell fixed, the placer fills the holes between shell cells anywhere on the
die with core cells, so one core path ends up at both ends of the die. In
barrel s2 a gather lane's ``first_hit`` at (23,7) feeds its ``tile_select`` at
(105,83) and back (14.6 ns of routing, 63.12 MHz), and the core's host write
decode runs from ``u_core.address`` at (64,32) through (99,71) and (11,17) to
a table RAM at (84,45) (18.5 ns of routing, ctrl at 49.18 MHz).

The shell's own worst paths are the veto into the core input copies
(``slot_reader.xing_m`` or ``sync_config`` through the OR trees into
``core_in_link[24..32].veto_copy``, 9.6 to 9.8 ns), the left receivers'
8b/10b lookup (5 to 6 levels in one spot, 6.4 to 6.8 ns), a receiver's
``byte_copy`` into payload enables about 46 columns away, the right side's
reset copy into the tap scan through a LUT, and the MAC header select.

Attempts on the core's placement under this lock
------------------------------------------------

Core held to lightly used tiles. A pre-place script bound every core LUT,
flip-flop and LUT RAM to the tiles where the shell has at most 3 LUTs and 3
flip-flops and no LUT RAM, in a 7 by 7 neighbourhood mostly made of such
tiles: 4,054 tiles with 30,608 free flip-flop sites, for the forward core's
21,171 flip-flops. (Held to wholly free tiles, the forward core did not fit:
2,574 tiles for 21,171 flip-flops.) The estimates went up for forward s3
(52.41 to 86.13 MHz) and barrel s2 (43.86 to 73.93) and down for barrel s1
(95.50 to 64.24), and router2 diverged on all four placements tried: overuse
7,086 to 13,547 after 11 to 28 iterations and rising (barrel s1, s2, forward
s1, s3). The core at two thirds of a compact region needs more wire than the
region's tiles carry.

Analytic placer. The heap placer under the lock gave estimates of 73.05
(barrel s1) and 77.99 MHz (forward s1), and router2 started at 87,450 and
80,038 overused wires and was at 50,225 and 35,640 and rising after 8 and 11
iterations. Both were stopped.

Core held to the reference's core tiles. See below.

Core held to the reference's core tiles. ``flow/lock_shell.py`` now also
writes the tiles where the reference placed core logic (``core_tiles``, 4,516
tiles), and ``flow/core_region.py`` binds the core's LUTs, flip-flops and LUT
RAMs to them with a margin of one tile (6,464 tiles, 38,077 free flip-flop
sites for 21,171). The reference run was made again for this and matched the
committed lock cell for cell. Of the eight locked runs, three routed and five
diverged (overuse 9,437 to 14,099 after 21 to 39 iterations and rising; barrel
s4 sat in the placer's legalization for 20 minutes first):

=========== ======= ========= ========== ======= ======= ============ ========
Run         proc    left link right link eth     ctrl    placer proc  router2
=========== ======= ========= ========== ======= ======= ============ ========
barrel s1   107.14  107.91    169.26     144.61  72.22   95.50        79 it.
forward s1  113.13  161.89    170.56     133.92  68.70   95.50        83 it.
forward s2  103.85  134.57    175.96     136.65  60.46   95.50        144 it.
=========== ======= ========= ========== ======= ======= ============ ========

Forward s3 is the reference's own netlist and seed with its core held to its
own tiles, and still did not route. The core's block RAMs are not held, and
the core's paths still run the height of the die (a table RAM's ``row_hot``
at (58,5) into its address register at (41,50) through (58,71), 9.6 ns in
forward s2), because the reference's core tiles themselves cover it. The
three attempts on the core's placement under a fixed shell (a compact region,
the analytic placer, the reference's own tiles) all left most placements
unroutable. ``CORE_REGION`` stays off by default.

Next: the shell paths above (veto, receiver lookup and payload enable, MAC
select, right reset) and the core's own long paths (host decode, start
fan-out, sort count), fixed in the RTL, and a new lock from a reference that
meets every clock (``runs/pnr-5d02b7a.rst``).

.. image:: place-forward-locked-0a10e15.png

.. image:: place-barrel-locked-0a10e15.png
