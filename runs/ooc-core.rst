Core out-of-context timing
==========================

The processing core and two of its parts were synthesized and placed on their
own, without the shell, to see whether each closes with a third in hand over
the 120 MHz processing clock. Every unit was run at a 160 MHz target on the
LFE5U-85F, speed grade 8, CABGA756. The host table port was held to its own
50 MHz clock, so its paths do not count against the processing clock.

Flow
----

``flow/ooc/core_ooc.sh UNIT`` runs one unit into ``build/core/UNIT/``. It
synthesizes with yosys and then places and routes with nextpnr:

.. code-block:: sh

   yosys -q -l build/core/UNIT/synth.log flow/ooc/core_UNIT.ys
   nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --freq 160 \
     --placer static --seed 1 --threads 1 --pre-pack flow/ooc/core_clocks.py \
     --json build/core/UNIT/netlist.json --report build/core/UNIT/report.json \
     --log build/core/UNIT/pnr.log

The yosys scripts read the RTL with ``read_slang`` and run
``synth_ecp5 -nodsp``. We keep the default wide-LUT mapping and do not pass
``-nowidelut``, because the tile select instantiates PFUMX and L6MUX21 and the
placer must pack them with their LUT4 into PFUs as drawn. ``-nodsp`` is there
because the design uses no multipliers, and the first barrel run had mapped the
constant products ``12 w``, ``6 w`` and ``9 i`` onto 10 MULT18X18D. Those are
now written as shifts and adds. ``flow/ooc/core_cells.v`` declares the three
instantiated cells as black boxes for ``read_slang``, and ``synth_ecp5`` then
binds them to its own cell library. The script stops when any memory is not
mapped onto a DP16KD, and it returns the nextpnr status, so a missed target
fails the run.

=========================== ==============================================================
Unit                        Contents
=========================== ==============================================================
``lane_group``              six barrel gather lanes (K = 8, S = 32) with their tile copy
``finder_sort_barrel``      window sums, local maxima, slots and the rank sort, K = 8
``finder_sort_forward``     the same with K = 16
``barrel``                  ``l1t_core`` with K = 8, S = 32
``forward``                 ``l1t_core`` with K = 16, S = 16, two-electron count
``barrel35``                ``l1t_core`` with K = 8, S = 35
=========================== ==============================================================

Results
-------

Counts are from the yosys ``stat`` after synthesis. A CCU2C holds two LUT4 of
carry logic. The maximum frequency is the one nextpnr reports after routing.

======================= ====== ===== ====== ===== ======= ====== ============
Unit                    LUT4   CCU2C FF     PFUMX L6MUX21 DP16KD Fmax (MHz)
======================= ====== ===== ====== ===== ======= ====== ============
``lane_group``          2,183  68    1,257  974   690     6      195.12
``finder_sort_barrel``  2,132  962   3,604  253   7       0      208.81
``finder_sort_forward`` 2,481  962   3,772  412   7       0      205.21
``barrel``              13,601 2,090 13,160 4,208 2,551   40     179.28
``forward``             14,113 2,220 14,528 4,338 2,562   40     162.89
``barrel35``            14,448 2,206 13,458 4,563 2,768   42     171.32
======================= ====== ===== ====== ===== ======= ====== ============

The finder and sort take about 4,100 LUT4 with their carry chains, far below
the 14,000 of the unfolded estimate. Six lanes take about 2,300, so the 22
lanes that the barrel core uses come to about 8,500 against the 9,600 of the
estimate. Block RAMs are 18 for the tables and one per used lane (22 in the
barrel and forward cores, 24 in the 35-tile barrel). The synthesis logs show
every memory mapped ``via $__DP16KD_``. The host clock met its 50 MHz in every
run.

Before and after
~~~~~~~~~~~~~~~~

Run 1 is the first RTL for the barrel core and the units, and the RTL with the
sort fix for the forward and 35-tile cores. Run 2 adds the registered table
outputs and the moved entry check. Run 3 adds the lone entry register and the
two-cycle electron count. Run 4 (the three whole cores only, on the core RTL
of commit b91e626, which the commits after it leave unchanged) adds the row
residue table. Figures are MHz after routing.

