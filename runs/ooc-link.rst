Left link side out of context
=============================

The left link side (``l1t_link_side`` with ``LINKS`` = 24, its 24
receivers, the shared tap scan, the crossing slots and the status and
configuration synchronizers) was synthesized with ``flow/ooc/link_side.ys``
and placed and routed out of context by ``flow/ooc/link_ooc.sh`` at the link
units' target of 200 MHz, against the 150 MHz link clock of the device. The
control clock is timed at 50 MHz.

.. code-block:: sh

   flow/ooc/link_ooc.sh 1
   # which runs, with one output folder per seed
   yosys -q -l build/link/ooc-1/synth.log -p "script flow/ooc/link_side.ys; \
     tee -o build/link/ooc-1/stat.txt stat; write_json build/link/ooc-1/netlist.json"
   nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context \
     --seed 1 --threads 1 --pre-pack flow/ooc/link_clocks.py \
     --json build/link/ooc-1/netlist.json --report build/link/ooc-1/report.json \
     --log build/link/ooc-1/pnr.log

nextpnr packs DELAYF and IDDRX2F only next to a pad, and stopped on the first
attempt with ``DELAYF 'link[9].delay' must be connected directly to top level
input or output``. The out-of-context script therefore reads
``flow/ooc/link_io_cells.v`` instead of the device cells. Its IDDRX2F is four
flip-flops on the link clock, DELAYF is a LUT that keeps the delay control
nets, and CLKDIVF, ECLKSYNCB and ECLKBRIDGECS are wires, so the forwarded
clock port carries the 200 MHz link clock constraint. The 96 gearbox
flip-flops are counted below although the device places them in IOLOGIC, and
the paths into the I/O cells are not timed here.

Result
------

The run before the last changes gave the following (the last run is at the
end of the table of worst paths). LUT4 and CCU2C are the yosys counts. nextpnr counts 8,921 LUT4 positions for the same netlist:
5,581 logic, 1,180 carry, 1,440 in the 360 DPR16X4 and 720 for their write
ports.

=============================== ==========
Cell                            Count
=============================== ==========
LUT4                            5,581
CCU2C                           590
TRELLIS_DPR16X4                 360
TRELLIS_FF                      7,399
=============================== ==========

The slot memories were mapped onto TRELLIS_DPR16X4 by yosys, 15 per link (58
bits in 4-bit-wide cells), which the count above confirms (360 = 24 x 15).

=========== ================ ===============
Seed        Link clock       Control clock
=========== ================ ===============
1           188.18 MHz       226.04 MHz
2           191.86 MHz       251.13 MHz
=========== ================ ===============

Those runs missed the 200 MHz target, the best at 191.9 MHz (seed 2). Both
worst paths were control paths of the tap scan, fixed since (last rows below,
where seed 1 of the present state reaches 202.6 MHz). The worst path of seed 1
then:

.. code-block:: text

   Source tap_scan.offset_errors_TRELLIS_FF_Q_6.Q
   ...    tap_scan.run_beats_best_LUT4_B_D_LUT4_Z.F
   ...    tap_scan.candidate_requesting_LUT4_C_Z_LUT4_C_Z_LUT4_Z.F
   Sink   tap_scan.scan_state_TRELLIS_FF_Q_4.DI
   1.29 ns logic, 4.02 ns routing

Timing closure
--------------

The first runs failed on long arithmetic or muxes in the tap scan and on
shared quasi-static registers that fan out to all 24 receivers. Each worst
path was fixed at its cause and the run repeated. Every path that was moved
by a register changes at most once in 15 link cycles (one crossing) or only
between scan steps, so the extra cycle costs nothing but latency. Writing the
slot one cycle later adds one link cycle (6.7 ns) between the last bit and the
slot, which the arrival phase measures like any other delay.

================================================ ============= ==============================================
Worst path (seed 1 unless noted)                 Fmax          Fix
================================================ ============= ==============================================
receiver state, 24-way request mux, tap scan     157.9 MHz     requests registered and searched one link per
pointer and selection enables                                  cycle, gearbox bits muxed in two stages, decoder
                                                               tables registered, comma search registered
