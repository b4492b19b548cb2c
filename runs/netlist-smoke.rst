Netlist smoke test
==================

The smoke test runs the top-level testbench's ``basic`` test on the
synthesized netlist of each variant, with decision words, candidates and
events checked against the reference model as in the RTL runs. The netlist is
the flattened design that ``make synth`` writes after joining shell and core
(``top_<variant>.json``). ``tb/netlist/run.sh`` converts it with yosys
(``read_json``, the two tristate pins mapped to assignments,
``write_verilog -noattr``), and ``tb/netlist/l1t_top.sv`` gives it the name
and ports of ``l1t_top`` together with the nets that the testbench reads
inside the design. Verilator then builds and runs it through ``tb/run.sh
--netlist``.

Every cell type of the netlist has exactly one model, and a cell type
without one stops the run. The yosys library has no PLL, DDR, delay or
edge-clock cells, and only a blackbox for DP16KD, so those come from the
project.

================ ====================== ===============================================
Cell             Count (barrel/forward) Model
================ ====================== ===============================================
TRELLIS_FF       50,304 / 51,945        yosys ``ecp5/common_sim.vh``
LUT4             38,155 / 38,670        yosys ``ecp5/common_sim.vh``
CCU2C            3,771 / 3,901          yosys ``ecp5/ccu2c_sim.vh``
PFUMX            3,740 / 3,740          yosys ``ecp5/common_sim.vh``
L6MUX21          1,870 / 1,870          yosys ``ecp5/common_sim.vh``
TRELLIS_DPR16X4  701 / 701              yosys ``ecp5/common_sim.vh``
DP16KD           68 / 68                ``tb/netlist/DP16KD.v``
EHXPLLL          2 / 2                  ``sim/primitives/EHXPLLL.v``
IDDRX2F          34 / 34                ``sim/primitives/IDDRX2F.v``
DELAYF           34 / 34                ``sim/primitives/DELAYF.v``
ODDRX1F          6 / 6                  ``sim/primitives/ODDRX1F.v``
CLKDIVF          2 / 2                  ``sim/primitives/CLKDIVF.v``
ECLKSYNCB        2 / 2                  ``sim/primitives/ECLKSYNCB.v``
ECLKBRIDGECS     1 / 1                  ``sim/primitives/ECLKBRIDGECS.v``
``$_TBUF_``      2 / 2                  assignment (``+/simcells.v``)
================ ====================== ===============================================

The DP16KD model of ``sim/primitives`` covers only the 512 x 36 mode of the
shell's hand-placed RAMs, while the 40 map stores of the gather lanes are
inferred by yosys as 1024 x 18 write ports (read before write) with 2048 x 9
read ports. ``tb/netlist/DP16KD.v`` models both, and stops the run on any
other width.

Run
---

The last run used the netlists that ``make synth`` wrote from the RTL of
commit 7e697ea, which is unchanged up to 68d6561 (both variants, 8 min 26 s
with ``make -j2``). The testbench and the scripts of this record were those
of the working tree before their commit. Each variant was run with one build
job, the two side by side:

.. code-block:: sh

   make -j2 synth BUILD=$L1T_BUILD
   L1T_JOBS=1 tb/netlist/run.sh --variant barrel \
     --json $L1T_BUILD/synth/top_barrel.json --time-limit 14400
   L1T_JOBS=1 tb/netlist/run.sh --variant forward \
     --json $L1T_BUILD/synth/top_forward.json --time-limit 14400

``make netlist-smoke`` runs the same script for every variant, after
``make synth`` and ``make model``, with two build jobs.

======== ============ ========== ============ ==================== =========
Variant  Verilation   C++ build  Simulation   Checks               Total
======== ============ ========== ============ ==================== =========
barrel   11 min       111 min    3,354 s      2,159,626 passed, 0  178 min
forward  12 min       124 min    3,802 s      2,002,879 passed, 0  200 min
======== ============ ========== ============ ==================== =========