======================= ======== ======== ======== ========
Unit                    Run 1    Run 2    Run 3    Run 4
======================= ======== ======== ======== ========
``lane_group``          174.58   191.90   195.12
``finder_sort_barrel``  142.31   208.81
``finder_sort_forward`` 180.44   205.21
``barrel``              144.45   145.82   157.33   179.28
``forward``             128.88   121.39   161.76   162.89
``barrel35``            133.37   151.17   153.44   171.32
======================= ======== ======== ======== ========

Worst paths of the last runs:

* ``lane_group``: DP16KD clock-to-output 4.26 ns and 0.86 ns of route into
  the lone entry register, 5.12 ns.
* ``finder_sort_barrel`` and ``finder_sort_forward``: energy comparators of
  the sort, below 4.9 ns.
* ``barrel``, ``forward`` and ``barrel35``: the row residue ``row % 3`` of the
  linearization, which yosys built as a modulo out of carry chains, 6.36 ns,
  6.19 ns and 6.52 ns (3.11 ns of logic in each).

The residue is now taken from a 12-entry table, and the lane owner masks are
indexed without a modulo. In run 4 all three cores meet 160 MHz. Their worst
paths are now:

* ``barrel``: a linearized row value into the window sum's carry chain,
  5.58 ns, of which 2.14 ns is the route from the linearization to the finder.
* ``forward``: a linearization table's DP16KD clock-to-output (4.26 ns) into
  its output register, 6.14 ns.
* ``barrel35``: the row phase counter into the address registers of a
  linearization table, 5.84 ns.

Causes and fixes
----------------

Every unit started from the same RTL, and each run showed one path that
limited it. We fixed them in the order they appeared and ran again.

The sort compared each slot with the head of its unit's queue on
``{E, tie}``, where the tie bit came from comparing the slot index with the
step counter. That comparison was a carry chain in front of the 14-bit energy
comparator (7.03 ns in the barrel finder and sort, 142.31 MHz). The tie mask
is now a 25-bit thermometer register that shifts with the queue, so the
comparator starts from a register (208.81 MHz).

The linearization tables went through the 3:1 row rotation in the cycle of the
block RAM read. The DP16KD clock-to-output is 4.26 ns, and with the rotation
and its routing the path took 7.50 ns in the 35-tile barrel and 7.76 ns in the
forward core. The table outputs are now registered first and rotated a cycle
later. The same reason moved the map entry check (valid bit and tile below
120) off the read cycle of the lane map store, which took the lane group from
174.58 to 191.90 MHz.

The map store output then went straight into the per-bit copies of the select
bits, and in the whole core the placer put those copies next to the
multiplexers, up to 2.60 ns of route away from the RAM (6.86 ns in the
barrel). The entry now passes one register with no other load, which nextpnr
places next to the RAM (0.86 ns of route in the lane group). The forward core
counted its 16 electron flags and saturated the count in one cycle (8.24 ns).
The count now takes two cycles, four positions at a time first.

The linearization moved by one cycle and the lane by one, which the padding
to 72 cycles absorbed. Every stage still hands over inside its neighbour's
12-cycle hold window, as listed next to the stage starts in ``l1t_core``.

Not run or not checked
----------------------

Each unit was placed once, with seed 1 and the static placer. The heap placer
and other seeds were not tried. Out of context there is no shell around the
core, so the routing pressure of the locked shell and the real distances to the
shell registers are not in these figures. Hold was not reported separately.
The host port was only timed against 50 MHz. Once the residue is gone we
expect the next limit to be the 4.26 ns clock-to-output of a DP16KD read
without its output register, which yosys does not use when it infers the RAM
(5.12 ns with its route in the lane group). An instantiated DP16KD with
``REGMODE = "OUTREG"`` would take that off, at the cost of one more cycle in
the linearization and in each lane.

Run 5, boundary stages and eight-way tile selects, commit 8f99328
-----------------------------------------------------------------

