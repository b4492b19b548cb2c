Readout out of context
======================

The readout block (``l1t_readout``: latency buffer, event builder,
derandomizer, MAC and spy) was synthesized on its own with
``flow/ooc/readout_synth.ys`` and placed and routed with
``nextpnr-ecp5 --out-of-context --freq 160`` on the LFE5U-85F-8 by
``flow/ooc/readout_run.sh``. The 160 MHz target leaves margin over the device
clocks of the block (``proc_clk`` 120 MHz, ``eth_clk`` 125 MHz, ``ctrl_clk``
50 MHz). Every clock is timed against the same 160 MHz.

An ODDRX1F can only be placed next to a device pin, and an out-of-context run
has none, so nextpnr stopped with
``ODDRX1F 'mac_tx.oddr_txc' Q output must be connected only to a top level
output``. The synthesis script therefore counts the six ODDRX1F cells and
then removes them, exposing their data registers (``mac_tx.byte_2``,
``mac_tx.enable_2``) as block outputs. The paths into the DDR registers are
not timed here.

Result
------

Resources of the last netlist, from the yosys statistics and the nextpnr
utilisation report:

================================ ========
Cell                             Count
================================ ========
LUT4 (logic)                     5,202
LUT4 (carry, 223 CCU2C)          446
LUT4 in LUT RAM (76 DPR16X4)     456
TRELLIS_FF                       7,243
DP16KD                           28
ODDRX1F (removed for the run)    6
================================ ========

The 28 block RAMs are 6 for the latency buffer (one per word lane), 14 for
the derandomizer (seven banks of 512 x 64) and 8 for the spy buffer. The LUT
RAM holds the builder's header store and the two accept sequence numbers.

Routed Fmax in MHz, seeds 1 to 3:

=========== ======= ======= ======= ==========
Clock       Seed 1  Seed 2  Seed 3  Device
=========== ======= ======= ======= ==========
proc_clk    144.6   157.2   142.9   120
eth_clk     144.1   154.0   157.9   125
ctrl_clk    142.5   142.9   140.6   50
=========== ======= ======= ======= ==========

Every clock meets its device frequency on every seed, but none reaches the
160 MHz target, so the run fails and the target stays open.

Worst paths:

::

  eth_clk   clk-to-q 4.26  derandomizer.ram.g_bank[4].memory.0.1.DOB5
            setup    6.94  derandomizer.ram.bank_held_TRELLIS_FF_Q_317.M
  ctrl_clk  clk-to-q 4.26  spy.g_lane[3].ram.g_bank[0].memory.0.0.DOB9
            setup    7.02  spy.g_lane[3].ram.bank_held_TRELLIS_FF_Q_28.M
  proc_clk  clk-to-q 0.40  event_builder.finish_LUT4_D_Z_TRELLIS_FF_DI.Q
            setup    6.92  event_builder.crossings_ready_TRELLIS_FF_Q.DI

On ``eth_clk`` and ``ctrl_clk`` the path is a single wire from a DP16KD to the
first fabric register. Yosys maps the RAMs without the DP16KD output
register, whose clock-to-output is 4.26 ns, and the placer leaves 2 to 3 ns of
routing. On ``proc_clk`` the builder reads the accept sequence number from
LUT RAM and subtracts it from the last written crossing in 48 bits. The
fixes we would try next are DP16KD instances with ``REGMODE_B = "OUTREG"``
(with their own simulation model) and a 16-bit sequence distance in the
builder.

How we got there
----------------

=========================================== ====== ====== ===== ===== ===== =====
Netlist                                     LUT4   FF     BRAM  proc  eth   ctrl
=========================================== ====== ====== ===== ===== ===== =====
first, seed 1                               7,652  4,807  28    83.5  123.6 126.2
banked RAMs, header store, seed 1           6,403  7,642  28    135.2 172.7 192.1
registered start check, seed 1              6,404  7,643  28    134.6 144.2 140.7
``no_rw_check``, seed 1                     6,104  7,243  28    144.6 144.1 142.5
=========================================== ====== ====== ===== ===== ===== =====

LUT4 counts are from nextpnr and include carry and LUT RAM cells.