.. code-block:: text

   decision words 9536, accepts 32, datagrams 32, largest latency 1133333 ps
   check core candidates                    passed 4599, failed 0
   check decision word scoreboard           passed 4451, failed 0
   2159626 passed, 0 failed
   - Verilator: $finish at 18ms; walltime 3354.352 s; speed 5.410 us/s

The barrel figures are those of the RTL run of the same commit and vectors
(``tb/run.sh --variant barrel --test basic``, 201 s of simulation): the table
of checks, the 9,536 decision words, 32 accepts and 32 datagrams and the
largest latency are identical. The forward netlist gave 9,296 decision words,
32 accepts and 32 datagrams.

The barrel run printed its result line, but the script then stopped with a
shell syntax error and exit status 2, because the script file had been edited
while it ran. The forward run, started after that edit, ended with status 0.

To see the netlist run fail, the built barrel model was run again directly
(58 min) with the testbench's planted fault ``core`` (``+plant=core``), which
corrupts one expected candidate. It reported ``check core candidates passed
4598, failed 1`` and ``2159625 passed, 1 failed``, a result line that
``tb/run.sh`` turns into a failure. A missing
netlist file and a netlist with a cell type that has no model (an
``EHXPLLD``) both stop ``tb/netlist/run.sh`` with a ``FAIL`` line and exit
status 1.

Run on commit bfb6fb6
---------------------

``make netlist-smoke`` ran end to end on the netlists of commit bfb6fb6 (the
RTL of commit 4603a65, with the derandomizer in 2,048 x 9 block RAMs), one
variant per target call with ``NETLIST_JOBS=2``, the two side by side on a
15-core machine. Both passed with the same figures as their RTL runs:

======== ========== ==================== ================= =========
Variant  Simulation Checks               Decision words    Total
======== ========== ==================== ================= =========
barrel   875 s      2,159,626 passed, 0  9,536, 32 events  49 min
forward  835 s      2,002,879 passed, 0  9,296, 32 events  63 min
======== ========== ==================== ================= =========

The netlists held 70 DP16KD, 1,141 TRELLIS_DPR16X4 and 48,593 (barrel) and
50,234 (forward) flip-flops. The RTL has changed since (the fan-out copies of
the readout, control, core and link sides), so the release still needs the
target run again on its own commit.

CI
--

A variant takes three hours on one job and the two together about six, of
which the C++ build of the 70 MB Verilog netlist (some 200 MB of generated
C++) is nearly two thirds, against a CI budget of 20 minutes. The smoke test
is therefore a release run outside CI.

Not run
-------

``make netlist-smoke`` itself was not run end to end. Its command lines were
checked with ``make -n``, and the two variants were run with the script that
it calls. The netlists are those of commit 7e697ea, and the RTL has changed
since (the gather tile table of commit c384ffd and later), so a release needs
the target run again on its own commit.

Run on commit e10b133
---------------------

``make netlist-smoke BUILD=build NETLIST_JOBS=3`` ran end to end on the
netlists of commit e10b133, whose RTL is that of release 1.0 (commit
9f3eb1e). They hold a primary clock buffer (``DCCA``) on the processing
reset for the first time, modelled by ``sim/primitives/DCCA.v``. The first
attempt stopped before any build with ``cell DCCA 1 model none`` and ``FAIL
cell types without a model``, as it must, and the run below followed the
one-line change to ``tb/netlist/run.sh`` that names the model. Both variants
passed with the same figures as their RTL runs:

======== ========== ==================== ==================
Variant  Simulation Checks               Decision words
======== ========== ==================== ==================
barrel   1,088 s    2,159,626 passed, 0  9,536, 32 events
forward  956 s      2,002,879 passed, 0  9,296, 32 events
======== ========== ==================== ==================

The two variants ran one after the other, from 20:53 to 22:54, alongside
the place-and-route runs of the release.

Run on commit e95143a
---------------------

