Release 1.0
===========

Version 1.0 is built from the files of commit 9f3eb1e. The commits after it
up to the tag ``v1.0`` change only documents (the README, ``doc/`` and
``runs/``).

``make full`` ran on a clean clone of commit 9f3eb1e in an empty build folder
(``PNR_THREADS=1``), from 21:26 to 21:50 on a 15-core machine: synthesis of
the shell and the cores, then both variants under the committed lock on
seeds 1 to 4, eight runs side by side, the reports, the placement pictures,
the bitstreams and the lock check. Every report it wrote is the same, byte
for byte, as that of the ``make full`` on commit c80fbb9's netlists recorded
in ``runs/pnr-c80fbb9.rst``, so those figures stand for the release. The
four forward runs packed on their second attempt, without ``-q``, after the
constant packer crashed (see ``flow/nextpnr.sh``). ``make full`` exits with
an error because proc and the left link are not met.

=========== ======= ========= ========== ======= ======= ===== ==========
Run         proc    left link right link eth     ctrl    hold  crossings
=========== ======= ========= ========== ======= ======= ===== ==========
barrel s1   103.28  115.87    154.58     136.57  63.07   met   in limit
barrel s2   117.37  133.80    147.60     161.13  65.01   met   in limit
barrel s3   107.64  144.20    157.46     148.72  57.32   met   in limit
barrel s4   112.11  143.70    149.81     149.86  57.65   met   in limit
forward s1  110.18  134.35    143.99     146.54  66.13   met   in limit
forward s2  103.16  139.14    136.59     149.59  64.55   met   in limit
forward s3  108.66  133.80    157.26     137.82  65.80   met   in limit
forward s4  119.06  147.65    169.06     150.47  62.89   met   in limit
target      120     150       150        125     50
=========== ======= ========= ========== ======= ======= ===== ==========

``check_lock: 8 of 8 images match constraints/shell_placement.json``, and
all eight bitstreams packed.

``make test`` ran as CI runs it, ``.ci/run`` on a clean clone of commit
9f3eb1e with an empty HOME, and passed in 7 min 42 s. The forward pack in it
crashed twice in the constant packer and packed on its third attempt.

The other release checks ran on the RTL of this commit (commit e10b133 has
the same RTL): the rate runs (``runs/rates.rst``, same figures as before),
the top-level line coverage at 96.86 % and the unit testbench coverage with
every bench passing (``runs/coverage.rst``), and the netlist smoke test
(``runs/netlist-smoke.rst``).

What is not met is in the README's known issues. Timing closure is the main
one: no run meets proc 120 MHz or the left link 150 MHz, after six attempts
on proc and three under a lock on the link clocks.
