Clock crossings
===============

The fabric runs on six clocks (specification, Clocks). ``left_clk``,
``right_clk`` and ``proc_clk`` follow the 10 MHz reference, so their phases
stay fixed once the PLL and the forwarded clocks are locked, and the crossing
slots carry data from the link domains into processing at a fixed offset.
``eth_clk`` and ``ctrl_clk`` come from the local oscillator and are
asynchronous to the other three. They share a PLL, but we treat every crossing
between them as asynchronous too. ``eth_clk90`` clocks only the ODDRX1F of
``rgmii_txc`` and carries no crossing.

Every signal that leaves its domain goes through one of the four cells in
``rtl/common``, through a dual-clock block RAM or through the slots.

Synchronizer cells
------------------

Latencies count edges of the destination clock (d) and of the source clock
(s), and the routed delay of the crossing net comes on top.

=================== ========================================================= ====================================
Cell                Operation                                                 Latency
=================== ========================================================= ====================================
``l1t_sync``        two flops, ``meta`` and ``stable``, for a single bit,     at most 3 d
                    independent bits or a Gray count
``l1t_reset_sync``  two flops set asynchronously by the request and cleared   asserted at once, released at most
                    in turn on the destination clock                          3 d after the request falls
``l1t_pulse_sync``  toggle on the source clock, then ``l1t_sync`` and an      at most 3 d. Pulses must be at
                    edge detector                                             least 3 d apart.
``l1t_bus_sync``    ``held`` is loaded when the last word was acknowledged,   a word moves in at most 4 d, and a
                    the request and acknowledge cross through ``l1t_sync``,   changed input arrives within
                    and ``dest_data`` is loaded on the synchronized request   8 d + 4 s
=================== ========================================================= ====================================

For ``l1t_bus_sync`` the worst case is an input that changes just after
``held`` was loaded. It waits for the acknowledge of the word in flight (4 d
and 4 s) and then moves itself (4 d).

The request, acknowledge and held word of ``l1t_bus_sync`` and the toggle of
``l1t_pulse_sync`` are never reset. They start from their configuration
values, and the handshake runs on through a reset of either side. A
destination reset only returns ``dest_data`` to its reset value until the
next word arrives. Before, a source reset in mid-transfer cleared the request
and the held word, so the destination could load ``held`` in the cycle it
changed and show a word mixed from two. The bus synchronizer's unit testbench
fails on that version and passes on this one in both simulators.

Crossings
---------

``link`` stands for either side and ``eclk`` for its edge clock. A bound in
nanoseconds is the latency of the cell at the clock frequencies.

===== ===== ============================================== ====================================== ============================
From  To    Signals                                        Synchronizer                           Bound
===== ===== ============================================== ====================================== ============================
ctrl  link  ``SCAN_DWELL``, ``SCAN_STEP``,                 ``l1t_bus_sync`` ``config_sync``       133 ns
            ``LINK_ERROR_LIMIT``, ``PPS_PERIOD``
ctrl  link  forwarded clock stopped (loss monitor)         ``l1t_sync`` ``stopped_sync``, one per 40 ns
                                                           six receivers, from the group's copy
                                                           ``stopped_copy``
ctrl  link  link reset request (``DOMAIN_RESET`` bit 0 or  ``l1t_reset_sync`` ``link_reset``,     release 40 ns
            1, control reset)                              from the side's copy ``request_copy``
link  ctrl  link state, tap and offset, 14 bits a link     ``l1t_bus_sync`` ``status_sync``       187 ns
link  ctrl  ``alive_count`` bit 3, toggling on the link    ``l1t_sync`` in the loss monitor       60 ns
            clock
link  ctrl  link ``UP``, a flop of each receiver           ``l1t_sync`` ``sync_link_up``          60 ns
link  proc  slot payload and sync flag, and the bad bit    LUT-RAM read at a fixed offset         routed delay below 8.33 ns
            formed from the slot's tag and bad flag, 50
            registers a link
link  proc  slot write pointer, 3-bit Gray a link          ``l1t_sync`` ``gray_sync``             25 ns
link  proc  link ``UP``, a flop of each receiver           ``l1t_sync`` ``up_sync``               25 ns
eclk  link  tower and tile data pins                       IDDRX2F gearbox                        inside the I/O cell
ctrl  proc  host configuration (232 bits), run state and   ``l1t_bus_sync`` ``sync_config``,      147 ns
            counter loads (54), scaler request (7),        ``sync_run``, ``sync_scaler_request``,
            ``DERAND_BUSY_EVENTS`` (5), lost-event count   ``sync_busy_events``,
            (16), ``SPY_CONTROL`` decode (10)              ``sync_lost_events``,
                                                           ``sync_spy_control``
