Routing congestion located and thinned, commit 4603a65
=======================================================

Router2 had diverged on all eight locked runs of commit 7bcc40b and on the
unlocked forward reference (``runs/pnr-7bcc40b.rst``). This record covers
where the overuse was, what the RTL changed for it, and the first runs that
routed with it.

Where the overuse was
---------------------

Two placed images of commit a067c0f were routed again with router2 and
``--router2-heatmap``, one process each, loaded with ``--no-pack
--no-place`` (which loses the derived clocks, so these two runs were not
timing-driven): the unlocked forward seed-3 reference and the locked 35-tile
barrel. The overused wires fell to a minimum and rose again in both, as in
the timing-driven runs, so the timing weights are not what kept them up:

=================== ============= ================= ==================
Image               minimum (at)  iteration 29      stopped
=================== ============= ================= ==================
forward reference   2,087 (19)    2,567             after 29
35-tile barrel      2,232 (18)    3,000 (27)        after 28
=================== ============= ================= ==================

``flow/heatmap.py`` on the reference's heatmap of iteration 13, the
overused wires per window of 8 x 8 tiles (rows from y 0 at the top):

.. code-block:: text

   iteration 13: 4416 overused wires in 753 tiles
         x0    x8    x16   x24   x32   x40   x48   x56   x64   x72   x80
   y0        0     0     0     0     0     6     0     0     2     0     0
   y8        0     0     0     6    70   198    76    16     0     0     0
   y16       0     0     2    53   499  1048   568   120    16     4     2
   y24       0     0     2    22   188   537   399    74     8    10     0
   y32       0     2     0     0    10    44    56    20     2     0     2
   hottest tiles: X46/Y21 37, X46/Y23 36, X42/Y20 34, X41/Y20 32, X44/Y23 32
   blocks by overused wires of their nets:
      1002   290 nets  u_shell.control.registers
       638   261 nets  u_shell.readout.derandomizer
       191    31 nets  u_shell.control.write_data
       183   127 nets  u_shell.control.run
       178   128 nets  u_shell.left_side.link
       140    59 nets  u_shell.readout.mac_tx