The core now has two plain register stages on every processing input and
output, a kept output stage, kept flip-flop copies of the gather's tile table
and select bits (yosys had merged the copies of run 4), and a tile select built
from two-slice eight-way selects only. ``flow/ooc/core_ooc.sh`` with the
static placer, seed 1, at 160 MHz, on a machine running full-device routes:

========== ============== ============= ========== ======= ======= ===========
Unit       Placer (MHz)   Routed (MHz)  Run 4      LUT4    FF      PFUMX/L6MUX
========== ============== ============= ========== ======= ======= ===========
barrel     153.75         183.99        179.28     14,115  20,396  4,400/1,881
forward    143.88         165.65        162.89     14,565  22,037  4,535/1,871
barrel35   129.75         161.94        171.32     15,047  20,790  4,832/2,054
========== ============== ============= ========== ======= ======= ===========

Every unit meets 160 MHz routed, the 35-tile barrel with the least margin.
The host clock reaches 112 to 113 MHz against 50. The figures are nextpnr's
routed ``Max frequency`` lines; the worst paths were not read for this run.

Run 6, tile table in LUT RAM per lane, commit c384ffd
-----------------------------------------------------

Each lane now keeps the crossing's tile table in 20 DPR16X4 and picks the bank
in two registered steps, in place of the 600-bit group copies and the
eight-way select trees. ``flow/ooc/core_ooc.sh`` takes an output folder
(``OUT``), and its memory check accepts the tile tables in LUT RAM by name and
still fails on any other memory outside a DP16KD, on a memory turned into
flip-flops, and on a unit whose log names no memory at all (each shown on a
log made for it). Static placer, seed 1, 160 MHz:

========== ============= ========== ============ ============ =========
Unit       Routed (MHz)  Run 5      TRELLIS_COMB TRELLIS_FF   RAMW
========== ============= ========== ============ ============ =========
barrel     171.94        183.99     16,794       18,353       440
forward    166.97        165.65     17,729       19,994       440
barrel35   166.47        161.94     17,695       18,751       480
========== ============= ========== ============ ============ =========

Against run 5 the barrel core lost 3,495 TRELLIS_COMB and 2,043 flip-flops
(yosys: LUT4 14,115 to 7,980, PFUMX 4,400 to 1,089, L6MUX21 1,881 to 232).
The worst barrel and forward paths are now a map store's DP16KD
clock-to-output (4.26 ns) and the route to the entry register among the tile
RAMs it feeds, 5.82 and 5.99 ns; the 35-tile barrel's is the linearization's
phase counter into a table address, 6.01 ns. The host clock reaches 102 to
116 MHz against 50. The lane-group unit was not rerun.

Run 7, merged lane registers and wide selects, commit 2ab9632
-------------------------------------------------------------

On the full device the processing clock still missed 120 MHz after the
processing reset went onto a global network. Four of the worst paths had a
cause in the core or the slot reader, and we fixed each of them there:

* The tile buffer bit reached every lane from one register, and the three
  delay stages behind it were identical in every lane, so yosys merged them.
  One ``buffer_q`` then addressed the tile RAMs of all 22 lanes (440 loads,
  -0.264 ns from lane 13 into lane 8). Each lane now takes the bit into a
  kept copy first, and its own ``buffer_q`` has 20 loads. The delay from
  ``read_buffer`` is still three cycles.
* Each linearization RAM picked one of twelve tower codes with a 4-bit copy
  of the row (29 loads, 6 LUT levels in the barrel netlist, -0.350 ns). The
  copy is now one-hot over the eight rows that the RAM serves, decoded from
  ``row_next`` a cycle ahead, and the address is an AND-OR of eight codes in
  3 LUT levels. Every address is the same as before for rows 0 to 11.
* The head energy of each sort unit fed all 25 comparators (51 loads). Each
  unit now keeps five copies of its head, loaded like the head, and each copy
  feeds the five comparators of its slots (10 loads).
* The slot reader picked a link's arrival with a 34-way select by its binary
  pointer (-0.521 ns, 6 levels). A one-hot pointer now picks within groups of
  six links and then among the groups, one register each. A standalone
  ``synth_ecp5 -nowidelut`` of the slot reader shows 2 LUT levels per step,
  against 4 for the old select. The phase, margin and flag of a link are now
  written three cycles after its read, not two, which the specification
  leaves free. Every link is read once every 34 cycles.