ctrl  proc  force trigger, rate-cap clear, ``RESET_RUN``   ``l1t_pulse_sync``                     25 ns
ctrl  proc  forwarded clock stopped, one flag a side       ``l1t_sync`` ``stopped_sync`` in the   25 ns
            (loss monitor)                                 slot reader
ctrl  proc  ``SPY_START`` toggle, derandomizer hold,       ``l1t_sync`` ``sync_spy_start``,       25 ns
            control reset for the configuration copy       ``sync_hold_proc``,
                                                           ``sync_config_reset``
ctrl  proc  processing reset request, control reset for    ``l1t_reset_sync`` ``reset_proc``,     release 25 ns
            the lost-event count, derandomizer clear       ``reset_ctrl_proc``,
                                                           ``reset_clear_proc``
ctrl  proc  linearization tables and map stores            dual-clock block RAM                   writes refused in
                                                                                                  ``Running``
proc  ctrl  scaler response (34 bits), link phase and      ``l1t_bus_sync``                       193 ns
            flag and ``core_config`` (304),                ``sync_scaler_response``,
            ``SPY_STATUS`` (32)                            ``sync_link_phase``,
                                                           ``sync_spy_status``
proc  ctrl  processing reset, five busy reasons, accepted  ``l1t_sync`` ``sync_proc_reset``,      60 ns
            count (6-bit Gray), derandomizer clear seen    ``sync_busy``, ``sync_accept_ctrl``,
                                                           ``sync_status_ctrl``
proc  ctrl  accept, ``RESET_RUN`` taken, spy recording     ``l1t_pulse_sync`` ``sync_accept``,    60 ns
            finished                                       ``sync_reset_run_done``,
                                                           ``sync_spy_finished``
proc  ctrl  spy buffer                                     dual-clock block RAM                   a read during recording
                                                                                                  gives old or new words
ctrl  eth   MAC and IP addresses, UDP ports (192 bits)     ``l1t_bus_sync`` ``sync_addresses``    144 ns
ctrl  eth   ``ETH_ENABLE``, derandomizer hold              ``l1t_sync`` ``sync_eth_enable``,      24 ns
                                                           ``sync_hold_eth``
ctrl  eth   derandomizer clear, Ethernet reset             ``l1t_reset_sync``                     release 24 ns
                                                           ``reset_clear_eth``, ``reset_eth``
eth   ctrl  sent count (6-bit Gray), MAC idle,             ``l1t_sync`` ``sync_sent_ctrl``,       60 ns
            derandomizer clear seen                        ``sync_status_ctrl``
proc  eth   derandomizer entries                           dual-clock block RAM                   read only after the commit
                                                                                                  has crossed
proc  eth   committed count (6-bit Gray)                   ``l1t_sync`` ``sync_committed_eth``    24 ns
eth   proc  sent count (6-bit Gray)                        ``l1t_sync`` ``sync_released_proc``    33 ns
eth   proc  datagram count (32 bits)                       ``l1t_bus_sync``                       99 ns
                                                           ``sync_datagram_count``
pins  ctrl  ``spi_sclk``, ``spi_cs_n``, ``spi_mosi``       ``l1t_sync`` ``sync_pins``             60 ns
pins  ctrl  ``phy_mdio``                                   ``l1t_sync`` ``sync_mdio``             60 ns
proc  ctrl  PPS from its I/O register                      ``l1t_sync`` ``sync_pps``              60 ns
pins  ctrl  ``ref_10mhz``, reference PLL lock              loss monitor, ``l1t_sync``             60 ns
                                                           ``sync_pll_locked``
pins  ctrl  local PLL lock                                 ``l1t_reset_sync`` ``reset_ctrl``      release 60 ns
pins  proc  ``pps_in``                                     falling-edge I/O register, then        inside the I/O cell
                                                           ``pps_meta`` and ``pps_synced``
                                                           (``l1t_proc_timing``)
===== ===== ============================================== ====================================== ============================


