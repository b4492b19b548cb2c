Locked runs on commit e95143a
=============================

Commit e95143a selects the linearization's row in two registered steps of
six rows and then the two halves, and moves the cluster finder and every
later stage a cycle later inside the fixed core latency (``FINDER_START`` 6).
The shell and its lock are those of commit 5d02b7a. Forward has 52,799
flip-flops, the barrel 50,873 and the 35-tile barrel 51,347. ``make full``,
and the 35-tile barrel on seed 1 under the same lock:

=========== ======= ========= ========== ======= ======= ============ ========
Run         proc    left link right link eth     ctrl    placer proc  router2
=========== ======= ========= ========== ======= ======= ============ ========
barrel s1   128.02  165.59    157.28     157.63  74.23   103.46       81 it.
barrel s2   127.06  184.30    168.75     159.74  71.92   118.27       64 it.
barrel s3   132.47  177.53    158.55     161.84  70.03   118.27       69 it.
barrel s4   120.76  162.71    163.43     158.20  69.55   97.81        87 it.
forward s1  129.65  144.74    175.32     164.18  60.92   92.36        49 it.
forward s2  119.77  172.47    165.23     162.92  63.38   88.75        42 it.
forward s3  121.24  183.35    151.40     154.23  67.94   89.21        39 it.
forward s4  118.27  163.88    165.04     161.47  69.07   88.67        208 it.
barrel35 s1 108.72  163.40    152.44     166.78  66.31
target      120     150       150        125     50
=========== ======= ========= ========== ======= ======= ============ ========

All nine placements legalized and routed, met hold and packed; slot reads
took 4.53 to 5.89 ns against 8.33 ns, every other crossing was within its
limit, and ``check_lock: 8 of 8 images match``. The barrel meets every clock
on all four seeds and passes ``make report`` on each. Forward meets every
clock on seed 3 only:

- forward s1, left link 144.74 MHz: receiver 15's ``ended`` flag into the
  write copies of its slot memory, two levels, with 4.87 ns on the route
  from the receiver at column 13 to its slot logic at column 40, a locked
  shell path.
- forward s2 (-0.016 ns) and s4 (-0.122 ns), proc: the linearization's row
  ring into the set/reset of its first select step, the same structure as
  before one step earlier. The routed image of forward s2 shows why: eight
  of the twelve ring flip-flops of RAM 4 sit in one tile, three 32 columns
  away and one at column 14, row 12; the select registers lie in two groups
  16 rows apart. Each group has a set/reset net of its own, which no other
  flip-flop shares, so the legalizer put its flip-flops wherever whole free
  slices were left, as far as the die's corners.
- 35-tile barrel s1, proc 108.72 MHz: a sort unit's start copy through the
  head copy's input logic, 5.14 ns on the first route; that copy also loads
  three queue entries.

Next: the ring, both select steps and the address as plain flip-flops with
their loads and clears written as logic on D, and a start copy of its own for
each sort unit's head (commit e9a6b36).

.. image:: place-forward-locked-e95143a.png

.. image:: place-barrel-locked-e95143a.png
