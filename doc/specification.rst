Level-1 electron trigger specification
======================================

The trigger is one LFE5U-85F, speed grade 8, in the CABGA756 package. Every
100 ns crossing it receives 144 calorimeter towers and 120 Cherenkov tiles over
34 LVDS links, finds cluster candidates in the towers, gathers the tiles that
each candidate projects onto and sends a 12-bit decision word on one LVDS pair
at a fixed cycle. A second pair carries busy. Accepted crossings, with two
crossings on either side, leave as UDP datagrams over RGMII. The board
microcomputer configures everything over a 4-wire SPI port.

Two variants come from one SystemVerilog source. They differ only in the
processing core, which sits in the middle of a shell whose placement is locked.

====================================== ========= ========= ====================
Parameter                              Barrel    Forward   Barrel, 35 tiles
====================================== ========= ========= ====================
Candidates per crossing (``K``)        8         16        8
Map slots per candidate (``S``)        32        16        35
Tile lookups per crossing (K x S)      256       256       280
Two-electron count (``TWO_ELECTRON``)  0         1         0
====================================== ========= ========= ====================

Numbers written ``0x`` are hexadecimal. Bit 0 is the least significant bit.
"Cycle" means a 120 MHz processing cycle unless another clock is named.

Clocks
------

================= ========== ============================================ =======================================
Clock             Frequency  Source                                       Domain
================= ========== ============================================ =======================================
``left_eclk``     300 MHz    left forwarded clock, PCLK pin, ECLKSYNCB    IDDRX2F of the 24 tower links
``left_clk``      150 MHz    CLKDIVF of ``left_eclk`` by 2                left link domain
``right_eclk``    300 MHz    right forwarded clock, PCLK pin, ECLKSYNCB   IDDRX2F of the 10 tile links
``right_clk``     150 MHz    CLKDIVF of ``right_eclk`` by 2               right link domain
``proc_clk``      120 MHz    PLL on the 10 MHz reference                  processing domain
``eth_clk``       125 MHz    PLL on the 25 MHz oscillator                 Ethernet domain
``eth_clk90``     125 MHz    same PLL, 90 degrees later                   RGMII transmit clock pin only
``ctrl_clk``      50 MHz     same PLL                                     control domain
================= ========== ============================================ =======================================

The link clocks and ``proc_clk`` follow the 10 MHz reference, so a crossing is
exactly 15 link cycles and 12 processing cycles. Their phases are unknown but
stable, so data crosses from the link domains into processing through the
crossing slots at a fixed latency. ``eth_clk`` and ``ctrl_clk`` come from the
local oscillator, which keeps running when the reference is lost, so busy is
driven from ``ctrl_clk``. The oscillator may be off nominal by up to 100 ppm and
every crossing into or out of its domains is asynchronous.

The reference PLL runs its VCO at 600 MHz (input divider 1, feedback divider 12,
output divider 5). The local PLL runs its VCO at 500 MHz (125 MHz output divider
4, 90-degree copy divider 4, 50 MHz divider 10).

Links
-----

Line code
~~~~~~~~~

Every link runs 8b/10b at 600 Mb/s, with the standard code tables and running
disparity. A symbol is sent bit ``a`` first. A crossing is six symbols (60 line
bits, 48 payload bits) and 15 link cycles of four bits. The sender starts
crossing 0 at each PPS and numbers crossings from there. Crossing ``m`` holds
payload bytes ``B0`` to ``B5``, sent in that order.

Links 0 to 23 are tower links on the left side and links 24 to 33 are tile links
on the right. Tower link ``2r`` carries towers (r, 0) to (r, 5) of patch row
``r`` and link ``2r+1`` carries (r, 6) to (r, 11), tower ``(r, 6(l mod 2) + i)``
in byte ``Bi``. Tile link ``24 + r`` carries tile row ``r``: tile (r, 2i) in
bits 3:0 of ``Bi`` and tile (r, 2i+1) in bits 7:4.

Sync crossing and idle
~~~~~~~~~~~~~~~~~~~~~~

Every symbol of an ordinary crossing carries payload, so there is no comma in
normal data. The sender replaces crossing 0 (the first after each PPS) by a sync
crossing: K28.5, then the data symbol holding the link number (0 to 33), then
four D0.0. A sender that is not running sends K28.5 in every symbol. The trigger
treats the sync crossing as empty, which loses one crossing per PPS period.

Receiver
~~~~~~~~

Each data pin goes through a DELAYF (128 taps, about 25 ps each, an assumed
figure) into an IDDRX2F on the side's edge clock. ``Q0`` is the earliest of the
four bits of a link cycle. The receiver runs through these states:

=============== ====================================================================
State           Action and exit
=============== ====================================================================
``SCAN``        The side's tap-scan controller measures every tap (below) and sets the link to the
                middle of the widest error-free range. Exit to ``ALIGN``. A link with no good tap
                stays in ``SCAN`` and is retried after the other links of the side.
``ALIGN``       Searches all ten bit offsets for K28.5 and locks the symbol boundary to the first
                one found. Exit to ``WAIT_SYNC``.
``WAIT_SYNC``   Decodes symbols. The first K28.5 at a symbol boundary that is followed by the
                data symbol of this link's number is a sync crossing. It sets the crossing
                boundary and the link crossing count to 0. Exit to ``UP``. The K28.5 on which
                ``ALIGN`` locked counts, so a running link that aligns on a sync crossing is
                ``UP`` at that crossing.
``UP``          Decodes crossings and writes them into the crossing slots.
``DOWN``        Entered from ``UP`` on a wrong sync count or repeated errors, and from every state
                but ``SCAN`` when the link clock runs again after the loss monitor saw it stopped.
                Keeps its delay tap and goes straight to ``ALIGN``.
=============== ====================================================================

A reset of the link domain starts every link of that side in ``SCAN``.

