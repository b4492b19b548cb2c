Line coverage of the RTL
========================

The top-level testbench covers 2,205 of the 2,324 RTL lines that carry a
coverage point, 94.9 %, merged over the 14 Verilator runs of the CI set on the
three variants of commit b3c09bf. The required 90 % is met. Of the 119 lines
missed, 112 are in constant functions that only build tables at elaboration.
The other seven are a scaler read time-out that no run of the set reached
and four ``default`` arms that no encoding can select.

Rerun on commit e10b133
-----------------------

The same target on commit e10b133, whose RTL is that of the shell lock of
commit c80fbb9 (``make coverage COVERAGE_JOBS=3 BUILD=build/cov``), reported
``14 runs, 0 failed`` and ``merged line coverage 2316/2391 = 96.86 %``. The
ten blocks it lists as missed are of the kinds
listed below for commit b3c09bf: constant functions (``first_lane``,
``lookups_of``, ``six_lookup``, ``lookup_table``, ``offset_table``,
``class_table``), the scaler read time-out (``l1t_host_regs.sv`` lines 614
to 620, the time-out branch and the fetch ``default``), and the ``default``
arms of the second register group, the derandomizer clear and the MAC state
machine.

======================================= ===== ======= =======
File                                    Lines Covered Percent
======================================= ===== ======= =======
rtl/common/l1t_bus_sync.sv              12    12      100.0
rtl/common/l1t_copy_reg.sv              0     0       n/a
rtl/common/l1t_pulse_sync.sv            4     4       100.0
rtl/common/l1t_reset_sync.sv            3     3       100.0
rtl/common/l1t_sync.sv                  7     7       100.0
rtl/core/l1t_candidate_sort.sv          57    57      100.0
rtl/core/l1t_cluster_finder.sv          48    48      100.0
rtl/core/l1t_coincidence.sv             21    21      100.0
rtl/core/l1t_core.sv                    78    78      100.0
rtl/core/l1t_gather.sv                  76    66      86.8
rtl/core/l1t_gather_lane.sv             21    16      76.2
rtl/core/l1t_linearization.sv           46    46      100.0
rtl/core/l1t_mux8.sv                    0     0       n/a
rtl/core/l1t_ring_flags.sv              15    15      100.0
rtl/core/l1t_table_ram.sv               8     8       100.0
rtl/core/l1t_tile_select.sv             17    17      100.0
rtl/shell/control/l1t_control.sv        3     3       100.0
rtl/shell/control/l1t_host_regs.sv      286   281     98.3
rtl/shell/control/l1t_loss_monitor.sv   13    13      100.0
rtl/shell/control/l1t_mdio.sv           39    39      100.0
rtl/shell/control/l1t_proc_timing.sv    47    47      100.0
rtl/shell/control/l1t_processing.sv     45    45      100.0
rtl/shell/control/l1t_rate_cap.sv       34    34      100.0
rtl/shell/control/l1t_run_control.sv    164   164     100.0
rtl/shell/control/l1t_scalers.sv        88    88      100.0
rtl/shell/control/l1t_spi_slave.sv      66    66      100.0
rtl/shell/control/l1t_trigger.sv        140   140     100.0
rtl/shell/l1t_shell.sv                  3     3       100.0
rtl/shell/link/l1t_dec8b10b.sv          136   90      66.2
rtl/shell/link/l1t_link_rx.sv           188   188     100.0
rtl/shell/link/l1t_link_side.sv         14    11      78.6
rtl/shell/link/l1t_slot_reader.sv       154   154     100.0
rtl/shell/link/l1t_tap_scan.sv          140   136     97.1
rtl/shell/readout/l1t_derandomizer.sv   89    88      98.9
rtl/shell/readout/l1t_dual_clock_ram.sv 10    10      100.0
rtl/shell/readout/l1t_event_builder.sv  111   111     100.0
rtl/shell/readout/l1t_latency_buffer.sv 43    43      100.0
rtl/shell/readout/l1t_mac_tx.sv         93    92      98.9
rtl/shell/readout/l1t_readout.sv        7     7       100.0
rtl/shell/readout/l1t_spy.sv            65    65      100.0
rtl/top/l1t_top.sv                      0     0       n/a
total                                   2391  2316    96.9
======================================= ===== ======= =======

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

Command, from a checkout of commit b3c09bf, with three runs at a time::

  make coverage COVERAGE_JOBS=3 BUILD=build

