Rate runs
=========

Commit 3592fd8, from a clean clone, run as

.. code-block:: sh

   make rates BUILD=/var/cache/leiria-l1t/build/h-rates/head

The target took 3,026 s (50.4 min) on two cores, with the two variants side by
side. That includes building each variant's testbench, in 1,063 s (barrel)
and 1,134 s (forward), almost all of it the C++ compile at ``-O3`` on one core.
The same runs on the RTL of commit 68d6561 gave the same figures to the last
digit. The RTL changes between the two touch resets, the scaler handshake and
the gather, and these runs have no reset and an empty map.

The target was run again on commit e10b133, whose RTL is that of the
shell lock of commit c80fbb9 (the processing reset on a global network, the
bus synchronizer that is no longer reset, the pipelined latency buffer
read), as ``make rates BUILD=build/rr`` in 1,522 s. Both tables below came
out the same to the last digit, in both variants, and the target passed.

The target was run once more on commit e19e5a8, from a clean clone with
``make rates BUILD=/var/cache/leiria-l1t/rates-head``. That commit has the read
window with ``D`` up to 7, the arrival stamps copied per group of links and
the trigger's terms taken a stage early. It took 4,684 s, slower than before
because twelve place-and-route runs shared the machine. Every row of the
tables below came out the same to the last digit, in both variants, and the
target passed.

It ran again on a clean clone of commit 487ccb0, the receivers with one-hot
state and the registered scan handshake, which leave ``SCAN`` two link
cycles later. It took 5,949 s, 3,100 s of them the two Verilator builds
beside the release run and the netlist smoke builds. Every row of the tables
below and the limit runs' 2,293 events with busy first at 9.13 ms came out
the same to the last digit, in both variants, and the target passed.

How the runs work
-----------------

The testbench (``tb/rates/l1t_tb_rates.sv``) drives every pin of ``l1t_top``
as the top-level testbench does, with the same link senders, SPI master and
RGMII receiver. It loads the registers over SPI, brings the 34 links up, arms
the run on a host command, starts it at the next PPS and enables it. Only then
does it open the run window and start sending clusters.

Neither the random type nor host-forced triggers can make a random 50 kHz
stream. The random type fires at 19.5 kHz at most (one 9-bit pattern per LFSR
step), and a ``FORCE`` over SPI takes a 7 us frame, which leaves no room for
short gaps.
So we let the core make the triggers. Only the cluster type is enabled, with a
prescale of 1, and ``CLUSTER_THRESHOLD`` is raised from 64 to 241. Every
background tower gets a random code from 0 to 15, so a 4 x 4 window of
background sums to 240 at most and never makes a candidate. A crossing that
should trigger gets one hot tower of 241 to 255 counts in rows and columns 2
to 9, which makes exactly one candidate. Tiles carry random 4-bit counts, and
the map stays empty, so hit and ring sums are 0 and no electron is found.
Dead time (5), ``RATE_CAP_N`` (32), ``RATE_CAP_W`` (4,000) and
``DERAND_BUSY_EVENTS`` (20) are read back at their reset values before the
sustained run.

The gap between two triggers is six crossings (dead time plus one) plus a
geometric part, so that the mean gap is 10 MHz over the wanted rate. No trigger
is therefore lost to dead time, and what the runs count as refused is busy
from the rate cap, the builder or the derandomizer. The PPS period is 10,000
crossings (1 ms) rather than one second, so that the bring-up, which waits for a
sync crossing, stays short. The 44 ms window still crosses 44 PPS edges.

Every decision word on ``decision_out`` is checked for its start bit, parity
and ``m mod 8``, and its type mask must be exactly the cluster type on the
crossings that got a hot tower and empty everywhere else. Every accepted word
must be followed, in order, by its datagram. The receiver checks the framing,
the IPv4 and UDP headers and the FCS. The testbench then checks the event
counter (consecutive from 1, and in the IPv4 identification), header words 0
to 9 and 42 (PPS counter, busy flag, crossing counter, type mask, decision
word, ``D``, ``K``, ``S``, lost-event count, links up and bad reads), all 16
candidate positions against its own cluster finder and sort written from the
specification, and the five raw crossings word by word against the payload it
sent. Every payload is a hash of its crossing number, so the testbench can
rebuild any crossing. The busy flag is predicted from the refusals seen on
``decision_out`` since the previous accept. At the end ``EVENT_COUNTER``,
``LOST_EVENTS`` and scalers 3, 7 and 10 to 13 must agree with the counts taken
on the pins.