The tap scan cannot rely on commas, because a running sender sends only one
per PPS period. A tap is judged good when, at one or more of the ten bit
offsets, no invalid 10-bit code is seen for ``SCAN_DWELL`` link cycles. At a
wrong offset varied data gives invalid codes quickly, and at an eye edge every
offset does, so the test needs no alignment and works on idle commas and on
data alike. The controller visits taps 0, ``SCAN_STEP``, 2 ``SCAN_STEP`` and so
on to 127, one link at a time. With the defaults (``SCAN_DWELL`` = 4096,
``SCAN_STEP`` = 1) a link takes 128 x 4096 link cycles (3.5 ms) and a side of 24
links 84 ms. The widest run of good visited taps wins, the lower one on a tie,
and its middle visited tap is loaded, the lower of the two middle ones when the
run has an even count. So the loaded tap has itself been measured good. With
``SCAN_STEP`` = 1 this is the centre of the run rounded down. With
``SCAN_STEP`` = 4 and good taps 40 to 60 (six visited taps), tap 48 is loaded.

Link crossing count and errors
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In ``UP`` the link counts crossings from 0 at the sync crossing and wraps at
``PPS_PERIOD`` crossings. A symbol has an error when it is not a valid 10-bit
code, has the wrong disparity for the running disparity, or is a K code where
none is expected. A crossing is bad when any of its symbols has an error. A bad
crossing is written into its slot with the bad flag, counted, and vetoed, and
the link stays ``UP``.

The link goes ``DOWN`` when:

* ``LINK_ERROR_LIMIT`` (default 3) of the last 16 crossings are bad,
* a sync crossing arrives when the crossing count is not 0, or an ordinary
  crossing arrives when it is 0 (wrong sync count),
* its forwarded clock stops (loss monitor, below).

A stopped clock also stops the receivers, which then cannot leave ``UP`` by
themselves. So while the side's loss monitor flags the clock stopped, and until
a link's receiver has then been seen out of ``UP``, every link of the side
counts as not ``UP``. Its ``LINK_STATUS`` state reads ``DOWN`` (in a reset of
the side too), the control domain takes it as a link going down (a loss for
run control, ``BUSY_STATUS`` bit 5 and ``IRQ_STATUS`` bit 0), and every read of
it is bad, so every crossing is vetoed while one of these links is enabled.
When the clock runs again the receivers go ``DOWN`` and realign.

Crossing slots
--------------

Each link writes every crossing it decodes in ``UP`` into one of four slots,
slot ``m mod 4`` for link crossing ``m``. A slot holds 48 payload bits, an
eight-bit tag (``m mod 256``), a bad flag and a sync flag. Slots are LUT RAM,
written on the link clock and read asynchronously from the processing clock.

The processing domain counts board crossings ``n`` from 0 at each PPS, wrapping
at ``PPS_PERIOD``. The PPS is sampled on the falling edge of ``proc_clk`` in
the pin's input register and then passes two flip-flops, so cycle 0 of board
crossing 0 starts at the third rising ``proc_clk`` edge after the reference
edge that launches the PPS, 25 ns after it. The first PPS after a processing
reset restarts the cycle counter for this, which can cut one decision word
short, so crossing boundaries keep the same phase against the PPS, and the link
arrival phases stay put, across every processing reset. Later PPS edges fall on
the last cycle of a crossing. At cycle 0 of board crossing ``n`` it reads slot
``(n - D) mod 4`` of every link and captures it at cycle 1. ``D`` is the host
register ``READ_OFFSET`` (0 to 7, default 1) common to all links. The crossing
read is ``m = (n - D) mod PPS_PERIOD``. A link's read is bad when the link is
not ``UP``, the slot's bad flag is set, or its tag differs from ``m mod 256``.

A link counts as ``UP`` for the reads only from the read of its sync crossing
(``m = 0``) on. It comes ``UP`` while the sync crossing is decoded, and the
processing domain sees that within about 20 cycles, before it has read the
last ``D`` crossings of the previous PPS period. Those crossings were sent
before the link was ``UP``, so their reads are bad and must not show the link
``UP``, even where a slot still holds an older crossing with a matching tag.
The receiver also marks slots 1 to 3 bad when it comes ``UP``. With
``D = 3`` and ``PPS_PERIOD = 40``, for example, the reads of ``m`` = 37 to 39
after the link comes ``UP`` are bad with the link not ``UP``, and the read of
``m = 0`` is the first one with the link ``UP``. The wait does not restart after
a processing reset, which is the one exception (Resets, Processing).

Each link reports its arrival phase ``p`` (0 to 95): the number of cycles from
cycle 0 of board crossing ``m`` until the processing domain sees slot ``m``
written, through a two-stage synchronizer, modulo 96. The receiver sends its
write pointer as ``m mod 8`` in Gray code for this, one bit more than the slot
index, so arrivals up to eight crossings late are told apart. The read margin
is ``a = (12 D - p) mod 96``. A slot is rewritten 48 cycles after it was
written, so reads are safe for ``a`` from 0 to about 45. This holds only when
the slot is written before it is read (``p <= 12 D``), because until then the
slot still holds crossing ``m - 4`` and every read is bad, so ``D`` is chosen
with ``12 D >= p`` for every link. The phase flag of a link sets when
``12 D < p``, ``a < 4`` or ``a > 40``, and clears when ``6 <= a <= 38`` with
``12 D >= p``. The host picks ``D`` so that every link sits well inside the
window. Tower and tile links that arrive 13 cycles apart both fit with
``D = 2``, for example (``a`` = 24 - p), and links that all arrive at
``p`` = 27 to 31 fit with ``D = 4`` (``a`` = 21 to 17). The phases that fit
one ``D`` without a flag span 32 cycles (``a`` from 6 to 38), so links may
arrive up to 32 cycles (2.7 crossings) apart in all, a little less than three
crossings, and ``D`` up to 7 puts that window anywhere up to ``p`` = 78
(650 ns after the board crossing starts). An arrival of 96 cycles or more
aliases to ``p - 96`` and must be avoided in the board's cabling. The phase is
exact when ``PPS_PERIOD`` is a multiple of eight, as the default is.

``PPS_PERIOD`` is a multiple of eight and at least eight, as the default
(10,000,000) and the real reference are. With another period the slot of a
crossing near the PPS would be rewritten early, so reads near the PPS could be
bad, the read chain could miss ``m = 0`` when the period is ``D`` or less, and
the phase measured around the PPS could be whole crossings off. The register
therefore holds only such periods: a write keeps its bits 23:3 and drops bits
2:0, so the period is rounded down to a multiple of eight, and a write whose
bits 23:3 are all zero sets eight. Bits 2:0 read as zero.

Processing core
---------------

