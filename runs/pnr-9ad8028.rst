Unlocked references on commit 9ad8028 (not kept)
================================================

Commit 9ad8028 gave the slot reader three kept copies of its veto flags and
its crossing-zero flag, one per third of the core inputs (links 0 to 11, 12
to 23, 24 to 33), loaded in the same cycle as the flags themselves. It aimed
at the shell misses of commit 641f90d (``runs/pnr-641f90d.rst``): the
crossing-zero flag (forward s1) and a veto flag (35-tile barrel s2) each
drove the veto LUTs of all 34 links over one net, which the router detoured
around the core on those placements. The link, control, readout and bus
synchronizer testbenches and the 15 top-level CI runs passed on it, and the
clock-crossing check of its netlists found 3,682 synchronized endpoints and
none unsynchronized.

A change of the shell netlist needs a new lock, taken from an unlocked
reference that meets every clock. Eight unlocked forward runs, seeds 10 to
17, static placer:

=========== ======= ========= ========== ======= ======= ========
Run         proc    left link right link eth     ctrl    router2
=========== ======= ========= ========== ======= ======= ========
forward s10 104.04  156.37    157.55     125.96  69.39   57 it.
forward s11 104.23  154.18    172.18     175.59  66.93   58 it.
forward s12 105.91  173.13    142.03     174.83  67.52   39 it.
forward s13 102.39  155.35    121.60     172.86  68.36   40 it.
forward s14 94.65   162.73    144.80     150.90  73.14   48 it.
forward s15 119.49  156.08    172.00     157.33  71.27   33 it.
forward s16 88.33   155.26    160.85     162.31  58.20   47 it.
forward s17 101.11  135.83    152.18     163.51  71.41   36 it.
target      120     150       150        125     50
=========== ======= ========= ========== ======= ======= ========

None meets proc, so no lock could be taken. In all eight the worst proc path
is a slot read (a read-index copy through the slot memory and the group's
veto logic) that now ends at one of the new copies, not at the slot reader's
own flag: a copy placed next to its third of the core inputs moves the end
of the slot read, the tightest path of the shell, away from the slot reader.
The reference of the committed lock (commit 5d02b7a) met proc at 123.62 MHz
with the flags as they are. A copy that does not lengthen the slot read has
to be loaded from the registered flags, a cycle later, which moves the core
input by a cycle and the fixed latency with it; that was not tried.

Commit 60fbc85 reverts the change, so the shell and its lock are those of
commit 5d02b7a again. The eight runs ran side by side from 15:56 to 16:13.
