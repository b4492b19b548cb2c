First full-device run, barrel
=============================

This was the first place and route of the whole barrel design, with neither
floorplan nor shell lock. The netlist was synthesized from an earlier state of
the RTL than the runs that follow (the shell before the present link receiver
changes), with the flow's synthesis commands.

.. code-block:: sh

   nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json top_barrel.json \
     --lpf constraints/l1t.lpf --placer static --seed 1 --report barrel_1.json \
     --write barrel_1_routed.json

The static placer took 962 s for its refinement alone, and router1 took
3,830 s for 240,123 arcs on a loaded machine. The run routed and failed
timing on three clocks. nextpnr reported no hold violation.

Result
------

==================== ========= ===========
Resource             Used      Device
==================== ========= ===========
LUT4                 45,962    83,640
Flip-flops           38,799    83,640
DP16KD               68        208
DPR16X4 (RAMW)       713       10,455
I/O                  55        365
==================== ========= ===========

==================== ========= ========= =======
Clock                Target    Fmax      Result
==================== ========= ========= =======
left edge            300 MHz   no paths  pass
right edge           300 MHz   no paths  pass
left link            150 MHz   113.4 MHz fail
right link           150 MHz   116.2 MHz fail
proc (``core_clk``)  120 MHz   88.6 MHz  fail
eth                  125 MHz   152.2 MHz pass
ctrl                 50 MHz    69.0 MHz  pass
==================== ========= ========= =======

The edge clocks reach only the IDDRX2F and CLKDIVF cells on dedicated routing,
so nextpnr finds no fabric path on them and checks only their derived 300 MHz
constraint. The link-to-processing paths that nextpnr times are the
synchronizers (2.71 ns left, 2.36 ns right). The slot read itself is not among
them, because nextpnr models the slot LUT RAM as a combinational read from its
address pins and not as a path from its write clock. This run had no detailed
timing report, so the slot read was not measured here.

Hold analysis
-------------

nextpnr-ecp5 0.11.1 does check hold. Its timing analysis keeps the shortest
arrival at every register input next to the longest, takes the hold times of
the speed grade, and prints ``N Hold/min time violations`` followed by an
error for each of the ten worst, which makes the run fail without
``--timing-allow-fail``. It prints nothing when there is none, and the JSON
report has no hold entries, so ``flow/report.py`` reads the log. Clock
network delay is not modelled, so a hold check inside one clock sees ideal
clocks, and only a clock derived through logic adds skew. A small test with
one clock passed through six LUTs into a second register bank gave::

   Info: 1 Hold/min time violations (showing 10 worst paths):
   ERROR: Hold/min time violation for path 'posedge chain[6]' -> 'posedge clk$TRELLIS_IO_IN':

and ``flow/report.py`` failed it (``1 hold violations``, exit status 2).

Causes
------

Processing clock. The worst path runs from ``slot_reader.xing_m`` through the
tag compare into ``xing_bad``, through the veto OR of ``l1t_processing``
(``vetoed``) and into the zeroing of all 1,632 ``core_in_*`` registers, 11.29 ns
with 9.45 ns of routing::

   clk-to-q  0.40  0.40 Source u_shell.slot_reader.xing_m_TRELLIS_FF_Q_7.Q
   routing   2.17  2.57 Net u_shell.xing_m[7] (41,13) -> (56,30)
   ...
   routing   3.38 10.99 Net u_shell.processing.vetoed (59,32) -> (98,64)
   setup     0.00 11.29 Source u_shell.processing.core_in_tiles_TRELLIS_FF_Q_165.DI

Seven LUT levels and a net with 1,632 loads share one cycle. The tags and
``xing_m`` are captured on the same edge, so the compare cannot start earlier
inside the present pipeline. The fix belongs in ``l1t_slot_reader``: compare
each slot's tag with ``read_crossing[7:0]`` before the capture register and
capture the bad flags, so that ``xing_bad`` comes straight from flip-flops. The
veto OR then has two levels, and ``l1t_processing`` can register one copy of the
veto per link group.

Link clocks. Both sides fail in ``l1t_link_rx`` on the synchronous clear of the
link crossing count, through ``state``, ``up``, ``count_step`` and
``count_clear`` into the ``LSR`` of ``crossing_count``, 8.82 ns with 7.23 ns of
routing. The receivers were spread into the middle of the die, 40 to 60
columns from their pins (``(80,67) -> (66,33)`` for a right-side link), because
nothing held them at the edge. The fix is to decode the clear condition one
link cycle ahead and register it, so that the ``LSR`` net starts at a
flip-flop, and to keep each receiver next to its pins.

Control clock. It passed with 5.5 ns of slack, but its worst path is the
host register read multiplexer, 14.49 ns with 12.47 ns of routing, from
``registers.fetch_address`` at (37,9) across the loss monitors at (23,69).

Other findings
--------------

``link_up`` leaves ``l1t_link_rx`` from a LUT (``receiver.up_LUT4_Z``) and goes
straight into the two-flop synchronizer of the slot reader. A synchronizer
must be fed from a flip-flop of the source domain, so ``up`` has to be
registered in the link domain.

``pps_in`` reaches the first synchronizer flop after 7.64 ns of routing
(pin at (126,92), flop at (39,9)). The PPS budget of the external timing
budgets assumes that the falling edge of ``proc_clk`` samples the pin 4.17 ns
after the reference edge, and this routing delay is not in it. The first PPS
flop has to sit next to its pin, which the shell lock can hold once it is
placed there.

.. image:: pnr-barrel-first.png

In the placement picture the shell is blue and the core red. The shell takes
the left two thirds of the die and the core the right third.