The merge check went through the flip-flops of the barrel netlist and looked
for Q nets that carry the names of several lanes or units. Apart from the
buffer chain, it found only the shared sources of the kept copies and seven
bits of the tie masks of sort units 1 and 2, which feed one comparator in
each of the two units and were left as they are.

``flow/ooc/core_ooc.sh`` with the static placer, seed 1, at 160 MHz, before
(commit b3c09bf) and after, each core in its own ``OUT`` folder:

========== ============== ============== ============ ============ ==========
Unit       Before (MHz)   After (MHz)    TRELLIS_FF   TRELLIS_COMB Worst path
========== ============== ============== ============ ============ ==========
barrel     180.34         172.71         19,053       16,617       5.79 ns
forward    164.37         177.59         20,702       17,524       5.63 ns
barrel35   181.72         173.97         19,457       17,549       5.75 ns
========== ============== ============== ============ ============ ==========

Before the change the cores took 18,723, 20,372 and 19,121 flip-flops and
16,932, 17,836 and 17,781 TRELLIS_COMB. The copies add about 330 flip-flops
per core, and the one-hot select saves about 300 TRELLIS_COMB. The forward
core's old worst path was the sort rank into the reset of ``position_valid``
(6.08 ns, 4.86 ns of it routing). After the change the worst path of every
core is a block RAM read into its first register, for example

.. code-block:: text

   clk-to-q  4.26  4.26 Source gather.lane[20].used.gather_lane.map_store.memory.0.0.DOB4
   routing   1.53  5.79 Net gather.lane[20].used.gather_lane.entry[4] (73,46) -> (84,54)

The barrel and 35-tile barrel figures dropped by 7.6 and 7.8 MHz although the
paths changed here are no longer the worst. Their worst paths have no logic
at all, and the drop is the placement of one register next to a DP16KD, which
moves with any change of the netlist. Every core still meets 160 MHz routed.

Not run or not checked
~~~~~~~~~~~~~~~~~~~~~~

The full device was not placed and routed with these changes, so the four
slacks above were not measured again. Out of context the slot reader is not
in any unit, and its levels come from synthesis only. One seed was run per
core. The slot reader belongs to the locked shell and now has cells that the
committed lock does not list (the group registers and the one-hot pointer),
so ``flow/place_shell.py`` will refuse a locked full-device run until the
shell lock is taken again with ``make lock-shell``.

Run 8, sort compares on carry chains and a row ring per table RAM, commit d2d2158
---------------------------------------------------------------------------------

On the full device (eight locked runs of commit c80fbb9) the core still had
processing-clock paths that failed or came within 0.4 ns. The sort's head
copy into a compare failed by 1.361 ns on forward seed 2, with 6.82 ns of route
over three columns and four rows, so the sort itself was too congested to
route. A tie mask into a compare had six levels, and a rank into a position
four. In the linearization the rotation select drove all 108 multiplexers from
one register (-0.270 ns, 91 % route), and start and the row counter reached
the one-hot row copies through three or four levels (-0.332 ns).

Yosys had built each compare ``{E_t, tie} > {head, 0}`` as a carry chain for
the greater-than and a LUT tree for the equality, which read every head and
operand bit a second time. Each compare is now written as the carry out of
``{valid, E_t, tie, 1} + {void, ~head, 1, void}``, one chain of nine CCU2C with
no logic behind it. The head copies hold the inverted energy, and a void bit
for a head that is no valid slot of a step below nine sets the whole operand,
so such a head ranks 25 and the valid bit leaves the count and the write. The
group counts and the candidate are kept once per group of four positions, each
copy summed into its own rank, and each position registers its hit by every
unit a cycle before the write. The sort takes that cycle by sampling its slots
in cycle 23, the first cycle the finder holds them, so every position is
written in the same cycle as before. Each table RAM of the linearization now
keeps a ring of twelve row flags that its own copy of start sets to row 0, and
the rotation select is kept once per column.

