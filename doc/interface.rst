Interface
=========

This is what is seen at the pins and through the host port. The behaviour
behind it is in the specification. Balls and banks are in the pin plan.

Top-level ports
---------------

===================== ===== ========= ================== =========================================================
Port                  Dir   Standard  Clock              Function
===================== ===== ========= ================== =========================================================
``left_link_clk``     in    LVDS      (300 MHz)          left forwarded clock, PCLK pin, bank 7
``left_link[23:0]``   in    LVDS      ``left_link_clk``  tower links 0 to 23, 600 Mb/s DDR
``right_link_clk``    in    LVDS      (300 MHz)          right forwarded clock, PCLK pin
``right_link[9:0]``   in    LVDS      ``right_link_clk`` tile links 24 to 33, 600 Mb/s DDR
``decision_out``      out   LVDS      ``proc_clk``       decision word, 120 Mb/s
``busy_out``          out   LVDS      ``ctrl_clk``       busy, high while busy
``ref_10mhz``         in    LVCMOS25  (10 MHz)           reference, GPLL input in bank 3
``pps_in``            in    LVCMOS25  ``ref_10mhz``      PPS, rising edge
``osc_25mhz``         in    LVCMOS33  (25 MHz)           local oscillator, GPLL input
``rgmii_txc``         out   LVCMOS33  ``eth_clk90``      RGMII transmit clock
``rgmii_tx_ctl``      out   LVCMOS33  ``eth_clk``        RGMII transmit control, DDR
``rgmii_txd[3:0]``    out   LVCMOS33  ``eth_clk``        RGMII transmit data, DDR
``phy_mdc``           out   LVCMOS33  ``ctrl_clk``       MDIO clock, 2.5 MHz
``phy_mdio``          inout LVCMOS33  ``ctrl_clk``       MDIO data
``phy_reset_n``       out   LVCMOS33  ``ctrl_clk``       PHY reset, low active
``spi_sclk``          in    LVCMOS33  (8 MHz max)        SPI clock, mode 0
``spi_cs_n``          in    LVCMOS33  ``spi_sclk``       SPI chip select, low active
``spi_mosi``          in    LVCMOS33  ``spi_sclk``       SPI data in
``spi_miso``          out   LVCMOS33  ``spi_sclk``       SPI data out, high impedance while ``spi_cs_n`` is high
``host_irq``          out   LVCMOS33  ``ctrl_clk``       interrupt, high while ``IRQ_STATUS & IRQ_MASK`` is not 0
===================== ===== ========= ================== =========================================================

An LVDS port is named by its true (P) pin. The complement is the pair's other
ball.

SPI frame
---------

The port is SPI mode 0 (SCLK idles low, both sides sample on the rising edge),
most significant bit first, up to 8 MHz. The slave oversamples SCLK, CS_N and
MOSI with ``ctrl_clk`` through two flops, so SCLK must stay high and low for at
least 50 ns each.

========== ======================================================================
Byte       Content
========== ======================================================================
0          command: ``0x01`` write, ``0x02`` read, any other value ignores the frame
1, 2       16-bit word address
3 to 6     write: data word, bits 31 to 0. Further words go to the next addresses.
3          read: dummy byte, MISO low
4 to 7     read: data word on MISO, bits 31 to 0
========== ======================================================================

A write takes effect when bit 0 of its word is sampled. A frame cut short by
CS_N going high drops the word in progress. A read fetches its word during the
dummy byte, so the data is the register's value at that time. The slowest
fetch, a read of ``SCALER[0]``, answers within about 650 ns, inside the 1 us
of the dummy byte at 8 MHz. After the 32nd data bit of a read MISO is low.

A frame ends only when CS_N is seen high. Between two frames CS_N must stay
high for at least 40 ns, and it must fall at least 40 ns before the first
rising SCLK edge and rise at least 40 ns after the last one, so that the
slave sees each level on two control clock edges. Frames can follow each other
without any other gap. A write frame that is not ended goes on to the next
address, and a read frame ignores everything after its data word.