By iteration 29 every overused wire but a few dozen was inside x 24 to 63,
y 8 to 39, in the shell, and the core's area had none. The locked 35-tile
barrel showed the same window (its shell is the reference's). The window
holds the host registers, the derandomizer's block RAMs and their bank
select, and the readout's address synchronizers: in x 38 to 52, y 15 to 25
(165 tiles) the placer had put 918 LUTs and 863 flip-flops, no denser than
the die as a whole, so the demand is in the nets, not in the count of cells.
The two structures whose nets took the most were:

- the host register read multiplexer, one ``case`` over the full 16-bit
  address with 48 registers, which gathered about 1,000 register bits and
  their address decode into one place;
- the derandomizer's RAM, seven banks of 512 x 36 block RAMs (two per bank)
  with a 7:1 select of 64 bits on the read side and every write data bit
  going to seven RAMs.

What changed
------------

Commit 4603a65:

- ``l1t_dual_clock_ram`` takes the narrowest DP16KD mode whose depth holds the
  memory in the fewest banks: 512 x 36, 1,024 x 18 or 2,048 x 9. The
  derandomizer (3,584 x 64) is now two banks of eight 2,048 x 9 RAMs (16 block
  RAMs instead of 14, 70 in all): each write data bit goes to two RAMs and
  the read side selects between two banks. The spy's 1,024-word lanes need
  no bank select. The read latency is unchanged.
- A register read selects within each group of sixteen addresses (address
  bits 6 to 4) into a register per group, then the group, then the link
  status or the group: three control cycles instead of two.
- The event builder's capture registers load off the derandomizer's hold
  again (the change of commit 817f543 that commit a067c0f took back, now that
  ``flow/nextpnr.sh`` gets past the pack crash).

``flow/nextpnr.sh`` also runs a pack again when nextpnr aborted on an
assertion in its hash tables (status 134), another form of the same
memory-layout crash: the forward netlist of this commit aborted so on all
three forward seeds, and with ``GLIBC_TUNABLES=glibc.malloc.arena_max=1`` it
packed. Every run now writes its heatmaps, ``make congestion`` summarizes
them, and ``PNR_TIME_LIMIT`` (3 h) stops a run whose router does not converge.

Runs without a lock
-------------------

``make pnr-runs`` with no lock (``PLACEMENT`` pointing at no file), forward
seeds 1 to 3 and barrel seed 1 side by side, two placer threads each, while
the testbench ran on the same machine:

=========== ======= ========= ========== ======== ======= =========================
Run         proc    left link right link eth      ctrl    router2
=========== ======= ========= ========== ======== ======= =========================
barrel s1   76.04   127.75    154.27     128.27   60.48   converged, 112 it., 736 s
forward s1  (66.35) (114.32)  (140.15)   (146.63) (58.29) 1,851 overused at it. 132
                                                          and rising, stopped
forward s2  88.36   131.54    148.28     125.11   56.21   converged, 101 it., 690 s
forward s3  87.09   129.33    145.77     135.83   58.98   converged, 96 it., 714 s
=========== ======= ========= ========== ======== ======= =========================

Routed figures in MHz, from nextpnr's report; forward seed 1 never routed and
shows the placer's estimates in brackets. Placement took 13 to 15 minutes.
Every routed run meets hold. At the same iteration the overuse is now spread
out: forward seed 3 at iteration 13 had 952 overused wires in 378 tiles, at
most 8 in a tile, against 4,416 in 753 tiles and up to 37 in a tile on the
reference of commit a067c0f.

The worst processing paths, from ``flow/paths.py`` on the three routed
images (endpoints failing at 120 MHz, grouped by start and end block):

======================================================================= =============== ==========
Path                                                                    worst slack, ns endpoints
======================================================================= =============== ==========
``slot_reader.xing_valid`` to the latency buffer's held words (CE, LSR) -2.98 to -4.82  244-1,975
``event_builder.held`` to the capture registers' enables                -1.71 to -3.32  303-596
``event_builder.copying`` to the capture registers' shift enables       -2.42           153
``core_rst`` to the scaler banks' LUT-RAM write data                    -2.09 to -2.58  150-186
``processing.decided``, ``trigger.word`` to the spy                     -0.86 to -2.02  23-189
``scalers.slot`` to the scaler snapshot and counts                      -1.40 to -2.41  92-128
``u_core.phase`` to the linearization table RAM (forward)               -0.15 to -2.63  2-47
``candidate_sort.unit_rank`` to the sort (barrel)                       -0.52 to -2.45  1-15
======================================================================= =============== ==========

The left link fails on 22 to 27 endpoints, all paths with no logic between
two flip-flops and 94 to 95 % of the delay in routing: a receiver's
``ended`` into its write fields' enables (-0.94 and -1.16 ns), and the side's
synchronized ``limit`` setting into the receivers' copies along the edge
(-0.73 to -1.07 ns). The right link misses by 0.08 to 0.19 ns on seeds 2 and 3
(the 8b/10b decoder and the tap scan's wait counter) and meets 150 MHz on
barrel seed 1. The control clock's worst path is the link status read
(16.95 ns against 20). The reset request from the control domain into the
right side's reset synchronizer took 8.14 ns against the 6.67 ns limit of the
crossing on forward seed 3.

The lock
--------

Forward seed 3 pairs every one of the 30,239 shell flip-flops with the same
driver as barrel seed 1 (15,969 pairs each), so both variants can take its
shell placement. Commit 3acf062 locks it (63,660 cells, ``flow/lock_shell.py``).

Next
----

``make full`` under this lock (``runs/pnr-3acf062.rst``). In the RTL: copies
of the latency buffer's capture and shift enables, the event builder's
enables from per-entry copies with the header registered a cycle, the link
side's settings through one copy per group of six receivers, and the reset
request copied in the control domain at each edge.