It took 21 minutes: 3 minutes for each of the three builds and about 2 minutes
for each run. Every run passed or failed only in a listed check group, and
the target reported ``14 runs, 0 failed`` and ``merged line coverage
2205/2324 = 94.88 %``.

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
rtl/core/l1t_core.sv                    78    78      100.0
rtl/core/l1t_gather.sv                  76    66      86.8
rtl/core/l1t_gather_lane.sv             21    16      76.2
rtl/core/l1t_linearization.sv           41    41      100.0
rtl/core/l1t_mux8.sv                    0     0       n/a
rtl/core/l1t_ring_flags.sv              15    15      100.0
rtl/core/l1t_table_ram.sv               8     8       100.0
rtl/core/l1t_tile_select.sv             17    17      100.0
rtl/shell/control/l1t_control.sv        3     3       100.0
rtl/shell/control/l1t_host_regs.sv      286   281     98.3
rtl/shell/control/l1t_loss_monitor.sv   13    13      100.0
rtl/shell/control/l1t_mdio.sv           39    39      100.0
rtl/shell/control/l1t_proc_timing.sv    44    44      100.0
rtl/shell/control/l1t_processing.sv     44    44      100.0
rtl/shell/control/l1t_rate_cap.sv       34    34      100.0
rtl/shell/control/l1t_run_control.sv    164   164     100.0
rtl/shell/control/l1t_scalers.sv        77    77      100.0
rtl/shell/control/l1t_spi_slave.sv      66    66      100.0
rtl/shell/control/l1t_trigger.sv        140   140     100.0
rtl/shell/l1t_shell.sv                  3     3       100.0
rtl/shell/link/l1t_dec8b10b.sv          127   37      29.1
rtl/shell/link/l1t_link_rx.sv           188   188     100.0
rtl/shell/link/l1t_link_side.sv         14    11      78.6
rtl/shell/link/l1t_slot_reader.sv       121   121     100.0
rtl/shell/link/l1t_tap_scan.sv          140   136     97.1
rtl/shell/readout/l1t_derandomizer.sv   89    88      98.9
rtl/shell/readout/l1t_dual_clock_ram.sv 10    10      100.0
rtl/shell/readout/l1t_event_builder.sv  109   109     100.0
rtl/shell/readout/l1t_latency_buffer.sv 39    39      100.0
rtl/shell/readout/l1t_mac_tx.sv         93    92      98.9
rtl/shell/readout/l1t_readout.sv        7     7       100.0
rtl/shell/readout/l1t_spy.sv            65    65      100.0
rtl/top/l1t_top.sv                      0     0       n/a
total                                   2324  2205    94.9
======================================= ===== ======= =======

The lowest files are the 8b/10b decoder (29.1 %), the gather lane (76.2 %),
the link side (78.6 %) and the gather (86.8 %). Every line they miss is in a
constant function. The RTL has 58 more lines with a point than at commit
d16962f (94.8 %), and the only missed block that was not on the earlier list
is a new ``default`` in the host register read (below).

Lines not covered
-----------------

Line numbers are those of commit b3c09bf. Each block was read in the
annotated sources that ``verilator_coverage --annotate`` writes from the
merged data.

================================== ========== ===============================================
File                               Lines      Reason
================================== ========== ===============================================
``l1t_dec8b10b.sv``                48-150,    ``six_entry`` and ``six_table`` build the
                                   209-210    decode table ``SIX_TABLE``, a localparam. They
                                              run at elaboration, never in simulation
                                              (90 lines)
``l1t_gather.sv``                  33-48      ``first_lane``, ``last_lane`` and
                                              ``slot_cycles``, called only for localparams
                                              and generate conditions (10 lines)
``l1t_gather_lane.sv``             34-38      ``lookups_of``, called only for two
                                              localparams (5 lines)
``l1t_link_side.sv``               196-198    ``offset_table``, builds the localparam
                                              ``OFFSET_TABLE`` (3 lines)
``l1t_tap_scan.sv``                159-162    ``class_table``, builds the localparam
                                              ``CLASS_TABLE`` (4 lines)
``l1t_host_regs.sv``               491        ``default`` of the second register group.
                                              Its 16 arms (``TRIGGER_ENABLE`` at 0x10 to
                                              ``SCAN_CONTROL`` at 0x1F) use every value of
                                              the 4-bit select
``l1t_host_regs.sv``               614-616    Scaler read time-out. It is reached when a
                                              processing reset begins while a scaler read
                                              is in flight (reference lost, reference PLL
                                              unlocked) or when the processing clock
                                              stops, and no run of the CI set did either
                                              during a scaler read.
``l1t_host_regs.sv``               620        ``default`` of the fetch state machine, whose
                                              3-bit type has six states
``l1t_derandomizer.sv``            136        ``default`` of the reset state machine, four
                                              states in two bits
``l1t_mac_tx.sv``                  164        ``default`` of the MAC state machine, six
                                              states in three bits
================================== ========== ===============================================

New directed tests
------------------

On commit d16962f the CI set alone reached 90.9 %. Two tests were added to
it then, both on the barrel variant, and they pass in the run above.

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
pass under Verilator count towards their unit. It was run on the RTL of
commit b3c09bf, with the testbench changes described below, two jobs at a
time::

  make coverage-units COVERAGE_JOBS=2 BUILD=build

The target fails, on one bench: ``FAIL link link: 28 passed, 4 failed`` and
``unit coverage: 1 failures``. Every other bench passed.

