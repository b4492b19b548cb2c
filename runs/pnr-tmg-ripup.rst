Timing-driven rip-up, commit 53b2ce3
====================================

Every miss of the locked runs of commit 641f90d (``runs/pnr-641f90d.rst``)
but one was a single shell net between locked cells that the router took
around the core of that placement, while the same net was fast on the other
seeds. Router2 routes a net again only while one of its wires is overused. A
critical net that took a detour in an early, congested iteration kept it
once its wires were free, because nothing asked for it again. nextpnr's
``--tmg-ripup`` adds the nets of every arc that fails its clock to the next
iteration as well, up to iteration 1,500, and router2 ends only when no wire
is overused and no arc fails. On the netlists of commit e9a6b36 it could not
help, because 1,200 to 1,700 endpoints failed after the overuse was gone
(``runs/pnr-bfb6fb6.rst``). Here a few arcs fail, so we made it the default
(commit 53b2ce3, ``ROUTE_OPTIONS`` in the Makefile) and added the 35-tile
barrel to ``make full``.

The RTL, the netlists and the lock are those of commit 641f90d and
5d02b7a, so each placement is the one recorded for its seed. The pictures
drawn from the new images are identical, byte for byte, to the committed
ones (``place-*-locked-641f90d*.png``), and only the routing changed. All
twelve runs went side by side, one thread each (``make pnr-runs`` with
``ROUTE_OPTIONS=--tmg-ripup``, the command of commit 53b2ce3).

=========== ======= ========= ========== ======= ======= ========= ==================================
Run         proc    left link right link eth     ctrl    router2   commit 641f90d, plain router2
=========== ======= ========= ========== ======= ======= ========= ==================================
barrel s1   131.29  162.44    160.41     160.08  71.24   49 it.    the same
barrel s2   126.82  175.72    168.21     158.25  66.02   73 it.    the same
barrel s3   130.68  165.32    171.12     173.28  72.86   54 it.    met, proc 129.97, left link 177.34
barrel s4   122.61  182.28    154.54     150.72  67.00   84 it.    the same
forward s1  131.30  181.09    160.36     169.87  70.90   79 it.    proc 117.07
forward s2  133.40  162.34    161.63     160.26  62.56   87 it.    the same
forward s3  130.98  180.31    153.78     160.69  70.61   60 it.    the same
forward s4  128.92  175.62    168.92     165.40  68.98   117 it.   eth 109.51
barrel35 s1 118.16  182.75    173.91     156.32  69.76   1,500 it. proc 118.16
barrel35 s2 132.73  166.83    158.88     151.35  71.83   49 it.    proc 119.25
barrel35 s3 128.30  176.03    157.80     159.95  68.01   66 it.    right link 149.28
barrel35 s4 128.34  176.55    171.59     159.82  67.99   94 it.    met, ctrl 69.34
target      120     150       150        125     50
=========== ======= ========= ========== ======= ======= ========= ==================================

Figures are MHz. The last column gives the clock that missed on commit
641f90d, or a figure that changed in a run that met before.

Five runs never had a failing arc during routing (barrel s1, s2 and s4,
forward s2 and s3). Their iterations and figures are exactly those of the
plain router. In the others, a few arcs failed while the overuse was still
high (2 to 95 arcs, at iterations 1 to 36), were routed again at once with
their criticality, and router2 ended within 117 iterations, for
example::

  Info:     iter=5 wires=1132249 overused=5893 overuse=5924 tmgfail=95 archfail=NA
  Info:     iter=117 wires=1141270 overused=0 overuse=0 tmgfail=0 archfail=0

(forward s4). Eleven of twelve runs meet every clock, hold and crossing
(``make report``; slot reads 4.53 to 5.65 ns against 8.33 ns). The shell
nets that missed before are fast on every seed. The worst proc path of
forward s1 and of 35-tile barrel s3 is now the slot reader's veto flag,
with 0.717 and 0.539 ns of slack (``make paths``).

The 35-tile barrel's seed 1 still misses. From iteration 239 on, four arcs
failed and stayed failing until iteration 1,500, where router2 stops
considering timing and ends (2,406 s of routing, against 210 to 313 s for
the other runs on this machine). Its worst path is in the core::

  -0.130   8.463      2    85%  u_core.gather.lane[1].used.gather_lane.first_term_TRELLIS_FF_Q_3.Q
                                    -> u_core.gather.lane[1].used.gather_lane.first_hit_TRELLIS_FF_Q_3.DI

The placer put the lane's carry chain at (21,3) and three of its four term
bits at x 15 to 17 near the adder tree, and the fourth term bit at (92,44),
on the side of the lane's tile table (x 79 to 88), 71 tiles from the chain. No route of that distance
meets the period, so this is a placement miss that routing cannot fix.

``make closure`` on the twelve runs::

  barrel: closed on the committed seed 2 and seeds 1 3 4, 4 of 4 runs met  PASS
  barrel35: closed on the committed seed 2 and seeds 3 4, 3 of 4 runs met  PASS
  forward: closed on the committed seed 2 and seeds 1 3 4, 4 of 4 runs met  PASS

so the 35-tile barrel is closed on the unchanged shell. A seed that cannot
meet its clocks now takes 1,500 router iterations before it ends, about
40 minutes here, and ``make full`` waits for it. ``make full`` on a clean
clone of commit 53b2ce3 wrote the same twelve reports byte for byte
(``runs/release-1.2.rst``).

The placements are those of commit 641f90d. Committed seed 2 (shell blue,
core red, a tile with cells of both drawn blue):

.. image:: place-barrel-locked-641f90d.png

.. image:: place-forward-locked-641f90d.png

.. image:: place-barrel35-locked-641f90d.png

Not run: seeds other than 1 to 4, and ``--tmg-ripup`` on an unlocked
reference, so a new lock taken with it has not been tried.