side phase through mod-10 labels into every      155.3 MHz     labels registered from a constant table
receiver's offset register
tap scan run length compare into best run        170.2 MHz     compare and last-tap test registered, since
enables                                                        both change only in JUDGE
tap scan phase through mod-10 offset classes     161.6 MHz     one-hot offset classes from a constant table
byte registers, link number compare, count       186.5 MHz     sync crossing taken one cycle late
clear on 24 registers
shared ``crossing_last`` into every receiver's   186.1 MHz     compare split into 2-bit matches and a
24-bit compare                                   (199.6, s3)   second register stage
byte registers, symbol error, crossing result    187.4 MHz     crossing result registered in three terms and
into the slot flags (seed 2); status handshake   (193.7, s2)   the slot written one cycle later; status sent
enable on 337 registers (seed 3)                 (182.4, s3)   in groups of four links
shared ``error_limit`` into every receiver's     189.8 MHz s2  local copy of the limit in each receiver
threshold compare
tap scan offset errors into the JUDGE state      188.2 MHz     after the comma compares were registered and
(seed 1), tap scan's ``scan_done`` into a        (191.9, s2)   the receivers took per-receiver copies of the
receiver's tap enable with 4.5 ns of routing                   side's settings (commit fe16817), seed 1 gave
(seed 2)                                                       178.1 MHz, its worst path the side reset
                                                               routed 3.09 ns into the side phase
side reset into the side phase and labels;       178.1 MHz     the reset copied once for the side's own
then the tap scan verdict into JUDGE                           logic and once per receiver, the labels taken
                                                               without a reset term, and the verdict
                                                               registered in a SCORE state before JUDGE
                                                               (commit 0bda89c): 202.6 MHz
================================================ ============= ==============================================

The last run, seed 1 on commit 0bda89c, meets the 200 MHz target at
202.59 MHz (control clock 266.95 MHz). yosys counts 5,927 LUT4, 596 CCU2C,
360 TRELLIS_DPR16X4 and 9,083 TRELLIS_FF; the flip-flops grew by 1,684 from
the per-receiver copies and the comma compare registers. Seeds 2 and 3 were
not rerun on this state.

Edge clock bridge
-----------------

A placed test (``flow/ooc/link_bridge.sh`` with ``link_bridge_top``: six
links, three in bank 7 at C5, D4 and N3, three in bank 6 at P5, R6 and AB3,
forwarded clock on N6, which is PCLKT7_1) was run with
``nextpnr-ecp5 --85k --package CABGA756 --speed 8`` and routed at 188 MHz
against the 150 MHz link clock. nextpnr wants the PCLK pin on ``CLK0`` of
ECLKBRIDGECS, its ``ECSOUT`` on the ``ECLKI`` of one ECLKSYNCB, and that
synchronizer's output on the ``ECLK`` of every IDDRX2F and on ``CLKI`` of the
CLKDIVF. It then places the synchronizer on the bridge's own site and
promotes the edge clock to ECLK1 of both banks (``Promoted 'side.edge_clk' to
bank 7 ECLK1``, ``... bank 6 ECLK1``). This matches the ECLK_L tile of the
Trellis database, where ``ECSOUT`` feeds BRGECLKSYNC1 and its output reaches
both banks' ECLK1 multiplexers.

``CLK1`` must stay unconnected. Tied to a constant it failed with ``Unable to
route edge clock source '$PACKER_GND_NET' to pin 'side.bridged.bridge.CLK1'
using dedicated routing``. Without the bridge the same test also routed,
through the bank-to-bank neighbour path (bank 7 ECLK0 and bank 6 ECLK0), but
we keep the bridge because that path's skew is not characterized.

Resources against the estimate
------------------------------

The requirements estimate 7,500 LUTs for all 34 receivers. The left side alone
takes 8,921 LUT4s in the nextpnr count (5,581 logic, 1,180 carry, 1,440 RAM
and 720 RAMW), so 34 receivers would need about 12,600, well over the
estimate. The per-unit figures from synthesizing each module on its own are:

=========================== ====== ====== ============= =====
Unit                        LUT4   CCU2C  TRELLIS_DPR   FF
=========================== ====== ====== ============= =====
``l1t_link_rx``, per link   282    22     15            269
of which ``l1t_dec8b10b``   105    0      0             19
``l1t_tap_scan``, per side  451    38     0             344
``l1t_slot_reader``, all 34 824    45     0             3082
=========================== ====== ====== ============= =====