=========== ============ ====================================
Unit        Bench        Result under Verilator
=========== ============ ====================================
link        decoder      9 passed, 0 failed
link        link         28 passed, 4 failed (not counted)
link        link_reset   67 passed, 0 failed
control     spi_host     92 passed, 0 failed
control     run_control  68 passed, 0 failed
control     pps_fast     12 passed, 0 failed
control     pps_slow     12 passed, 0 failed
control     rate_cap     15 passed, 0 failed
control     proc_timing  19 passed, 0 failed
control     decision     38 passed, 0 failed
control     joined       45 passed, 0 failed
readout     readout      522 passed, 0 failed
core        barrel       46,554 passed, 0 failed
core        forward      44,009 passed, 0 failed
core        barrel35     46,772 passed, 0 failed
=========== ============ ====================================

=========== ============================================= ===== ======= =======
Unit        Benches counted                               Lines Covered Percent
=========== ============================================= ===== ======= =======
link        decoder, link_reset                           658   551     83.7
control     all eight                                     938   932     99.4
readout     readout                                       436   434     99.5
core        barrel, forward, barrel35                     381   366     96.1
=========== ============================================= ===== ======= =======

Result per file of each unit, as ``report.py`` writes it:

==================================== ===== ======= =======
File                                 Lines Covered Percent
==================================== ===== ======= =======
rtl/common/l1t_bus_sync.sv           14    14      100.0
rtl/common/l1t_reset_sync.sv         3     3       100.0
rtl/common/l1t_sync.sv               7     7       100.0
rtl/shell/control/l1t_proc_timing.sv 44    42      95.5
rtl/shell/link/l1t_dec8b10b.sv       127   37      29.1
rtl/shell/link/l1t_link_rx.sv        188   184     97.9
rtl/shell/link/l1t_link_side.sv      14    11      78.6
rtl/shell/link/l1t_slot_reader.sv    121   119     98.3
rtl/shell/link/l1t_tap_scan.sv       140   134     95.7
total                                658   551     83.7
==================================== ===== ======= =======

===================================== ===== ======= =======
File                                  Lines Covered Percent
===================================== ===== ======= =======
rtl/common/l1t_bus_sync.sv            14    14      100.0
rtl/common/l1t_pulse_sync.sv          4     4       100.0
rtl/common/l1t_reset_sync.sv          3     3       100.0
rtl/common/l1t_sync.sv                7     7       100.0
rtl/shell/control/l1t_control.sv      3     3       100.0
rtl/shell/control/l1t_host_regs.sv    286   281     98.3
rtl/shell/control/l1t_loss_monitor.sv 13    13      100.0
rtl/shell/control/l1t_mdio.sv         39    39      100.0
rtl/shell/control/l1t_proc_timing.sv  44    44      100.0
rtl/shell/control/l1t_processing.sv   44    44      100.0
rtl/shell/control/l1t_rate_cap.sv     34    34      100.0
rtl/shell/control/l1t_run_control.sv  164   164     100.0
rtl/shell/control/l1t_scalers.sv      77    76      98.7
rtl/shell/control/l1t_spi_slave.sv    66    66      100.0
rtl/shell/control/l1t_trigger.sv      140   140     100.0
total                                 938   932     99.4
===================================== ===== ======= =======

======================================= ===== ======= =======
File                                    Lines Covered Percent
======================================= ===== ======= =======
rtl/common/l1t_bus_sync.sv              14    14      100.0
rtl/common/l1t_reset_sync.sv            3     3       100.0
rtl/common/l1t_sync.sv                  7     7       100.0
rtl/shell/readout/l1t_derandomizer.sv   89    88      98.9
rtl/shell/readout/l1t_dual_clock_ram.sv 10    10      100.0
rtl/shell/readout/l1t_event_builder.sv  109   109     100.0
rtl/shell/readout/l1t_latency_buffer.sv 39    39      100.0
rtl/shell/readout/l1t_mac_tx.sv         93    92      98.9
rtl/shell/readout/l1t_readout.sv        7     7       100.0
rtl/shell/readout/l1t_spy.sv            65    65      100.0
total                                   436   434     99.5
======================================= ===== ======= =======

============================== ===== ======= =======
File                           Lines Covered Percent
============================== ===== ======= =======
rtl/core/l1t_candidate_sort.sv 56    56      100.0
rtl/core/l1t_cluster_finder.sv 48    48      100.0
rtl/core/l1t_coincidence.sv    21    21      100.0
rtl/core/l1t_core.sv           78    78      100.0
rtl/core/l1t_gather.sv         76    66      86.8
rtl/core/l1t_gather_lane.sv    21    16      76.2
rtl/core/l1t_linearization.sv  41    41      100.0
rtl/core/l1t_ring_flags.sv     15    15      100.0
rtl/core/l1t_table_ram.sv      8     8       100.0
rtl/core/l1t_tile_select.sv    17    17      100.0
total                          381   366     96.1
============================== ===== ======= =======

