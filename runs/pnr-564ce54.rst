Locked runs on commit 564ce54, and the partial lock that went before
====================================================================

Commit afb5598 changed the core (one route stage on the towers and tiles,
1,632 flip-flops fewer; tap copies in a tree of leads; the sort's step flag
per unit; the finder's slot row decoded a cycle ahead) and the shell (the
spy's first-record and load strobes registered ahead of their enables, the
trigger's load kinds registered ahead of the rejoin, busy and gate enables).
Forward came down from 53,967 to 52,408 flip-flops and the barrel from
52,041 to 50,482.

Partial lock
------------

Synthesis names LUTs after their nets, and the small change in the spy and
the trigger renamed LUTs all over the shell: 8,176 cells of the lock of
commit 5d02b7a were no longer in the netlist. A partial lock was tried for
the reference run, keeping every unchanged cell on its site and leaving the
rest to the placer: first with whole slices freed around every changed cell
(35,118 cells kept), then with flip-flop pairs, carry chains and LUT-RAMs
freed as a whole (37,904 kept), then with each flip-flop's DI LUT bound
beside its locked flip-flop whatever its name (47,803 of 64,198 kept). The
last two legalized on all seeds (wire length 0.56 to 0.62 million), but all
seven runs, six forward seeds with the LUTs bound and one without, aborted
in nextpnr-ecp5 0.11.1's annealing refinement on an assertion in its bel
binding (``arch.h:585``, ``slot == nullptr``). The partial lock was taken
out again (commit 7bafc84).

New lock from an unlocked reference
-----------------------------------

Seven unlocked forward runs of commit 7bafc84 were started side by side.
Seeds 1, 2, 4 and 5 routed in about 14 minutes with proc 109.29, 116.66,
122.53 and 112.18 MHz; seeds 3, 6 and 7 were stopped in routing once seed
4 had met every clock: proc 122.53, left link 172.15, right link 173.40,
eth 183.05, ctrl 68.37 MHz, hold met, the left slot reads 7.10 ns and the
right 4.19 ns against 8.33 ns. Its shell placement is the lock of commit
564ce54 (64,198 cells).

``make full`` under that lock, commit 564ce54:

=========== ======= ========= ========== ======= ======= ============ ========
Run         proc    left link right link eth     ctrl    placer proc  router2
=========== ======= ========= ========== ======= ======= ============ ========
barrel s1   117.50  156.81    149.75     171.61  68.41   100.24       64 it.
barrel s2   122.13  170.91    177.90     174.31  68.48   84.53        63 it.
barrel s3   114.43  170.47    176.21     152.65  71.26   95.55        46 it.
barrel s4   98.14   152.39    179.60     155.38  71.64   94.93        50 it.
forward s1  100.18  143.00    162.71     163.21  68.64   87.75        110 it.
forward s2  115.17  132.31    159.77     178.83  62.74   83.18        56 it.
forward s3  113.51  166.61    171.97     153.85  69.92   91.25        72 it.
forward s4  120.25  164.02    167.08     165.26  68.89   97.28        64 it.
target      120     150       150        125     50
=========== ======= ========= ========== ======= ======= ============ ========

All eight placements legalized and routed, met hold, packed and matched the
lock (``check_lock: 8 of 8 images match``); the slot reads took 5.54 to
6.21 ns (left) and 4.20 to 5.00 ns (right). Only barrel s2 and forward s4
met every clock. The 35-tile barrel reached proc 116.21 MHz on seed 1 (its
nextpnr log). The worst paths (``flow/paths.py``):

- barrel s4 and forward s1, s2 and s4: the slot reader's read address copy
  through the slot memory, the tag compare and the veto select into
  ``xing_veto``, five levels, up to 10.19 ns with 5.54 ns on one route from
  the reader in the middle to a left receiver's slot memory (-1.857 ns).
- barrel s4: the core's ``reset`` register into the new tap trees and the
  stage register's resets (-1.764 ns), a fan-out of some 180 loads.
- forward s1 and s3: linearization and gather block RAM outputs into their
  first registers, with 4.3 ns of clock-to-output and a route across the
  die.
- barrel s1, s2, forward s1, s2: the gather's ``tile_load`` into the 600
  resets of its tile shift; forward s2: the gather's hold strobe into 528
  enables; barrel s3 and four others: the linearization's row select into
  the address register's reset.

Against the lock of commit 5d02b7a (runs of commit 4cb1c9e) this lock gave
fewer passing runs (two of eight against two of six routed) and misses of
up to 2 ns on the slot read, which had not failed there, and the link clocks
missed on three runs. The shell was therefore put back to the netlist of the
seed-10 lock (commit 17a0ca9), and the core fixes above were kept with the
reset, tile-load and hold copies added.

.. image:: place-forward-locked-564ce54.png
