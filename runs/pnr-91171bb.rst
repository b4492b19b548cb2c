Locked runs on commit 91171bb, make full
========================================

This round changed only the core, against the two structures that limited
proc in ``runs/pnr-5d02b7a.rst``, so the shell netlist and the lock of commit
5d02b7a stayed as they were (``place_shell: bound 64223 shell cells`` in every
run). The sort takes its start a cycle early and registers it in 14 kept
copies of at most 98 loads, where one flip-flop drove about 850. Each table
RAM takes its towers from the input route stage into a ring of twelve read
addresses, so its address register loads from a flip-flop with no LUT, where
a one-hot row select ran from the tower registers to the block RAM. Every core
port keeps its cycle, and ``make test`` passed on this commit with only the
listed skew miss. The ring costs about 1,000 flip-flops per core
(``runs/ooc-core.rst``, run 10).

=========== ======= ========= ========== ======= ======= ============ ========
Run         proc    left link right link eth     ctrl    placer proc  router2
=========== ======= ========= ========== ======= ======= ============ ========
barrel s1   109.23  173.70    174.52     154.54  70.12   114.47       101 it.
barrel s2   113.07  175.50    162.97     161.03  72.48   118.27       99 it.
barrel s3   125.39  183.02    162.55     161.45  60.58   107.98       36 it.
barrel s4   127.39  189.57    160.85     144.34  72.42   90.16        75 it.
barrel35 s1 120.11  161.79    159.74     141.44  68.20   114.09       48 it.
target      120     150       150        125     50
=========== ======= ========= ========== ======= ======= ============ ========

Barrel s3 and s4 and the 35-tile barrel meet every clock, with hold met and
slot reads of 4.58 to 5.49 ns against 8.33 ns, and pass ``make report``. No
path from the old sort start or row select fails any more, though a start
copy into the operand enables still comes within 0.104 ns in barrel s2 (8.23
ns, no logic and 95 % routing). Barrel s1 and
s2 now miss on the cluster finder's slot write enables:
``cluster_finder.maximum_active`` and ``maximum`` through two LUTs into the
clock enables of ``slot_energy`` and ``slot_valid`` (-0.822 ns in s1, 6.17 ns
on one route, and -0.511 ns in s2).

The forward placements did not get through. With the ring the forward
netlist has 54,956 flip-flops (65.7 % of the device, 53,946 on commit
5d02b7a), and on all four seeds the static placer ended its analytic phase
with the flip-flop overlap at 3.4 % and the wire length at 1.10 million
(0.43 to 0.48 million on the good placements of commit 5d02b7a, with the
overlap at 2.1 to 2.6 %), and then sat in strict legalization of 24,983
cells for 26 minutes, when the four runs were stopped. On commit 5d02b7a forward s2 had done the same and then did not
route. The forward core in the holes of a locked shell is at the edge of what
the placer can legalize, so the ring, which fixes the address path, costs
the forward variant its placement.

Next: take the rings out again and keep the sort start copies
(``runs/pnr-4cb1c9e.rst``).

.. image:: place-barrel-locked-91171bb.png
