Locked runs on commit 5d02b7a, make full
========================================

This round fixed at their cause the worst paths of the locked runs of
``runs/pnr-0a10e15.rst``, in the shell and in the core.

- Veto. The slot reader registers nine group veto flags and the m = 0 flag at
  the slot capture, from the values that load the capture, and each link's
  part is one kept LUT of its bad flag, enable copy and sync flag. Each core
  input copy takes the registered flags through one LUT, where it had a
  5-level OR tree and a 24-bit compare fed from both edges of the die.
- MAC. The header word, entry, identification and offset loads come from
  strobes decoded a cycle ahead, and the header word loads through two LUT
  levels instead of six (eth out of context 180.6 and 193.3 to 200.6 and
  208.0 MHz on seeds 1 and 2, ``runs/ooc-readout.rst``).
- Receivers. The 8b/10b lookup is four small tables picked in two steps (3
  LUT levels instead of 5 to 6), the comma offset comes from the registered
  comma end, the error window compares are two registered steps, the payload
  shifts a cycle late from a registered byte so that its enable no longer
  crosses the die, and the right side's tap scan, configuration synchronizer
  and status groups each have their own reset copy. No documented link
  latency moved (``runs/ooc-link.rst``).
- Core. The sort's group count is two registered steps, the gather lanes
  register their lookup terms before the carry chains, ``in_start`` goes out
  through eight lead copies so no enable drives more than 48 flip-flops, and
  each table RAM and lane takes its own copy of the host request from the
  route stage and decodes it beside the memory. ``CORE_LATENCY`` stays 76 and
  table reads still answer in 6 control cycles. Out of context the host clock
  went from 108.7 to 162.7 MHz (barrel) and 109.5 to 159.1 MHz (forward), at
  about 1,500 more flip-flops per core (``runs/ooc-core.rst``, run 9).

``make test`` passed on commit 33de99e with only the listed skew miss, and
the clock-crossing check found 3,655 endpoints, none unsynchronized.

Unlocked candidates, forward (routed MHz):

=========== ======= ========= ========== ======= ======= ============ ========
Run         proc    left link right link eth     ctrl    placer proc  router2
=========== ======= ========= ========== ======= ======= ============ ========
forward s1  113.53  126.84    173.34     167.50  64.58   72.68        37 it.
forward s2  98.12   132.36    175.50     160.75  58.03   72.72        75 it.
forward s3  116.50  159.41    162.00     163.16  63.00   84.53        34 it.
forward s5  135.46  149.90    148.43     166.28  62.05   102.15       88 it.
forward s6  113.05  186.29    166.42     147.62  64.18   85.88        54 it.
forward s7  110.64  145.96    129.28     177.81  62.35   87.75        66 it.
forward s9  105.04  166.83    156.13     172.65  65.02   84.09        44 it.
forward s10 123.62  171.03    166.81     161.00  59.41   105.55       32 it.
target      120     150       150        125     50
=========== ======= ========= ========== ======= ======= ============ ========

Seeds 4 and 8 were stopped while routing (84 and 2 overused wires) once
seed 10 had met every clock. Against the candidates of commit 0a10e15 (proc
87.34 to 121.95, left link 90.43 to 165.37, eth 119.20 to 157.46 MHz) every
clock moved up. Seed 10 met every clock with hold, every crossing within its
limit (slot reads 4.72 and 4.76 ns against 8.33 ns) and ``make report``
passing, so the lock was taken from it (64,230 shell cells, with the 4,664
tiles of its core in ``core_tiles``).

``make full`` under this lock (``CORE_REGION`` off): seven runs routed, met
hold, held every crossing within its limit (slot reads 4.55 to 5.46 ns
against 8.33 ns), packed and matched the lock (``check_lock: PASS`` on each
of the seven). Forward s2 did not route: the static placer's last strict
legalization left the wire length at 1.90 million (0.57 million in forward s1)
and router2 started with 125,297 overused wires (62,709 to 67,661 in the
others), so it was stopped. The 35-tile barrel was placed and routed under
the same lock on seed 1 alongside, and met every clock.

=========== ======= ========= ========== ======= ======= ============ ========
Run         proc    left link right link eth     ctrl    placer proc  router2
=========== ======= ========= ========== ======= ======= ============ ========
barrel s1   107.02  179.92    161.84     160.46  67.44   111.72       38 it.
barrel s2   119.89  166.14    161.06     161.81  66.58   90.16        90 it.
barrel s3   114.42  181.79    163.13     159.57  66.79   100.30       102 it.
barrel s4   124.13  163.72    155.33     155.16  63.18   100.30       36 it.
forward s1  114.94  174.61    158.20     159.46  61.55   92.27        53 it.
forward s2  no route                                                   stopped
forward s3  117.61  170.33    165.76     151.08  66.57   87.75        124 it.
forward s4  95.84   186.88    142.84     128.90  70.31   77.21        66 it.
barrel35 s1 128.90  179.05    171.00     162.21  67.82   100.30       61 it.
target      120     150       150        125     50
=========== ======= ========= ========== ======= ======= ============ ========

Barrel s4 and the 35-tile barrel meet every clock and pass ``make report``.
Against the lock of commit 0a10e15 the left link is met on every run (was
four of six), eth and ctrl on every run, the right link on six of seven, and
proc went from 63.12 to 115.67 MHz up to 95.84 to 124.13.

Worst proc paths (``flow/paths.py``). Of the six runs that miss proc, five
are limited by two core structures:

- ``candidate_sort.start``, one flip-flop with about 850 loads, through a
  LUT into the units' ``queue_window`` set/reset or into the head copies
  (-1.011 ns in barrel s1, -0.407 in barrel s3, -0.367 in forward s1, and
  into ``step`` -1.397 ns in forward s4).
- a table RAM's ``row_hot`` ring into its read ``address`` register, through
  a LUT onto its set/reset (-0.008 ns in barrel s2, -2.101 ns in forward s4),
  because the ring sits by the tower inputs and the address register by its
  block RAM.

Forward s3 misses by -0.170 ns at one endpoint in the shell
(``event_builder.read_row_b`` into ``latency_buffer.lane_address``, 3
levels), and forward s4 also on the veto into a core input copy (-0.206 ns)
and on the right link (``side_copy`` into ``bad_history``'s set/reset,
-0.334 ns at one endpoint).

Next: both core structures, fixed inside the core with its ports unchanged,
so that the shell netlist and this lock stay as they are.

.. image:: place-forward-locked-5d02b7a.png

.. image:: place-barrel-locked-5d02b7a.png

.. image:: place-barrel35-locked-5d02b7a.png