The core takes crossing ``m`` from the shell as 144 raw tower codes and 120
tile counts, held for 12 cycles, and returns up to 16 candidates a fixed
``CORE_LATENCY`` = 76 cycles later, counted from its input ports to its output
ports. A vetoed crossing is given to the core as all zeros. Thresholds are host
registers.

The shell is locked at the die edges and the core is placed in the middle, so
the routes between them are long. Every signal between the two is registered
on both sides, and the core adds route stages of its own, plain flip-flops
without reset or enable that the placer can put anywhere along the route: two
on the start, the thresholds and every output, one on each host port, and one
on the towers and tiles, because the shell holds a crossing for 12 cycles and
the core's tower and tile registers, which load it at the start, are the
second flip-flop on its route. The
72 cycles between the route stages are the core's own pipeline, which it pads
to that count in every variant. The processing reset takes a single route
stage, so the core's output registers are cleared two cycles into a reset and
the output route stages are empty after four. A processing reset lasts at
least four cycles, because its request is a control-domain register (20 ns,
2.4 cycles) and the synchronizer holds it for two more, so the shell drops
whatever leaves the core in that time.

Inside the core, no single register drives a whole candidate vector, the
crossing's input registers or every comparator of a setting. The crossing is
taken with a tree of start copies. Eight lead copies load ``in_start`` beside
the first route stage, and each loads the copies of its own groups, one per
four towers of a linearization RAM and one per row of twelve tiles, so that no
enable drives more than 48 flip-flops. The thresholds other
than the cluster threshold are kept copies loaded on every cycle, one per row
of ring blocks and one per group of four candidates. The taps that load the
gathered, held, decided and output candidates are kept copies with one per
candidate position, in a tree of four lead copies that each load four
position copies, and the two tile-table taps one per row of twelve tiles. A
lead is loaded from the tap two before its own and a copy from its lead, each
with the reset applied, and a tile-table copy from the tap before its own with
the reset applied, so every copy is high in exactly the cycles of its tap. The output registers are cleared by copies of the processing reset,
one per position, which load the reset in the same cycle as the core's own
reset register and are released with it. Every linearization RAM selects its
tower with its own one-hot row counter, which its own copy of the start sets
to row 0, in two registered steps of six rows and then the two halves, and
the rotation of the table outputs is selected by one copy per column. The
row counter, both select steps and the address are flip-flops without set,
reset or enable, so that they share slices with any other plain flip-flop. The
gather's tile load is kept once per row of its tile shift and its hold strobe
once per lane, and the tap trees and tile taps take the reset from kept
copies of their own. The sort takes its start a cycle early from the tap before its own,
with the reset applied, and registers it once per group of at most 100 loads:
four groups of operands, the step counter and three groups in each unit.
Every unit of the sort compares against five copies of its queue head,
loaded with a flag of its own that says the step is below eight, and keeps
its group counts and its result once per group of four positions. The group
counts are summed in two registered steps, and each position registers which
unit ranked a slot into it, a cycle before the write; whether the write step
clears the valid bits is registered a cycle ahead once per group of four
positions. The cluster finder decodes kept copies of the slot row, one per
slot, and of the odd-row flag, one per slot column, a cycle ahead from the
window row under test, registers each slot column's hit with its energy and
window and each slot's write enable, and writes the slots a cycle later
from those registers. It compares the window sums with one copy of the
cluster threshold per window column, each loaded at the start.

The host table port is copied too. Every linearization RAM takes its own copy
of the request from the host route stage and decodes its channels next to it,
and a read answer is cleared in every RAM but the one that holds the channel,
so the linearization word is the OR of 18 registers.

Linearization
~~~~~~~~~~~~~

Tower ``(r, c)`` is channel ``12 r + c``. Each channel has a 256-entry table of
9-bit values, ``L(r, c) = table[12 r + c][code]``. The tables power up as the
identity (``table[ch][x] = x``).

Window sums
~~~~~~~~~~~

Window ``(i, j)``, for ``i, j`` in 0 to 8, has its top-left tower at ``(i, j)``
and index ``w = 9 i + j``. Its energy is the 4 x 4 sum
``E(i, j) = sum of L(i + u, j + v)`` for ``u, v`` in 0 to 3, 13 bits. Its
centre sum is the 2 x 2 sum ``C(i, j) = sum of L(i + 1 + u, j + 1 + v)`` for
``u, v`` in 0 to 1, 11 bits.

Local maxima
~~~~~~~~~~~~

Window ``w`` beats window ``v`` when ``C_w > C_v``, or ``C_w = C_v`` and
``w < v``. Window ``w`` is a maximum when ``E_w >= CLUSTER_THRESHOLD``,
``C_w > 0``, and it beats each of its up to eight neighbours
``(i +- 1, j +- 1)`` inside the 9 x 9 grid. Without the test on ``C_w``, a
single tower of 100 at (0, 2) in the border ring would make window 0 a maximum
with an empty centre, because it wins every tie of zero centre sums on its
index.

The maximum is tested on the centre sum, while the 4 x 4 sum gives threshold
and rank. With the 4 x 4 sum in the test, one hot tower makes two maxima three
windows apart: a tower of 100 at (5, 5) with 1 at (2, 2) gives windows (2, 2)
and (5, 5) both 101 and both beating their neighbours, so one electron would be
two candidates. Centre blocks of windows two apart never overlap, so one tower
lifts only one maximum. The centre block of every window lies in towers 1 to
10 of the patch, so a cluster centred on the shared border ring is never a
candidate here and is counted by the sector that owns it.

Two neighbours cannot both be maxima, so each 2 x 2 block of windows holds at
most one. Candidate slot ``q = 5 bi + bj`` (``bi, bj`` in 0 to 4) covers windows
``(2 bi .. 2 bi + 1, 2 bj .. 2 bj + 1)`` that lie in the grid. That gives 25
slots, each with a valid bit, ``E`` and ``w``.

Sort
~~~~

The rank of valid slot ``q`` is the number of valid slots ``t`` with
``E_t > E_q``, or ``E_t = E_q`` and ``t < q``. Candidate position ``k`` holds the
slot of rank ``k``, for ``k < K``. Positions without a slot, and positions
``K`` to 15, are invalid.

Ring flags
~~~~~~~~~~

