Release 1.1
===========

Version 1.1 is built from the files of commit cc12bc0: the RTL of commit
641f90d, the shell lock of commit 5d02b7a and the committed seed 2. The
commits after it up to the tag ``v1.1`` change only documents (the README,
``doc/`` and ``runs/``). It is the first release that meets timing closure:
every clock, hold and crossing on the committed seed and at least one other
seed in both variants, under the committed lock.

``make full`` ran on a clean clone of commit cc12bc0 in an empty build folder
with an empty HOME, from 14:35 to 14:57 on a 15-core machine, side by side
with other runs: synthesis of the shell and the cores, both variants under the
committed lock on seeds 2, 1, 3 and 4, eight runs side by side, the reports,
the placement pictures, the bitstreams, the lock check and the closure check.
It exited with status 0. Every report it wrote is the same, byte for byte, as
that of the runs of commit 641f90d recorded in ``runs/pnr-641f90d.rst``, so
those figures stand for the release. No pack needed a second attempt.

=========== ======= ========= ========== ======= ======= ===== ==========
Run         proc    left link right link eth     ctrl    hold  crossings
=========== ======= ========= ========== ======= ======= ===== ==========
barrel s2   126.82  175.72    168.21     158.25  66.02   met   in limit
barrel s1   131.29  162.44    160.41     160.08  71.24   met   in limit
barrel s3   129.97  177.34    168.41     166.14  67.89   met   in limit
barrel s4   122.61  182.28    154.54     150.72  67.00   met   in limit
forward s2  133.40  162.34    161.63     160.26  62.56   met   in limit
forward s1  117.07  183.96    160.36     169.87  69.87   met   in limit
forward s3  130.98  180.31    153.78     160.69  70.61   met   in limit
forward s4  126.31  175.62    168.92     109.51  69.39   met   in limit
target      120     150       150        125     50
=========== ======= ========= ========== ======= ======= ===== ==========

``check_lock: 8 of 8 images match constraints/shell_placement.json``, all
eight bitstreams packed, and ``make closure`` wrote::

  barrel: closed on the committed seed 2 and seeds 1 3 4, 4 of 4 runs met  PASS
  forward: closed on the committed seed 2 and seed 3, 2 of 4 runs met  PASS

Forward seeds 1 and 4 miss proc (117.07 MHz) and eth (109.51 MHz), each on
one net between locked shell cells; they are in the README's known issues.

``make test`` ran next on the same clone with an empty HOME, from 14:57 to
15:09 (726 s), and passed: the core-level testbench 137,335 checks, the 15
top-level CI runs (14 clean, ``barrel skew`` with its one listed miss), the
four-state run and its negative, six of seven planted faults caught (M004
equivalent), and the report, lock, path and closure self-tests.

The other release checks ran on the RTL of this release in a clean worktree
of commit 641f90d: line coverage 96.41 % (``runs/coverage.rst``), the rate
runs with the same figures as before (``runs/rates.rst``) and the netlist
smoke test on both variants (``runs/netlist-smoke.rst``), all passing.

Release 1.0 (commit 9f3eb1e, ``runs/release-1.0.rst``) met no proc target;
what is not met in 1.1 is in the README's known issues.
