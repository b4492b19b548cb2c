Locked runs on commit 6fc9b98, make full
========================================

The RTL of this commit copies every wide fan-out that the paths of
``runs/pnr-3acf062.rst`` named: the latency buffer, event builder and spy load
from per-word kept copies, the MAC header goes out from 64-bit words, the
scaler banks run on their own copies of the round state, the core copies its
limits, taps, output reset and start, the link sides copy their settings per
six receivers and the crossing end per field group, and each side copies its
reset request on the control clock next to its synchronizer. The slot reader
counts a link as UP only from the read of its sync crossing, which removes
the bad reads at crossing 37 to 39 of the link reset testbench.

Unlocked candidates (seed, proc / left / right / eth / ctrl MHz): forward s1
93.05 / 130.48 / 116.25 / 150.31 / 51.59, s2 100.03 / 135.70 / 147.78 /
130.79 / 54.92, s3 103.61 / 127.50 / 145.94 / 136.05 / 55.78, s4 96.09 /
141.96 / 153.44 / 130.75 / 61.38; barrel s1 83.86 / 134.34 / 136.87 / 145.29
/ 52.68, s2 99.58 / 141.02 / 137.89 / 137.34 / 58.20 (s3 stopped while
routing). The lock was taken from forward seed 4, the one closest on the link
clocks with eth and ctrl met.

``make full`` (``PNR_THREADS=1``, eight runs side by side): all eight routed,
hold met (``no hold/min time violation reported``), bitstreams packed, and
``check_lock: 8 of 8 images match constraints/shell_placement.json`` with
64,710 shell cells. ``make full`` fails on the clocks below.

=========== ======= ========= ========== ======= ======= ========
Run         proc    left link right link eth     ctrl    router2
=========== ======= ========= ========== ======= ======= ========
barrel s1   92.60   147.06    131.41     124.33  63.17   67 it.
barrel s2   101.53  144.26    155.52     125.30  55.76   46 it.
barrel s3   100.67  135.89    152.86     135.23  63.10   76 it.
barrel s4   93.29   149.68    165.32     131.49  55.96   60 it.
forward s1  89.58   141.12    157.36     144.15  44.03   49 it.
forward s2  88.16   136.15    154.34     135.35  59.93   62 it.
forward s3  92.87   135.48    141.72     120.44  69.10   77 it.
forward s4  99.27   137.68    168.27     133.24  62.14   56 it.
target      120     150       150        125     50
=========== ======= ========= ========== ======= ======= ========

Under the lock of commit 3acf062 the same eight runs gave proc 70.71 to
89.09, left link 102.36 to 135.39, right link 140.31 to 146.09, eth 110.72 to
130.91 and ctrl 48.93 to 60.94 MHz. The right link now meets 150 MHz on six runs, eth on six, ctrl on seven. The
control reset request into either side now takes 2.5 to 2.6 ns against
6.67 ns, and the slot reads stay well inside 8.33 ns.

Worst paths of the unlocked forward seed 4 (``flow/paths.py``): the
processing reset ``core_rst`` (5,836 loads) into the slot reader's capture
and the core input registers' set/reset, -2.07 ns with no logic level and
93 % routing; on the left link the settings synchronizer's acknowledge into
its 100-odd data enables, -0.38 ns. The next RTL step is a reset tree of kept
copies released in one cycle and copies of that acknowledge; neither is in
this commit.

.. image:: place-forward-locked-6fc9b98.png

.. image:: place-barrel-locked-6fc9b98.png