Tiles form a 10 x 12 grid, tile ``(r, c)`` with number ``t = 12 r + c`` and
hit count ``H_t`` (4 bits). Each 2 x 2 block of tiles with top-left ``(r, c)``,
``r`` in 0 to 8 and ``c`` in 0 to 10, sums its four counts. A block passes when
its sum is at least ``RING_BLOCK_THRESHOLD``. Tile ``t`` is flagged
(``F_t = 1``) when any block that contains it passes.

Gather
~~~~~~

The host loads a correspondence map: for every window ``w`` and map slot ``s``
(0 to ``S - 1``), a valid bit and a tile number ``T[w][s]`` (0 to 119). An
entry with a tile number above 119 is treated as invalid. Candidate ``k``, with
window ``w_k``, has hit sum and ring count

* ``hit_k = sum of H_T[w_k][s]`` over valid entries, 10 bits,
* ``ring_k = sum of F_T[w_k][s]`` over valid entries, 6 bits.

A tile listed twice counts twice. Both sums fit without saturation for
``S <= 35`` (35 x 15 = 525).

The hardware does lookup ``p = k S + s`` on lane ``p div 12`` in cycle
``p mod 12``. There are 24 lanes and 288 lookups per crossing, so ``K S`` must
not exceed 288. Because ``S >= 12``, a lane serves at most two candidates, and
the first lookup of candidate ``k`` (lane ``k S div 12``) can share its lane
with the last of candidate ``k - 1``. Lane ``L`` holds in its own map store,
at address ``12 w + c``, the entry ``T[w][s]`` for ``s = (12 L + c) mod S``.
A host map write of slot ``s`` therefore goes to ``K`` lanes, one per candidate.

Every lane also holds its own copy of the crossing's tile table in LUT RAM
(16 x 4 bits, synchronous write and asynchronous read), so the table is never
broadcast to the lookups. Tile ``t`` is kept in bank ``t mod 16`` at row
``t div 16``, as its hit count ``H_t`` and ring flag ``F_t``. Row 7 therefore
holds tiles 112 to 119 in banks 0 to 7. A bank is 16 deep and is addressed by
``{b, r}``, with buffer bit ``b`` and row ``r``. The buffer bit toggles once per
crossing, so the rows of one crossing are written into one half of every bank
while the lookups of the previous crossing read the other half. One RAM per
bank holds the hit counts and four more hold the ring flags of four banks each,
which makes 20 RAMs per lane.

The table is written one row of 16 tiles (80 bits) per cycle. A shift register
presents the rows in turn, every group of six lanes takes its own registered
copy of the row, and every lane its own copy of the write address and enable
and of the read buffer bit.
A lookup registers its map entry ``T`` once, reads row ``T div 16`` of buffer
``b`` out of all 16 banks, and then picks bank ``T mod 16`` in two registered
steps: two eight-way selects, then a two-way select that also forces the value
to zero for an invalid entry.

The table below gives the cycles of crossing ``m``, counted from the cycle in
which the core's start is high after its input route stages. Lookup ``c``
(0 to 11) takes the first cycle of each range plus ``c``. Crossings ``m - 2``
and ``m + 2`` use the same buffer ``b``.

============ ======================================================================
Cycles       Step
============ ======================================================================
18 to 29     lookups of crossing ``m - 2`` read buffer ``b``
31           tile table taken into the row shift register, ``b`` toggled
32 to 39     row ``r`` at the head of the shift register in cycle ``32 + r``
33 to 40     row ``r`` written into buffer ``b`` of every lane in cycle ``33 + r``
38           gather start, ``b`` taken for the lookups
39 to 50     lookup counter
40 to 51     map address
41 to 52     map entry
42 to 53     entry register, row read out of buffer ``b`` of all 16 banks
43 to 54     16 bank values
44 to 55     two eight-way selects
45 to 56     tile value
46 to 57     tile value of the lookup's candidate, added into the partial sum
57 to 64     crossing ``m + 2`` writes buffer ``b``
============ ======================================================================

Three free cycles (30 to 32) separate the last read of crossing ``m - 2`` from
the first write of crossing ``m``, and one free cycle (41) separates the last
write from the first read of crossing ``m``.

Coincidence
~~~~~~~~~~~

Candidate ``k`` is an electron when it is valid, ``E >= ELECTRON_THRESHOLD``,
``hit >= HIT_THRESHOLD`` and ``ring >= RING_COUNT_THRESHOLD``. The electron
count is the number of electrons, saturating at 3 in the forward variant and at
1 in the barrel variants, so the forward variant reports two electrons in a
sector where the barrel reports one.

Core results
~~~~~~~~~~~~

For each crossing the core returns 16 candidate positions (valid, electron,
window, ``E``, ``hit``, ``ring``) and the electron count. Positions ``K`` to 15
are always invalid, so the shell never depends on the variant. An invalid
position reads 0 in every field.

Trigger decision
----------------

Trigger types
~~~~~~~~~~~~~

====== ==================== ==============================================================
Bit    Type                 Fires on crossing ``m`` when
====== ==================== ==============================================================
0      electron             the electron count is at least 1
1      cluster prescaled    the crossing has a valid candidate and the prescale counter
                            reaches ``CLUSTER_PRESCALE``
2      random               the random generator fires
3      host-forced          a host-forced request is pending
====== ==================== ==============================================================

The type mask is the fired bits ANDed with ``TRIGGER_ENABLE``. Crossing ``m`` is
accepted when the mask is not zero, the run is in ``Running``, the processing
busy is low and the crossing is not vetoed. A crossing is vetoed when it is a
sync crossing (``m = 0``) or when the read of any link enabled in
``LINK_ENABLE`` is bad. A bad read of a disabled link does not veto, and the
towers or tiles that this link gives the core are then free.

The prescale counter counts non-vetoed crossings in ``Running`` that hold a
valid candidate. When it reaches ``CLUSTER_PRESCALE`` the type fires and the
counter restarts from 0. A prescale of 0 never fires. The counter clears on
``RESET_RUN``.

The random generator is a 32-bit Fibonacci LFSR with taps 32, 22, 2 and 1,
loaded with ``RANDOM_SEED`` (0 is loaded as 1) before crossing 0 of the second
that starts ``Counting`` and of every rejoin. It steps on crossings
``RANDOM_DIVIDER - 1``, ``2 RANDOM_DIVIDER - 1`` and so on, counted from that
crossing 0 and including vetoed crossings (``x`` becomes
``(x << 1) | (x[31] ^ x[21] ^ x[1] ^ x[0])``), and fires on the crossing of a
step whose result has ``x[8:0] = RANDOM_MATCH``. With a divider of 1 the mean
rate is 10 MHz / 512 = 19.5 kHz. The register resets to a pattern of 1, because
a step moves the pattern by one bit: a pattern of 0 matches again on the next
step half of the time, inside the dead time, while 1 cannot match again within
eight steps.

