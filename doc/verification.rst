Verification
============

The reference model in ``model/`` is a C++17 program, bit-exact for every
variant. It generates stimulus and the expected core results, runs the
hand-worked cases of ``tests/cases/model/`` and gives efficiencies and rates.
The top-level testbench in ``tb/`` drives the pins of ``l1t_top`` and checks
what comes out against the model's vectors.

Model command line
------------------

``l1t_model check FILE...``
    Runs each case file and prints one line per expectation, then a closing
    line ``N passed, N failed``. The exit status is 1 when any expectation fails
    or a line cannot be parsed.

``l1t_model generate --variant V --crossings N --seed X --pps-period P --out DIR``
    Writes the vector files below for ``N`` crossings of generated events.
    ``V`` is ``barrel``, ``forward`` or ``barrel35``.

``l1t_model rates --variant V --crossings N --seed X``
    Prints the electron efficiency and the background trigger rate at the
    register defaults of the interface document.

Case files
----------

A case file describes one crossing. Blank lines and text after ``#`` are
ignored. Numbers are decimal. Anything not given is zero, tables are the
identity, and map entries are invalid.

================================================= ==========================================
Line                                              Meaning
================================================= ==========================================
``variant K S TWO_ELECTRON``                      core parameters
``threshold CLUSTER ELECTRON HIT RING RINGBLOCK`` the five thresholds
``lin CH CODE VALUE``                             one linearization entry
``tower R C CODE``                                raw tower code
``tile R C HITS``                                 tile hit count
``map W S TILE``                                  valid map entry
``expect ncand N``                                number of valid candidates
``expect cand K WINDOW ENERGY HIT RING ELECTRON`` candidate position ``K``
``expect ecount N``                               electron count
``expect flag TILE VALUE``                        ring flag of one tile
``expect lane P LANE CYCLE``                      lookup ``P`` runs on ``LANE`` in ``CYCLE``
================================================= ==========================================

Vector files
------------

``generate`` writes three text files into ``DIR``. Crossing index ``a`` counts
from 0 at the PPS that starts ``Counting``. The crossing number sent on the
links is ``a mod P``, and a crossing with ``a mod P = 0`` is a sync crossing,
which the model treats as empty.

``config.txt``
    One host write per line, ``ADDRESS DATA`` in hexadecimal, in the order the
    testbench issues them: thresholds, enables, the tables that differ from
    the identity, and the full map.

``crossings.txt``
    One line per crossing: ``a`` in decimal, then 34 link payloads of 12
    hexadecimal digits each, link 0 first. Byte ``B0`` is the least
    significant byte of a payload.

``expect_core.txt``
    One line per crossing: ``a``, the electron count and the number of valid
    candidates, then ``WINDOW ENERGY HIT RING ELECTRON`` for each valid
    candidate in position order, all decimal.

Top-level tests
---------------

One simulation runs one test, chosen with ``tb/run.sh --variant V --test
NAME``. Every test but ``spi`` and ``fourstate`` brings the board up the same
way: it loads ``config.txt`` over SPI while the reference is held off, waits
until every link is ``UP``, picks ``READ_OFFSET`` from the measured phases and
starts a run at a PPS. From then on the testbench checks every core input and
result against the vectors, every decision word against its scoreboard of the
trigger and, at the end, every datagram against the accepts. A run passes when
every check group passes. ``tb/run_ci.sh`` runs these tests side by side.

=============== ===================== ===================================================
Test            Variants in CI        Stimulus
=============== ===================== ===================================================
``basic``       all three             a run with every type enabled and one ``FORCE``,
                                      then the scalers
``spi``         barrel                register reset values, reads with SCLK swept
                                      against ``ctrl_clk``, burst, cut and bad frames
``linkerr``     barrel, forward       single code and disparity errors, three bad
                                      crossings in 16, the right clock stopped for 3 us
``resets``      barrel, forward       each ``DOMAIN_RESET`` bit alone in mid-traffic,
                                      with accesses during and just after it
``runstate``    barrel                every command in every state, refused writes,
                                      losses in ``Running`` and ``Counting``
``ratecap``     barrel                ``FORCE`` against a cap of 3 in 400 crossings,
                                      and the cap after a processing reset
``skew``        barrel                five tower and tile arrival skews, then tiles
                                      drifting until the phase flag sets
``outage``      barrel                a reference outage of three PPS periods with the
                                      oscillator 100 ppm fast
``host``        barrel                registers, MDIO, spy recordings and ``host_irq``
``linkup``      barrel                stuck right data, and the right clock stopped in
                                      ``ALIGN`` and in ``WAIT_SYNC``