MISO is driven on ``ctrl_clk``. The slave drives the next bit as soon as it has
detected the rising edge that samples the present one, so the new bit is on
the pin 40 to 60 ns after that edge plus the output delay. At 8 MHz the master
samples 125 ns after the same edge. Driving on the falling edge instead would
fail, because the synchronized falling edge is seen only 40 to 60 ns after it
happens, with 62.5 ns left before the sample.

Register map
------------

All registers are 32 bits, in the control domain. ``RO`` is read-only, ``RW``
read-write, ``WP`` write-pulse (reads 0), ``W1C`` write 1 to clear. Unused bits
read 0. A read of an unused address returns 0. ``Running only`` marks a
register whose write is refused in ``Running`` (the write is dropped and
``HOST_STATUS.REFUSED_RUNNING`` sets).

======= ======================== ====== ============== =========================================
Address Name                     Access Reset          Content
======= ======================== ====== ============== =========================================
0x0000  ``ID``                   RO     0x4C315402     identifier and format version
0x0001  ``CORE_CONFIG``          RO     variant        ``K`` in 4:0 (16 reads 16 in 5:0), ``S`` in 13:8,
                                                       ``TWO_ELECTRON`` in 16, ``CORE_LATENCY`` in 31:24
0x0002  ``RUN_COMMAND``          WP                    bit 0 ``RESET_RUN``, 1 ``ARM``, 2 ``ENABLE``,
                                                       3 ``DISABLE``, 4 ``STOP``, 5 ``FORCE``,
                                                       6 ``SPY_START``
0x0003  ``RUN_STATUS``           RO     0              state in 2:0 (0 ``Idle``, 1 ``Standby``,
                                                       2 ``Armed``, 3 ``Counting``, 4 ``Running``,
                                                       5 ``Holding``), origin in 6:4, remembered
                                                       enable in 7, ``PPS_UNCERTAIN`` in 8,
                                                       reference lost in 9, processing in reset
                                                       in 10, all healthy in 11, rejoin pending in 12
0x0004  ``BUSY_STATUS``          RO     --             bit 0 not running, 1 dead time, 2 rate cap,
                                                       3 derandomizer, 4 builder, 5 link down,
                                                       6 processing reset, 7 reference lost,
                                                       8 forwarded clock stopped, 9 busy pin
0x0005  ``DOMAIN_RESET``         RW     0              bit 0 left link, 1 right link,
                                                       2 processing, 3 Ethernet. A set bit holds
                                                       the domain in reset.
0x0006  ``HOST_STATUS``          W1C    0              bit 0 ``REFUSED`` (domain in reset),
                                                       1 ``REFUSED_RUNNING``, 2 ``COMMAND_IGNORED``,
                                                       3 frame ignored (bad command)
0x0007  ``IRQ_STATUS``           W1C    0              bit 0 link down, 1 entered ``Holding``,
                                                       2 rejoined, 3 host status set, 4 spy done
0x0008  ``IRQ_MASK``             RW     0              mask for ``IRQ_STATUS``
0x0009  ``EVENT_COUNTER``        RO     0              event counter
0x000A  ``PPS_COUNTER``          RO     0              PPS counter in 15:0
0x000B  ``LOST_EVENTS``          RO     0              lost-event counter in 15:0, saturating
0x000C  ``PPS_MEASURED``         RO     0              last measured PPS period, ``ctrl_clk`` cycles
0x0010  ``TRIGGER_ENABLE``       RW     0              type enables in 3:0
0x0011  ``CLUSTER_PRESCALE``     RW     1000           prescale, 16 bits
0x0012  ``RANDOM_DIVIDER``       RW     1              crossings per LFSR step, 16 bits (0 acts as 1)
0x0013  ``RANDOM_SEED``          RW     1              LFSR seed
0x0014  ``RANDOM_MATCH``         RW     1              pattern in 8:0
0x0015  ``DEAD_TIME``            RW     5              crossings, 16 bits
0x0016  ``RATE_CAP_N``           RW     32             1 to 32, Running only
0x0017  ``RATE_CAP_W``           RW     4000           crossings, 24 bits, Running only
0x0018  ``DERAND_BUSY_EVENTS``   RW     20             events, 1 to 24
0x0019  ``PPS_PERIOD``           RW     10000000       crossings per PPS in 23:3 of 24 bits, 2:0 read
                                                       0, a write of less than 8 sets 8
                                                       (specification, Crossing slots), Running only
