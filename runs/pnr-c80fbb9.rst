Locked runs on commit c80fbb9, make full
========================================

This round went after the worst paths of ``runs/pnr-6fc9b98.rst``. The
processing reset (5,836 set/reset loads, -2.07 ns with no logic) now leaves
its synchronizer through a primary clock buffer onto a global network, and
the reset paths are gone from every report. The decoder's 6b lookup is
registered in the cycle the symbol copy used, so the pin-to-slot latency
stays ten link cycles. The latency buffer's lane select is registered and the
builder's entry pipeline is one stage longer. The scalers keep their next slot
one-hot, the board timing registers its last-cycle flag a cycle ahead, the
veto copies are split by side, and the core keeps a tile buffer bit per gather
lane (yosys had merged them into one flip-flop with 440 loads), one-hot row
copies per linearization RAM and sort head copies per five slots. The slot
reader picks the link phase update in two registered steps.

Unlocked candidates (proc / left / right / eth / ctrl MHz, routed):

=========== ======= ========= ========== ======= =======
Run         proc    left link right link eth     ctrl
=========== ======= ========= ========== ======= =======
forward s1  109.29  104.49    153.99     139.06  75.43
forward s4  96.75   114.31    147.15     152.14  68.70
forward s5  115.18  144.03    160.31     142.25  61.27
barrel s1   109.23  120.09    145.73     139.37  71.56
barrel s3   94.94   106.93    133.55     143.33  60.12
=========== ======= ========= ========== ======= =======

Forward seeds 2 and 3 and barrel seeds 2 and 4 were stopped while routing,
after the lock was chosen. The lock was taken from forward seed 5, which was
the best on proc and both link clocks with eth and ctrl met (64,143 shell
cells).

``make full`` (``PNR_THREADS=1``): all eight routed, hold met in each (``no
hold/min time violation reported``), every crossing within its limit (slot
reads 5.75 to 8.10 ns against 8.33 ns), bitstreams packed, and
``check_lock: 8 of 8 images match constraints/shell_placement.json``.
``make full`` fails on the clocks below.

=========== ======= ========= ========== ======= ======= ========
Run         proc    left link right link eth     ctrl    router2
=========== ======= ========= ========== ======= ======= ========
barrel s1   103.28  115.87    154.58     136.57  63.07   59 it.
barrel s2   117.37  133.80    147.60     161.13  65.01   40 it.
barrel s3   107.64  144.20    157.46     148.72  57.32   45 it.
barrel s4   112.11  143.70    149.81     149.86  57.65   57 it.
forward s1  110.18  134.35    143.99     146.54  66.13   64 it.
forward s2  103.16  139.14    136.59     149.59  64.55   58 it.
forward s3  108.66  133.80    157.26     137.82  65.80   64 it.
forward s4  119.06  147.65    169.06     150.47  62.89   47 it.
target      120     150       150        125     50
=========== ======= ========= ========== ======= ======= ========

Against the lock of commit 6fc9b98, proc went from 88.16 to 101.53 MHz up to
103.16 to 119.06, eth and ctrl now meet on all eight runs, and the right link
meets on five. The left link got worse on some runs (115.87 at worst, against
135.48), and forward seed 4 misses proc by 0.07 ns at 4 endpoints and the
left link by 0.11 ns at 3.

Worst paths (``flow/paths.py``):

- forward s4, proc: ``latency_buffer.capture`` into a scaler bank's round copy,
  8 levels, -0.066 ns, and ``timing.last_cycle`` into a slot reader read
  copy, 3 levels and 89 % routing, -0.026 ns.
- forward s1, proc: ``sync_spy_control.dest_data`` into ``spy.recording``,
  12 levels, -0.743 ns.
- barrel s1, proc: ``veto_copies`` into ``core_in_bits``, one level and
  94 % routing, -1.349 ns.
- left link, every run: a receiver's own nets into its slot RAM and payload,
  with no logic and 94 to 96 % routing, ``write_address`` into the slot RAM's
  ``WAD1`` (8.63 ns in barrel s1) and ``byte_strobe`` into the payload
  enables (7.44 ns in forward s1). The fifteen LUT-RAM blocks of one
  receiver's slots are spread over some 60 columns between the receiver at
  the left edge and the slot reader, because the placer pulls each block
  equally towards its 58 write and 58 read nets. The lock keeps that spread,
  and the routes across it change with the core's congestion from run to run.

Every nextpnr run of the forward variant under this lock crashed in the
constant packer with ``-q``, under every malloc setting, while six of six
passed without ``-q``. ``flow/nextpnr.sh`` now runs a crashed pack again
without ``-q`` first, and all four forward runs here went through that way.

Next: keep each receiver's slot RAM next to it (a register on the read side
of the slot so that the block is tied to the receiver, or a location
constraint per receiver), and the remaining shell paths above (spy control
depth, the scaler round copy from the capture flag, the veto copy placement).

.. image:: place-forward-locked-c80fbb9.png

.. image:: place-barrel-locked-c80fbb9.png
