Locked runs on commit 641f90d
=============================

Commit 641f90d changes the core only, on the three worst core paths of the
runs of commit e9a6b36 (``runs/pnr-e9a6b36.rst``):

- the cluster finder's ``maximum`` through the slot hit and a slot's write
  enable into the enables of that slot's 21 flip-flops (barrel s3, 8.36 ns,
  7.61 ns of it routing, 5.38 ns on the last net). Each slot column now
  registers its hit with the hit's energy and window, and each slot its own
  write enable, and the slots load from those registers a cycle later. The
  sort, the gather and the coincidence start a cycle later inside the same
  72-cycle pipeline (``SORT_START`` is ``FINDER_START + 19``), so the decision
  still leaves at ``R + 96``;
- the sort's write-step compare into the enables of the position valid bits
  (forward s2, slack -0.17 ns in ``make paths``), now a flag registered a
  cycle ahead once per group of four positions;
- the cluster threshold into the nine maximum compares (slack 0.19 ns on
  three runs), now one copy per window column, loaded at the start like the
  single register before.

The core-level testbench passes its 137,335 checks on all three variants, and
fails (269 checks) with the sort started a cycle early against the new finder.
The shell netlist is unchanged and the lock is that of commit 5d02b7a
(``check_lock: 8 of 8 images match``). Flip-flops: barrel 51,126, forward
53,054, 35-tile barrel 51,600; TRELLIS_COMB 49,459, 50,534 and 50,148.

``make full`` (seeds 1 to 4), and the 35-tile barrel on seeds 1 to 4 under
the same lock (``make pnr-runs RUNS="barrel35_1 ... barrel35_4"``):

=========== ======= ========= ========== ======= ======= ============ ========
Run         proc    left link right link eth     ctrl    placer proc  router2
=========== ======= ========= ========== ======= ======= ============ ========
barrel s1   131.29  162.44    160.41     160.08  71.24   118.27       49 it.
barrel s2   126.82  175.72    168.21     158.25  66.02   113.29       73 it.
barrel s3   129.97  177.34    168.41     166.14  67.89   118.27       107 it.
barrel s4   122.61  182.28    154.54     150.72  67.00   118.27       84 it.
forward s1  117.07  183.96    160.36     169.87  69.87   107.72       75 it.
forward s2  133.40  162.34    161.63     160.26  62.56   112.50       87 it.
forward s3  130.98  180.31    153.78     160.69  70.61   118.27       60 it.
forward s4  126.31  175.62    168.92     109.51  69.39   99.79        67 it.
barrel35 s1 118.16  182.65    170.85     144.15  63.28   83.30        49 it.
barrel35 s2 119.25  171.79    158.88     160.90  62.59   118.27       75 it.
barrel35 s3 130.28  183.59    149.28     159.92  69.22   118.27       53 it.
barrel35 s4 128.34  176.55    171.59     159.82  69.34   102.32       81 it.
target      120     150       150        125     50
=========== ======= ========= ========== ======= ======= ============ ========

All twelve placements legalized and routed, met hold and packed. The slot reads
took 4.53 to 5.40 ns against 8.33 ns in the eight runs of ``make full``, and
every other crossing was within its limit.

The barrel meets every clock on all four seeds, against two of four on
commit e9a6b36, and forward on seeds 2 and 3. The three core paths above are
gone from the worst paths of every barrel and forward run. What misses:

- forward s1, proc 117.07 MHz: the slot reader's ``xing_zero`` into a link's
  veto copy, 7.85 ns on one net between two locked shell cells, (61,38) to
  (67,75);
- forward s4, eth 109.51 MHz: the Ethernet-side reset of the derandomizer
  into the MAC's entry and next-entry registers, 6.23 ns on one net across
  the locked readout, (41,14) to (22,13);
- barrel35 s1, proc 118.16 MHz: a gather lane's term register into its own
  adder chain, which the placer put 71 tiles away in a hole of the shell
  (5.28 ns route), a core path of the 35-tile core;
- barrel35 s2, proc 119.25 MHz: the slot reader's ``xing_veto`` into a
  right link's veto copy, 7.69 ns on one net between locked shell cells;
- barrel35 s3, right link 149.28 MHz: a right receiver's state through its
  drop and code-error logic into the state enable, four levels and 5.59 ns
  of routing between locked shell cells 16 tiles apart.

Both shell misses of forward are single nets between locked sites that the
router took around the core cells of that placement; the same nets are fast
on the other seeds. They need a shell change (copies of the reset and of
the crossing flags per group of loads), and any change of the shell netlist
needs a new lock (README, partial shell lock).

The committed seed was 1 and is 2 from commit cc12bc0: seed 1 misses proc in
forward on the first shell net above. The four seeds of ``make full`` are the
same, and ``make closure`` finds::

  barrel: closed on the committed seed 2 and seeds 1 3 4, 4 of 4 runs met  PASS
  forward: closed on the committed seed 2 and seed 3, 2 of 4 runs met  PASS

The 35-tile barrel's core fits under the lock on all four seeds, and seed 4
meets every clock, hold and crossing (``make report`` passes; slot reads 4.81
and 5.42 ns). It is not closed by the rule of ``make full``: the committed
seed 2 misses proc by 0.75 MHz on a shell net.

Placement of the committed seed 2 (shell blue, core red, a tile with cells of both drawn blue):

.. image:: place-barrel-locked-641f90d.png

.. image:: place-forward-locked-641f90d.png

.. image:: place-barrel35-locked-641f90d.png

The 35-tile barrel's seed 4, which meets every clock:

.. image:: place-barrel35-locked-641f90d-s4.png