Module-level runs against the old sort, with its start one cycle later, and
the old linearization gave the same outputs in every cycle (K = 1, 4, 8, 13 and
16 under Verilator, 8 and 16 under Icarus). The core testbench and
``make test`` pass.
In the forward netlist of ``make synth`` the compare went from 7 LUT levels to
one chain, the rank from 4 levels to 3, the position write from 4 to 2, and
the row flag from a 4-level decode to a ring. The largest fan-outs went from
216 to 18 (rotation select), 16 to 4 (rank and candidate) and 7 to 3
(operand energy).

``flow/ooc/core_ooc.sh`` with the static placer, seed 1, at 160 MHz, before
(commit 0c5436a) and after. Slacks are worst endpoints at 8.333 ns from
``flow/paths.py`` on a second nextpnr run of the same netlist with the routed
image kept, with logic levels in brackets. A dash means no endpoint of that
group has this path as its worst.

======================================= =========== =========== =========== ===========
Path                                    Barrel      Barrel      Forward     Forward
                                        before      after       before      after
======================================= =========== =========== =========== ===========
head copy to compare                    3.272 (3)   4.853 (1)   3.272 (4)   4.850 (1)
operand to compare                      3.720 (5)   5.527 (1)   2.903 (6)   5.169 (1)
compare to group count                  4.549 (3)   4.022 (3)   4.313 (3)   3.652 (3)
group count to rank                     3.252 (4)   4.013 (3)   3.408 (4)   4.066 (3)
rank to position (hit after)            2.912 (3)   5.613 (2)   2.860 (3)   5.718 (2)
hit and candidate to position                       4.964 (1)               4.640 (1)
start or row counter to row flag        3.587 (3)   6.695 (0)   3.420 (4)   6.706 (0)
row flag to table address               4.129 (3)   4.139 (3)   4.195 (2)   4.656 (3)
rotation select to row value            5.258 (1)   5.349 (1)   4.366 (1)   5.443 (2)
Max frequency (MHz)                     172.71      168.38      177.59      177.87
TRELLIS_FF                              19,053      19,362      20,702      21,263
TRELLIS_COMB                            16,617      16,497      17,524      17,520
======================================= =========== =========== =========== ===========

The worst sort endpoints were

.. code-block:: text

    2.903   5.430      6    73%  candidate_sort.operand_energy_TRELLIS_FF_Q_125.Q
                                     -> candidate_sort.unit[0].beaten_by_TRELLIS_FF_Q_9.M
    2.860   5.473      3    78%  candidate_sort.unit_rank_TRELLIS_FF_Q_12.Q
                                     -> candidate_sort.position_valid_TRELLIS_FF_Q_3.LSR

and are now

.. code-block:: text

    3.652   4.681      3    80%  candidate_sort.unit[2].beaten_by_TRELLIS_FF_Q_4.Q
                                     -> candidate_sort.unit[2].count_copy.bits[30].free.copy.M
    4.066   4.267      3    65%  candidate_sort.unit[0].count_copy.bits[34].free.copy.Q
                                     -> candidate_sort.unit_rank_TRELLIS_FF_Q_23.DI

The forward core loses 490 LUT4 (8,338 to 7,848) and takes 225 more CCU2C
(2,220 to 2,445) for the chains, and 561 more flip-flops for the copies. Each
compare result now feeds four copies of its group count, which costs 0.5 to
0.7 ns on that step, still above the worst sort path before. The worst path
of both cores is still a map store's DP16KD clock-to-output into its entry
register (5.94 ns barrel, 5.62 ns forward), whose placement moves with the
netlist and sets the 4 MHz drop of the barrel figure.

Not run or not checked
~~~~~~~~~~~~~~~~~~~~~~

The full device was not placed and routed, so the slacks of the locked runs
were not measured again. One seed per core. An intermediate netlist of the
barrel core, with the compares and copies but without the position hits,
missed 160 MHz (150.90 MHz) on a map store read into an entry register placed
38 columns away (2.36 ns of route), which this RTL does not touch. The group
count still takes three LUT levels, because yosys shares a term between two of
its bits. The sort's start register drives 858 loads, and the finder's row
values into the window sums (3 levels) and the coincidence's electron count
(5 levels) are now among the worst core paths out of context. None of these was
within 0.4 ns in the locked runs, and they were left as they are.