0x001A  ``PPS_HOLDOVER``         RW     10000          PPS periods, 16 bits
0x001B  ``READ_OFFSET``          RW     1              ``D`` in 2:0, Running only
0x001C  ``LINK_ENABLE_LOW``      RW     0xFFFFFFFF     links 31 to 0
0x001D  ``LINK_ENABLE_HIGH``     RW     3              links 33 and 32 in 1:0
0x001E  ``LINK_ERROR_LIMIT``     RW     3              bad crossings in 16 that take a link down, 1 to 16
0x001F  ``SCAN_CONTROL``         RW     0x00011000     ``SCAN_DWELL`` in 15:0 (link cycles), ``SCAN_STEP``
                                                       in 22:16 (0 acts as 1)
0x0020  ``CLUSTER_THRESHOLD``    RW     64             13 bits
0x0021  ``ELECTRON_THRESHOLD``   RW     128            13 bits
0x0022  ``HIT_THRESHOLD``        RW     8              10 bits
0x0023  ``RING_COUNT_THRESHOLD`` RW     2              6 bits
0x0024  ``RING_BLOCK_THRESHOLD`` RW     6              6 bits
0x0030  ``SRC_MAC_HIGH``         RW     0              bits 47:32 in 15:0
0x0031  ``SRC_MAC_LOW``          RW     0              bits 31:0
0x0032  ``DST_MAC_HIGH``         RW     0xFFFF         bits 47:32 in 15:0
0x0033  ``DST_MAC_LOW``          RW     0xFFFFFFFF     bits 31:0
0x0034  ``SRC_IP``               RW     0
0x0035  ``DST_IP``               RW     0
0x0036  ``UDP_PORTS``            RW     0xC350C350     source port in 31:16, destination port in 15:0
0x0037  ``ETH_ENABLE``           RW     0              bit 0 sends events
0x0038  ``PHY_CONTROL``          RW     1              bit 0 drives ``phy_reset_n`` low
0x0039  ``MDIO_COMMAND``         RW     0              write starts a clause-22 frame: bit 28 read,
                                                       PHY address in 25:21, register in 20:16, data in 15:0
0x003A  ``MDIO_STATUS``          RO     0              bit 31 busy, read data in 15:0
0x0040  ``SPY_CONTROL``          RW     0              crossings to record in 7:0 (1 to 64, 0 acts as 64),
                                                       bit 8 start on the next accept
0x0041  ``SPY_STATUS``           RO     0              bit 0 recording, bit 1 done, first crossing
                                                       counter in 31:8
0x0080  ``LINK_STATUS[0..33]``   RO     0              per link: state in 2:0 (0 ``SCAN``, 1 ``ALIGN``,
 to                                                    2 ``WAIT_SYNC``, 3 ``UP``, 4 ``DOWN``),
0x00A1                                                 phase flag in 3, phase ``p`` in 10:4,
                                                       margin ``a`` in 17:11, tap in 24:18,
                                                       bit offset in 28:25
0x0100  ``SCALER[0..63]``        RO     0              scalers, below
 to
0x013F
0x1000  spy buffer               RO                    crossing ``i`` word ``j`` at 0x1000 + 64 i + j
 to
0x1FFF
0x4000  linearization tables     RW                    channel ``ch`` codes ``2x`` and ``2x + 1`` at
 to                                                    0x4000 + 128 ch + x: even code in 8:0,
0x87FF                                                 odd code in 24:16. Running only
0xE000  gather map               RW                    window ``w`` slots ``4y`` to ``4y + 3`` at
 to                                                    0xE000 + 16 w + y: slot ``4y + i`` in bits
