Line coverage of the RTL
========================

The top-level testbench covers 2,148 of the 2,266 RTL lines that carry a
coverage point, 94.8 %, merged over the 14 Verilator runs of the CI set on the
three variants. The required 90 % is met. Of the 118 lines missed, 112 are in
constant functions that only build tables at elaboration, and the other six
are a scaler read time-out that the device models cannot reach and three
default arms of state machines.

How it is measured
------------------

``tb/run.sh --coverage`` builds the testbench in Verilator 5.046 with
``--coverage-line`` into a build folder of its own (``tb/<variant>-coverage``)
and writes one data file per run, named after the test. A Verilator control
file, ``tb/coverage/coverage_off.vlt``, keeps the testbench and the device
models under ``sim/`` uninstrumented, so only the files under ``rtl/`` carry
points. With the testbench instrumented as well, the basic test ran at
3.7 µs of simulated time per second instead of about 100.

``make coverage`` builds each variant once, runs every Verilator entry of
``tb/run_ci.sh`` (and any ``VARIANT:TEST`` listed in ``COVERAGE_EXTRA``), then
``make coverage-report`` merges the data files with ``verilator_coverage
--write`` and counts lines from the lcov trace that ``verilator_coverage
--write-info`` gives (``tb/coverage/report.py``). A line counts once, as
covered when any instance in any variant executed it. Lines inside a generate
branch that no variant elaborates carry no point and are not counted. Three
files hold only instances and continuous assignments, so they have no line
points at all: ``l1t_copy_reg.sv``, ``l1t_mux8.sv`` and ``l1t_top.sv``.

The target fails when the merged figure is under ``COVERAGE_THRESHOLD`` (90),
when a run has no result line or fails outside ``tb/known_failures.txt``, when
a run leaves no data file, when a data file or the lcov trace has a line that
does not parse, when ``verilator_coverage`` is missing, and when an RTL file
with procedural code has no data.

The run
-------

Command, from a copy of the checkout at commit d16962f with the working-tree
changes of the testbench (the two tests below and the coverage option), on
two cores::

  make coverage BUILD=<build folder>

It took 54 minutes: 8 to 10 minutes for each of the three builds and 3 to 5
minutes for each run, two at a time.

=========== ========= ========================================================
Variant     Test      Result
=========== ========= ========================================================
barrel      basic     2,159,626 passed, 0 failed
forward     basic     2,002,879 passed, 0 failed
barrel35    basic     2,197,259 passed, 0 failed
barrel      spi       167,021 passed, 0 failed
barrel      linkerr   2,159,436 passed, 0 failed
barrel      resets    2,190,685 passed, 0 failed
barrel      runstate  2,198,651 passed, 0 failed
barrel      ratecap   2,149,495 passed, 0 failed
barrel      skew      2,361,850 passed, 1 failed in the listed group
                      ``link phase and flag`` (known skew case 3)
barrel      outage    2,342,480 passed, 0 failed
forward     linkerr   2,002,689 passed, 0 failed
forward     resets    2,033,939 passed, 0 failed
barrel      host      2,256,088 passed, 0 failed
barrel      linkup    2,171,879 passed, 0 failed
=========== ========= ========================================================

Result per file, as ``report.py`` writes it:

