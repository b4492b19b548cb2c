Clock and reset plan
====================

The board gives the trigger two timing sources. The experiment's 10 MHz
reference arrives on the right side with the PPS, and the two forwarded link
clocks are locked to it at the senders. A local 25 MHz oscillator is
independent of both and keeps the control and Ethernet clocks running when the
reference is lost, so busy can still be driven. Each clock domain has one
synchronous reset of its own, asserted asynchronously and released on its
own clock through two flops (``l1t_reset_sync``). The control domain's reset
is the root of all the others, and the host can hold each of the other four
domains in reset through ``DOMAIN_RESET``.

Clocks
------

============== ========================================== ========= ==================== ============================================
Clock          Source                                     Frequency Reset                Reset source
============== ========================================== ========= ==================== ============================================
``left_eclk``  ``left_link_clk`` on N6 (``PCLKT7_1``),    300 MHz   none                 none, it clocks only the 24 IDDRX2F
               ``ECLKBRIDGECS`` and ``ECLKSYNCB``
``left_clk``   ``CLKDIVF`` of ``left_eclk`` by 2          150 MHz   ``rst_link`` of the  ``DOMAIN_RESET`` bit 0 or the control reset
                                                                    left side
``right_eclk`` ``right_link_clk`` on P28 (``PCLKT3_1``),  300 MHz   none                 none, it clocks only the 10 IDDRX2F
               ``ECLKSYNCB``
``right_clk``  ``CLKDIVF`` of ``right_eclk`` by 2         150 MHz   ``rst_link`` of the  ``DOMAIN_RESET`` bit 1 or the control reset
                                                                    right side
``proc_clk``   reference PLL ``CLKOP``, ``ref_10mhz`` on  120 MHz   ``rst_proc``         ``DOMAIN_RESET`` bit 2, the reference lost
               AD32 (``LRC_GPLL0T_IN``)                                                  or back for less than 2^16 ``ctrl_clk``
                                                                                         cycles, the reference PLL unlocked, or the
                                                                                         control reset
``eth_clk``    local PLL ``CLKOP``, ``osc_25mhz`` on B3   125 MHz   ``rst_eth``          the derandomizer's reset controller, on
               (``ULC_GPLL1T_IN``)                                                       ``DOMAIN_RESET`` bit 3 or the control reset
``eth_clk90``  local PLL ``CLKOS``, 90 degrees after      125 MHz   none                 none, it clocks only the ODDRX1F of
               ``eth_clk``                                                               ``rgmii_txc``
``ctrl_clk``   local PLL ``CLKOS2``                       50 MHz    ``rst_ctrl``         configuration, the local PLL unlocked
============== ========================================== ========= ==================== ============================================

The PLL dividers are in the specification, section Clocks. The constraint file
gives only the four input frequencies, and nextpnr derives the rest from the
primitives and puts each fabric clock on a global network. Neither PLL has its
reset input in use, so each relocks by itself when its input returns. The
``CLKDIVF`` dividers are never reset either, which keeps each link clock
running through link resets, so the loss monitor watches the clock and not the
logic.

Each IDDRX2F takes the edge clock and the ``CLKDIVF`` output made from it, so
the gearbox's parallel side is on the divided clock with a fixed phase. Which
two edge-clock cycles make up one link cycle is not known, and the ten bit
offsets of the word alignment cover it.

``left_clk``, ``right_clk`` and ``proc_clk`` follow the reference, with
unknown but stable phases, and the crossing slots carry data into processing
at a fixed latency. ``eth_clk`` and ``ctrl_clk`` are asynchronous to them and
to each other. Every crossing and its synchronizer is listed in the clock
crossing document.

Resets
------

=================== ============ ======================================== ==========================================
Reset               Clock        Request                                  Acts on
=================== ============ ======================================== ==========================================
``rst_ctrl``        ``ctrl_clk`` local PLL lock low                       control domain, core host port, and the
                                                                          requests of every other domain
``rst_link``        link clock   ``left_reset_request`` or                one side's receivers, tap scan and
                                 ``right_reset_request``, or              settings copy, through copies one link
                                 ``rst_ctrl``, copied on ``ctrl_clk``     cycle later
                                 beside the side's synchronizer
``rst_proc``        ``proc_clk`` ``proc_reset_request`` or ``rst_ctrl``   processing domain and core pipeline
``rst_eth``         ``eth_clk``  ``eth_reset`` of the derandomizer's      MAC, address copy, datagram count
                                 controller
``clear_proc``      ``proc_clk`` derandomizer clear                       derandomizer write pointers,
                                                                          asynchronously
``clear_eth``       ``eth_clk``  derandomizer clear                       derandomizer read pointers,
                                                                          asynchronously
``ctrl_reset_proc`` ``proc_clk`` ``rst_ctrl``                             processing copies of ``SPY_CONTROL`` and
                                                                          of the lost-event count
=================== ============ ======================================== ==========================================

The requests of the link, processing and Ethernet domains are flip-flops of
the run control in the control domain, set while ``rst_ctrl`` is asserted and
then loaded from ``DOMAIN_RESET``. The processing request also holds while the
reference is lost, until it has been back for 2^16 ``ctrl_clk`` cycles
(1.31 ms), and while the synchronized lock of the reference PLL is low. The
processing domain's copy of the host configuration is reset only by the
control reset, through a plain synchronizer, so the crossings read right after
a processing reset use the host's values. No reset touches the linearization
tables or the gather map.