The link unit misses the constant functions listed above, and in addition
two load lines of ``l1t_proc_timing.sv`` (180, 183), the ``clock_stopped``
arms and the ``default`` of ``l1t_link_rx.sv`` (399, 403, 410-411), two
branches of the phase flag in ``l1t_slot_reader.sv`` (342, 344) and one
branch of ``l1t_tap_scan.sv`` (287-288). The control unit misses the
register group ``default``, the scaler time-out and the fetch ``default``
above, and line 100 of ``l1t_scalers.sv``. The top-level testbench covers
every one of these lines except the ones listed above. The readout and core
misses are the ``default`` arms and constant functions listed above.

Benches made to run under Verilator
-----------------------------------

Five link and control benches ran only in Icarus, and under Verilator
``proc_timing`` failed 14 of 19 checks, ``decision`` 1 of 38, ``joined`` 2
of 45, ``link`` 20 of 32 and ``link_reset`` 22 of 67. Every one of them
builds, so the failures came from two constructs that Verilator runs
differently from Icarus.

Verilator makes a non-blocking assignment in an initial process (or in a
task that it calls) blocking, and warns with ``INITIALDLY``. A script that
writes ``rst <= 1'b0`` after ``@(posedge clk)`` then releases the reset at
that edge, one cycle early for the DUT and for the monitors. A small test
shows it: a flop fed from such an assignment has the new value right after
the edge in Verilator and the old one in Icarus. The script of
``proc_timing``, ``decision``, ``joined`` and ``link_reset`` is now an
``always`` process that ends in ``$finish``, where the assignment keeps its
meaning in both simulators.

The link senders wrote ``data_line[i] <= #(skew + jitter) bit`` inside the
loop over links. In Verilator those writes land on the wrong line or are
lost, so the tap scans found no eye. The loop now leaves each line's bit and
delay in an array and triggers an event, and one process per line, with a
constant index, makes the delayed write. The random jitter is drawn in the
same order as before.

No check was removed or changed, and in Icarus every bench still passes
with its old count: ``tb/control/run.sh`` 301 passed, 0 failed and
``tb/link/run.sh`` 114 passed, 0 failed (link 32, link_reset 67).

``link`` still fails four checks in Verilator, ``link 0 tap 23 near eye
centre 84``, and likewise 17 against 72, 43 against 56 and 35 against 40 on
links 1 to 3. The cause is the ``DELAYF`` model, not the bench. It delays
its input with ``delayed <= #(tap * TAP_PS) A``, a transport delay that
needs several transitions in flight once the tap delay is longer than the
time between transitions on the line. Verilator does not keep them, so its
output is wrong from about tap 60 (1.5 ns, one bit less the jitter) up.
In a test with a 100 ps toggle and a 150 ps delay, the first output edge
came at 250 ps in Icarus and 350 ps in Verilator, and with a 50 ps delay
both agree. The eye centres of links 0 and 1 lie above tap 60, and every
scan steps through all taps up to 127, so the scans cannot find their eye
centres in Verilator until the model keeps a queue of transitions. A copy of the model whose transport
delay pushes each transition with its due time into a queue, and drives
``Z`` from a second process that pops it, gives the same edges as Icarus in
that test, and with it ``tb_link`` passes 32 of 32 in Verilator. The copy
stayed in the build folder. The model is shared with the top-level
testbench and was not changed here, so ``make coverage-units`` keeps
failing on this bench.

The bus synchronizer testbench (``tb/common/run.sh``) is not part of the
target. On this RTL it fails five of its 42 checks in both simulators,
because a reset of one side alone in mid-transfer lets the destination load
the held word in the cycle the source changes it.

Rerun on commit 8c17085
~~~~~~~~~~~~~~~~~~~~~~~

On commit 8c17085 the ``DELAYF`` model keeps a queue of pending edges, each
with its due time, and the bus synchronizer's handshake is no longer reset.
``make coverage-units COVERAGE_JOBS=2 BUILD=build`` then passes with ``unit
coverage: 0 failures``. Every bench passed under Verilator, ``link`` with 32
of 32 and ``decoder`` with 10 of 10.

=========== ============================================= ===== ======= =======
Unit        Benches counted                               Lines Covered Percent
=========== ============================================= ===== ======= =======
link        decoder, link, link_reset                     701   640     91.3
control     all eight                                     951   945     99.4
readout     readout                                       440   438     99.5
core        barrel, forward, barrel35                     387   372     96.1
=========== ============================================= ===== ======= =======

The bus synchronizer bench is still outside this target. It passes 42 of 42
checks in Icarus and in Verilator (``tb/common/run.sh``, part of ``make
unit-tests``).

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

Run on commit e95143a
---------------------