The first netlist had three faults. The word lane and row of the latency
buffer were computed as ``word % 6`` and ``word / 6``, which yosys builds as
a divider in front of the address adder, and ``slot * 9`` became four
MULT18X18D before we wrote it as a shift and add. The derandomizer was one
3,584-entry memory, so the 7:1 bank multiplexer sat right behind the 4.26 ns
block-RAM output. And the two accept records were inferred as 344 DPR16X4,
about 2,000 LUTs. We now step the lane and row of each word along with the
word, register a fabric copy of every 512-entry bank before the bank select,
and copy each accept once into a 64 x 64 LUT-RAM header store.

One intermediate netlist mapped every bank to LUT RAM (26,288 RAM LUTs, no
DP16KD) because the per-bank output registers were declared as an unpacked
array outside the generate loop, so yosys treated them as memories and could
not merge the read register into the block RAM. Declaring the register inside
each bank fixed it. That run was stopped during placement.

The start check of the builder was then registered, which moved the
``proc_clk`` path but did not shorten it much. The same-clock lane RAMs of
the latency buffer carried read-during-write bypass logic, which the block
never needs, and ``(* no_rw_check *)`` removed about 250 LUTs and 400 FFs.
Seed 1 also varies by about 30 MHz between netlists that differ only in such
details, as the second and third rows show.

Not checked
-----------

The paths into the ODDRX1F cells and the RGMII output timing are not covered
by this run. Hold times were not reported separately. The run uses no
placement constraints, so the figures will move once the shell is placed with
its floorplan.

Block RAM output registers, commit 8f99328
-------------------------------------------

