Locked runs on commit 3acf062, make full
========================================

Commit 3acf062 holds the shell lock taken from the routed forward seed-3 run
of commit 4603a65 (``runs/pnr-4603a65.rst``). ``make full`` ran from a clean
worktree of commit 3acf062 (``PNR_THREADS=1``, eight runs side by side while
the testbench and the netlist smoke test used the rest of the machine). The
synthesized netlists were those of the same files, which the stamps found
unchanged, so synthesis was not run again.

Result
------

Every one of the eight runs bound the 63,654 shell cells that the packer does
not place itself (``place_shell: bound 63654 shell cells``), routed with
router2 to no overused wire, and wrote its image, report, picture and
bitstream. ``make check-lock`` passes on all eight:

.. code-block:: text

   check_lock: PASS .../pnr/barrel_1.routed.json: 63660 shell cells on their locked sites
   ...
   check_lock: PASS .../pnr/forward_4.routed.json: 63660 shell cells on their locked sites
   check_lock: 8 of 8 images match constraints/shell_placement.json

``make report`` fails every run, on the clocks below and on one crossing.
Figures in MHz from nextpnr's routed timing; hold is met in every run
(``no hold/min time violation reported``):

=========== ======= ========= ========== ======= ======= ========== ==============
Run         proc    left link right link eth     ctrl    router2    slot read L/R
=========== ======= ========= ========== ======= ======= ========== ==============
barrel s1   79.20   133.98    141.24     110.72  51.73   48 it.     5.38 / 5.13 ns
barrel s2   87.49   135.39    140.49     130.91  57.26   65 it.     6.16 / 5.91 ns
barrel s3   85.97   127.75    143.08     129.80  60.94   93 it.     8.67 / 5.58 ns
barrel s4   79.40   102.36    144.34     130.36  60.57   82 it.     5.13 / 5.86 ns
forward s1  70.71   123.53    140.31     128.83  48.93   92 it.     5.52 / 5.39 ns
forward s2  81.07   135.06    145.56     113.93  57.12   62 it.     5.29 / 5.85 ns
forward s3  78.66   114.72    140.51     126.89  53.85   62 it.     5.46 / 5.07 ns
forward s4  89.09   117.70    146.09     122.84  52.72   66 it.     6.74 / 5.45 ns
target      120     150       150        125     50                 8.33 ns
=========== ======= ========= ========== ======= ======= ========== ==============

Router2 took 568 to 808 s and the placer 293 to 466 s per run. The slot read
is the routed link-to-processing delay (worst of 1,176 and 490 captures); it
is over its limit on barrel seed 3. The reset request from the control domain
into the right side's reset synchronizer takes 7.15 to 10.02 ns against the
crossing's 6.67 ns limit in every run, because the control logic sits in the
middle of the die and the synchronizer at the right edge.

What the lock gives
-------------------

The shell's cells sit on the same sites in every image, but its timing does
not repeat: the same shell paths route differently around each core, so the
eth clock spans 110.7 to 130.9 MHz and the left link 102.4 to 135.4 MHz, and
forward seed 3, the reference's own seed, reached 78.66, 114.72 and
126.89 MHz (proc, left link, eth) where the reference reached 87.09, 129.33
and 135.83. The lock fixes the placement the issue asks for; it does not fix
the shell's routes.

.. image:: place-forward-locked-3acf062.png

.. image:: place-barrel-locked-3acf062.png

Shell in blue, core in red: the shell takes the left and bottom of the die
and the core a region right of the middle.

Worst paths
-----------

``flow/paths.py`` on forward seed 4 and barrel seed 2 (endpoints failing at
their clock, grouped by start and end block):

================================================================ =========== ===========
Path                                                             forward s4  barrel s2
================================================================ =========== ===========
``core_rst`` into the scaler banks' LUT-RAM write data (proc)    -2.89 (205) -2.01 (23)
``event_builder.held`` into the capture enables (proc)           -2.80 (93)  -2.92 (131)
``trigger.word`` into the spy (proc)                             --          -3.10 (122)
``scalers.slot`` into the scaler counts (proc)                   -1.88 (6)   -2.80 (35)
``slot_reader.xing_valid`` into the latency buffer (proc)        --          -2.67 (64)
``u_core.ring_block_limit`` into the ring flags (proc)           -2.67 (6)   --
receiver ``symbol`` into the 8b/10b decoder (left)               -1.83 (17)  -0.37 (3)
``config_sync.dest_data`` into the receivers' copies (left)      -1.71 (10)  -0.72 (1)
receiver ``ended`` into its write fields (left)                  -1.16 (17)  -0.02 (1)
tap scan ``wait_count`` (right)                                  -0.18 (2)   -0.45 (7)
``mac_tx.count`` into the header byte select (eth)               -0.14 (1)   met
================================================================ =========== ===========

Worst slack in ns, failing endpoints in brackets. The processing clock's
misses are wide fan-outs of single registers routed across the shell's half
of the die; the link clocks' are receivers whose cells the placer spread
between the pins and the slot reader.

Next
----

The changes that follow from these paths, written and passing the unit and
top-level tests but not yet run on the device, and so not in this commit:
one copy of the latency buffer's capture and shift enables per held word
(capture one cycle after ``xing_valid``, the payload being held eleven cycles
or more), the event builder's load and shift enables from one copy per header
entry with the header registered a cycle, and the link side's settings
through one copy per group of six receivers. Copying the reset request in the
control domain at each edge shortens the failing crossing, but it makes the
side's reset a control cycle slower, and with the link reset testbench moved
to that timing its processing reset case met one bad read per link in the
second it checks, a read at crossing 37 to 39 of a PPS period that the
unchanged design also gives at 16.2 and 56.2 us into the run, outside the
windows that the test checks (``README.md``, known issues). Every shell change
needs a new reference and lock.