A host-forced request is set by the ``FORCE`` command and fires on every
crossing decided while it is pending. It stays pending until one of those
crossings is accepted, or until ``RESET_RUN``.

Busy
~~~~

The processing busy at crossing ``m`` is the OR of:

* the run not in ``Running``,
* dead time: an accept at crossing ``a`` keeps busy for crossings ``a + 1`` to
  ``a + DEAD_TIME`` (``DEAD_TIME`` below 5 acts as 5),
* the rate cap (below),
* the derandomizer holding ``DERAND_BUSY_EVENTS`` events or more, or its reset
  in progress,
* the event builder holding a second accept that it has not started,
* a link enabled in ``LINK_ENABLE`` not ``UP``.

The busy pin is driven from ``ctrl_clk`` and is the OR of the processing busy
(synchronized), the processing domain in reset, the reference lost, any enabled
link down, any forwarded clock stopped, and the run not in ``Running``.

Rate cap
~~~~~~~~

The cap allows at most ``RATE_CAP_N`` accepts (1 to 32) in any
``RATE_CAP_W`` consecutive crossings (1 to 2^24 - 1). It keeps the time of
each of the last ``N`` accepts as a 48-bit crossing count, with a valid bit.
The 48-bit count starts from 0 at a processing reset and is never restarted by
the PPS, so it never wraps in practice. At crossing ``x`` the cap is busy when
all ``N`` entries are valid and ``x - oldest < W``. A processing reset clears
the count and every valid bit together. ``N`` and ``W`` can be written only
outside ``Running``, and a write clears every valid bit.

Counting with the board crossing number instead fails twice. The counter
restarts at the PPS, so with ``N`` = 5, ``W`` = 1000 and five accepts at
crossings 9,999,500 to 9,999,900, crossing 10 after the PPS looks 6,777,726
crossings later in 24 bits and the cap opens. And a free-running 24-bit count
wraps every 1.68 s, so an old entry can look recent.

Decision word
~~~~~~~~~~~~~

One 12-bit word leaves per crossing on ``decision_out``, bit 0 first, one bit
per processing cycle (120 Mb/s), with no gap between words.

====== =========================================================
Bits   Field
====== =========================================================
0      start, always 1
4:1    type mask
5      accept
7:6    electron count
10:8   ``m mod 8``
11     parity, the XOR of bits 1 to 10
====== =========================================================

During a processing reset, and until the first word after it, the pin is low.

Fixed latency
~~~~~~~~~~~~~

Counted from the slot read at cycle 0 of board crossing ``n`` (cycle ``R``):

============================================ ========
Step                                         Cycles
============================================ ========
Slot capture                                 1
Veto register and shell register to core     2
Core input route stages                      2
Core pipeline                                72
Core output route stages                     2
Core output register in the shell            1
Decision, padding and output register        16
Decision word, 12 bits                       12
Total, to the end of the last bit            108
============================================ ========

The start bit of the word for crossing ``m`` leaves at cycle ``R + 96`` in every
variant. The core results reach the shell's output register at ``R + 80``, and
the trigger pads the decision to the fixed cycle. The decision word is ready
six cycles after the results, so nine cycles of the padding are spare for later
pipelining. The core pads its own pipeline to exactly 72 cycles, so the 35-tile
barrel changes nothing outside it.

The limit is 1.6 us (192 cycles) from a crossing's last bit at the link pins to
the decision word's last bit. The last bit reaches its slot, and is seen there
through the two-stage synchronizer, within 11 cycles, counted stage by stage:
ten link cycles (67 ns: gearbox, history and its copy, symbol register,
decoder lookup, decoder classes, decoder checks with the running disparity,
crossing end, write registers, slot write) and up to three processing cycles for the Gray pointer's
synchronizer, 92 ns in all. With no phase
flag set the read follows within ``a <= 40`` cycles, so the worst case is
11 + 40 + 108 = 159 cycles (1.33 us), 33 cycles (275 ns) inside the limit. The
top-level testbench measures the whole latency on every decision word.

Run control
-----------

Run control follows the TIB state machine of "A Trigger Interface Board for
the Large and Medium Sized telescopes of the Cherenkov Telescope Array"
(section 9), with a PPS-started run and a ``Holding`` state added for losses.

============ ====================================================================
State        Meaning
============ ====================================================================
``Idle``     after configuration and after ``STOP``, no counting, no triggers
``Standby``  counters cleared, waiting for ``ARM``
``Armed``    waiting for the next PPS
``Counting`` PPS and crossing counters running, triggers disabled
``Running``  triggers enabled
``Holding``  a source was lost during ``Counting`` or ``Running``
============ ====================================================================

============ ===================== ================================================
From         Event                 To
============ ===================== ================================================
any          ``RESET_RUN``         ``Standby``, event, PPS and lost-event counters,
                                   prescale counter and rate-cap entries cleared
any          ``STOP``              ``Idle``
``Standby``  ``ARM``               ``Armed``
``Armed``    PPS, all healthy      ``Counting``, PPS counter 0, crossing counter 0
``Counting`` ``ENABLE``            ``Running``
``Running``  ``DISABLE``           ``Counting``
``Counting`` loss                  ``Holding``, origin ``Counting``, enable 0
``Running``  loss                  ``Holding``, origin ``Running``, enable 1
``Holding``  ``ENABLE``            ``Holding``, enable 1
``Holding``  ``DISABLE``           ``Holding``, enable 0
``Holding``  PPS, all healthy      ``Running`` if enable is 1, else ``Counting``
============ ===================== ================================================

A command that is not listed for the present state is ignored and sets
``HOST_STATUS.COMMAND_IGNORED``. A loss is the reference lost, the processing
domain in reset, or an enabled link not ``UP``. All healthy means none of
these. Links realign on the sync crossing that follows a PPS, so a board that
lost a link rejoins at the PPS after the one that brought the link back, with
no host action. The first event after a rejoin has the rejoin flag.

Counters and time
~~~~~~~~~~~~~~~~~

