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