0xE50F                                                 ``8i + 7`` to ``8i`` as valid in 7 and
                                                       tile in 6:0. Running only
======= ======================== ====== ============== =========================================

``SCAN_CONTROL`` resets to a dwell of 4,096 link cycles and a step of 1.
Thresholds and other configuration reach the processing domain through
synchronizers. They are meant to change outside ``Running``, and a value that
changes in ``Running`` takes effect at some crossing within 150 ns (18 cycles),
the order against the crossing being free. A ``READ_OFFSET`` change outside
``Running`` can leave the one crossing read while it takes effect bad and
vetoed.

``BUSY_STATUS`` bits 1 to 4 come from the processing domain. They read 0 from
within three control cycles of the start of a processing reset until it ends,
even while the derandomizer runs its joint reset.

A ``FORCE`` fires on every crossing whose decision word starts 280 ns or more
after bit 0 of the ``RUN_COMMAND`` write, until one of those crossings is
accepted. A crossing whose word starts earlier can carry it or not.

Table and map spaces
~~~~~~~~~~~~~~~~~~~~

Map slots at or above ``S`` are stored nowhere and read 0. A map word write
goes to the map store of every lane that holds one of its four slots, ``K``
lanes per slot, and all copies are written before the next SPI word can
arrive. A map read returns the copy of candidate 0. Table and map reads are
allowed in every state. In ``Running`` a read can meet a processing read on the
same RAM; the host read is on the other port and returns the stored value.

After configuration the linearization tables hold the identity and every map
entry is invalid. No reset changes the tables or the map, so they keep their
contents through every domain reset and through a control reset.

Scalers
~~~~~~~

Scalers count in the processing domain and are 32 bits, wrapping. A read of
``SCALER[0]`` copies every scaler into a snapshot, and reads of
``SCALER[1..63]`` return the snapshot. Every scaler in the snapshot holds its
events up to the same processing cycle. The counts taken at the slot capture
(0, 1 and 14 to 47) run about seven crossings ahead of those taken at the
decision (2 to 11), which is the pipeline between the two, and scaler 12 counts
each event later still, as it is written. Scaler 13 is the datagram count of
the Ethernet domain, up to 100 ns old. A scaler read while the processing
domain is in reset returns 0 and sets ``HOST_STATUS.REFUSED``. A read in
flight when a processing reset begins, or with the processing clock stopped,
does the same when it times out 63 control cycles after it was issued. The
next read after the reset is answered with the counts since the reset. The
scalers clear on a processing reset and on ``RESET_RUN``.

======== ====================================================
Index    Count
======== ====================================================
0        board crossings
1        vetoed crossings
2 to 5   fired crossings per type (bit order)
6 to 9   accepted crossings per type
10       accepted crossings
11       crossings lost to busy (in ``Running``, not vetoed, refused by busy)
12       events written to the derandomizer
13       datagrams sent (sampled from the Ethernet domain)
14 to 47 bad reads of links 0 to 33
======== ====================================================

Spy buffer
~~~~~~~~~~

``SPY_START`` (or the next accept, when ``SPY_CONTROL`` bit 8 is set) records
the core results and decision word of the next ``SPY_CONTROL`` crossings (at
most 64). Entry ``i`` holds word 0 the decision word in 11:0 and bits 19:0 of
``m`` in 31:12, word 1 the electron count in 1:0, then candidate ``k`` in words
``2 + 2k`` and ``3 + 2k``, laid out as in the event header. Words 34 to 63 of an
entry read 0. With bit 8 set, recording starts at the first accepted crossing
after the bit is set or ``SPY_START`` is written, and ``SPY_STATUS`` bit 0 is
high while the spy waits or records. Reading the buffer while it records returns
old or new entries, the order being free, and a read that meets the write of
the same word can return undefined data, so entries are read once bit 0 is
low. The spy state in ``SPY_STATUS`` changes two processing cycles after the
trigger registers the crossing's decision word, and the crossing's entry is
complete in the buffer ten processing cycles after that, long before an SPI
frame can read it. ``IRQ_STATUS`` bit 4 sets once for every finished
recording. ``SPY_START`` while the spy records starts it again from entry 0.
``SPY_START`` while the processing domain is in reset is refused.