``rst_proc`` reaches about 5,800 set/reset pins and some 100 logic inputs
spread over the whole die. On fabric routes it was the worst processing path
(2.07 ns over its period with no logic on it), so the synchronizer's output
goes through a primary clock buffer (``DCCA``) onto one of the global
networks, which nextpnr lets drive fabric loads. Its delay is then nearly the
same at every load, and the reset is still released in one ``proc_clk``
cycle everywhere. The clock-crossing check follows such a buffer like a wire
when a flip-flop or LUT feeds it.

Each link side copies its request once more on ``ctrl_clk``, in a flip-flop
placed beside its reset synchronizer (``request_copy``), and the synchronizer
takes the copy. The run control sits in the middle of the die and the right
side's synchronizer at the right edge, and the request took 7.15 to 10.02 ns
to get there, over the crossing's limit of one link period (6.67 ns). From the
copy the crossing is a short net, and the long route is a ``ctrl_clk`` path
with 20 ns to spare. The side's reset then starts and ends one control cycle
(20 ns) later than the other domains' resets.

Release after configuration
---------------------------

We rely on the flip-flops starting at their set/reset value after
configuration, as the simulation model of the ``TRELLIS_FF`` does, so every
reset synchronizer starts asserted and ``busy_out`` starts high. Flip-flops
without set or reset, such as the core's route stages and its host port
copies, start at 0. The core's table and map port relies on this, because its
strobes pass such flip-flops before the control reset reaches them. From any
other start the first control cycles could write into the linearization
tables and the gather maps. From there the domains come out in this order.

===== ======================================================== ===================================================
Step  Event                                                    Time
===== ======================================================== ===================================================
1     the local PLL locks on the oscillator                    PLL lock time (data sheet, not read here)
2     ``rst_ctrl`` is released                                 3 ``ctrl_clk`` cycles later at most
3     the left, right and Ethernet requests fall               1 ``ctrl_clk`` cycle later
4     ``rst_link`` of each side and ``rst_eth`` are released   3 cycles of their own clocks later at most, once the
                                                               forwarded clocks run, and for ``rst_link`` one
                                                               ``ctrl_clk`` cycle more for the side's copy
5     the reference loss monitor sees the reference toggle     about 100 ns after the reference runs
6     the processing request falls                             2^16 ``ctrl_clk`` cycles (1.31 ms) after step 5,
                                                               and once the reference PLL's lock is seen
7     ``rst_proc`` is released, and the control domain sees it 3 ``proc_clk`` and 3 ``ctrl_clk`` cycles later
8     the derandomizer clears its pointers and runs            about 10 ``ctrl_clk`` cycles later
9     the board crossing counter aligns                        at the first PPS after step 7
10    each link scans, aligns and goes ``UP``                  after its scan (84 ms for the left side at the
                                                               default dwell, 35 ms for the right) and the
                                                               next sync crossing, which follows a PPS
===== ======================================================== ===================================================

The run is then in ``Idle`` and busy stays high until the host starts a run
(``RESET_RUN``, ``ARM``, the next PPS, ``ENABLE``). The PHY stays in reset until
the host clears ``PHY_CONTROL`` bit 0, and nothing is sent until it sets
``ETH_ENABLE``.

Release after a host reset
--------------------------

The host resets a domain by setting its bit in ``DOMAIN_RESET`` and releases
it by clearing the bit. The control domain has no host reset. The register
changes in the cycle after the SPI word's bit 0 is sampled, the run control's
request follows one control cycle later, and each synchronizer then releases
within three cycles of its own clock. When several bits are cleared by one
write, the domains are released in this order:

#. the processing domain within about 60 ns of the write and the link sides
   within about 80 ns, because each side takes the request through its own
   copy on the control clock,
   the processing domain only if the reference has been present for 1.31 ms
   and its PLL is locked,
#. the Ethernet domain, as soon as its request falls, with the derandomizer
   pointers still held clear,
#. the derandomizer, about 10 control cycles after both the processing and
   the Ethernet requests have fallen,
#. the run, which rejoins at the next PPS at which every source is healthy.
   For a link side that is the PPS after the sync crossing that brought its
   links back up, one to two seconds after the release at the default scan
   dwell.

A port is ready in the first cycle after its domain's reset ends. The
Ethernet request is acted on only after the MAC has finished the datagram it
is sending, so ``rst_eth`` can rise up to one datagram (about 10 us) after
the bit is set.

A domain's reset alone
----------------------

The specification gives the full effect of each reset in its section Resets.
In brief:

============ ==============================================================================
Domain       Reset alone
============ ==============================================================================
left link    The 24 tower links leave ``UP``, every read from them is bad and vetoed, busy
             rises and a run in ``Counting`` or ``Running`` goes to ``Holding``. State, tap
             and offset in the side's link status read 0, except that the state reads
             ``DOWN`` while the side's forwarded clock is stopped. On release every link
             scans again, and the run rejoins at the PPS after the sync crossing that
             brings the links back.
right link   As for the left side, for the 10 tile links.
processing   Busy rises, the decision pin goes low, a run in ``Counting`` or ``Running``
             goes to ``Holding``, the derandomizer clears after the MAC's datagram and
             counts the lost events, and the scalers, spy, rate cap and trigger state
             clear. ``FORCE``, ``SPY_START`` and scaler reads are refused. The counters of
             the control domain and the host configuration are kept. On release the board
             crossing counter realigns at the first PPS and the run rejoins at a PPS.
Ethernet     After the MAC's datagram the derandomizer clears and counts the lost events,
             and busy is high until it runs again. The run state is not touched.
control      Every other domain is reset with it, the registers return to their reset
             values, the run goes to ``Idle`` and the PHY is put in reset. It happens only
             at configuration and when the local PLL loses lock.
============ ==============================================================================
