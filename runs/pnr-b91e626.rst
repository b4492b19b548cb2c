Both variants routed on the full device, RTL of commit b91e626
==============================================================

Barrel and forward were synthesized from the RTL of commit b91e626 with
``make synth`` and placed and routed side by side with ``make pnr`` (seed 1,
no shell lock), on a machine that also ran two trial runs with router2 and the
test set. The flow's command line was::

   nextpnr-ecp5 --85k --package CABGA756 --speed 8 --lpf constraints/l1t.lpf \
     --placer static --detailed-timing-report --json top_VARIANT.json --seed 1

Both runs finished routing and failed timing on three clocks, so nextpnr
exited with status 1 after writing the routed images. ``flow/report.py``
read the logs, the JSON reports and the netlists; its output is quoted below.
The placement pictures are ``pnr-barrel-b91e626.png`` and
``pnr-forward-b91e626.png`` (shell blue, core red).

========================= ============ ============
Step                      Barrel       Forward
========================= ============ ============
Static placer, refinement 736 s        894 s
Router1                   5,064 s      4,476 s
========================= ============ ============

The two router2 trials (same netlists and seed, ``--router router2``) were
stopped after 49 and 23 iterations, because their overused wires had fallen to
about 1,550 and then climbed again to 9,200 and 10,000.

Utilization
-----------

================ ================ ================ ========
Resource         Barrel           Forward          Device
================ ================ ================ ========
LUT4 sites       46,267 (55.3 %)  46,998 (56.2 %)  83,640
of which logic   34,447           34,918
of which carry   7,542            7,802
of which RAM     2,852            2,852
Flip-flops       39,539 (47.3 %)  40,907 (48.9 %)  83,640
DP16KD           68               68               208
DPR16X4 (RAMW)   713              713              10,455
I/O              55               55               365
PLL              2                2                4
================ ================ ================ ========

Clocks
------

============ ========= ========== ========== ======
Clock        Target    Barrel     Forward    Result
============ ========= ========== ========== ======
left edge    300 MHz   no paths   no paths   pass
right edge   300 MHz   no paths   no paths   pass
left link    150 MHz   137.14 MHz 135.01 MHz fail
right link   150 MHz   125.28 MHz 127.45 MHz fail
proc         120 MHz   95.46 MHz  97.74 MHz  fail
eth          125 MHz   139.61 MHz 133.76 MHz pass
ctrl         50 MHz    62.84 MHz  72.68 MHz  pass
============ ========= ========== ========== ======

nextpnr reported no hold violation in either run. The slot read, which
nextpnr times only from the LUT-RAM read address, arrived at its capture
registers at most 6.67 ns (barrel) and 6.78 ns (forward) after the clock edge,
against 8.33 ns.

Worst paths
-----------

Processing clock, both variants: from the synchronized ``READ_OFFSET`` through
the 24-bit subtraction and wrap of the crossing read ``m`` (a carry chain of
12 CCU2C), the tag compare and into ``captured_bad``, 10.48 ns (barrel) and
10.23 ns (forward)::

   clk-to-q  0.40  0.40 Source u_shell.processing.sync_config.dest_data_TRELLIS_FF_Q_51.Q
   routing   1.60  2.00 Net u_shell.slot_read_offset[1] (29,28) -> (43,32)
   ...
   setup          10.48 Source u_shell.slot_reader.captured_bad_TRELLIS_FF_Q_26.DI

Right link clock: the comma search, from a ``history`` flop next to its pins
at column 117 across 45 columns (2.34 ns) to comma logic at column 72, then
seven LUT levels into ``comma_offset``, 7.98 ns (barrel) and 7.85 ns
(forward).

Left link clock: the comma search of link 17 in barrel, ``history`` at (4,65)
to the search at (38,72), 7.29 ns. In forward, the crossing end of link 13
decoded at (37,45) and routed 3.72 ns to the enable of ``write_fields`` at
(76,85), 7.41 ns. The slot fields had been drawn towards the middle of the die
by their read side, which feeds the core inputs.

Control clock: the host register read multiplexer, from ``fetch_address`` at
(47,17) across the link status, configuration and MDIO registers, eleven LUT
levels, 15.91 ns (barrel) and 13.76 ns (forward). It passes at 50 MHz.

PPS: the pin at (126,92) reached its falling-edge flop at (23,28) after
7.38 ns of routing and the control domain's synchronizer after 7.22 ns.
nextpnr does not time this path against a clock, and the falling-edge capture
budget in the external timing budgets has no room for it.

What the run showed and what comes next
---------------------------------------

The placer puts the shell on the left three fifths of the die and the core on
the right, so the right-side receivers sit between the core's cells and reach
back to their pins. Every failing path is in the shell. The changes that
follow in the RTL address each one at its cause: the crossing read ``m``, the
slot index, the tag byte and the capture strobe are prepared one cycle ahead
into a copy per link; the veto is registered per group of core inputs; the
comma compares are registered before the priority pick, and the receiver
logic works on a copy of the history; the slot fields load with a registered
enable; the host register read takes two cycles; the PPS flop is the input
register of its I/O cell. The next full-device runs, on that RTL, show
whether the shell then meets its clocks without a floorplan.