``tb/rates/summary.py`` reads the four logs and fails the target when a run
has a failed check, fewer than 2,000 accepted events, an event without its
datagram, a nonzero ``LOST_EVENTS``, a register off its reset value in the
sustained run, more than 700 Mb/s in the sustained run, a time-out, or a line
it cannot read. It wrote the tables below.

Sustained run
-------------

The busy fractions are taken at each crossing's decision, and for the busy pin
at every ``ctrl_clk`` edge. The throughput counts each frame with its
preamble and the shortest 12-byte gap, 1,258 bytes on the wire.

============================== ========== ==========
Figure                         Barrel     Forward
============================== ========== ==========
Run window                     44.0 ms    44.0 ms
Triggers offered               2,255      2,255
Events accepted                2,252      2,252
Accepted rate                  51.18 kHz  51.18 kHz
Triggers refused by busy       3          3
Datagrams received and checked 2,252      2,252
Events lost                    0          0
Busy pin high                  2.60 %     2.60 %
Crossings decided busy         2.79 %     2.79 %
Crossings busy, dead time      2.56 %     2.56 %
Crossings busy, rate cap       0.22 %     0.22 %
Crossings busy, derandomizer   0.00 %     0.00 %
Crossings busy, builder        0.09 %     0.09 %
Derandomizer peak, events      6          6
RGMII throughput               515.1 Mb/s 515.1 Mb/s
TX_EN high                     51.02 %    51.02 %
============================== ========== ==========

The offered stream came out 2.5 % above 50 kHz (2,255 triggers where 2,200
were expected), which is about one standard deviation. Scaled to exactly
50 kHz the throughput is 503 Mb/s, the figure of the specification (Event
format), and at the model's 47.7 kHz accept rate for the barrel with types 0
to 2 enabled ("Model efficiencies and rates", Results) it would be 480 Mb/s.
Both leave more than 190 Mb/s of the 700 Mb/s budget. Busy is almost all dead
time, 5 crossings per accept. The rate cap of 32 accepts in 4,000 crossings
closed now and then on a run of short gaps and refused 3 triggers. The
derandomizer never held more than 6 events, far below the 20 that raise busy.
The two variants give the same figures, because the stimulus and the shell
are the same and each crossing holds one candidate.

Limit run
---------

The limit run sends seven steps of 3.5 ms at nominal rates of 70 to 150 kHz.
Here ``RATE_CAP_W`` is set to 1, which never closes the cap, because at its
reset values (32 accepts in 400 us, 80 kHz) the cap would stop the stream
before the readout does. Dead time stays at 5. Busy per step:

======= ========= ========= ======= ======== ======= ========= =========== ============ =========== =====
Step    Offered   Accepted  Refused Busy pin Busy    Dead time Derand busy Builder busy Peak events Mb/s
======= ========= ========= ======= ======== ======= ========= =========== ============ =========== =====
70 kHz  73.7 kHz  73.7 kHz  0       3.43 %   3.71 %  3.69 %    0.00 %      0.16 %       6           741.9
85 kHz  86.9 kHz  86.9 kHz  0       4.03 %   4.36 %  4.33 %    0.00 %      0.20 %       9           851.1
95 kHz  102.9 kHz 101.1 kHz 6       7.01 %   7.35 %  5.07 %    2.46 %      0.35 %       20          992.0
100 kHz 104.0 kHz 99.1 kHz  17      8.62 %   8.91 %  4.96 %    4.33 %      0.35 %       20          994.9
105 kHz 106.9 kHz 96.6 kHz  36      16.74 %  16.91 % 4.83 %    13.27 %     0.29 %       20          992.0
120 kHz 117.4 kHz 100.9 kHz 58      17.85 %  18.00 % 5.04 %    14.28 %     0.41 %       20          994.9
150 kHz 138.9 kHz 96.9 kHz  147     34.88 %  34.80 % 4.84 %    32.86 %     0.28 %       20          994.9
======= ========= ========= ======= ======== ======= ========= =========== ============ =========== =====

Both variants gave this same table, with 2,293 events accepted and every
datagram checked. The readout carries about 99 kHz, which is the gigabit line
rate for 1,258-byte frames (10^9 / (1,258 x 8) = 99.4 kHz). The builder needs
149 cycles per event and would carry 800 kHz, so the MAC sets the limit. Up
to 87 kHz offered the derandomizer held at most 9 events and nothing was
refused. The derandomizer first raised busy 9.13 ms into the window, in the
step that offered 102.9 kHz, when it held its 20th event. Above the line rate
the derandomizer busy takes up the excess, the link stays at 992 to 995 Mb/s
and no accepted event was lost or corrupted.