``tb/netlist/run.sh`` ran on the synthesized netlists of commit e95143a,
each variant with two build jobs, the two side by side in a clean worktree
(the commands of ``make netlist-smoke``, one variant per call). Both passed:
barrel 2,159,626 checks in 3,087 s in all (964 s of simulation), forward
2,002,880 checks in 4,280 s (903 s of simulation), 0 failed. The netlists
held 50,873 (barrel) and 52,799 (forward) flip-flops and 1,141
TRELLIS_DPR16X4. Commit e9a6b36 was not run.

Run on commit 641f90d
---------------------

``make netlist-smoke`` ran on the synthesized netlists of commit 641f90d,
one variant per call, the two side by side in a clean worktree. Both passed:
barrel 2,159,626 checks in about 50 minutes, forward 2,002,880 checks in
about 66 minutes, 0 failed (times from the start of the calls to their
status files). The netlists held 51,126 (barrel) and 53,054 (forward)
flip-flops and 1,141 TRELLIS_DPR16X4.

Run on commit 33da93a
---------------------

``make netlist-smoke`` ran on the synthesized netlists of commit 33da93a,
one variant per call, the two side by side in the working tree, alongside
the release's ``make full`` and the coverage run. The barrel passed
2,159,626 checks, 0 failed, from 02:32 to 03:56, most of it the C++ build.
The forward netlist passed 2,002,880 checks, 0 failed, from 02:32 to 04:20. The netlists held 51,126
(barrel) and 53,054 (forward) flip-flops and 1,141 TRELLIS_DPR16X4.

Run on commit 8edfcf5
---------------------

``make netlist-smoke`` ran on the synthesized netlists of the read window
(commit d776fcf, the same netlists as commit 8edfcf5), one variant per call,
in the working tree beside the place-and-route runs. Two calls per variant
had been started on the same build folder by mistake. The barrel log, written
at 08:18, holds one complete run that passed 2,159,694 checks, 0 failed. Both
forward calls were stopped, and a single forward call then passed 2,002,948
checks, 0 failed, between 08:29 and 08:44, reusing the C++ build. Two earlier calls of both variants had died in the C++
build, killed for memory while 24 place-and-route runs shared the machine.
The netlists held 50,828 (barrel) and 52,756 (forward) flip-flops and 1,141
TRELLIS_DPR16X4.

Run on commit 102ce2e
---------------------

``make netlist-smoke`` ran on the synthesized netlists of commit e19e5a8
(the same netlists as commit 102ce2e) in a clean clone, beside the release's
``make full`` and the coverage run. The barrel passed 2,159,694 checks, 0
failed, from 14:52 to 15:57, most of it the C++ build. Its netlist held
51,050 flip-flops and 1,141 TRELLIS_DPR16X4. The forward netlist (52,978
flip-flops) was still in its C++ build when that session's time ran out. It
was run again alone, with ``tb/netlist/run.sh --variant forward --test basic``
on the same synthesized netlist and build folder, beside the coverage run and
place-and-route runs, and passed 2,002,948 checks, 0 failed, from 16:31 to
18:05, most of it the C++ build. Both variants of commit 102ce2e have now
passed. A second forward call, started in another
build folder to run beside the barrel, stopped at once because that folder
had no model build (``l1t_model not built``), a mistake in the call and not a
result of the netlist.

Run on commit 487ccb0
---------------------

``tb/netlist/run.sh --variant barrel`` and ``--variant forward`` (``--test
basic``) ran side by side in a clean clone of commit 487ccb0, on the netlists
that synthesis of the same RTL had written (commit 325cc9b), beside the
release's ``make full`` and the coverage and rate runs. Both passed, most of
the time going to the C++ builds: the barrel 4,336,537 checks, 0 failed, from
19:24 to 20:36, and the forward 4,024,795 checks, 0 failed, from 19:24 to
21:10. The counts include the new per-cycle check that every link's load copy
equals ``xing_valid``, which the netlist testbench reads from the flattened
``u_shell.xing_load`` (2,176,843 checks in the barrel run). The netlists held
51,467 (barrel) and 53,395 (forward) flip-flops and 1,141 TRELLIS_DPR16X4.