======================================= ===== ======= =======
File                                    Lines Covered Percent
======================================= ===== ======= =======
rtl/common/l1t_bus_sync.sv              14    14      100.0
rtl/common/l1t_copy_reg.sv              0     0       n/a
rtl/common/l1t_pulse_sync.sv            4     4       100.0
rtl/common/l1t_reset_sync.sv            3     3       100.0
rtl/common/l1t_sync.sv                  7     7       100.0
rtl/core/l1t_candidate_sort.sv          56    56      100.0
rtl/core/l1t_cluster_finder.sv          48    48      100.0
rtl/core/l1t_coincidence.sv             21    21      100.0
rtl/core/l1t_core.sv                    79    79      100.0
rtl/core/l1t_gather.sv                  76    66      86.8
rtl/core/l1t_gather_lane.sv             21    16      76.2
rtl/core/l1t_linearization.sv           41    41      100.0
rtl/core/l1t_mux8.sv                    0     0       n/a
rtl/core/l1t_ring_flags.sv              15    15      100.0
rtl/core/l1t_table_ram.sv               8     8       100.0
rtl/core/l1t_tile_select.sv             17    17      100.0
rtl/shell/control/l1t_control.sv        3     3       100.0
rtl/shell/control/l1t_host_regs.sv      274   270     98.5
rtl/shell/control/l1t_loss_monitor.sv   13    13      100.0
rtl/shell/control/l1t_mdio.sv           39    39      100.0
rtl/shell/control/l1t_proc_timing.sv    42    42      100.0
rtl/shell/control/l1t_processing.sv     44    44      100.0
rtl/shell/control/l1t_rate_cap.sv       34    34      100.0
rtl/shell/control/l1t_run_control.sv    164   164     100.0
rtl/shell/control/l1t_scalers.sv        77    77      100.0
rtl/shell/control/l1t_spi_slave.sv      66    66      100.0
rtl/shell/control/l1t_trigger.sv        140   140     100.0
rtl/shell/l1t_shell.sv                  3     3       100.0
rtl/shell/link/l1t_dec8b10b.sv          129   39      30.2
rtl/shell/link/l1t_link_rx.sv           190   190     100.0
rtl/shell/link/l1t_link_side.sv         14    11      78.6
rtl/shell/link/l1t_slot_reader.sv       103   103     100.0
rtl/shell/link/l1t_tap_scan.sv          133   129     97.0
rtl/shell/readout/l1t_derandomizer.sv   89    88      98.9
rtl/shell/readout/l1t_dual_clock_ram.sv 10    10      100.0
rtl/shell/readout/l1t_event_builder.sv  103   103     100.0
rtl/shell/readout/l1t_latency_buffer.sv 36    36      100.0
rtl/shell/readout/l1t_mac_tx.sv         87    86      98.9
rtl/shell/readout/l1t_readout.sv        7     7       100.0
rtl/shell/readout/l1t_spy.sv            56    56      100.0
rtl/top/l1t_top.sv                      0     0       n/a
total                                   2266  2148    94.8
======================================= ===== ======= =======

The lowest files are the 8b/10b decoder (30.2 %), the gather lane (76.2 %),
the link side (78.6 %) and the gather (86.8 %). Every line they miss is in a
constant function.

Lines not covered
-----------------

Line numbers are those of commit d16962f.

================================== ========== ===============================================
File                               Lines      Reason
================================== ========== ===============================================
``l1t_dec8b10b.sv``                46-148,    ``six_entry`` and ``six_table`` build the
                                   207-208    decode table for a localparam. They run at
                                              elaboration, never in simulation (90 lines)
``l1t_gather.sv``                  33-48      ``first_lane``, ``last_lane`` and
                                              ``slot_cycles``, constant functions for the
                                              lane plan (10 lines)
``l1t_gather_lane.sv``             34-38      ``lookups_of``, constant function (5 lines)
``l1t_link_side.sv``               166-168    ``offset_table``, constant function (3 lines)
``l1t_tap_scan.sv``                144-147    ``class_table``, constant function (4 lines)
``l1t_host_regs.sv``               582-584    Scaler read time-out. It needs the processing
                                              domain to stop answering while it is not in
                                              reset, which happens only when the processing
                                              clock stops. The PLL model keeps its outputs
                                              running when its reference stops, so no
                                              simulation reaches it.
``l1t_host_regs.sv``               588        ``default`` of the fetch state machine, which
                                              only ever holds five of its eight codes
``l1t_derandomizer.sv``            136        ``default`` of a four-state machine in two bits
``l1t_mac_tx.sv``                  154        ``default`` of the MAC state machine, which
                                              only ever holds six of its eight codes
================================== ========== ===============================================

New directed tests
------------------

The CI set alone reached 90.9 %. Two tests were added to it, both on the
barrel variant, and they passed in the run above.

``host`` writes and reads back ``PPS_HOLDOVER``, ``LINK_ENABLE``,
``DERAND_BUSY_EVENTS`` and ``LINK_ERROR_LIMIT``, and checks that ``DISABLE``
in ``Idle`` is ignored. A PHY model on ``phy_mdc`` and ``phy_mdio`` decodes
clause-22 frames and answers reads. The test checks a write frame, a read
frame and its data in ``MDIO_STATUS``, and a command written while a frame
runs, which must be dropped while ``MDIO_COMMAND`` reads back its fields. The
run then goes with ``RANDOM_DIVIDER`` at 3 under the trigger scoreboard. The
spy records six crossings after ``SPY_START``, and then three from the next
accept (``SPY_CONTROL`` bit 8, with a ``FORCE``). Every entry's ``m`` and
decision word are compared with the words seen on the decision pin, the
electron count and candidates with the model's vectors, and words 34 and 63
must read 0. The spy-done interrupt must raise ``host_irq`` through
``IRQ_MASK`` and drop with the ``IRQ_STATUS`` clear.

