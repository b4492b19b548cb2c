Full-device runs on the fixed shell, commits fe16817 and 0bda89c
================================================================

These runs follow ``pnr-b91e626.rst`` on the RTL with the fixes listed at its
end. All used the flow's command line with seed 1 unless noted, synthesized
with ``make synth`` into a build folder of their own, on a machine that also
ran the test set::

   nextpnr-ecp5 --85k --package CABGA756 --speed 8 --lpf constraints/l1t.lpf \
     --placer static --detailed-timing-report --json top_VARIANT.json --seed 1

A first attempt on commit eca0a0d stopped in the packer with ``net
'$PACKER_GND_NET' user port '...side_copy.bits[9].copy.M' connected to
incorrect net``: nextpnr-ecp5 refuses a ``TRELLIS_FF`` whose M input is tied
low. The M inputs are open since commit fe16817, and every later netlist was
packed with ``make pack`` before placement.

Forward, commit fe16817, routed
-------------------------------

The static placer took 1,254 s for its refinement and router1 4,929 s. The run
routed and failed timing on three clocks (nextpnr exit status 1, routed image
written). ``flow/report.py`` read the log, JSON report and netlist.

================ ================ ========
Resource         Forward          Device
================ ================ ========
LUT4 sites       48,071 (57.5 %)  83,640
Flip-flops       43,907 (52.5 %)  83,640
DP16KD           68               208
DPR16X4 (RAMW)   713              10,455
I/O              55               365
================ ================ ========

============ ========= =========== ================= ======
Clock        Target    fe16817     b91e626 (before)  Result
============ ========= =========== ================= ======
left link    150 MHz   139.57 MHz  135.01 MHz        fail
right link   150 MHz   148.02 MHz  127.45 MHz        fail
proc         120 MHz   103.67 MHz  97.74 MHz         fail
eth          125 MHz   143.51 MHz  133.76 MHz        pass
ctrl         50 MHz    91.89 MHz   72.68 MHz         pass
============ ========= =========== ================= ======

No hold violation was reported. The slot read reached its capture registers
4.81 ns after the clock edge (6.78 ns before), against 8.33 ns. The PPS pin
now ends in the input register of its own I/O cell, so the 7.38 ns of fabric
routing of the earlier runs is gone.

Worst paths:

* Processing clock, 9.65 ns: the arrival phase monitor of the slot reader,
  from ``update_arrival`` through ``phase = 12 k + c``, the margin
  ``12 D - p`` and its wrap into ``link_phase_flag``. The monitor updates one
  link per cycle and feeds only status registers. Commit a2ecf7d registers
  the phase and margin before the flag decision; no device run has been made
  on it yet.
* Left link clock, 7.16 ns, and right link clock, 6.76 ns: the 8b/10b
  decoder's code and disparity checks into ``byte_error``, with about 1 ns of
  routing per level.
* Control clock: a PPS counter load into ``load_pps`` (10.88 ns), far inside
  its 20 ns.

The picture is ``pnr-forward-fe16817.png``.

Barrel, commit fe16817, not routed
----------------------------------

The barrel run placed (estimates proc 95.4, left link 116.6, right link
125.0, eth 159.5, ctrl 72.7 MHz) but router1 stopped converging: after
5,913 s it still had 192,278 of 248,190 arcs to route, and about 40 % of its
routed arcs needed a rip-up. It was stopped. The forward run on the same
shell routed, and the barrel on the b91e626 RTL routed in 5,064 s, so the
congestion comes from where this placement put the barrel core, which we have
not located; router1 gives no map of it. A second seed of the next state was
started to see whether it is the placement or the netlist.

Commit 0bda89c, unlocked, not finished
--------------------------------------

Both variants were placed and routed on commit 0bda89c (tap scan verdict
registered, side reset copies), with barrel also on seed 2. The placer's
estimates were:

============ ========= =========== =========== ============
Clock        Target    Barrel s1   Forward s1  Barrel s2
============ ========= =========== =========== ============
left link    150 MHz   126.6 MHz   121.9 MHz   109.5 MHz
right link   150 MHz   150.4 MHz   142.6 MHz   123.0 MHz
proc         120 MHz   95.3 MHz    79.0 MHz    97.2 MHz
eth          125 MHz   132.9 MHz   135.9 MHz   130.7 MHz
ctrl         50 MHz    72.4 MHz    76.5 MHz    71.2 MHz
============ ========= =========== =========== ============

When the work landed, router1 had 189,433 arcs left in barrel seed 1 after
4,490 s, with about half of its routed arcs needing a rip-up, the same
pattern as the fe16817 barrel run; 68,269 in forward after 4,453 s; and
156,904 in barrel seed 2 after 1,474 s, converging at the usual rate. These
runs did not finish, so there are no routed figures for commit 0bda89c. That
seed 2 converges where seed 1 does not points at the placement rather than the
netlist.

Shell lock, commit 0bda89c
--------------------------

Since commit 0bda89c every shell flip-flop that loads a core output has a LUT
of its own, so barrel and forward have the same 61,143 shell cells, and the
packer pairs each shell flip-flop with the same LUT in both. A lock was taken
from a placement-only run of barrel (``--no-route``, seed 1; its estimates
equal those of the routed barrel run above, so the placer is deterministic):

.. code-block:: sh

   python3 flow/lock_shell.py barrel_placed.json lock.json
   # 61143 shell cells written
   SHELL_PLACEMENT=lock.json nextpnr-ecp5 ... --json top_VARIANT.json --seed 1 \
     --pre-place flow/place_shell.py --no-route --write VARIANT_locked.json
   python3 flow/check_lock.py --lock lock.json barrel_locked.json forward_locked.json

Both variants placed under the lock (``place_shell: bound 61143 shell cells``
each) and ``flow/check_lock.py`` passed: every shell cell of both placements
sits on its locked site. This is the first time the forward variant placed
against a lock taken from the barrel. With the shell fixed, the placer's
estimate of the processing clock fell to 67.1 (barrel) and 65.8 MHz (forward)
against 95.3 and 79.0 MHz unlocked, while the shell's own clocks kept their
estimates. Neither locked run was routed.

The lock is not committed. The RTL changed after commit 0bda89c (the PPS
register's second load, for the clock-crossing check), which adds one shell
flip-flop, so this lock no longer matches the shell, and no locked run has
routed yet.

What comes next
---------------

Register the margin before the phase flag, pipeline the decoder's error
checks, find the barrel congestion (a second seed, then a lighter core
placement), and take the lock from a routed barrel reference on the final
shell, then route both variants under it on four seeds.
