Design review
=============

The architecture was reviewed before any design work by reading it against
the requirements and working concrete cases through it: rates, buffer
depths, clock crossings, resources and pins. Each row below is a fault that a
case showed, with the fix that went into the specification and the test or run
that covers it. A second review added rows 12 to 16, and the review of the read window
with ``D`` up to 7 added rows 17 to 19.

A row names the testbench test (``tb/run.sh --test NAME``), the model case or
the run that covers it. Every named testbench test and model case passes in
``make test``. Where a run missed its target, the row says so and the README
lists it.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A slot read allowed only 12 to 24 cycles after the write, pinned to
       crossing boundaries. Tower links finishing at cycle 12m + 11 and tile
       links at 12m + 13 then have no common ``D`` (``D`` = 2 fails the tiles,
       ``D`` = 3 the towers), so busy never clears.
     - serious
     - Four slots give a safe window of about 44 cycles. ``D`` is centred on
       the spread of all links, and the phase flag sets within four cycles of
       either edge with two cycles of hysteresis.
     - Testbench test ``skew``: skews of 0, 6, 10, 13 and 14 cycles, a drift
       across a window edge, fixed latency and the flag. Skews of three
       crossings do not fit the four slots (the usable spread of phases is
       32 cycles, see the specification), and were not run.
   * - 2
     - One flipped bit took a link down. Realignment waited for the next sync
       crossing and the rejoin for the PPS after it, so each bit cost 1 to 2 s
       of busy. At a bit error ratio of 1e-12 on 20.4 Gb/s that is 3% dead
       time, and at 1e-10 the board never rejoins.
     - serious
     - An isolated code or disparity error marks its crossing bad, which is
       vetoed and counted. A link goes down only on a stopped clock, a wrong
       sync count or three bad crossings in 16, and relocks with its taps.
     - Testbench test ``linkerr``: single errors keep the link up and veto
       one crossing, a burst takes it down, busy within 1 us, later rejoin.
   * - 3
     - In SPI mode 0 at 8 MHz the master samples 62.5 ns after the falling
       edge. A synchronizer at 50 MHz sees that edge 40 to 60 ns late, plus
       about 5 ns to the pad, so MISO misses about half the phases.
     - moderate
     - The slave drives the next MISO bit when it detects the rising edge that
       samples the present one, which leaves 125 ns. A dummy byte comes before
       read data.
     - Testbench test ``spi``: reads at 8 MHz with the SCLK phase swept
       against the control clock. The SPI timing budget is in the interface
       document.
   * - 4
     - 144 tables in 18 to 20 block RAMs, one processing port each, need
       eight reads in series, so linearization takes about 10 cycles and not
       3. The latency table showed 61 cycles where about 100 is right.
     - moderate
     - Linearization streams one patch row per cycle from 18 RAMs laid out so
       that a row reads 12 different RAMs. The latency was recounted to 108
       cycles from the slot read, with the decision word counted to its last
       bit.
     - Testbench assertion in every test: the start bit leaves at cycle
       R + 96 in every variant, the last bit within 1.6 us. The latency is a
       fixed count of cycles on clocks that the routed runs time.
   * - 5
     - The reference drops at 100.3 s for 2.5 s. Holding the processing
       domain in reset cleared the event and PPS counters, so the board
       rejoined at PPS 103 with repeated event numbers and a PPS count of 0.
     - serious
     - Run state, event counter and PPS counter live in the control domain.
       Missed PPS edges are filled in at the returning PPS, processing copies
       reload at the rejoin PPS, and the first event after it is flagged.
     - Testbench test ``outage``: an outage over several PPS in mid-run,
       event numbers, PPS count and flag.
   * - 6
     - Holding always returned to Running. A link glitch during table loading
       in Counting led to Running two PPS later with no enable, on half-loaded
       tables, and a disable sent in Holding was overridden.
     - serious
     - Holding remembers its origin and the host enable and keeps a disable
       received there. Table and map writes are refused in Running.
     - Testbench test ``runstate``: every transition, a loss in Counting and
       in Running, a disable in Holding, a table write in Running.
   * - 7
     - The rate-cap delay line kept its ones through a processing reset. After
       relock the 12-bit count wrapped from 0 to 4,095 and busy stuck high.
       With a saturating count the cap let 60 accepts through a window of 30.
     - serious
     - The cap keeps the times of the last ``N`` accepts with valid bits and
       is busy while the oldest is within ``W`` crossings. A reset clears the
       valid bits. ``N`` and ``W`` are written only outside Running.
     - Testbench test ``ratecap``: ``N`` accepts in ``W`` crossings then one
       more, a processing reset mid-window, then the cap again.
   * - 8
     - A reference loss reset the derandomizer's write pointer while the MAC
       was mid-datagram. The reader saw 874 words in a 512-word FIFO and sent
       about 40 stale datagrams with valid checksums.
     - serious
     - One side is never reset alone. The MAC finishes its datagram, then both
       pointers clear together, and lost events are counted into every later
       header.
     - Testbench test ``resets``: processing and Ethernet resets alone in
       mid-datagram, every datagram checked, the lost-event count.
   * - 9
     - A 120-way, 5-bit tile select costs 5 x 119 = 595 LUT4 per lane when
       synthesis infers it, about 15,300 for the plan's 24 lanes against its
       9,600, and about seven LUT levels, too slow for 8.33 ns.
     - serious
     - The select is built by hand from PFUMX and L6MUX21 wide multiplexers
       and split over pipeline stages.
     - Out-of-context run of a lane group: 2,183 LUT4, 974 PFUMX and 690
       L6MUX21 for six lanes, 195 MHz against 160 (run record "Core
       out-of-context timing"). Full-device runs in their run records.
   * - 10
     - A fully parallel finder and sort needs about 19,400 LUTs (barrel) and
       22,700 (forward), 69% and 74% of the device, and the forward core
       would not fit its region.
     - serious
     - The finder is folded over the 12 cycles of a crossing: window sums row
       by row as the patch streams in, ranks a few slots per cycle.
     - Out-of-context runs of the finder and sort: 2,132 LUT4 (barrel) and
       2,481 (forward) plus 962 carry cells each, 209 and 205 MHz against 160
       (run record "Core out-of-context timing"). Full-device runs in their
       run records.
   * - 11
     - A four-way slot read of about 59 bits per link in registers costs
       34 x 59 x 3 = 6,000 LUT4, leaving under 100 LUTs per link for the
       receiver itself.
     - moderate
     - Slots are LUT RAM read asynchronously from the processing clock, and
       one tap-scan controller serves each side.
     - Out-of-context run of the left side: 5,927 LUT4, 596 carry cells and
       360 DPR16X4 for 24 links, 202.6 MHz against the 200 MHz target
       (seed 1, run record "Left link side out of context").
   * - 12
     - One electron gave two candidates. With tower (5, 5) at 100 and towers
       (2, 2) and (8, 8) at 1, windows (2, 2) and (5, 5) both sum to 101 and
       both beat their neighbours, so the forward variant counts two
       electrons. The model followed the same rule, so every comparison
       passed.
     - serious
     - Maxima are tested on each window's central 2 x 2 sum, with the same
       neighbours and tie rule. The 4 x 4 sum still gives threshold and rank.
       The centre of every window lies in the sector's own 10 x 10 towers, so
       a border cluster is counted by one sector only.
     - Model case ``hot_tower``, and the testbench's crossing-by-crossing
       candidate check against the model.
   * - 13
     - The rate cap compared 24-bit board crossing numbers. Five accepts at
       crossings 9,999,500 to 9,999,900 with ``N`` = 5 and ``W`` = 1000, then
       the PPS restarts the counter: at crossing 10 the difference is
       6,777,726 and the cap opens. A free-running 24-bit count wraps every
       1.68 s and raises false busy.
     - serious
     - Accept times are 48-bit crossing counts that the PPS never restarts,
       with a valid bit per entry, cleared together with the count on reset.
     - Control unit test ``rate_cap`` (``tb/control/run.sh``) across a PPS,
       and testbench test ``ratecap``.
   * - 14
     - The tap scan needed symbol alignment, but a running sender sends one
       comma per second. Waiting for a comma at each of 128 taps takes two
       minutes per link and 51 minutes for a side. Start-up tests hide this,
       because they see idle commas and short seconds.
     - serious
     - A tap is judged by the code check at all ten bit offsets, which needs
       no alignment. The link aligns to the next comma after the scan. A side
       scans in 84 ms at the default dwell.
     - Link unit test ``link`` (``tb/link/run.sh``) with the scan run on idle
       commas and on data, and testbench test ``resets`` (link domain reset
       while the senders run).
   * - 15
     - The shell was not sized for the 35-tile barrel. A 35-tile hit sum
       reaches 525, which a 9-bit field turns into 13, and slots 32 to 34
       could not be addressed by the host, so the locked shell would have to
       change.
     - serious
     - Hit sums and thresholds are 10 bits, ring counts 6 bits and map slot
       addresses 6 bits in the shell. The slot-to-lane decode is in the
       core. The 35-tile core is synthesized against the shell before the
       shell is locked.
     - Model case ``gather_full_barrel35`` (35 tiles of 15 hits), the
       core-level test (``tb/core/run.sh``) and testbench test ``basic`` of
       the 35-tile barrel, and its synthesis and pack against the shell in
       ``make test``.
   * - 16
     - The PPS count was wrong after an outage. With the oscillator 100 ppm
       fast and an outage from just after PPS 100 to PPS 103, pulses filled at
       0.9999, 1.9998 and 2.9997 s and the real one at 3.0 s gave 104.
       Rounding at the returning PPS fails after 84 minutes.
     - moderate
     - The PPS period is measured on the local oscillator while the PPS is
       present. At the first returning PPS the elapsed time is divided by that
       measure and rounded. An outage longer than ``PPS_HOLDOVER`` periods is
       flagged.
     - Control unit tests ``pps_fast`` and ``pps_slow`` (fill-in at +100 and
       -100 ppm), and testbench test ``outage``.
   * - 17
     - Links that all arrive late by the same amount had no ``D``. With ten
       link cycles from the pins to the slot write, towers 10 cycles and
       tiles 14 cycles late arrive at ``p`` = 27 and 31. ``D`` = 3 leaves
       margins of 9 and 5, and no ``D`` in 0 to 3 clears the phase flag,
       although the two links are only 4 cycles apart.
     - serious
     - ``READ_OFFSET`` is three bits (0 to 7), and the write pointer counts
       ``m mod 8``, so the phase ``p`` is measured over 96 cycles. ``D`` = 4
       reads those links at margins 21 and 17. The four slots and the
       latency bound (``a`` at most 40) are unchanged.
     - Testbench test ``skew`` (case 3 now reads at ``D`` = 4) and link
       unit test ``link`` (``tb/link/run.sh``), with arrivals of 21 to 78
       cycles read at ``D`` from 1 to 7, early reads among them.
   * - 18
     - A ``PPS_PERIOD`` that is not a multiple of four reuses a slot early
       at the wrap. With a period of 42, ``D`` = 3 and ``p`` = 6 (margin 30,
       flag clear), crossing 1 of the next second overwrites the slot of
       crossing 41 before it is read, so two reads of every link are bad each
       second. A multiple of four that is not one of eight measures the
       phase around each PPS whole crossings off, and a period of ``D`` or
       less never reads ``m = 0``.
     - moderate
     - The specification requires ``PPS_PERIOD`` to be a multiple of eight
       and at least eight, as the default and the real reference are. The
       register keeps bits 23:3 of a write, so other values round down to a
       multiple of eight, and a write below eight sets eight.
     - Control unit test ``spi_host`` (``tb/control/run.sh``): writes of 0,
       5, 7, 8, 0x17 and 0xFFFFFF read back and reach the processing side
       rounded as specified. Every testbench that runs the slot reader uses
       a multiple of eight (40 in the link unit tests, 200 at the top level
       and 10,000 in the rate runs).
   * - 19
     - ``LINK_STATUS`` fields moved and the event header's ``D`` grew to
       three bits, while ``ID`` and the event format version stayed, so a
       reader of the old layout takes ``D`` = 4 to 7 as 0 to 3.
     - minor
     - ``ID`` reads 0x4C315402 and the event format version is 2.
     - Testbench tests ``basic`` and ``spi`` check ``ID``, header words 0
       and 4 and the ``LINK_STATUS`` fields.