Where requests meet
-------------------

The table gives the outcome wherever two requests can meet on one register,
table, counter or pin. Where the order is free, either outcome can be seen.

====================================================== ================================================
Case                                                   Outcome
====================================================== ================================================
two SPI frames back to back                            taken in order, each ended by CS_N high for at
                                                       least 40 ns
read of a register in a frame after its write          returns the new value
read of a table or map word in a frame after its       returns the new value. The write reaches the RAM
write                                                  within 10 control cycles, and the host registers
                                                       hold a pending write while a read is fetched,
                                                       so the two never meet on the core's port.
map write to several lanes                             every copy written, in any order, before the
                                                       next word
table or map write in ``Running``                      refused, ``HOST_STATUS.REFUSED_RUNNING`` set
table or map write outside ``Running`` against a       the crossing being processed can use the old
processing read of the same word                       entry, the new one or an undefined value. It is
                                                       never accepted, because triggers need
                                                       ``Running``, but the spy can record it.
host table read against a processing read              both complete, the host sees the stored value
``RATE_CAP_N``, ``RATE_CAP_W``, ``PPS_PERIOD`` or      refused in ``Running``,
``READ_OFFSET`` write in ``Running``                   ``HOST_STATUS.REFUSED_RUNNING`` set
configuration write in ``Running`` against a crossing  takes effect within 150 ns, order free
``HOST_STATUS`` or ``IRQ_STATUS`` write of 1 in the    the bit stays set
cycle that the bit is set again
``RESET_RUN`` in the cycle of an accept, a PPS or a    the clear wins, and the event, PPS and
lost-event count                                       lost-event counters read 0
``RESET_RUN`` with an accept in flight                 an accept decided before the clear reached the
                                                       processing domain keeps the old run's event
                                                       number and is not counted in the new run. No
                                                       crossing is accepted from then until the run
                                                       copy has left ``Running``
``RESET_RUN`` against counting scalers                 every scaler restarts from 0 when the clear
                                                       reaches the processing domain, and events from
                                                       that cycle on are counted. Which crossing is
                                                       the first counted is free.
scaler snapshot against counting                       every scaler holds its events up to the same
                                                       cycle
``LINK_STATUS`` read while the link changes            state, tap and offset come from the link
                                                       domain, and phase and flag from the
                                                       processing domain, each up to 200 ns old, so
                                                       one read can join values of different moments.
                                                       The margin is worked out at the read from that
                                                       phase and ``READ_OFFSET``
``MDIO_COMMAND`` write while ``MDIO_STATUS`` bit 31    dropped without a flag, no frame starts, and
is set                                                 ``MDIO_COMMAND`` reads back the new fields. The
                                                       host polls bit 31 before each command.
two trigger types on one crossing                      both bits set in the mask, one accept
``FORCE`` on a crossing where the random type fires    one accept with mask bits 2 and 3 set, counted
                                                       by scalers 4, 5, 8 and 9, and the request is
                                                       used up
``FORCE`` while a forced request is pending            merged, one accept
``FORCE`` reaching the processing domain after the     the accept does not use it up. The request
crossing of an accept was decided, up to the cycle of  stays pending and gives one more accept.
that accept
``FORCE`` while busy or outside ``Running``            pending and fires on every crossing decided
                                                       meanwhile, until one of them is accepted
``FORCE`` and ``RESET_RUN`` in one write               ``RESET_RUN`` arrives after ``FORCE`` and
                                                       clears the request. At most one forced accept
                                                       can happen in between, order free.
a type fires while busy                                mask shown, accept 0, scaler 11 counts it,
                                                       busy flag in the next event
spy read while the spy records                         old or new word, order free, and undefined when
                                                       the read meets the write of the same word
``SPY_START`` while the spy records                    recording starts again from entry 0
command in the control cycle of a loss or a PPS        the loss or PPS is taken first and the command
                                                       then acts on the new state: ``DISABLE`` with a
                                                       loss in ``Running`` leaves ``Holding`` with
                                                       enable 0, ``ARM`` with the PPS in ``Armed`` is
                                                       ignored
