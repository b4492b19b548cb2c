Second full-device runs, barrel and forward, not finished
=========================================================

Both variants were placed and routed without a shell lock from commit 15749a5,
which holds the first fixes for the worst paths of the first run (tag compare
ahead of the slot capture, link count cleared from flip-flops). The netlists
came from ``make synth`` on a clean export of that commit, and the runs used
the flow's command line with seed 1::

   nextpnr-ecp5 --85k --package CABGA756 --speed 8 --lpf constraints/l1t.lpf \
     --placer static --detailed-timing-report --json top_VARIANT.json --seed 1

Neither run had finished routing when the work landed, after about 95
minutes, on a machine shared with the test runs. The barrel router was at
39,000 arcs left of 494,000 and no longer gaining, the forward router at
128,000. The figures below are therefore the placer's estimates, not routed
results.

============ ========= ============ ============ =========
Clock        Target    Barrel       Forward      Result
============ ========= ============ ============ =========
left link    150 MHz   96.6 MHz     103.3 MHz    estimate, fail
right link   150 MHz   116.0 MHz    109.7 MHz    estimate, fail
proc         120 MHz   73.4 MHz     78.3 MHz     estimate, fail
eth          125 MHz   152.8 MHz    163.3 MHz    estimate, pass
ctrl         50 MHz    56.7 MHz     51.1 MHz     estimate, pass
============ ========= ============ ============ =========

============ ======== ========
Resource     Barrel   Forward
============ ======== ========
LUT4 sites   49,374   50,217
Flip-flops   39,534   40,902
DP16KD       68       68
DPR16X4      713      713
I/O          55       55
============ ======== ========

In the first run the placer's estimate of the processing clock (70.5 MHz) was
about a fifth below the routed figure (88.6 MHz), so these estimates alone do
not show whether the fixes helped. What failed: the runs did not finish, so
there is no routed figure, no worst-path report and no placement picture for
this state. The next step is to let both runs finish with the machine to
themselves, read their worst paths, and rerun on the remaining seeds.
