Model efficiencies and rates
============================

Model source of commit 2b86af5, unchanged since; figures rerun after the reset values changed.

These are the first efficiency and rate figures from the reference model for
the three variants, with every threshold and trigger register at its reset
value. The model was built and run from the repository root as follows.

.. code-block:: sh

   make -C model BUILD=$PWD/build/model
   build/model/l1t_model rates --variant barrel --crossings 200000 --seed 1
   build/model/l1t_model rates --variant forward --crossings 200000 --seed 1
   build/model/l1t_model rates --variant barrel35 --crossings 200000 --seed 1

Each call takes 5 to 8 s. The stimulus comes from the model's own generator,
so the figures depend on its assumed occupancies and shower shapes, which the
program prints with the results. No detector data went into them.

Stimulus
--------

======================================== ===========================================
Quantity                                 Value
======================================== ===========================================
Tower noise                              30 % of towers, mean 3 counts
Tile noise                               8 % of tiles, 1 hit and a 0.25 chance of each further hit
Hadrons                                  0.5 per crossing, 30 to 300 counts, wide shower
Electrons                                40 to 400 counts, 55 to 80 % in the hit tower
Cherenkov hits of an electron            half of the window's map tiles, 1 to 4 hits each
Linearization                            42 of 144 channels with pedestal and gain
Map                                      the ``S`` tiles nearest each window's projected centre
======================================== ===========================================

Three samples of 200,000 crossings are drawn for each variant. The background
sample holds tower and tile noise and hadrons but no electron, and its first
crossing is the sync crossing. The electron sample adds one electron to each
crossing, and the forward variant also gets a sample with two electrons at
least four towers apart. The efficiency counts only electrons of at least 128
(the electron threshold) whose hit tower lies in rows and columns 2 to 9.

Results
-------

============================================ ============ ============ ============
Figure                                       Barrel       Forward      Barrel, 35
============================================ ============ ============ ============
Electron efficiency, count at least 1        99.89 %      95.47 %      99.94 %
Electron pair efficiency, count at least 2   --           93.24 %      --
Background electron-type rate                27.8 kHz     7.4 kHz      31.5 kHz
Background two-electron rate                 --           0.2 kHz      --
Cluster-type rate, prescale 1                3,543 kHz    3,543 kHz    3,543 kHz
Random-type fire rate                        17.4 kHz     17.4 kHz     17.4 kHz
============================================ ============ ============ ============

The efficiencies rest on 96,737, 96,687 and 96,249 counted electrons, and the
background electron rates on 556, 148 and 630 fired crossings.

The accept rate below is for the background sample in free-running mode. The
run is in ``Running`` from crossing 0 and busy comes only from dead time and
the rate cap, so the builder and derandomizer are taken to keep up.
``TRIGGER_ENABLE`` resets to 0, which accepts nothing, so we list the useful
enable sets as well.

==================== ============ ============ ============
``TRIGGER_ENABLE``   Barrel       Forward      Barrel, 35
==================== ============ ============ ============
0x0 (reset value)    0            0            0
0x1 electron         27.5 kHz     7.4 kHz      31.1 kHz
0x4 random           17.8 kHz     17.8 kHz     17.8 kHz
0x5                  44.6 kHz     24.9 kHz     47.9 kHz
0x7                  47.7 kHz     28.1 kHz     51.0 kHz
==================== ============ ============ ============

These are at the reset values of the interface document: cluster prescale
1,000, random divider 1 and pattern 1, dead time 5, rate cap 32 accepts in
4,000 crossings. An earlier run at a prescale of 1, pattern 0 and a cap of 30
in 10,000 crossings held every mix at the 30 kHz cap, below the 50 kHz
sustained rate that the board must carry, and those reset values were changed.

Discussion
----------

The forward variant loses about 4 % of single electrons against the barrel,
because 16 map tiles give a smaller hit sum and fewer flagged tiles than 32.
The same narrow gather keeps its background rate near a quarter of the
barrel's. Going from 32 to 35 tiles changes the efficiency little, since it is
already close to 100 %, and adds about 13 % to the background rate through the
noise hits on the extra tiles. Note that a generated electron lights half of
the tiles its window lists, so its hit sum grows with ``S``. A real Cherenkov
ring has a fixed size, and the gap between the variants may be smaller.

The barrel electron rate of 27.8 kHz now passes the cap almost whole (27.5
kHz accepted), and the cap of 32 in 4,000 crossings (80 kHz over 400 us)
leaves room for the 50 kHz sustained rate. At the default prescale the cluster
type fires at 3.5 kHz, a thousandth of the crossings that hold a candidate.

The random type fires at 17.8 kHz against 19.5 kHz expected, and every fire is
accepted when it is enabled alone. With a pattern of 0, a fire was followed by
a second one on the next crossing half of the time, inside the dead time, so
only half were accepted. A pattern of 1 cannot match again within eight steps.

Not covered
-----------

Link vetoes, run control and the builder and derandomizer busy are not
modelled here. The statistical error of the background rates is a few percent
for the barrel variants and about 8 % for the forward one, and the forward
two-electron background rate rests on 4 crossings.