``clockstop``   barrel                the left clock stopped in ``Running`` (below)
``forcewindow`` barrel                ``FORCE`` swept across a crossing's decision (below)
``scalerreset`` barrel                a scaler read cut by a processing reset (below)
``resetrun``    barrel, forward       ``FORCE`` and ``RESET_RUN`` in one write (below)
``ppsoutage``   35-tile barrel        the board's PPS held low in ``Running`` (below)
``fourstate``   barrel, Icarus        control outputs after each domain's reset
=============== ===================== ===================================================

The last five tests each add a check group of their own, named after the rule
it checks.

``clockstop`` runs with ``PPS_PERIOD`` 96, ``READ_OFFSET`` 4 and only the
host-forced type enabled. The left forwarded clock stops for about 85 us, and
``FORCE`` is written 3 us into the stop. ``scalerreset`` also uses a period of
96 and starts no run. The reference stops after a rising edge chosen so that
the processing reset begins about 100 ns after the fetch of a ``SCALER[0]``
read, and ``SCALER[0]`` is read again as soon as the reset ends after the
reference hold. The processing clock cannot be stopped from the pins, because
the reference PLL runs on when its input stops, so the time-out with a stopped
processing clock is not covered here.

``forcewindow`` and ``resetrun`` replace the vectors by crossings without a
candidate, except one in 200 that holds a single tower of 100 at (5, 5), which
gives one candidate (window 30, ``E`` = 100). The other crossings carry one
hit on tile 0, because the testbench cannot tell a vetoed crossing from an
all-zero one. ``forcewindow`` enables the cluster and host-forced types with
``CLUSTER_PRESCALE`` 1, ``DEAD_TIME`` 5 and ``RATE_CAP_W`` 1. Bit 0 of a
``FORCE`` write is sampled from 38 down to 22 processing cycles (317 to
183 ns) before the start bit of a tower crossing's word, one trial per cycle.
``resetrun`` enables every type with ``CLUSTER_PRESCALE`` 1 and
``RANDOM_DIVIDER`` 65,535, so that only the towers are accepted. After a few
events it writes ``RUN_COMMAND`` 0x21 (``FORCE`` and ``RESET_RUN``) with bit 0
sampled 77 processing cycles after the slot read of a tower crossing, so that
the crossing is decided while the clear is on its way to the processing
domain, and then starts a new run with ``ARM``, the next PPS and ``ENABLE``.

``ppsoutage`` runs with ``PPS_PERIOD`` 96, ``READ_OFFSET`` 4, ``PPS_HOLDOVER``
2, ``TRIGGER_ENABLE`` 0x3, ``CLUSTER_PRESCALE`` 2 and ``RATE_CAP_W`` 1. After
the PPS that gives PPS counter 1 the board's ``pps_in`` is held low for three
edges, and four seconds after its return for 100 edges, while the reference
and the senders run on. Crossings 48 to 91 of vector seconds 1 to 4 carry one
hit on tile 0 and no candidate, so that the readout is free to take the last
crossings of those seconds, which the board reads after its free-running
crossing count wraps. Second 4 is the last held second of both outages, and
everything from crossing 48 of second 3 to crossing 91 of second 4 is quiet,
longer than one datagram takes to send, so that a crossing at the end of
second 4 can be accepted and read after the returning PPS.

The testbench places the decision of a crossing 80 to 86 processing cycles
after its slot read, from the arrival of the core results until the decision
word is ready. For a crossing of the last held second of an outage, the event
must carry the filled-in count when the latest of these times is more than
0.35 us after the returning PPS (0.3 us and a margin of 50 ns), and the last
count seen when the earliest is more than 50 ns before it. In between either
count is accepted.

=============== =========================================== ==================================================
Test            Check group                                 Expected
=============== =========================================== ==================================================
``clockstop``   stopped clock is a link loss                while stopped: ``RUN_STATUS`` in ``Holding``
                                                            without all healthy, ``BUSY_STATUS`` bits 5 and
                                                            8, ``IRQ_STATUS`` bits 0 and 1, links 0 and 23
                                                            ``DOWN``. Link 0 ``UP`` after the rejoin.
``clockstop``   stopped clock vetoes all crossings          ``SCALER[1]`` rises by exactly as much as
                                                            ``SCALER[0]`` in the stop, no crossing read in
                                                            the stop is accepted, and the pending ``FORCE``
                                                            gives one accept after the rejoin