The multi-bit ``l1t_sync`` instances carry either Gray counts that move by one
step at a time (slot write pointers, derandomizer event counts) or bits that
are used one by one (link ``UP``, busy reasons, SPI pins, derandomizer status).
The slot write pointer (``m mod 8``, three bits) moves by one step, because
``PPS_PERIOD`` is a multiple of eight (specification, Crossing slots).

Link ``UP`` comes from a flop of its receiver (``up`` in ``l1t_link_rx``), not
from a decode of the state register. ``ALIGN`` (001) and ``WAIT_SYNC`` (010)
differ in two bits, so a decode could show ``UP`` (011) for a moment, and a
synchronizer could catch that glitch. ``UP`` crosses in at most 25 ns, far
sooner than the first slot that the link writes in ``UP`` is read, so the slot
reader counts a link as ``UP`` for its reads only from the read of the sync
crossing on (specification, Crossing slots). The local PLL lock reaches only
``reset_ctrl``, and the derandomizer's reset controller sees it as the control
reset on its own clock.

Check results
-------------

``flow/cdc_check.py`` reads the flattened netlist from ``make synth``, traces
every clock pin back to its PLL output, divider or input pin, and classifies
every flop and RAM port whose data, enable or reset cone holds a flop, RAM
output or input pin of another domain. It prints one row for each pair of
domains and kind, and exits with 1 when a crossing is unsynchronized or cannot
be classified, and with 2 when the netlist cannot be read.

::

    python3 flow/cdc_check.py build/synth/top_barrel.json

We ran it on the netlists of commit cbeae8b (``make cdc``). The barrel and
forward netlists give the counts below, 3,541 crossing endpoints with the 34
gearboxes, none unsynchronized and no other problem, because the shell is
shared and both cores have 40 table RAMs (18 linearization RAMs and the map stores of 22
gather lanes). The 35-tile barrel uses all 24 lanes and has two map stores
more, 3,543 endpoints. Each ``l1t_bus_sync`` adds a two-flop synchronizer in
each direction for its request and acknowledge, and every link status group
(six on the left, three on the right) has its own, as has the stopped-clock
flag of every group of six receivers. No flop takes a reset as data (below).

=========== ========= ======== ===== ========= ========= ============== ==============
From        To        Two-flop Reset Handshake Slot read Dual-clock RAM Unsynchronized
=========== ========= ======== ===== ========= ========= ============== ==============
ctrl_clk    left_clk  11       2     49                                 0
ctrl_clk    right_clk 6        2     49                                 0
left_clk    ctrl_clk  32             336                                0
right_clk   ctrl_clk  15             140                                0
left_clk    proc_clk  96                       1200                     0
right_clk   proc_clk  40                       500                      0
ctrl_clk    proc_clk  17       6     321                 40             0
proc_clk    ctrl_clk  26             332                 8              0
ctrl_clk    eth_clk   3        4     192                                0
eth_clk     ctrl_clk  9                                                 0
proc_clk    eth_clk   7                                  16             0
eth_clk     proc_clk  7              32                                 0
pins        ctrl_clk  5                                                 0
PLL locks   ctrl_clk  1        2                                        0
pins        proc_clk  1                                                 0
=========== ========= ======== ===== ========= ========= ============== ==============

It also lists the 34 IDDRX2F gearboxes between each edge clock and its link
clock. The two-flop count of ``pins`` into ``proc_clk`` is the PPS I/O
register, which the check takes as the first stage of a synchronizer.

A first stage is a flop without enable whose data input is driven straight by
one flop or pin of another domain and whose output feeds only flops of its own
domain. A reset synchronizer is a chain of flops on one asynchronous reset with
a constant at its head. A handshake data register takes flops of the other
domain under an enable that comes from a synchronized request flop, and those
flops are themselves loaded under the same request and a synchronized
acknowledge. A slot read is LUT-RAM data of a link domain captured on
``proc_clk``. The check decides from the cells and nets alone, with one
exception. The netlist cannot show that the forwarded link clocks follow the
10 MHz reference, so the pins ``left_link_clk``, ``right_link_clk`` and
``ref_10mhz`` are declared frequency-locked (``--locked-pins``), and only the
clocks derived from them can have a slot read. Domain names in the output
come from a table of the specification's clock names.

Routed delays
-------------

The read index for board crossing ``n`` is registered during crossing
``n - 1``, so the path from the read index through the slot read multiplexer to
the capture register is an ordinary ``proc_clk`` path and is timed at 120 MHz.
The slot contents were written on the link clock. The margin ``a``
(specification, Crossing slots) is counted in whole processing cycles from
the synchronized write pointer, and it holds for the data only when a slot
write reaches the capture register within one processing period. So the
routed delay from every slot cell to its capture register must stay below
8.33 ns.