The slots alone take 90 LUT positions per link (15 DPR16X4 of 4 RAM and 2
RAMW LUTs each), because a slot of 58 bits needs 15 four-bit-wide cells and
uses only 4 of their 16 words. The decoder tables, the ten-offset comma
search, the 24-bit crossing count and the 16-crossing error window make up
most of the rest. This is not fixed yet.

Not checked
-----------

The I/O cell paths and the edge clock are not timed out of context. Seed 3
of the last netlist had not finished when this record was written, and no
placer other than the default was tried. The bridge test was last run on the
RTL before the final three timing fixes (188 MHz against 150 MHz there).

Decoder checks pipelined, commit 8f99328
----------------------------------------

On the full device the worst link paths had become the 8b/10b decoder's code
and disparity checks into ``byte_error`` (7.16 ns left, 6.76 ns right, commit
fe16817). The decoder now classifies the abcdei and fghj sub-blocks into
flags before a check register, and after it the code error is one eight-way
select, the disparity error and the disparity out one LUT each. The error
window is cleared by a flip-flop loaded from the next state, the tap scan's
verdict has its own register, and the side's offset labels are loaded from
the next phase's table entry. The data path from the pins to the slot write
is ten link cycles (one more than before). ``flow/ooc/link_ooc.sh`` on the
left side, one core each, at 200 MHz:

==== ============ ============ ===================================================
Seed Before (MHz) After (MHz)  Worst path after
==== ============ ============ ===================================================
1    202.59       209.91       ``receiver.state`` to the ``tap`` enable, 4.76 ns
                               (4.01 ns routing)
2    not run      211.55       ``byte_data`` through ``byte_error`` and
                               ``is_comma`` to ``after_comma``, 4.73 ns
3    not run      204.25       ``symbol`` through the abcdei table, 5 LUT levels,
                               4.90 ns
==== ============ ============ ===================================================

The control clock reaches 199.9 to 240.7 MHz against 50. The left side went
from 9,083 to 9,878 flip-flops and 7,036 to 7,054 LUT4 (yosys, against the
first pipelined version), mostly the wider abcdei table and a
``window_clear`` per receiver. ``tb/link/run.sh`` passes (43 checks); the new
decoder was compared with the old one over all 1,024 codes and both running
disparities in both register settings with no difference, and three
equalities of the new registers with the signals they replace were proved
with yosys ``sat``. The link testbench did not catch a broken error-window
clear planted for the purpose (only lint did), so that clear has no
simulation check yet. The extra link cycle moves every arrival phase by one,
and the top-level skew test's case 3 now misses the read window by one cycle
(``tb/known_failures.txt``).

Split abcdei lookup, and a registered take tried in the bus synchronizer
------------------------------------------------------------------------

On the full device under the shell lock the left link clock reached 135.5 to
149.7 MHz and the right one 131.4 to 168.3 MHz over eight runs. The worst
path ran from the acknowledge flop of the side's ``config_sync`` through the
``request_synced != acknowledge`` compare into the clock enables of every
``dest_data`` flop (-0.38 ns, mostly routing), and the next ones from the
decoder's abcdei table into the code and disparity checks.

The decoder was given a cycle that the receiver already spent on a plain
copy of the symbol register (``symbol_copy``, which had not helped). The
abcdei lookup (value, invalid, ones count as positive and negative, and the
bits cdei) is now registered from ``symbol`` in that cycle, and the classes
are formed from those registers in the next. The pipeline from the pins to
the slot write keeps its ten link cycles, and the strobes and the running
disparity timing are unchanged. The split table also synthesizes smaller,
with 5,843 instead of 7,031 LUT4 for the side (yosys).

We also registered the take decision of ``l1t_bus_sync`` (one flop for the
acknowledge and a kept copy per 24 data bits on the enables, one destination
cycle more per word, commit aa63f8f). The link benches, the control and
readout benches, lint and the CDC check (with one registered take flop
accepted after the synchronized request) passed, but the top-level
``barrel runstate`` run failed six decision checks at 18.50 to 18.56 ms, the
random trigger type appearing two crossings away from every hypothesis of the
scoreboard. The same run passes on commit b3c09bf and with the decoder change
alone, and the trigger's load and random restart times were the same in both
runs, so the cause is not known yet. The change was reverted (commit 9de5a02)
and the wide enables of the bus synchronizer stay to be fixed.