The run state, the 32-bit event counter, the 16-bit PPS counter and the
lost-event counter live in the control domain, so they survive a processing
reset. The processing domain keeps the 24-bit board crossing counter and
copies of the event and PPS counters, loaded from the control domain. The
event copy is loaded at the PPS that starts ``Counting`` and at every rejoin
PPS, and the PPS copy at the PPS that starts ``Counting`` and at every later
PPS in ``Counting``, ``Running`` and ``Holding``. So events decided during a
PPS outage carry the count of the last PPS seen. The copy takes the filled-in
count (below) within 0.3 us of the returning PPS, so a crossing sent before
that PPS and decided more than 0.3 us after it carries the filled-in count of
its own second, and one decided within 0.3 us after it can carry either
count. The event counter counts accepts. The PPS counter counts PPS edges in
``Counting``, ``Running`` and ``Holding``.

PPS edges missed in an outage are filled in at the first returning PPS. While
the PPS is present the control domain measures the PPS period in ``ctrl_clk``
cycles. At the first returning PPS it adds the elapsed time divided by that
measure, rounded to the nearest, instead of counting pulses. Counting pulses
from the oscillator fails: at 100 ppm fast, an outage from just after PPS 100 to
PPS 103 gives filled pulses at 0.9999, 1.9998 and 2.9997 s and then the real one,
so 104. With the measured period the error is only the oscillator's wander
during the outage.

``PPS_UNCERTAIN`` sets once ``PPS_HOLDOVER`` + 1 measured periods have passed
since the last PPS while the run is in ``Counting``, ``Running`` or
``Holding``, and it then stays set in every event until ``RESET_RUN``. With
the default ``PPS_HOLDOVER`` of 10,000, an outage that misses 10,001 or more
PPS edges sets it and one that misses fewer than 10,000 does not. With exactly
``PPS_HOLDOVER`` edges missed the returning PPS comes at the bound, and either
outcome can be seen.

Timestamp record
~~~~~~~~~~~~~~~~

Each event carries the record of the TIB (table 1 of the same paper): 32-bit
event counter, 16-bit PPS counter, 24-bit crossing counter, trigger type and a
busy flag. Here the busy flag is set when, since the previous event, an
enabled type fired on a crossing that was in ``Running`` and not vetoed but was
refused because of busy. Scaler 11 counts the same crossings.

Loss monitors
-------------

The control domain watches each forwarded clock and the reference. A toggle
flop divides each link clock by 16, and the reference is sampled directly. A
source is lost when its synchronized level has not changed for 32
``ctrl_clk`` cycles (640 ns). With synchronization and the output register busy
is high within 760 ns of a loss, inside the 1 us limit. The reference lost
holds the processing domain in reset, because its PLL output is then
unreliable, until the reference has been back for 2^16 ``ctrl_clk`` cycles and
the PLL is locked.

Readout
-------

Latency buffer
~~~~~~~~~~~~~~

Every crossing read (1,632 bits of raw towers and tiles, as captured, before any
veto) goes into a block-RAM ring 32 crossings deep. The buffer takes the read
one cycle after its strobe, while the slot reader still holds it, and the
crossing is complete in the ring eleven cycles after the strobe. A crossing
cut short by the first PPS after a processing reset is never complete in the
ring, so an event that takes it as ``m - 2`` or ``m - 1`` carries stale words
for it.

Event builder
~~~~~~~~~~~~~

On an accept of crossing ``m`` the builder waits for crossing ``m + 2`` and
writes the event (header, then crossings ``m - 2`` to ``m + 2``) into the
derandomizer, two 32-bit words per cycle. An event is 298 words and takes 149
cycles (12.4 crossings). The builder holds one further accept while it works,
and that second accept raises busy. The ring is deep enough for it, because
the second event reads crossing ``m + 3`` at the latest ``m + 30``.

The ring answers a pair of word requests five cycles after they are issued
(read address, block RAM, its output register, a fabric register and the
register after the lane select), and the builder delays each entry's header
words and control by as much. Entry ``e`` is written into the derandomizer
seven cycles after the builder steps to it.

Event format
~~~~~~~~~~~~

Words are sent big-endian, word ``i`` at payload byte ``4 i``.

========== ===================================================================
Word       Content
========== ===================================================================
0          ``0x4C31`` in bits 31:16, format version 2 in 15:8, header length 43 in 7:0
1          event counter, this event included (the first event after ``RESET_RUN`` carries 1)
2          PPS counter in 31:16, flags in 15:0 (bit 0 busy flag, bit 1 first event after
           a rejoin, bit 2 ``PPS_UNCERTAIN``, bit 3 two-electron variant)
3          crossing counter in 31:8, type mask in 3:0, electron count in 5:4
4          decision word in 11:0, ``D`` in 14:12, ``K`` in 20:16, ``S`` in 29:24
5          lost-event counter in 31:16
6          links ``UP``, links 31 to 0
7          links ``UP``, links 33 and 32 in 1:0, bad reads of links 33 and 32 in 17:16
8          bad reads of crossing ``m``, links 31 to 0
9          zero
10 to 41   candidate ``k`` in words ``10 + 2k`` and ``11 + 2k``: valid in 31, electron in 30,
           window in 22:16, ``E`` in 12:0, then ``hit`` in 25:16 and ``ring`` in 5:0
42         zero
43 to 297  crossings ``m - 2`` to ``m + 2``, 51 words each: towers in words 0 to 35
           (tower ``4 i`` in bits 31:24 of word ``i``, channel order), tiles in words 36 to 50
           (tile ``8 i`` in bits 31:28 of word ``36 + i``, tile order)
========== ===================================================================

The raw words of a sync crossing (``m = 0``) hold its bytes as decoded: 0xBC in
``B0``, the link number in ``B1`` and zeros in ``B2`` to ``B5``. ``B0`` is free
on the sync crossing whose K28.5 the link locked on in ``ALIGN``, because that
symbol is not decoded.

An event is 1,192 bytes, a little over the 1.15 kB of the estimate. With IPv4,
UDP, Ethernet header and FCS the frame is 1,238 bytes, and with preamble and
gap 1,258 bytes on the wire. At 50 kHz that is 503 Mb/s, inside the 700 Mb/s
budget.

Derandomizer
~~~~~~~~~~~~