yosys maps every ECP5 block RAM with ``REGMODE = "NOREG"``, so a registered
read followed by a register always became a DP16KD without its output
register plus a fabric flip-flop, and the eth and ctrl worst paths were the
4.26 ns DP16KD clock-to-output and 2 to 3 ns of routing. Each 512-word bank of
``l1t_dual_clock_ram`` is now a DP16KD instance with ``REGMODE = "OUTREG"``
(0.72 ns clock-to-output in nextpnr's timing), which replaces the fabric
register, so the read still takes three cycles and no reader changed. The
builder's accept sequence numbers moved from LUT RAM to flip-flops, its
header and the latency buffer's and spy's held rows shift instead of being
selected, and the derandomizer's sent count is converted from Gray in a
register of its own (its crossing is one processing cycle longer). The
simulation model ``sim/primitives/DP16KD.v`` covers the 36-bit mode only and
stops on any other setting; a behavioural bank and the DP16KD netlist agreed
over 64,878 random compares.

Fmax at 160 MHz, default placer, MHz:

===================================== ============== ============== ==============
Netlist (seeds)                       ``proc_clk``   ``eth_clk``    ``ctrl_clk``
===================================== ============== ============== ==============
Before (1/2/3)                        144.6/157.2/   144.1/154.0/   142.5/142.9/
                                      142.9          157.9          140.6
Output registers and start check      151.6/155.9    166.9/170.7    205.3/216.3
+ row shifts, released count          153.0/152.7    168.7/161.7    198.8/205.6
Final, + header shift                 145.8/152.4    158.5/173.3    213.2/203.1
===================================== ============== ============== ==============

The control clock now meets 160 MHz, and eth does on seed 2 only. The
processing clock still misses: ``derandomizer.clear_proc`` through
``write_hold`` to the ``copy_pair`` enable (1.12 ns logic, 5.74 ns routing,
seed 1) and the 48-bit sequence distance into ``crossings_ready`` (seed 2).
These are ordinary fabric paths, and the next fixes are a registered copy of
``write_hold`` at the builder and a shorter distance check. The static placer
stalled at ``overlap: RAM=35.7%`` on this block for over 1,300 iterations, so
the default placer was kept here. ``tb/readout/run.sh`` passes (513 checks
each in Icarus and Verilator).

Fan-outs split, commit after bfb6fb6
------------------------------------

The routed full-device images of commit bfb6fb6 missed on four single
registers whose loads spread over half the die: the builder's record count
``held`` into the 1,408 capture enables and the sequence registers (-2.80 and
-2.92 ns), the slot reader's ``xing_valid`` into the latency buffer's 1,728
held bits (-2.67 ns), the trigger's decision word and ``decided`` into the
spy's capture enables (-3.10 ns), and the MAC's ``count`` into its 42:1
header byte select on eth (-0.14 ns).

The latency buffer now captures one cycle after ``xing_valid``, which the slot
reader allows because it holds the read for at least 11 cycles, and each of
the 51 words loads from its own kept copy of the strobe. The held rows shift
every cycle, so they need no shift enable. The builder's captured header
follows the accept header whenever no copy runs and shifts on 22 kept copies
of ``copying``, one per header pair, and the sequence number reaches its
record a cycle after the take. The spy registers ``decided`` and the decision
word at its own edge and loads each of its 36 words from a kept copy of the
record strobe. The MAC sends the header from 64-bit words loaded a word
ahead, so ``count`` selects one of eight bytes.

Seed 1, 160 MHz, default placer:

=========================== ============ ============ ============ ======= =======
Netlist                     ``proc_clk`` ``eth_clk``  ``ctrl_clk`` FF      LUT4
=========================== ============ ============ ============ ======= =======
bfb6fb6                     162.34       174.31       193.16       6,563   6,391
fan-outs split              167.36       168.83       196.81       6,807   6,325
=========================== ============ ============ ============ ======= =======

Before, the worst ``proc_clk`` path was the one seen on the device,
``event_builder.held`` into the ``copy_pair`` reset (6.16 ns, 4.76 ns of it
routing), and on ``eth_clk`` ``mac_tx.count`` into ``byte_1`` (5.74 ns).
After, they are

::

  proc_clk  latency_buffer.write_row -> ram.g_bank[0] address adder -> DP16KD ADA13
            5.97 ns, 1.57 ns logic, 4.40 ns routing
  eth_clk   mac_tx.count -> mac_tx.state CE
            5.92 ns, 1.68 ns logic, 4.24 ns routing

The eth figure moved down by 5.5 MHz on this seed although its old worst path
is gone. Its worst path is now the frame sequencer's own state enable, and
one seed says little about it. The full-device routes of this netlist were
not run here.

Registered ring read and shorter processing cones, commit after b3c09bf
------------------------------------------------------------------------

On the routed full device of commit b3c09bf ``proc_clk`` reached only 88 to
101 MHz. Apart from the processing reset, the worst path was the latency
buffer's 6:1 lane select into the builder's ``write_data`` (-1.55 ns). The
six lane registers sit next to their block RAMs, spread over the die, and the
select and the header-or-body choice came between them and ``write_data``.
The other misses named on the device were the slot reader outputs into the
core input copies (``veto_copies``), the scaler round copies
(``round_copy``) and the board timing, without a path listing. Out of
context the readout's worst ``proc_clk`` paths were the write-address adder
into the block-RAM address on seed 1 and the 48-bit sequence distance into
``crossings_ready`` on seed 2, which missed 160 MHz.

In the readout we register the lane select, so the ring answers five cycles
after a request, and the builder's entry pipeline grows from five to six
stages. Header and body words stay aligned and every event word is as
before. The write address is now a counter loaded with the slot's first row
at the capture. The builder registers the sequence distance before its
compare, and the latency buffer announces each crossing one cycle before the
last row is written, so ``crossings_ready`` rises in the same cycle as
before. A crossing cut short by the first PPS after a processing reset is now
also announced when the cut falls on its last row. No event waits for that
crossing, because no run is in ``Running`` at that PPS.

For the processing domain we synthesized ``l1t_processing`` on its own
(``synth_ecp5``, ports left open, the I/O attribute of the PPS input register
removed) and measured the logic depth of the cones into the named registers,
counting a LUT as 1, a PFUMX or L6MUX21 as 0.3 and a carry cell as 0.1. The
slot reader's own logic before its outputs is not part of this netlist.

================================================= ======= =======
Cone                                              Before  After
================================================= ======= =======
``veto_copies``, from the slot reader outputs     4.0     3.0
``round_copy``, scaler slot and events            6.6     5.3
``pending_due`` and ``edge_starts_second``        6.0     5.0
``board_crossing``                                4.3     3.0
================================================= ======= =======

The copies now hold the veto in three parts (sync flag, bad reads of the left
links, bad reads of the right links), and each core input flop takes the
last OR in its own LUT. The scalers keep the following slot as a register and
in one-hot form, and the pending, event and frozen bits of that slot are
AND-OR sums over it. The following slot is never the slot visited now, so
its pending bit needs no visit mask, and the clear joins in the last LUT.
Each bank's read address comes from its copy without an incrementer. The
board timing takes the last cycle from a registered next-to-last flag, and
the compare of the board crossing with the last crossing of the second is
registered, because the board crossing never changes in the cycle before a
last cycle. No cycle of the decision, the scaler rounds or the PPS timing
moves.

Readout, 160 MHz, default placer, Fmax in MHz:

============ =============== ============== =============== ==============
Clock        Seed 1 before   Seed 1 after   Seed 2 before   Seed 2 after
============ =============== ============== =============== ==============
proc_clk     167.36          169.03         155.69          186.01
eth_clk      168.83          194.36         194.17          191.17
ctrl_clk     196.81          220.41         195.58          268.46
============ =============== ============== =============== ==============

The netlist grew from 6,807 to 7,050 flip-flops and from 5,347 to 5,402 LUT4.

``l1t_processing`` alone, same options (no flow script, run by hand):

============ =============== ============== =============== ==============
Clock        Seed 1 before   Seed 1 after   Seed 2 before   Seed 2 after
============ =============== ============== =============== ==============
proc_clk     170.53          185.91         156.62          179.31
ctrl_clk     296.91          296.47         307.13          276.85
============ =============== ============== =============== ==============

It has 5,310 flip-flops (5,241 before) and 2,924 LUT4 (3,024 before).

Worst ``proc_clk`` paths before and after:

::

  readout seed 1 before  latency_buffer.write_row -> address adder -> DP16KD ADA13
                         5.97 ns, 1.57 ns logic, 4.40 ns routing
  readout seed 2 before  latency_buffer.written_seq -> 48-bit subtract -> crossings_ready
                         6.42 ns, 2.48 ns logic, 3.94 ns routing
  readout seed 1 after   spy.recorded -> spy.recording CE
                         5.92 ns, 2.08 ns logic, 3.83 ns routing
  readout seed 2 after   derandomizer.released_proc -> event_builder.first_slot CE
                         5.38 ns, 1.62 ns logic, 3.76 ns routing
  processing before      scalers.slot -> bank[3].round_copy
                         5.86 ns, 1.60 ns logic, 4.26 ns routing, seven cells
  processing after       trigger.random_restart_q -> trigger.fired
                         5.38 ns (seed 1), 5.58 ns (seed 2)

The worst processing path is now in the trigger's random source, which this
change did not touch. The readout testbench (522 checks each in Icarus and
Verilator), the control benches (301 checks), the top-level CI set and the
lint of the three variants pass, with the skew miss of the known-failures
list as the only failure. The decision bench now sets a bad read of a right
link on every second bad-read crossing, and it fails with the right-edge part
of the veto tied low. A random comparison of the old and new scalers and
board timing over 400,000 cycles, with resets, clears, scaler reads and PPS
edges, showed no difference at their ports. The full-device routes of this
netlist were not run here, so the device figures of the lane select and the
processing paths are still open.

Spy stop test and builder positions, commit after 0c5436a
---------------------------------------------------------

The locked full-device runs of commit c80fbb9 failed ``proc_clk`` on the spy's
``recording`` and ``done`` enables (-0.74 ns forward seed 1, -0.65 ns barrel
seed 3, -0.19 ns barrel seed 2, 11 to 12 levels). ``SPY_CONTROL`` left its bus
synchronizer raw, and the spy mapped 0 and counts above 64 to 63, subtracted
one and compared the result with ``recorded + 1`` inside the enable. The
builder's ``position_a`` enable and ``position_b`` reset decoded the 8-bit
``entry`` for entries 20 and 21 (-0.50 ns barrel seed 1, 3 to 4 levels).

``SPY_CONTROL`` is now decoded on the control clock and crosses in the same
word as bit 8, as the flag that the first record is the last and the value of
``recorded`` after which the next record is. The stop test is then an equality
of two registers, and ``done`` is formed from the run state (armed once, now
neither armed nor recording). Every field reaches the spy in the processing
cycle in which the raw word used to. The builder flags entries 20 and 21 a
cycle ahead from the entry counter's next value. Four kept copies of the
latency buffer's capture flag for the scaler banks were tried as well and
taken out again, because the scalers no longer read the capture flag (their
bad-read and vetoed inputs come registered from the processing block).

Logic levels into each register pin, worst bit, counted back through LUT4 and
carry cells in the forward top netlist (``make synth``):

==================================== ====== =====
Pin                                  Before After
==================================== ====== =====
``spy.recording`` enable             12     2
``spy.recording`` data               10     4
``spy.done`` enable                  11     none
``event_builder.position_a`` enable  4      2
``event_builder.position_a`` reset   3      0
``event_builder.position_b`` data    4      2
``event_builder.position_b`` reset   3      2
==================================== ====== =====

The out-of-context block does not show the spy cone, because the block's own
synthesis already kept it at 5 levels, and its figures only show that
nothing got worse. Fmax at 160 MHz, default placer, seeds 1 and 2, MHz:

=========== ============== ==============
Clock       0c5436a        After
=========== ============== ==============
proc_clk    173.2/172.6    194.2/201.2
eth_clk     199.4/205.0    199.5/214.1
ctrl_clk    237.4/233.6    248.9/253.0
=========== ============== ==============

The new spy was shown equal to the old one at its status and RAM write
ports, for any ``spy_valid`` spacing and any sequence of ``SPY_CONTROL``
values, by a SymbiYosys miter (``abc pdr``), and the builder's two flags equal
to their compares after the first reset by induction. Neither proof is part
of the flow. The readout testbench gained checks of counts 1, 2, 64, 0 and
above 64, a restart while recording, bit 8 with a count of one, the spy
state two cycles after ``spy_valid`` and the capture copies (551 checks each
in Icarus and Verilator, 550 once the copies and their checks were taken out), and ``make test`` passes with the skew miss of the
known-failures list as its only failure. The full device was not placed and
routed with these netlists.

MAC loads decoded a cycle ahead
-------------------------------

On the locked device runs the worst ``eth_clk`` path of every run was in the
MAC: ``mac_tx.count`` through about six LUT levels into ``header_word`` (9.56
ns on barrel seed 2, with one 5.8 ns route in the congested top rows) or
into the ``entry`` enable (6.9 to 7.4 ns on the other runs). Both were the
compares of ``state`` and ``count`` sitting in front of a wide load.

The MAC now decodes these loads one cycle ahead from the same state and
count, into registered strobes. The header word takes a registered one-hot
pick of its six words, picked in pairs on kept nets and ORed at the
register, and loads on a registered enable. Without the kept nets yosys built
the pick in three levels. The entry, next entry, identification and read
offset load on registered strobes as well. The frame is the same byte for
byte, and the readout testbench passes (550 checks in each simulator).

Logic levels into each register pin, worst bit, in the shell netlist as
``make synth`` builds it:

=============================== ====== =====
Pin                             Before After
=============================== ====== =====
``mac_tx.header_word`` data     6      2
``mac_tx.header_word`` enable   3      0
``mac_tx.entry`` enable         6      1
=============================== ====== =====

Fmax at 160 MHz, default placer, seeds 1 and 2, MHz:

=========== ============== ==============
Clock       0a10e15        After
=========== ============== ==============
proc_clk    195.3/185.0    186.3/188.8
eth_clk     180.6/193.3    200.6/208.0
ctrl_clk    254.3/251.1    221.8/257.1
=========== ============== ==============

Before, the worst ``eth_clk`` path was ``mac_tx.count`` into the ``entry``
enable (5.54 ns, 1.31 ns logic, 4.23 ns routing, seed 1). After, it is the
IPv4 address sum, which takes its operands from the synchronized address
registers (4.99 ns, seed 1), and no MAC count path is left among the worst.
The ``proc_clk`` and ``ctrl_clk`` paths are unchanged in kind
(``derandomizer.released_proc`` into the ``event_builder.first_slot`` enable,
and the derandomizer's lost count), and their spread between the two runs is
the usual seed noise of this block. The block has 65 LUT4 and 9 flip-flops
more than before.

The full device was not placed and routed with this netlist, and the shell
placement lock still names the MAC cells of the old netlist, so it has to be
taken again before a locked run.