``flow/ooc/link_ooc.sh`` on seeds 1, 2 and 3 side by side, one core each, at
200 MHz. Before is commit b3c09bf and after is the decoder change alone. Both
is commit 0434065, which still had the registered take.

==== ============ ============ ============== ==============================================
Seed Before (MHz) After (MHz)  Both (MHz)     Worst path after
==== ============ ============ ============== ==============================================
1    202.39       207.34       210.93         ``receiver.state`` through ``drop`` and
                                              ``crossing_end`` to ``ended_copy``, 4.82 ns
                                              (3.89 ns routing)
2    189.93       196.73       203.33         ``byte_error`` through the framing logic to
                                              ``sync_seen``, 5.08 ns (3.97 ns routing)
3    196.35       200.72       221.83         ``receiver.state`` through ``comma_found`` to
                                              the ``offset`` enable, 4.98 ns (4.23 ns
                                              routing)
==== ============ ============ ============== ==============================================

The worst paths before were the ``state`` to ``disparity`` enable path
(seeds 1 and 2, 4.94 and 5.26 ns) and ``byte_data`` through ``byte_error``
and ``is_comma`` to ``after_comma`` (seed 3, 5.09 ns). None of the worst
paths after runs through the abcdei table. They are receiver control paths
with four LUTs and about 4 ns of routing, so the placement decides which one
is worst. yosys counts went from 7,031 LUT4 and 10,021 TRELLIS_FF to 5,843
and 10,175. Seed 2 misses the 200 MHz target by 3.3 MHz on a framing path,
so the state decode into the framing and alignment enables is the next fix.

.. code-block:: text

   Info: Max frequency for clock 'clock_pin': 207.34 MHz (PASS at 200.00 MHz)
   ERROR: Max frequency for clock 'clock_pin': 196.73 MHz (FAIL at 200.00 MHz)
   Info: Max frequency for clock 'clock_pin': 200.72 MHz (PASS at 200.00 MHz)

On the decoder change alone ``tb/link/run.sh`` passes (115 checks, of which
the decoder bench's new comparison of the pipelined form over all codes and
both running disparities is one, and it fails when the lookup register's fghj
bits are altered). ``make lint cdc`` passes, with 3,675 crossing endpoints
and none unsynchronized on both variants. Of the 15 top-level runs of the CI
set, 14 pass and ``barrel skew`` fails only in its listed link phase check.

Not checked: the full device under the shell lock was not rerun, and the
routed bridge test was not repeated (its synthesis now runs again after
``flow/ooc/link_bridge.ys`` was given ``l1t_copy_reg``).

Decoder table, comma label, error window, payload and side resets
-----------------------------------------------------------------

Under the shell lock the worst link paths on the device were the abcdei
lookup (five or six LUT levels from ``symbol`` to ``lookup``, 6.4 to 6.8 ns),
the comma position select into ``comma_offset`` (3.4 ns of its 6.36 ns on one
route), the error window compare from ``bad_count`` (6.5 ns), the payload
enable from ``byte_copy`` (one route of 5.9 to 6.8 ns from x 17 to x 63 to 69)
and, on the right side, ``rst_side`` through a LUT into the tap scan's
``phase`` reset (6.2 ns of routing).

The lookup was deep because yosys turned the constant table into a ROM
(``memory_bmux2rom``), merged the ``symbol`` register into it as the address
register and mapped it as a 64-way mux. The decoder now reads four part
tables of cdei, one per value of ab, and selects in two steps on b and then
a, with the tables and the first step kept as nets, and the ``symbol``
register is a kept copy register so that it cannot be merged. The lookup is
three LUT levels (yosys ``-nowidelut``, one receiver) with the same latency.

The comma offset label is now picked by the registered ``comma_end``, and the
side's label table is taken one phase earlier, so the offset holds the same
value in the same cycle. The threshold compares of the error window are
registered in two steps of two-bit pairs, with no carry chain, because the
count moves only when a crossing ends and is next used a crossing later. The
payload register sat beside the slot RAM, which the slot reader pulls to the
middle of the die, so its enable crossed the die in one cycle. The payload now
shifts one cycle late from a registered byte and a second copy of the strobe,
and the slot is written straight from it, in the same cycle as before, because
the payload holds the crossing for two cycles. The tap scan, the
configuration synchronizer and each status group have their own copy of the
side reset. No pin-to-slot latency changed, and ``tb/link/run.sh`` passes (115
checks).