``forcewindow`` FORCE kept until an accept                  exactly one accept with mask bit 3 in every
                                                            trial, on the tower crossing (mask bits 1 and 3)
                                                            or on a later one
``scalerreset`` scaler read after a reset time-out          the read in flight returns 0 and sets
                                                            ``HOST_STATUS.REFUSED``. The first read after
                                                            the reset returns the crossings since it (3
                                                            more to 5 fewer) with ``HOST_STATUS`` clear.
``resetrun``    event numbering across RESET_RUN            ``EVENT_COUNTER`` reads 0 in ``Standby`` and in
                                                            ``Counting``, the new run's events carry 1, 2,
                                                            3 and so on, and ``EVENT_COUNTER`` equals the
                                                            new run's accepts at its end
``ppsoutage``   PPS count held in a PPS outage              every event decided in an outage carries the
                                                            count of the last PPS seen (1, then 8) and its
                                                            own crossing counter. Crossings of the last held
                                                            second read after the returning PPS carry the
                                                            filled-in count (4, then 108). The group fails
                                                            when no event is read after a free-running wrap
                                                            or none after the returning PPS.
                                                            ``PPS_COUNTER`` reads 1, 5, 8 and 109 during and
                                                            after the outages, and ``PPS_UNCERTAIN`` sets at
                                                            the holdover bound.
=============== =========================================== ==================================================

An accept that the processing domain decided before ``RESET_RUN`` reached it
is scored in the old run, so the event sequence check holds it to the old
numbering.

Unit testbenches
----------------

``make unit-tests`` runs the ``run.sh`` of ``tb/link``, ``tb/control``,
``tb/readout`` and ``tb/common``. Each testbench prints a line for every failed
check and ends with its counts. The two below check rules whose failures
depend on clock phases or on the shape of the data eye, which a top-level run
meets only by chance.

================ ========================================= ===================================================
Testbench        Blocks and stimulus                       Expected
================ ========================================= ===================================================
``tb_spy_done``  ``l1t_control`` and ``l1t_readout``       after every recording with ``SPY_STATUS`` bit 1
                 joined by port name, one decided          set, ``IRQ_STATUS`` bit 4 set and ``host_irq``
                 crossing every 12 processing cycles.      high with ``IRQ_MASK`` 0x10
                 Recordings of 1, 1, 2, 4, 1, 16, 1 and 3
                 crossings, each as ``IRQ_STATUS`` :=
                 0x1F, ``SPY_CONTROL``, ``SPY_START`` and
                 reads 3 us later, repeated with every
                 start moved 27.7 ns further (16 trials in
                 Verilator, 4 in Icarus)
``tb_link_scan`` ``l1t_link_side`` for links 30 to 33,     every link loads the middle visited tap of its
                 data edges alternately early and late     widest run of error-free visited taps (the lower
                 by the jitter. ``SCAN_STEP`` 32 with      middle one for an even count, the lower run on a
                 dwell 16 on edges 532 ps after the clock  tie), reports it in ``LINK_STATUS`` and comes
                 edges with 518 ps of jitter, then steps   ``UP`` with it within three PPS periods
                 32, 3 and 1 with dwell 32 on eyes whose
                 widest runs have odd and even counts
================ ========================================= ===================================================

Release checks
--------------

Four checks run outside CI, because each takes from one to six hours. Each
fails on a run that fails, that prints no result line or that it cannot read.

``make coverage``
    Verilator line coverage of the files under ``rtl/``, merged over the
    top-level CI runs of every variant (``tb/coverage/``). It fails under
    90 %. ``make coverage-units`` reports the unit testbenches alone; they
    are never merged into the top-level figure.

``make netlist-smoke``
    The top-level ``basic`` test on the synthesized netlist of each variant
    (``top_<variant>.json`` after the join), written out by yosys and built
    with the Yosys ECP5 cell models, the project's models of the I/O, clock
    and PLL cells, and ``tb/netlist/DP16KD.v`` for the block RAMs in the 36-,
    18- and 9-bit modes. Decision words, candidates and events are checked
    against the model as in the RTL runs. A cell type without a model stops
    the run.

``make rates``
    Full-length rate runs of both variants in Verilator (``tb/rates/``): a
    sustained run of at least 2,000 accepted events at 50 kHz with random
    spacing, and a run at the readout's limit.

``make fourstate-negative``
    Part of ``make test``. The four-state Icarus run asserts that no control
    output (decision and busy pairs, RGMII transmit, MDIO, MISO) is unknown
    after its domain's reset ends. This target runs it on a copy of the RTL
    whose decision output register has no reset, and passes only when that
    run fails on the decision pin.
