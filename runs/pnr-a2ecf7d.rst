Full-device runs on commit a2ecf7d, five seeds unlocked
=======================================================

These runs put the arrival-monitor fix of commit a2ecf7d on the device, and
tried three barrel seeds and two forward seeds side by side to see how often
the barrel placement stalls the router. All used the flow's command line
without a lock or regions, on netlists from ``make synth``, with the machine
also running simulations and out-of-context runs::

   nextpnr-ecp5 --85k --package CABGA756 --speed 8 --lpf constraints/l1t.lpf \
     --placer static --detailed-timing-report --json top_VARIANT.json --seed N

Results
-------

=============== ========= ========= ========= ========= =========
Run             proc      left link right link eth      ctrl
=============== ========= ========= ========= ========= =========
Target          120       150       150       125       50
barrel s2       95.69     159.90    149.01    156.42    86.09
forward s2      98.39     140.92    144.43    138.50    82.75
barrel s1       placed only: 92.70, 120.93, 129.05, 130.67, 71.33
barrel s3       placed only: 89.81, 127.63, 134.21, 153.96, 69.23
forward s1      placed only: 72.94, 120.03, 137.76, 151.63, 72.33
=============== ========= ========= ========= ========= =========

Routed figures are ``flow/report.py`` readings of the routed reports (MHz);
"placed only" rows are the placer's estimates. Neither routed run has a hold
violation. The slot reads reach their capture registers in 4.71 ns (left) and
3.48 ns (right) in forward s2, against 8.33 ns.

Router1 took 4,410 s on barrel s2 and 6,082 s on forward s2. Barrel s1 and
s3 stalled in the same way as the fe16817 barrel: 230,654 and 186,536 arcs
left after 1,106 and 1,111 s, with 40 % of each batch ripped up and a batch
taking 70 to 220 s, so both were stopped. Forward s1 had 21,369 arcs left
after 6,873 s and had not finished when this was written. Two barrel seeds of
three stalling, on the same netlist, points at how the placer spreads the
core and not at the netlist alone.

Worst paths
-----------

* Processing clock, 10.45 ns (barrel) and 10.16 ns (forward), in the trigger:
  the crossing's epoch through the run-gate compare, the random divider's
  increment and its limit compare, two carry chains in series, into
  ``fired``. Commit f24d225 decides the random type one stage later, from a
  registered restart and a count held one ahead.
* Left and right link clocks, 6.25 to 7.10 ns: the 8b/10b decoder's checks
  into ``byte_error``, still, because the decoder pipelining came after this
  commit (commit 8f99328).
* Control clock, 11.6 and 12.1 ns, passing at 50 MHz: ``pps_measured`` into
  ``load_pps`` and the link enables into ``run_counting``.

The arrival monitor, the worst processing path of the fe16817 run, is no
longer among the worst paths.

.. image:: pnr-barrel-a2ecf7d.png

.. image:: pnr-forward-a2ecf7d.png

The shell (blue) still takes the left two thirds of the die and the core
(red) the right third.

Congestion
----------

``flow/congestion.py`` computed the wire demand of the stalled barrel seed-1
placement of commit 0bda89c and of its converging seed 2. The structure that
separates them is the gather's tile-table broadcast: the RTL made four
copies of the 600-bit table and five copies of each lane's select bits, but
yosys merged the copies (``keep`` sat on the wires, not the flip-flops), so
each tile bit drove all 22 lanes and each select bit about 141 loads. Seed 1
spread these nets twice as far as seed 2 (60,211 against 30,255 tile lengths
of estimated wire, the whole difference in total wirelength). Router2 on both
placements left overuse in two shell clusters next to block-RAM rows, the host
registers by the derandomizer at x 22 to 40, y 17 to 28, and the mid-die row at
y 46. Commit 8f99328 builds the copies from kept flip-flop instances (2,168
more flip-flops in the barrel core) and the tile select from two-slice
selects only.

What comes next
---------------

Route commit 8f99328 (boundary stages, kept copies, decoder checks, block RAM
output registers) with the floorplan, then the trigger fix of commit f24d225.