Run 9, request copies on the host port and a start tree, commit b26b05f
-----------------------------------------------------------------------

The locked full-device runs of commit 0a10e15 showed five core paths with a
cause in the RTL. On the control clock the table write went from the core's
address register through the channel decode (five LUT levels, 13 to 20 ns of
route, 22.43 ns on barrel seed 3) into the table RAMs. On the processing clock
a start copy drove 96 crossing registers spread over the 12 table RAMs of a
tower row (8.52 ns of route), a sort compare reached its group count copies
over three levels and three long routes (8.71 ns), and a gather lane's
partial-sum chain took a term from a LUT placed 82 columns away (15.84 ns).

Each table RAM now takes its own copy of the host request from the route
stage and decodes its channels next to it. A read answer is cleared in every
RAM but the one that holds the channel and registered there, and the
linearization word is the OR of the 18 answers. The kept read register
selects between that word and the map word itself, which gives back the cycle,
so a read still answers 6 control cycles after ``host_read``. The map port
decodes the address from the route stage into registers, and every lane writes
from its own copy of the write state, a cycle behind it.

On the processing side, eight lead copies of ``in_start`` load one start copy
per four towers of a table RAM and one per tile row. The sort counts each
group of six compares in two registered steps, and positions are written a
cycle later (38 to 41), still inside the gather's sample in cycle 38. The
gather lanes register their terms and restart before the sum chains, and the
sums are held a cycle later (61 to 72), which the coincidence still loads in
cycle 61. ``CORE_LATENCY`` and every port cycle are unchanged.

``flow/ooc/core_ooc.sh`` with the static placer, seed 1, at 160 MHz, the three
cores side by side. The before figures are commit 0a10e15, run again on the
same machine, and reproduce run 8 exactly.

========== ========== ========== ============ ============ ============ ============
Unit       Proc       Proc       Host         Host         TRELLIS_FF   TRELLIS_COMB
           before     after      before       after        after        after
========== ========== ========== ============ ============ ============ ============
barrel     168.38     181.95     108.70       162.65       20,850       16,595
forward    177.87     188.39     109.54       159.11       22,776       17,671
barrel35   177.24     172.03     109.02       135.92       21,324       17,294
========== ========== ========== ============ ============ ============ ============

Before the change the cores took 19,362, 21,263 and 19,766 flip-flops. The
copies add about 1,500 per core, most of them the lanes' write state (24 per
lane) and the request copies and read answers of the table RAMs (36 per RAM).

The worst host path of every core used to be the map read, from the address
register through two adders and a select into a map store (9.20 ns barrel).
It is now a map store read into the read registers of the gather, for example

.. code-block:: text

   clk-to-q  4.10  4.10 Source gather.lane[2].used.gather_lane.map_store.memory.0.0.DOA13
   routing   0.89  4.99 Net gather.lane_read_data[44] (75,46) -> (74,47)

and in the 35-tile barrel the address decode behind the route stage, two
chained adders into ``read_base`` (7.36 ns). The worst processing path of
every core is still a block RAM clock-to-output into its first register, with
no logic (5.31 to 5.81 ns), so the 5 MHz drop of the 35-tile barrel is the
placement of one register beside a DP16KD.

Not run or not checked
~~~~~~~~~~~~~~~~~~~~~~

The full device was not placed and routed, so none of the five locked paths
was measured again. One seed per core. The map read base is still two adders
behind the host route stage, a long route before the logic and none after it.

Run 10, sort start copies and an address ring per table RAM, commit 685c190
---------------------------------------------------------------------------

Under the shell lock the full device routed proc at 107 to 124 MHz, and two
core structures set the limit. The sort's start register drove about 850
loads (the operand enables, the queue load and shift selects, the tie masks,
the head selects and the step counter), so a route of 4.8 to 6.8 ns reached
a LUT and a second route of 2.6 to 3.6 ns reached a queue LSR or a head copy
(9.34 ns on barrel seed 1). In the linearization the one-hot row counter sat
near the tower registers while the address register sat beside its block RAM,
and the row select between them took 7.3 to 9.6 ns with routes of 3 to 8 ns
(10.43 ns on forward seed 4).