``flow/ooc/link_ooc.sh`` on seeds 1, 2 and 3 side by side at 200 MHz, one core
each. Before is commit 0a10e15.

==== ============ ============ ===================================================
Seed Before (MHz) After (MHz)  Worst path after
==== ============ ============ ===================================================
1    194.55       208.16       ``state`` through ``sync_found``, ``drop`` and
                               ``code_error`` into the ``state`` enable, 4.81 ns
                               (3.51 ns routing)
2    203.00       190.26       ``byte_data`` through ``is_comma`` and
                               ``symbol_bad`` to ``crossing_bad``, 5.26 ns (3.96 ns
                               routing)
3    210.75       203.75       ``state`` into the ``state`` enable as on seed 1,
                               4.91 ns (3.61 ns routing)
==== ============ ============ ===================================================

The worst paths before were ``state`` through ``drop`` into the
``count_zero`` enable (seed 1, 5.15 ns) and ``bad_count`` through the carry
chain into ``full_if_oldest_bad`` (seeds 2 and 3, 4.93 and 4.75 ns). None of
the paths after runs through the lookup, the comma select, the error window
or the payload. yosys counts went from 5,856 LUT4, 594 CCU2C and 10,521
TRELLIS_FF to 6,697, 554 and 9,808.

.. code-block:: text

   Info: Max frequency for clock 'clock_pin': 208.16 MHz (PASS at 200.00 MHz)
   ERROR: Max frequency for clock 'clock_pin': 190.26 MHz (FAIL at 200.00 MHz)
   Info: Max frequency for clock 'clock_pin': 203.75 MHz (PASS at 200.00 MHz)

Seed 2 misses the target on the framing logic behind the decoder's data
register, where ``is_comma`` compares all eight data bits before
``symbol_bad``. A K28.5 flag registered in the decoder's check stage takes
that compare away. It was tried on seed 2 alone and gave 193.76 MHz, with the
worst path moved to the tap scan's request search (``requests`` into
``candidate_requesting``, 5.15 ns with 4.02 ns of routing), so the spread
between seeds is placement. It is not in the design, because the full test
set was not run on it. The receiver's state enable, through ``sync_found``,
``drop`` and the code error, is the other deep path left.

``make test`` passes except for ``mutation-tests``, whose 420 s budget ran
out while the link bench was still failing mutant M001 on a loaded machine.
Run again alone, ``make mutation-tests`` passes with M001 caught in 295 s.
Of the 15 top-level runs, 14 pass and ``barrel skew`` fails only in its
listed link phase check.

Not checked: the full device under the shell lock was not rerun. The lock
itself no longer matches the shell, because cells were added, removed and
renamed in every receiver and the side, and ``flow/place_shell.py`` refuses a
lock with missing or unlocked cells, so the lock must be taken again before a
locked run.

Read window and registered realign
----------------------------------

The read window of commit d776fcf changed the receiver's write pointer to
``m mod 8`` in Gray code, so the left side was run again on commit 31f8d67.
Seed 3 then missed on the receiver's state enable, through ``drop`` and the
decoder's code error (5.38 ns, 4.26 ns of it routing). In commit e19e5a8 a
code error in ``WAIT_SYNC`` sends the receiver back to ``ALIGN`` a cycle
late from a register, which takes the decoder out of the state enable.
Symbols are at least two cycles apart, so no sync crossing can be found in
that cycle. ``tb/link/run.sh`` passes (139 checks) and the top-level runs
give the same check counts as before.

``flow/ooc/link_ooc.sh`` on seeds 1, 2 and 3 side by side at 200 MHz:

==== ================= ================= ==============================================
Seed 31f8d67 (MHz)     e19e5a8 (MHz)     Worst path on e19e5a8
==== ================= ================= ==============================================
1    211.77            190.91            ``state`` through ``scan_request`` to the tap
                                         scan and back through ``scan_done`` into the
                                         ``tap`` enable, 5.24 ns (4.48 ns routing)
2    201.25            199.68            ``byte_control`` through the framing logic
                                         into ``sync_seen``, 5.01 ns (3.88 ns routing)
3    185.87            204.04            (target met)
==== ================= ================= ==============================================

The fix removed the path it was aimed at, and seed 3 now meets the target,
but seeds 1 and 2 miss it, on other paths whose delay is mostly routing
between a receiver and the shared tap scan or across one receiver's framing
logic. The spread between seeds is again placement. On the device, the left
link clock is met on every locked run (``runs/pnr-shell-margins.rst``).