The derandomizer is a dual-clock block-RAM FIFO, written on ``proc_clk`` and
read on ``eth_clk``, 3,584 entries of 64 bits in two banks of 2,048 x 9-bit
block RAMs (16 block RAMs), so it holds 24 whole events. The read side sees an event only when all of it is written.

One side is never reset alone. A reset of the processing or Ethernet domain, or
of both, first stops new writes, lets the MAC finish the datagram it is
sending, and then clears both pointers together. Every accepted event that is
lost this way, in the builder or stored, is added to the lost-event counter,
and every later event header carries the count. While the derandomizer is in
this reset it accepts no writes and busy is high.

UDP framing
~~~~~~~~~~~

Each event is one UDP datagram from ``SRC_IP:SRC_PORT`` to ``DST_IP:DST_PORT``
in an Ethernet II frame from ``SRC_MAC`` to ``DST_MAC``. The IPv4 header has
version 4, header length 5, type of service 0, total length 1,220,
identification equal to bits 15:0 of the event counter, the don't-fragment
flag, time to live 64, protocol 17 and the header checksum. The UDP checksum
is 0. The frame ends with the IEEE 802.3 CRC-32 FCS. Frames start with seven
0x55 bytes and 0xD5, and at least 12 idle bytes separate frames. Nothing is sent
while ``ETH_ENABLE`` is 0, and events then stay in the derandomizer.

RGMII transmit sends the low nibble on the rising edge of ``rgmii_txc`` and the
high nibble on the falling edge. ``rgmii_tx_ctl`` is TX_EN on the rising edge and
TX_EN XOR TX_ER (so TX_EN, since TX_ER is never set) on the falling edge.
``rgmii_txc`` comes from ``eth_clk90``, so the clock edges fall in the middle of
the data.

Host
----

The SPI slave, register map, table spaces, scalers and spy buffer are given in
the interface document. Table and map writes go through the ``ctrl_clk`` port of
each block RAM and are refused in ``Running``, because a write and a read that
meet on one address give undefined data.

Resets
------

Every clock domain has its own synchronous reset. A request asserts it
asynchronously, and it is released on the domain's own clock through two flops.
The requests of the link, processing and Ethernet domains are control-domain
registers, so a reset of one of them lasts at least one control cycle and its
two release flops. The control reset sets every other request while it lasts.

============ ============================================== ===================================
Domain       Reset sources                                  Request
============ ============================================== ===================================
left link    control reset, ``DOMAIN_RESET`` bit 0          ``left_reset_request``
right link   control reset, ``DOMAIN_RESET`` bit 1          ``right_reset_request``
processing   control reset, ``DOMAIN_RESET`` bit 2,         ``proc_reset_request``
             reference lost and for 2^16 ``ctrl_clk``
             cycles after it returns, reference PLL
             unlocked
Ethernet     control reset, ``DOMAIN_RESET`` bit 3          ``eth_reset`` of the derandomizer,
                                                            see below
control      power-up, local PLL unlocked                   the local PLL's lock
============ ============================================== ===================================

No port accepts a transfer while the logic behind it is in reset, from the
first clock edge of that logic that sees the reset. In the first cycle after a
reset a transfer is taken wherever the logic behind the port is ready. Where it
is not, because a link is still scanning or the derandomizer is still in its
own reset, the transfer is refused in the way the tables below give. Counters
and registers that a domain does not own keep their values through its reset.

Link side
~~~~~~~~~

A reset of one side puts every receiver of that side back in ``SCAN`` and
clears its tap register, bit offset, running disparity, crossing count, error
window, slot write stage and write pointer. It also clears the side's tap-scan
controller. The receivers and the tap scan take the reset, and its release, one
link cycle after the side's synchronizer, and the synchronizer takes the
request through a copy on the control clock, one control cycle (20 ns) after
the request. The side's copy of ``SCAN_CONTROL``,
``LINK_ERROR_LIMIT`` and ``PPS_PERIOD`` returns to the register reset values
and takes the host's values again within 15 link cycles of the release, even
for a value written in the first control cycle after it. The receivers'
compares see a new limit or period at most five link cycles after the side's
copy. The scan measures its
first tap 21 link cycles after the release at the earliest. The slot
memories and the DELAYF taps keep their contents, and the divider that the loss
monitor watches runs on, so a link reset is never taken for a stopped clock.

The other side, the processing and the Ethernet domains run on. The control
domain sees the side's links leave ``UP``, which is a loss: busy rises, the run
goes from ``Counting`` or ``Running`` to ``Holding`` when one of them is
enabled, and ``IRQ_STATUS`` bit 0 sets. The state, tap and bit offset in
``LINK_STATUS`` of the side's links read 0 from within three control cycles of
the request until the side shows its state again after the release, except
that the state reads ``DOWN`` while the side's forwarded clock is stopped. The
phase, flag and margin still come from the processing domain, and like those
of any link that is not ``UP`` they mean nothing until the link is ``UP``
again. After the release the links rescan their taps, align, lock on the next
sync crossing, and the run rejoins at a later PPS.

A read stays good for a short time after the request, because it judges the
link by its ``UP`` flag. The side's copy takes the request one control cycle
later (20 ns), the receiver clears the flag two link cycles after that
(13.3 ns), and its two-flop synchronizer in the processing domain and the
register that the reads take it from add up to four processing cycles
(33.3 ns), 66.7 ns in all. So a read captured from the ninth processing cycle
after the request (75 ns) is bad, and one captured earlier can still be good,
holding a crossing that arrived before the reset.

============================= ========================================== ==========================================
Port                          During the reset                           First cycle after it
============================= ========================================== ==========================================
data pins                     Ignored. No slot is written.               Scanned, not decoded. No slot is written
                                                                         until the link is ``UP`` again.
slot read (``proc_clk``)      Bad from the ninth processing cycle        Bad, as the link is not ``UP``.
                              after the request.
configuration (``ctrl_clk``)  Not taken. The side holds the reset        Taken. A value written in the first
                              values.                                    control cycle after the reset is used
                                                                         from the first tap on.
status (``ctrl_clk``)         ``LINK_STATUS`` state, tap and offset      Follows the link, in ``SCAN``.
                              read 0, except that the state reads
                              ``DOWN`` while the side's forwarded clock
                              is stopped.
============================= ========================================== ==========================================

Processing
~~~~~~~~~~

