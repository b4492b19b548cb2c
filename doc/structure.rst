Design structure
================

The top level ``l1t_top`` joins two modules: the shell ``l1t_shell``, which
owns every pin, and the core ``l1t_core``, selected by the parameters ``K``,
``S`` and ``TWO_ELECTRON``. The shell does not depend on the variant, so it is
synthesized once into its own netlist, whose cell names are the same in every
build. Each variant's core is synthesized on its own and joined to the shell
at the top. Every signal between them is registered on both sides.

======================== ============================================================
Variant                  Core parameters
======================== ============================================================
``barrel``               ``K = 8``, ``S = 32``, ``TWO_ELECTRON = 0``
``forward``              ``K = 16``, ``S = 16``, ``TWO_ELECTRON = 1``
``barrel35``             ``K = 8``, ``S = 35``, ``TWO_ELECTRON = 0``
======================== ============================================================

Core ports
----------

All ports are on ``clk`` (``proc_clk``) except the host table port, which is on
``host_clk`` (``ctrl_clk``). Vectors are packed with element ``i`` in bits
``W i + W - 1`` to ``W i``.

========================== ===== ======= =====================================================
Port                       Dir   Width   Meaning
========================== ===== ======= =====================================================
``clk``                    in    1       processing clock
``rst``                    in    1       processing reset, synchronous, high
``in_start``               in    1       first cycle of a crossing, every 12 cycles
``in_towers``              in    1152    raw tower codes, channel ``ch`` in bits ``8 ch + 7:8 ch``,
                                         held from ``in_start`` for 12 cycles
``in_tiles``               in    480     tile counts, tile ``t`` in bits ``4 t + 3:4 t``, held likewise
``cluster_threshold``      in    13      from the host registers, quasi-static
``electron_threshold``     in    13
``hit_threshold``          in    10
``ring_count_threshold``   in    6
``ring_block_threshold``   in    6
``out_start``              out   1       high exactly 76 cycles after ``in_start``
``out_valid``              out   16      candidate valid, positions ``K`` to 15 always 0
``out_electron``           out   16
``out_window``             out   112     7 bits each
``out_energy``             out   208     13 bits each
``out_hit``                out   160     10 bits each
``out_ring``               out   96      6 bits each
``out_electron_count``     out   2
``core_config``            out   32      constant: ``K`` in 5:0, ``S`` in 13:8, ``TWO_ELECTRON`` in 16,
                                         ``CORE_LATENCY`` in 31:24
``host_clk``               in    1       control clock
``host_rst``               in    1       control reset, synchronous, high
``host_lin_write``         in    1       write one word of the linearization space
``host_map_write``         in    1       write one word of the map space
``host_read``              in    1       read a word of either space (``host_read_map`` selects)
``host_read_map``          in    1
``host_address``           in    15      word offset inside the space
``host_write_data``        in    32
``host_read_data``         out   32      valid 6 ``host_clk`` cycles after ``host_read``
========================== ===== ======= =====================================================

The core's results for the crossing that entered with ``in_start`` are held on
the outputs from ``out_start`` for 12 cycles. The shell refuses table and map
writes in ``Running`` before they reach the core, and spaces them at least 8
``host_clk`` cycles apart (an SPI word takes 4 us at 8 MHz).

Shell blocks
------------

=========================== ========== =====================================================
Block                       Domain     Job
=========================== ========== =====================================================
``l1t_link_side``           link       one side's receivers, tap-scan controller and slots
``l1t_link_rx``             link       one link: gearbox, alignment, decoder, error rules
``l1t_dec8b10b``            link       8b/10b decoder with running disparity
``l1t_tap_scan``            link       shared tap-scan controller of a side
``l1t_slot_reader``         processing slot read, capture, tag check, arrival phase
``l1t_proc_timing``         processing board crossing and cycle counters, PPS, counter copies
``l1t_trigger``             processing trigger types, busy, dead time, rate cap, decision word
``l1t_latency_buffer``      processing ring of raw crossings
``l1t_event_builder``       processing event header and crossings into the derandomizer
``l1t_derandomizer``        both       dual-clock FIFO with whole-event release and joint reset
``l1t_mac_tx``              Ethernet   UDP, IPv4, Ethernet framing, FCS, RGMII output
``l1t_spi_slave``           control    SPI frames
``l1t_host_regs``           control    register map, table and map access, scalers, spy reads
``l1t_run_control``         control    run states, counters, PPS fill-in, loss monitors, busy pin
``l1t_scalers``             processing scalers and snapshot
``l1t_spy``                 processing spy buffer
``l1t_mdio``                control    clause-22 MDIO master
=========================== ========== =====================================================