Earlier runs
------------

The first full run attributed each datagram to the step of its crossing
rather than to the time it left the pins. Events queued at the end of a step
were then counted in it, and the table showed 1,017.9 Mb/s in the 95 kHz step,
more than the link can carry. The busy causes were also read from
``BUSY_STATUS`` at cycle 0 of each crossing, which saw the dead time of an
accept on 4 of its 5 crossings. We now take frames by their start time and
causes at each crossing's decision.

================================== ============ ============
Figure                             First run    Now
================================== ============ ============
Limit run, 95 kHz step, Mb/s       1,017.9      992.0
Limit run, 85 kHz step, Mb/s       874.1        851.1
Sustained run, dead time busy      2.05 %       2.56 %
================================== ============ ============

Accepts, datagrams and every check were the same in both.

Planted faults
--------------

Each check of the testbench was made to fail once with ``+plant=NAME`` on a
2 ms run of the barrel variant, on the RTL of commit 68d6561 (``tb/rates/run.sh --variant barrel --run short
--plusarg plant=NAME``). A planted fault changes what the testbench expects,
or drops one datagram before it is checked.

=========== ========================================== ====================================
Plant       Fault                                      Result
=========== ========================================== ====================================
raw         one bit of one expected raw crossing       1 raw-crossing check failed
header      expected word 0 off by one bit             1 header check failed
candidate   expected energy of candidate 0 plus 1      1 candidate check failed
lost        datagram 100 dropped                       137 checks failed, 1 event missing
trigger     a crossing without a cluster expected      1 decision-mask check failed
            to fire
frame       expected ``m mod 8`` plus 1                1 decision-word check failed
setup       expected ``ID`` off by one                 1 bring-up check failed
counters    ``EVENT_COUNTER`` read plus 1              1 counter check failed
=========== ========================================== ====================================

A run with ``+min_events=200`` failed on its 116 events, and one with
``+timeout_us=3000`` stopped with a time-out and no result. ``summary.py`` was
run on copies of the logs with a truncated log, an unreadable number, a failed
check, a missing datagram, 1,999 accepted events, ``RATE_CAP_W`` at 1 and
701 Mb/s in the sustained run, and it failed on each. The comparisons of
``LOST_EVENTS``, the scalers, the IPv4 identification and the testbench's own
budget check were not planted one by one.

Not covered
-----------

* Only the cluster type triggers, with one candidate per crossing and an
  empty map. The electron, random and host-forced types, the map at full
  fan-out and the candidate sort with several candidates are left to the
  top-level and core testbenches.
* The gaps never fall inside the dead time, so refusals by dead time are not
  counted here.
* Links, clocks and the reference run clean, at nominal frequency and without
  errors, resets or outages.
* One seed, and a PPS period of 1 ms instead of 1 s.
* The netlist was not simulated.

The simulation runs at 36 to 46 us of simulated time per second, so a 49 ms
run takes about 20 minutes and the whole target half an hour after the builds.
We did not profile it further.

======= ========= ========= ========== =========
Variant Run       Simulated Wall clock Speed
======= ========= ========= ========== =========
barrel  sustained 49.0 ms   1076 s     45.9 us/s
barrel  limit     29.0 ms   815 s      35.9 us/s
forward sustained 49.0 ms   1123 s     44.0 us/s
forward limit     29.0 ms   741 s      39.5 us/s
======= ========= ========= ========== =========

Run on commit e95143a
---------------------

``make rates`` ran again on a clean worktree of commit e95143a in 4,059 s,
side by side with the coverage and netlist runs. Every figure above came out
the same to the last digit in both variants: 2,252 events accepted at
51.18 kHz over 44.0 ms, none lost, busy 2.60 % of the time, 515.1 Mb/s on
RGMII; in the limit run the derandomizer was first busy 9.13 ms into the
window in the 95 kHz step, holding 20 events, with no event lost or
corrupted. Commit e9a6b36 was not run.

Run on commit 641f90d
---------------------

``make rates`` ran again on a clean worktree of commit 641f90d in 4,062 s,
side by side with the coverage and netlist runs, and passed. Every figure
above came out the same to the last digit in both variants: 2,252 events
accepted at 51.18 kHz over 44.0 ms, none lost, busy 2.60 % of the time,
515.1 Mb/s on RGMII; in the limit run the derandomizer was first busy
9.13 ms into the window in the 95 kHz step, holding 20 events, with no event
lost or corrupted.