``make coverage`` ran again on a clean worktree of commit e95143a (the core
with one route stage on the towers and tiles, the tap trees and the
two-step row select; the shell of the committed lock) in 2,733 s, with the
14 Verilator runs of the CI set on the three variants, every run passing:
2,365 of 2,453 lines, 96.41 %, against 90 %. The 11 uncovered blocks are the
same kinds as above: constant functions evaluated at elaboration
(``first_lane``, ``lookups_of``, ``six_part``, ``lookup_table``,
``offset_table``, ``flag_table``, ``class_table``), three ``default`` arms
that no encoding selects (host registers, derandomizer, MAC) and the host
registers' fetch time-out (lines 614 to 620), which no run reached. Commit
e9a6b36 changes only the linearization's row registers and the sort's start
copies after that, and was not run.

Run on commit 641f90d
---------------------

``make coverage`` ran again on a clean worktree of commit 641f90d (the
cluster finder writing its slots a cycle later, the sort's clear flags and
the threshold copies; the shell of the committed lock), in about 43 minutes
side by side with the rate runs and the netlist smoke test, with the 14
Verilator runs of the CI set on the three variants, every run passing:
2,363 of 2,451 lines, 96.41 %, against 90 %. The 11 uncovered blocks are the
same as on commit e95143a: seven constant functions evaluated at elaboration,
three ``default`` arms that no encoding selects (host registers,
derandomizer, MAC) and the host registers' fetch time-out (lines 614 to
620). The unit testbench coverage was not run again.

Run on commit 33da93a
---------------------

``make coverage`` ran on the working tree of commit 33da93a (plain term
registers in the gather lanes), from 02:32 to 03:41 side by side with the
release's ``make full`` and the netlist smoke test, with the 14 Verilator
runs of the CI set on the three variants, every run passing: 2,357 of 2,445
lines, 96.40 %, against 90 %. The 11 uncovered blocks are those of commit
641f90d. The unit testbench coverage was not run again. Per file:

======================================= ===== ======= =======
File                                    Lines Covered Percent
======================================= ===== ======= =======
rtl/common/l1t_bus_sync.sv              12    12      100.0
rtl/common/l1t_copy_reg.sv              0     0       n/a
rtl/common/l1t_pulse_sync.sv            4     4       100.0
rtl/common/l1t_reset_sync.sv            3     3       100.0
rtl/common/l1t_sync.sv                  7     7       100.0
rtl/core/l1t_candidate_sort.sv          72    72      100.0
rtl/core/l1t_cluster_finder.sv          52    52      100.0
rtl/core/l1t_coincidence.sv             21    21      100.0
rtl/core/l1t_core.sv                    83    83      100.0
rtl/core/l1t_gather.sv                  84    74      88.1
rtl/core/l1t_gather_lane.sv             19    14      73.7
rtl/core/l1t_linearization.sv           48    48      100.0
rtl/core/l1t_mux8.sv                    0     0       n/a
rtl/core/l1t_ring_flags.sv              15    15      100.0
rtl/core/l1t_table_ram.sv               8     8       100.0
rtl/core/l1t_tile_select.sv             17    17      100.0
rtl/shell/control/l1t_control.sv        3     3       100.0
rtl/shell/control/l1t_host_regs.sv      286   281     98.3
rtl/shell/control/l1t_loss_monitor.sv   13    13      100.0
rtl/shell/control/l1t_mdio.sv           39    39      100.0
rtl/shell/control/l1t_proc_timing.sv    52    52      100.0
rtl/shell/control/l1t_processing.sv     45    45      100.0
rtl/shell/control/l1t_rate_cap.sv       34    34      100.0
rtl/shell/control/l1t_run_control.sv    164   164     100.0
rtl/shell/control/l1t_scalers.sv        83    83      100.0
rtl/shell/control/l1t_spi_slave.sv      66    66      100.0
rtl/shell/control/l1t_trigger.sv        141   141     100.0
rtl/shell/l1t_shell.sv                  3     3       100.0
rtl/shell/link/l1t_dec8b10b.sv          139   92      66.2
rtl/shell/link/l1t_link_rx.sv           189   189     100.0
rtl/shell/link/l1t_link_side.sv         14    11      78.6
rtl/shell/link/l1t_slot_reader.sv       152   140     92.1
rtl/shell/link/l1t_tap_scan.sv          140   136     97.1
rtl/shell/readout/l1t_derandomizer.sv   89    88      98.9
rtl/shell/readout/l1t_dual_clock_ram.sv 10    10      100.0
rtl/shell/readout/l1t_event_builder.sv  114   114     100.0
rtl/shell/readout/l1t_latency_buffer.sv 43    43      100.0
rtl/shell/readout/l1t_mac_tx.sv         105   104     99.0
rtl/shell/readout/l1t_readout.sv        15    15      100.0
rtl/shell/readout/l1t_spy.sv            61    61      100.0
rtl/top/l1t_top.sv                      0     0       n/a
total                                   2445  2357    96.4
======================================= ===== ======= =======

Run on commit 8edfcf5
---------------------