A processing reset clears the board timing (cycle and board crossing counters,
the 48-bit crossing count, the PPS and event copies and the PPS alignment), the
slot reader's captures, ``UP`` copies and arrival phases, the core's pipeline,
the trigger state (prescale counter, random generator, dead time, rate-cap
entries, a pending ``FORCE`` and the decision serializer), the scalers, the spy
status, the event builder and the processing copy of the run state, which is
taken again from the control domain within a few cycles. The processing copy
of the host configuration, the copies of the lost-event count and
``SPY_CONTROL``, and the scaler handshake are cleared by the control reset
only. The core's tables and maps keep their contents.

The control domain sees the processing domain in reset (``RUN_STATUS`` bit 10,
``BUSY_STATUS`` bit 6) from the request until two control cycles after the
reset ends. Busy is high, and the run goes to ``Holding`` and rejoins at the
first PPS with every source healthy. The link sides never notice and keep
writing their slots. The derandomizer runs its joint reset: the MAC finishes
its datagram, the events it still holds are lost and counted, and the Ethernet
domain itself is not reset. The decision pin is low during the reset and until
the first word after it.

============================ =========================================== ==========================================
Port                         During the reset                            First cycle after it
============================ =========================================== ==========================================
slot read                    No read is delivered.                       Board crossing 0 starts and every slot is
                                                                         read, for ``m = -D mod PPS_PERIOD``. This
                                                                         read is bad for every link, because the
                                                                         ``UP`` copies restart at 0. The next read
                                                                         sees the links as they are, and reads are
                                                                         aligned again from the first PPS.
core input                   ``in_start`` low, inputs 0.                 A crossing read then reaches the core two
                                                                         cycles later like any other.
core results                 Dropped.                                    Taken. The core sends none until 76
                                                                         cycles after its first crossing.
``pps_in``                   Ignored.                                    A PPS that is already high is not an
                                                                         edge. The first edge restarts the cycle
                                                                         counter and can cut one decision word.
``FORCE``, ``SPY_START``     Refused, ``HOST_STATUS.REFUSED`` set.       Taken in the first control cycle in which
                                                                         the domain is no longer seen in reset.
scaler read                  Returns 0 and sets                          Taken as above, and answered with the
                             ``HOST_STATUS.REFUSED``. A read in flight   counts since the reset.
                             when the reset begins does the same after
                             its 63-cycle time-out.
``RESET_RUN``, rate-cap      Taken by the control domain. Their          Taken.
clear                        processing part is dropped, as the reset
                             clears the same state.
accept and event words into  Refused from the second edge that sees the   Refused, because the derandomizer is still
the derandomizer             reset. The derandomizer takes the reset     in its joint reset and ``derand_busy`` is
                             through registered copies, so that the      high. An accept offered then is neither
                             bits of one write, commit or count never    written nor counted. The first accept in
                             resolve apart at its edge. A commit needs   the first cycle with ``derand_busy`` low
                             its own last write.                         is taken.
============================ =========================================== ==========================================

Ethernet
~~~~~~~~

``DOMAIN_RESET`` bit 3 goes through the derandomizer's joint reset. The
derandomizer first holds both of its sides and raises busy, waits at least 64
control cycles and until the MAC has ended its datagram, counts the events it
loses, and only then asserts the Ethernet reset while it clears both pointers.
So a reset of the Ethernet domain alone never cuts a datagram. The reset clears
the MAC, the read pointer, the Ethernet copy of the addresses, ports and
``ETH_ENABLE``, which take the host's values again within a few cycles of the
release, and the count of datagrams sent. That count restarts at 0, and
``SCALER[13]`` carries on from its value because the scalers step back their
base. The sent count is 32 bits and wraps from 2^32 - 1 to 0, which
``SCALER[13]`` counts as one datagram like any other step; a reset of the
Ethernet domain alone while the sent count is exactly 2^32 - 1 looks the same
to the scalers and adds one to ``SCALER[13]``.

The processing domain runs on and decides every crossing, but busy is high from
a few cycles after the request until the joint reset ends. So no crossing is
accepted, and those that fire in ``Running`` are counted in ``SCALER[11]``. An
Ethernet reset is not a loss, so the run stays in ``Running``. The control
domain shows it in ``BUSY_STATUS`` bit 3.

============================= ========================================== ==========================================
Port                          During the reset                           First cycle after it
============================= ========================================== ==========================================
derandomizer read             No event is released.                      Still held, and the derandomizer is
                                                                         empty. The first event written after the
                                                                         joint reset is sent.
RGMII transmit                ``TX_CTL`` low.                            Idle, at least 12 idle bytes before the
                                                                         next frame.
addresses (``ctrl_clk``)      Not taken. The reset values are held.      Taken. A value written in the first
                                                                         control cycle after the reset is carried
                                                                         by the next datagram.
accept (``proc_clk``)         Refused, ``derand_busy`` high.             Refused until the joint reset ends, then
                                                                         taken in the first cycle with
                                                                         ``derand_busy`` low.
============================= ========================================== ==========================================

Control
~~~~~~~

The control reset comes with power-up and with a loss of lock of the local PLL.
It returns every register to its reset value, the run to ``Idle`` and the
event, PPS and lost-event counters to 0, clears ``HOST_STATUS`` and
``IRQ_STATUS``, stops MDIO and drives ``phy_reset_n`` low. It holds every other
domain in reset while it lasts. The derandomizer then clears at once and the
Ethernet domain is reset without waiting for the MAC, so a datagram on the wire
is cut. After the release the link sides and the Ethernet domain leave reset
one control cycle later plus their own synchronizers, and the processing domain
once the reference has been back for 2^16 control cycles. The derandomizer
holds the MAC until the processing domain is out of reset as well. The core's
tables and maps keep their contents, as block RAM is not cleared.

============================= ========================================== ==========================================
Port                          During the reset                           First cycle after it
============================= ========================================== ==========================================
SPI                           Frames are ignored, MISO low while         A frame whose CS_N is first seen low in
                              ``spi_cs_n`` is low. A frame under way     this cycle is taken.
                              when the reset ends is ignored up to
                              ``spi_cs_n`` high.
core table port               No strobe. A write offered is dropped.     Taken.
MDIO                          Idle.                                      Idle until ``MDIO_COMMAND`` is written.
``busy_out``, ``host_irq``    High and low.                              Follow their sources.
============================= ========================================== ==========================================