``linkup`` holds the right-side data at 0 through a link reset, so the tap
scan finds no good tap and repeats, with link 24 in ``SCAN`` and the board not
healthy. It then stops the right forwarded clock with link 24 held in
``ALIGN`` (sync crossings sent without their comma) and in ``WAIT_SYNC``
(idle commas, no sync crossing). The link clock stops with it, so the
receiver takes its ``DOWN`` branch in the first cycles after the restart. The
links must come back healthy each time, and the run ends with the usual
events and scoreboard.

==================================== ======= =======
File                                 CI set  With the
                                             two tests
==================================== ======= =======
``l1t_mdio.sv``                      38.5    100.0
``l1t_spy.sv``                       41.1    100.0
``l1t_host_regs.sv``                 90.5    98.5
``l1t_tap_scan.sv``                  95.5    97.0
``l1t_trigger.sv``                   97.9    100.0
``l1t_run_control.sv``               98.8    100.0
``l1t_link_rx.sv``                   98.9    100.0
total                                90.9    94.8
==================================== ======= =======

Each new check was seen to fail on a planted error (``tb/run.sh --plant``):
``mdio`` flips a bit of the expected write data, ``spy`` the accept bit of an
expected spy decision word and ``linkup`` the link state read with the data
stuck. Each run reported exactly one failed check.

Unit testbenches
----------------

``make coverage-units`` rebuilds each unit testbench in Verilator with line
coverage, from the files that its own ``run.sh`` compiles, and reports each
unit alone. These figures are not merged into the one above. Only benches that
pass under Verilator count. The link and control benches are written for
Icarus, which has no coverage, and five of them fail under Verilator, so the
target fails and those benches are unmeasured. It was run on the same copy
of commit d16962f.

=========== ====================================== ===== ======= =======
Unit        Benches counted                        Lines Covered Percent
=========== ====================================== ===== ======= =======
link        decoder                                121   31      25.6
control     spi_host, run_control, pps_fast,       600   591     98.5
            pps_slow, rate_cap
readout     readout                                412   410     99.5
core        barrel, forward, barrel35              382   367     96.1
=========== ====================================== ===== ======= =======

The link figure holds only the decoder, and every line it misses is in the
constant functions. The decoder bench builds it without the check register,
so it has 121 lines instead of 129. The control misses are five register
reads that these benches never make and the scaler time-out and fetch
``default`` above. The
readout and core misses are the ``default`` arms and constant functions
listed above.

=================== ==========================================================
Bench               Under Verilator
=================== ==========================================================
link link           20 of 32 checks fail, the tap scans miss the eye centre
                    and the links do not come up
link link_reset     15 of 49 checks fail, the sides do not come up
control proc_timing 9 of 19 checks fail, on the board crossing count and the
                    PPS alignment
control decision    1 of 38 fails, the first start bit at R + 96
control joined      2 of 45 fail, the first PPS and the rejoin alignment
=================== ==========================================================

These benches were not run in Icarus here.

Failures of the target
----------------------

A first attempt, from an earlier copy of the checkout, failed: 12 of 14 runs
ended before their simulation with exit status 141 and no result line, and
the target stopped with ``14 runs, 12 failed``. ``tb/run.sh`` finds the newest
source with ``ls -t ... | head -1`` under ``pipefail``. With the longer paths
of the copy the listing is 4,514 bytes, which ``ls`` writes in two pieces, and
when ``head`` has already exited, ``ls`` dies of SIGPIPE (7 failures in a loop
of 200 tries). The copy was then run through a symbolic link with a shorter
path.

The check of the merged data was shown to fail on bad input as follows, each
time with a non-zero exit:

================================================ =====================================================
Input                                            Message
================================================ =====================================================
``make coverage-report COVERAGE_THRESHOLD=101``  ``merged line coverage 94.79 % is under 101 %``
one ``.dat`` of the list moved away              ``coverage data .../resets-verilator.dat is missing``
a ``.dat`` cut mid-line                          ``cut.dat:1907: cannot parse 'C 'f/...``
a log given as a ``.dat``                        ``first line 'test host, ...' is not a Verilator
                                                 coverage header``
``PATH`` without ``verilator_coverage``          ``verilator_coverage not found``
================================================ =====================================================

Not run
-------

The four-state test runs in Icarus and has no coverage. The netlist smoke
test was not measured. No coverage other than line coverage (toggle,
expression, branch) was taken.