``make coverage`` ran on the working tree of commit 8edfcf5 (the read window
and its lock, whose RTL is that of commit d776fcf), from 08:55 to 09:55
side by side with a shell lock run, with the 14 Verilator runs of the CI set
on the three variants, every run passing: 2,355 of 2,443 lines, 96.40 %,
against 90 %. There are again 11 uncovered blocks, in the same files as on
commit 33da93a; the one in the slot reader is its flag table function,
which is evaluated at elaboration only. The unit testbench coverage was not
run again. Per file:

======================================= ===== ======= =======
File                                    Lines Covered Percent
======================================= ===== ======= =======
rtl/common/l1t_bus_sync.sv              12    12      100.0
rtl/common/l1t_copy_reg.sv              0     0       n/a
rtl/common/l1t_pulse_sync.sv            4     4       100.0
rtl/common/l1t_reset_sync.sv            3     3       100.0
rtl/common/l1t_sync.sv                  7     7       100.0
rtl/core/l1t_candidate_sort.sv          72    72      100.0
rtl/core/l1t_cluster_finder.sv          52    52      100.0
rtl/core/l1t_coincidence.sv             21    21      100.0
rtl/core/l1t_core.sv                    83    83      100.0
rtl/core/l1t_gather.sv                  84    74      88.1
rtl/core/l1t_gather_lane.sv             19    14      73.7
rtl/core/l1t_linearization.sv           48    48      100.0
rtl/core/l1t_mux8.sv                    0     0       n/a
rtl/core/l1t_ring_flags.sv              15    15      100.0
rtl/core/l1t_table_ram.sv               8     8       100.0
rtl/core/l1t_tile_select.sv             17    17      100.0
rtl/shell/control/l1t_control.sv        3     3       100.0
rtl/shell/control/l1t_host_regs.sv      288   283     98.3
rtl/shell/control/l1t_loss_monitor.sv   13    13      100.0
rtl/shell/control/l1t_mdio.sv           39    39      100.0
rtl/shell/control/l1t_proc_timing.sv    52    52      100.0
rtl/shell/control/l1t_processing.sv     45    45      100.0
rtl/shell/control/l1t_rate_cap.sv       34    34      100.0
rtl/shell/control/l1t_run_control.sv    164   164     100.0
rtl/shell/control/l1t_scalers.sv        83    83      100.0
rtl/shell/control/l1t_spi_slave.sv      66    66      100.0
rtl/shell/control/l1t_trigger.sv        141   141     100.0
rtl/shell/l1t_shell.sv                  3     3       100.0
rtl/shell/link/l1t_dec8b10b.sv          139   92      66.2
rtl/shell/link/l1t_link_rx.sv           189   189     100.0
rtl/shell/link/l1t_link_side.sv         14    11      78.6
rtl/shell/link/l1t_slot_reader.sv       148   136     91.9
rtl/shell/link/l1t_tap_scan.sv          140   136     97.1
rtl/shell/readout/l1t_derandomizer.sv   89    88      98.9
rtl/shell/readout/l1t_dual_clock_ram.sv 10    10      100.0
rtl/shell/readout/l1t_event_builder.sv  114   114     100.0
rtl/shell/readout/l1t_latency_buffer.sv 43    43      100.0
rtl/shell/readout/l1t_mac_tx.sv         105   104     99.0
rtl/shell/readout/l1t_readout.sv        15    15      100.0
rtl/shell/readout/l1t_spy.sv            61    61      100.0
rtl/top/l1t_top.sv                      0     0       n/a
total                                   2443  2355    96.4
======================================= ===== ======= =======

Run on commit 102ce2e
---------------------

``make coverage`` ran on a clean clone of commit 102ce2e (the shell-margin
change and its lock), side by side with the forward netlist smoke test and
place-and-route runs, in 73 minutes. All 14 Verilator runs of the CI set
passed with no failed check (``barrel skew`` included), and the target
reported ``14 runs, 0 failed`` and ``merged line coverage 2366/2454 =
96.41 %`` against 90 %. The 11 uncovered blocks are those of commit 8edfcf5:
the table functions (``first_lane``, ``lookups_of``, ``six_part``,
``lookup_table``, ``offset_table``, ``flag_table``, ``class_table``), the
scaler read time-out and the ``default`` arms of the second register group,
the derandomizer and the MAC. The unit testbench coverage was not run again.
Per file:

======================================= ===== ======= =======
File                                    Lines Covered Percent
======================================= ===== ======= =======
rtl/common/l1t_bus_sync.sv              12    12      100.0
rtl/common/l1t_copy_reg.sv              0     0       n/a
rtl/common/l1t_pulse_sync.sv            4     4       100.0
rtl/common/l1t_reset_sync.sv            3     3       100.0
rtl/common/l1t_sync.sv                  7     7       100.0
rtl/core/l1t_candidate_sort.sv          72    72      100.0
rtl/core/l1t_cluster_finder.sv          52    52      100.0
rtl/core/l1t_coincidence.sv             21    21      100.0
rtl/core/l1t_core.sv                    83    83      100.0
rtl/core/l1t_gather.sv                  84    74      88.1
rtl/core/l1t_gather_lane.sv             19    14      73.7
rtl/core/l1t_linearization.sv           48    48      100.0
rtl/core/l1t_mux8.sv                    0     0       n/a
rtl/core/l1t_ring_flags.sv              15    15      100.0
rtl/core/l1t_table_ram.sv               8     8       100.0
rtl/core/l1t_tile_select.sv             17    17      100.0
rtl/shell/control/l1t_control.sv        3     3       100.0
rtl/shell/control/l1t_host_regs.sv      290   285     98.3
rtl/shell/control/l1t_loss_monitor.sv   13    13      100.0
rtl/shell/control/l1t_mdio.sv           39    39      100.0
rtl/shell/control/l1t_proc_timing.sv    52    52      100.0
rtl/shell/control/l1t_processing.sv     45    45      100.0
rtl/shell/control/l1t_rate_cap.sv       34    34      100.0
rtl/shell/control/l1t_run_control.sv    164   164     100.0
rtl/shell/control/l1t_scalers.sv        83    83      100.0
rtl/shell/control/l1t_spi_slave.sv      66    66      100.0
rtl/shell/control/l1t_trigger.sv        144   144     100.0
rtl/shell/l1t_shell.sv                  3     3       100.0
rtl/shell/link/l1t_dec8b10b.sv          139   92      66.2
rtl/shell/link/l1t_link_rx.sv           192   192     100.0
rtl/shell/link/l1t_link_side.sv         14    11      78.6
rtl/shell/link/l1t_slot_reader.sv       151   139     92.1
rtl/shell/link/l1t_tap_scan.sv          140   136     97.1
rtl/shell/readout/l1t_derandomizer.sv   89    88      98.9
rtl/shell/readout/l1t_dual_clock_ram.sv 10    10      100.0
rtl/shell/readout/l1t_event_builder.sv  114   114     100.0
rtl/shell/readout/l1t_latency_buffer.sv 43    43      100.0
rtl/shell/readout/l1t_mac_tx.sv         105   104     99.0
rtl/shell/readout/l1t_readout.sv        15    15      100.0
rtl/shell/readout/l1t_spy.sv            61    61      100.0
rtl/top/l1t_top.sv                      0     0       n/a
total                                   2454  2366    96.4
======================================= ===== ======= =======

Run on commit 487ccb0
---------------------

``make coverage`` ran on a clean clone of commit 487ccb0 (the receiver-state
change and its lock), side by side with the netlist smoke tests and the rate
runs, in 65 minutes. All 14 Verilator runs of the CI set passed with no
failed check, and the target reported ``14 runs, 0 failed`` and ``merged line
coverage 2380/2468 = 96.43 %`` against 90 %. The 11 uncovered blocks are the
same as on commit 102ce2e, moved by the new lines: the table functions, the
scaler read time-out and the three ``default`` arms. Every line of the
receiver, one-hot state and scan handshake included, is covered. The unit
testbench coverage was not run again. Per file:

======================================= ===== ======= =======
File                                    Lines Covered Percent
======================================= ===== ======= =======
rtl/common/l1t_bus_sync.sv              12    12      100.0
rtl/common/l1t_copy_reg.sv              0     0       n/a
rtl/common/l1t_pulse_sync.sv            4     4       100.0
rtl/common/l1t_reset_sync.sv            3     3       100.0
rtl/common/l1t_sync.sv                  7     7       100.0
rtl/core/l1t_candidate_sort.sv          72    72      100.0
rtl/core/l1t_cluster_finder.sv          52    52      100.0
rtl/core/l1t_coincidence.sv             21    21      100.0
rtl/core/l1t_core.sv                    83    83      100.0
rtl/core/l1t_gather.sv                  84    74      88.1
rtl/core/l1t_gather_lane.sv             19    14      73.7
rtl/core/l1t_linearization.sv           48    48      100.0
rtl/core/l1t_mux8.sv                    0     0       n/a
rtl/core/l1t_ring_flags.sv              15    15      100.0
rtl/core/l1t_table_ram.sv               8     8       100.0
rtl/core/l1t_tile_select.sv             17    17      100.0
rtl/shell/control/l1t_control.sv        3     3       100.0
rtl/shell/control/l1t_host_regs.sv      290   285     98.3
rtl/shell/control/l1t_loss_monitor.sv   13    13      100.0
rtl/shell/control/l1t_mdio.sv           39    39      100.0
rtl/shell/control/l1t_proc_timing.sv    52    52      100.0
rtl/shell/control/l1t_processing.sv     45    45      100.0
rtl/shell/control/l1t_rate_cap.sv       34    34      100.0
rtl/shell/control/l1t_run_control.sv    164   164     100.0
rtl/shell/control/l1t_scalers.sv        83    83      100.0
rtl/shell/control/l1t_spi_slave.sv      66    66      100.0
rtl/shell/control/l1t_trigger.sv        144   144     100.0
rtl/shell/l1t_shell.sv                  3     3       100.0
rtl/shell/link/l1t_dec8b10b.sv          141   94      66.7
rtl/shell/link/l1t_link_rx.sv           198   198     100.0
rtl/shell/link/l1t_link_side.sv         14    11      78.6
rtl/shell/link/l1t_slot_reader.sv       154   142     92.2
rtl/shell/link/l1t_tap_scan.sv          143   139     97.2
rtl/shell/readout/l1t_derandomizer.sv   89    88      98.9
rtl/shell/readout/l1t_dual_clock_ram.sv 10    10      100.0
rtl/shell/readout/l1t_event_builder.sv  114   114     100.0
rtl/shell/readout/l1t_latency_buffer.sv 43    43      100.0
rtl/shell/readout/l1t_mac_tx.sv         105   104     99.0
rtl/shell/readout/l1t_readout.sv        15    15      100.0
rtl/shell/readout/l1t_spy.sv            61    61      100.0
rtl/top/l1t_top.sv                      0     0       n/a
total                                   2468  2380    96.4
======================================= ===== ======= =======

