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

================================================ ==========================================
Line                                             Meaning
================================================ ==========================================
``variant K S TWO_ELECTRON``                     core parameters
``threshold CLUSTER ELECTRON HIT RING RINGBLOCK`` the five thresholds
``lin CH CODE VALUE``                            one linearization entry
``tower R C CODE``                               raw tower code
``tile R C HITS``                                tile hit count
``map W S TILE``                                 valid map entry
``expect ncand N``                               number of valid candidates
``expect cand K WINDOW ENERGY HIT RING ELECTRON`` candidate position ``K``
``expect ecount N``                              electron count
``expect flag TILE VALUE``                       ring flag of one tile
``expect lane P LANE CYCLE``                     lookup ``P`` runs on ``LANE`` in ``CYCLE``
================================================ ==========================================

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