Registered scan handshake, one-hot state and decoder flags
----------------------------------------------------------

The two paths left on commit e19e5a8 both crossed a receiver that the placer
had stretched along the edge. We cut them, and the ones that came up behind
them, in five steps on the left side, each run on seeds 1, 2 and 3 side by
side at 200 MHz:

1. The decoder flags K28.5 and the receiver's own link number beside the
   byte (``comma`` and ``match``), so the framing registers see one flag and
   not an eight-bit compare. The receiver registers the tap scan's
   ``scan_done`` and sends ``scan_request`` from a register. The tap scan
   registers the masked requests once more before their OR, and waits in
   ``DONE`` for 16 cycles instead of 4 so that a finished link's request has
   dropped through the added registers before the search resumes.
2. The exit from ``SCAN`` is decided into a register (``leave_scan``) that
   enables both the state and the ``tap`` status field, which the placer put
   next to the status synchronizer.
3. One-hot copies of the state, registered from a decode of the next state,
   and ``ended_bad`` as a register of its own.
4. The state held one-hot, with each next value written out from the one-hot
   flags, the three-bit state decoded from them, and the side reset taken out
   of the byte strobe (a strobe left from the first reset cycle finds the
   receiver in ``SCAN``, where nothing uses it).
5. The three-bit status state and ``up`` loaded from the one-hot flags a
   cycle later, from registers.

==== ======== ======== ======== ======== ======== ======== ==========================================
Seed e19e5a8  step 1   step 2   step 3   step 4   step 5   Worst path after step 5
==== ======== ======== ======== ======== ======== ======== ==========================================
1    190.91   205.93   195.54   200.64   190.88   220.46   ``symbol`` copy into the decoder lookup,
                                                           4.54 ns (a 2.58 ns route)
2    199.68   213.31   212.68   205.04   185.84   218.87   ``in_wait_sync`` into the ``sync_seen``
                                                           enable, 4.57 ns
3    204.04   195.54   210.44   207.08   211.69   202.02   decoder classes into the ``match`` flag,
                                                           4.95 ns (3.84 ns routing)
==== ======== ======== ======== ======== ======== ======== ==========================================

(Step 4 is shown with the state decoded by logic. With the decoded state
still a register loaded from the next values it gave 195.92, 220.60 and
201.45 MHz.)

After step 1, seed 3 missed on the receiver's ``state`` through the SCAN
decode and ``scan_finished`` into the ``tap`` enable, 5.11 ns with 4.36 ns of
routing, because the ``tap`` flip-flops sat 46 columns from the state. After
step 2, seed 1 missed on ``state`` through ``byte_strobe_next`` into the
payload strobe copy and seed 3 on ``ended_bad`` into the ``bad_count``
enable (a 2.61 ns route). Step 3 met 200 MHz on all three seeds out of
context, but on the device (below) the decode of the next state in front of
the one-hot copies made the left link's worst path 6.3 ns. With the register
of step 4, seed 1 missed on ``comma_found`` through the next state into the
state register, and with the state decoded by logic, yosys folded the decode
into set and reset terms of the status synchronizers' capture registers,
which put their load enable into the reset pins (5.24 and 5.38 ns). Step 5
loads the status state and ``up`` from registers, a cycle after the one-hot
state, so the status synchronizers capture flip-flops again, and ``up``
changes in the same cycle as the status state, as before.

All three seeds now meet 200 MHz. The worst paths are a receiver's symbol
copy into its decoder, the framing enable and the decoder's new flags, each
one long route between parts of one receiver that the placer pulled apart.
Splitting the match into a part per sub-block, registered with the classes,
would take two LUT levels off the last one, and is not done.

The side grows from 9,856 to 10,149 flip-flops and from 6,721 to 6,777 LUT4
(yosys, ``flow/ooc/link_side.ys``). No pin-to-slot latency changed, and a
receiver takes two link cycles longer to leave ``SCAN`` after its scan ends.
``tb/link/run.sh`` passes with 174 checks, against 139 before: the decoder
flags of every code at both disparities for three pipeline forms and two
match bytes, each link scanned exactly once and UP after each side reset,
no link selected again while its request is still up, and ``xing_load``
equal to ``xing_valid`` in every cycle.