Run on commit 11be423
---------------------

``make coverage COVERAGE_JOBS=10`` on a clean clone of commit 11be423, whose
RTL is that of commit cbeae8b and whose CI set has the stopped-clock,
``FORCE`` window, scaler time-out and ``RESET_RUN`` tests, passed all 19
Verilator runs in 1,406 s and reported ``merged line coverage 2438/2523 =
96.63 %``. The scaler read time-out of the host registers is now covered by
the ``scalerreset`` test. The eleven blocks left are constant functions
(``first_lane``, ``lookups_of``, ``six_part``, ``lookup_table``,
``offset_table``, ``flag_table``, ``class_table``) and four ``default`` arms
that no encoding selects (the second register group, the fetch state
machine, the derandomizer clear and the MAC state machine).

======================================= ===== ======= =======
File                                    Lines Covered Percent
======================================= ===== ======= =======
rtl/common/l1t_bus_sync.sv              12    12      100.0
rtl/common/l1t_copy_reg.sv              0     0       n/a
rtl/common/l1t_pulse_sync.sv            4     4       100.0
rtl/common/l1t_reset_sync.sv            3     3       100.0
rtl/common/l1t_sync.sv                  7     7       100.0
rtl/core/l1t_candidate_sort.sv          72    72      100.0
rtl/core/l1t_cluster_finder.sv          52    52      100.0
rtl/core/l1t_coincidence.sv             21    21      100.0
rtl/core/l1t_core.sv                    83    83      100.0
rtl/core/l1t_gather.sv                  84    74      88.1
rtl/core/l1t_gather_lane.sv             19    14      73.7
rtl/core/l1t_linearization.sv           48    48      100.0
rtl/core/l1t_mux8.sv                    0     0       n/a
rtl/core/l1t_ring_flags.sv              15    15      100.0
rtl/core/l1t_table_ram.sv               8     8       100.0
rtl/core/l1t_tile_select.sv             17    17      100.0
rtl/shell/control/l1t_control.sv        12    12      100.0
rtl/shell/control/l1t_host_regs.sv      290   288     99.3
rtl/shell/control/l1t_loss_monitor.sv   13    13      100.0
rtl/shell/control/l1t_mdio.sv           39    39      100.0
rtl/shell/control/l1t_proc_timing.sv    52    52      100.0
rtl/shell/control/l1t_processing.sv     62    62      100.0
rtl/shell/control/l1t_rate_cap.sv       34    34      100.0
rtl/shell/control/l1t_run_control.sv    168   168     100.0
rtl/shell/control/l1t_scalers.sv        83    83      100.0
rtl/shell/control/l1t_spi_slave.sv      66    66      100.0
rtl/shell/control/l1t_trigger.sv        150   150     100.0
rtl/shell/l1t_shell.sv                  3     3       100.0
rtl/shell/link/l1t_dec8b10b.sv          141   94      66.7
rtl/shell/link/l1t_link_rx.sv           198   198     100.0
rtl/shell/link/l1t_link_side.sv         14    11      78.6
rtl/shell/link/l1t_slot_reader.sv       162   150     92.6
rtl/shell/link/l1t_tap_scan.sv          145   141     97.2
rtl/shell/readout/l1t_derandomizer.sv   92    91      98.9
rtl/shell/readout/l1t_dual_clock_ram.sv 10    10      100.0
rtl/shell/readout/l1t_event_builder.sv  117   117     100.0
rtl/shell/readout/l1t_latency_buffer.sv 43    43      100.0
rtl/shell/readout/l1t_mac_tx.sv         105   104     99.0
rtl/shell/readout/l1t_readout.sv        18    18      100.0
rtl/shell/readout/l1t_spy.sv            61    61      100.0
rtl/top/l1t_top.sv                      0     0       n/a
total                                   2523  2438    96.6
======================================= ===== ======= =======