run state changed by a command or a loss, against      a crossing decided within 1 us after the change
the crossings being decided                            can be decided in either state, order free.
                                                       Later crossings are decided in the new state.
PPS that starts ``Counting`` or rejoins the run,       crossings sent before the PPS are decided in
against the crossings being decided                    the old state, except that one decided within
                                                       1 us after the PPS can be decided in either
                                                       state, such as a crossing read in ``Holding``
                                                       just before the rejoin PPS. Crossings sent from
                                                       the PPS on are decided in the new state.
``ENABLE`` or ``DISABLE`` in ``Holding``               remembered and applied at the rejoin PPS
``ARM``, ``ENABLE`` or ``DISABLE`` in a state not      ignored, ``HOST_STATUS.COMMAND_IGNORED`` set
listed
two commands in one ``RUN_COMMAND`` write              taken in bit order, lowest first
SPI access while the control domain is in reset        ignored, MISO low
SPI access in the first cycle after any reset ends     accepted
``FORCE``, ``SPY_START`` or a scaler read while the    refused, ``HOST_STATUS.REFUSED`` set. The other
processing domain is in reset                          bits of the same ``RUN_COMMAND`` write are taken.
``DOMAIN_RESET`` bit 2 or 3 set while a datagram is    the datagram is finished first, then the
sent                                                   derandomizer clears and the events not sent are
                                                       added to ``LOST_EVENTS``
``ETH_ENABLE`` cleared while a datagram is sent        the datagram is finished, no new one starts
address, IP or port register written while a           the datagram can carry old and new fields and a
datagram is sent                                       wrong IPv4 header checksum, so they are changed
                                                       while ``ETH_ENABLE`` is 0
====================================================== ================================================

Shell and core boundary
-----------------------

The shell and the core are joined at the top level, and every signal between
them leaves a flip-flop on one side and enters a flip-flop on the other. The
core adds route stages, plain flip-flops without reset or enable, so that the
long routes from the locked shell at the die edges to the core in the middle
are broken up wherever the placer puts them.

============================== ============= ============================= ===============
Core ports                     Clock         Shell register                Route stages
============================== ============= ============================= ===============
``rst``                        ``proc_clk``  reset synchronizer            1
``in_start``                   ``proc_clk``  start register                2
``in_towers``, ``in_tiles``    ``proc_clk``  core input registers          1, then the core's
                                                                           tower and tile
                                                                           registers
thresholds                     ``proc_clk``  threshold registers           2
``out_start`` to               ``proc_clk``  result registers              2, the last kept
``out_electron_count``
``host_rst``, table strobes,   ``ctrl_clk``  reset synchronizer, host      1
address and write data                       registers
``host_read_data``             ``ctrl_clk``  read data register            1, kept
``core_config``                none          none                          none
============================== ============= ============================= ===============

A kept stage is a flip-flop that synthesis keeps even where its value is
constant in the variant, such as the candidate positions ``K`` to 15, so the
shell register behind it has the same kind of driver in every variant.
``core_config`` is a constant of the variant. It is not registered on either
side, because it never changes, and the shell reads it straight into
``CORE_CONFIG`` and the event header.

``out_start`` is high exactly ``CORE_LATENCY`` = 76 ``proc_clk`` cycles after
``in_start``, and the results are held on the outputs for the 12 cycles from
``out_start``. The shell's result registers load on every cycle. Because
``rst`` has one route stage and the outputs two, results that were already on
their way out can still leave the core in the first four cycles of a
processing reset, and the shell drops them. A table or map read returns its
word at the core's ``host_read_data`` 6 ``ctrl_clk`` cycles after
``host_read``, and the host registers take it from the read data register one
cycle later.

Decision word and datagram
--------------------------

The decision word and the event layout are given in the specification. The
datagram is sent to ``DST_MAC`` and ``DST_IP:DST_PORT``, one per event.