The sort now takes its start a cycle early, from the tap before its own with
the reset applied, and registers it in 14 kept copies: four for the operands,
one for the step counter and three per unit, each for three queue entries
with the head selects or the tie mask. No copy drives more than 98 loads in
the barrel netlist. Each table RAM takes its eight towers straight from the
input route stage into a ring of twelve 11-bit read addresses, one per row
with an idle row as zero, loaded by the start copies that used to load the
tower registers. The address register loads the head of the ring, so in the
netlist every one of the 198 address flip-flops is fed by a flip-flop with no
LUT. The ring replaces the 1,152 tower registers and the row counters, and
the address sequence is the same as before in every cycle, so
``CORE_LATENCY`` and every port cycle are unchanged.

``flow/ooc/core_ooc.sh`` with the static placer, seed 1, at 160 MHz, barrel
and forward side by side. The before figures are run 9.

========== ========== ========== ============ ============ ============ ============
Unit       Proc       Proc       Host         Host         TRELLIS_FF   TRELLIS_COMB
           before     after      before       after        after        after
========== ========== ========== ============ ============ ============ ============
barrel     181.95     181.09     162.65       154.49       21,861       16,958
forward    188.39     177.53     159.11       141.24       23,787       18,037
========== ========== ========== ============ ============ ============ ============

The ring adds about 1,000 flip-flops and 360 to 370 LUTs per core. The worst
processing path of both cores is still a block RAM clock-to-output into its
first register, with no logic, for example

.. code-block:: text

   clk-to-q  4.26  4.26 Source gather.lane[1].used.gather_lane.map_store.memory.0.0.DOB4
   routing   1.37  5.63 Net gather.lane[1].used.gather_lane.entry[4] (49,46) -> (50,57)

so the drop of forward (5.63 ns against 5.31 ns) comes from where one register
was placed beside a DP16KD, and the two changed structures are not on the
worst path of either core. The worst host paths are in the gather, which did
not change: the map read into its read registers (barrel, 6.47 ns) and the two
adders of the map read base behind the host route stage (forward, 7.08 ns).

Not run or not checked
~~~~~~~~~~~~~~~~~~~~~~

The full device was not placed and routed under the shell lock, so the two
locked paths were not measured again. One seed per core, and the 35-tile
barrel was not run.

On the full device under the lock (``runs/pnr-91171bb.rst``) the rings took
the forward netlist to 54,956 flip-flops, and none of its four placements
legalized. Commit 4cb1c9e takes the rings out again and keeps the sort start
copies.

Run 11, the present core, commit 53b2ce3
----------------------------------------

The core of the full-device runs (its RTL is that of commit 641f90d: sort
start copies, one route stage on the towers and tiles, tap and reset copies,
the two-step row select, the registered slot enables) had not been run alone.
``flow/ooc/core_ooc.sh`` with the static placer, seed 1, at 160 MHz on the
processing clock and 50 MHz on the host clock, the three cores side by side
with one thread each, on commit 53b2ce3:

========== ========== ============ ============ ============ ============
Unit       Proc       Host         TRELLIS_FF   TRELLIS_COMB DP16KD
========== ========== ============ ============ ============ ============
barrel     180.51     146.41       19,956       17,188       40
forward    179.76     158.43       21,884       18,274       40
barrel35   168.18     141.10       20,430       17,881       42
========== ========== ============ ============ ============ ============

Every core is a third over its processing clock (160 MHz) and more than two
times over its host clock. The placer's estimate of barrel35 proc was
145.62 MHz, and the router took it to 168.18. The worst processing path of
the barrel and the 35-tile barrel is a block RAM clock-to-output into its
first register (4.26 ns of the 5.54 and 5.95 ns), and that of forward the
coincidence's group count (2.09 ns of logic, 3.48 ns of routing). The worst
host path of every core is the map read base behind the host route stage,
two chained adders into ``read_base`` (6.31 to 7.09 ns).