nextpnr reports, for each pair of clocks, the largest routed delay of any path
between them, in a line such as ``Max delay posedge
$glbnet$u_shell.left_side.link_clk -> posedge $glbnet$core_clk`` (the nets of
``left_clk`` and ``proc_clk``). That figure covers the nets into ``gray_sync``
and ``up_sync`` but not the slot paths, because nextpnr has no timing arc from
a LUT RAM's write clock to its output. The slot outputs carry only
``proc_clk`` arrivals, timed from the read index. The full-size report
(``make report``, ``flow/report.py``) therefore takes two figures per side,
the link-to-processing ``Max delay`` and the worst arrival at the registers
fed straight from a slot RAM output, and fails a run when either reaches
8.33 ns. The delay inside the LUT RAM from its write to its output is in
neither figure, and rests on the margin ``a``. For the other crossings the
latencies above hold while each figure stays below one period of the
destination clock, which the report also checks, together with the list of
pairs in the table above.

The link reset request is copied on ``ctrl_clk`` beside each side's
synchronizer (``request_copy`` in ``l1t_link_side``), and the crossing starts
at that copy. The stopped-clock flag is copied the same way beside each
group's synchronizer (``stopped_copy``). Straight from the run control in the middle of the die, the
request reached the right side's synchronizer in 7.15 to 10.02 ns, over its
limit of 6.67 ns. The route across the die is now a ``ctrl_clk`` path with a
20 ns period, at the cost of one control cycle in the bound above.

nextpnr cannot check these crossings the way it checks a clock:

* It has no false-path, clock-group or maximum-delay constraint. Cross-domain
  paths are reported, not constrained, so the placer and router do not work on
  them and a long one does not fail the run. Only the report catches it.
* The figure is a data-path delay. It leaves out the insertion delay of the
  two clock trees, which on the slot read shows up in the measured arrival
  phase instead.
* It gives one figure per pair of clocks and cannot tell the slot paths from
  the synchronizer nets of the same pair.
* It does not check that the two flops of a synchronizer are placed close
  together. The ``meta`` to ``stable`` net is timed as an ordinary path, and its
  slack is the settling time. For the PPS that is the path from ``pps_meta``
  through the edge LUT to ``pps_edge``.

Resets taken as data
--------------------

Every reset of the design is asserted asynchronously, so its rising edge can
fall anywhere in the clock period of the flops it reaches. A flop that the
reset clears (or that reloads a fixed value on every edge while the reset is
held) may take that edge a cycle early or late and is then cleared anyway. A
flop that keeps its value during the reset but has the reset in its data or
enable logic is different, because the bits of a register can resolve apart
and nothing puts them together again. In the derandomizer this let a commit
through while the write of its last entry was refused. So no flop takes a
reset as data unless the same reset also clears it. Where logic has to stop
at a reset, it takes a flop of its own domain instead: the derandomizer's
hold synchronizer, the registered copy ``scaler_hold`` of the processing
reset, or ``proc_in_reset`` on the control clock for the command pulses.

``flow/cdc_check.py`` finds the resets as the outputs of the
``l1t_reset_sync`` stages (16 flops) and reports, in its section "Resets
sampled as data", every flop of the reset's own clock that has the reset in
the cone of its data, enable or ``M`` input, or in a synchronous ``LSR`` through
logic, and is neither cleared nor reloaded by it. Any such flop fails the
check. ``make cdc-selftest`` runs it on small hand-written netlists
(``tests/cases/cdc``), five of which must fail.

The check follows the reset nets only, not the flops that a reset clears
asynchronously. The derandomizer clears reset its pointers that way, and
flops of the same clock that they do not reach sample those pointers
(``ram_write_address``, ``ram_read_address``, the RAM bank selects and the
MAC's ``state`` and ``read_offset`` through ``event_ready``). These rest on
the holds: the write enable is cleared by the same clear, and the MAC does not
start while ``hold_eth`` is high, which it is from before the clear until
after it.

The netlist check cannot see that a multi-bit ``l1t_sync`` carries a Gray count
or independent bits, that ``held`` is stable while the request is in flight,
that separately synchronized signals are used consistently (the derandomizer
hold and its counts), or that an asynchronous reset request cannot glitch.
Those rest on the RTL as described above.
