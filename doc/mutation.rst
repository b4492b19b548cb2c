Planted faults
==============

CI plants a fault in a copy of the tree for every row of ``tests/mutations.tsv``
and runs the check named in that row. The check must fail, because a check
that passes with the fault in place would also pass with the same mistake in
the real design. At least three rows must run, and at least one of the caught
rows must sit in the constraints or the flow settings.

Operators
---------

Each fault is one line changed by one operator from a fixed list in
``flow/mutation/operators.py``. An operator returns every different line it
can make from its input, one per site, or nothing when it does not apply.
RTL lines with strings, system tasks, preprocessor directives or block comments
are left alone. Operator names are written into the table, so an operator is
never renamed or removed once a row uses it.

============================ =========== ================================================================
Operator                     Applies to  Change
============================ =========== ================================================================
``invert_condition``         RTL         negates the condition of an ``if``
``swap_relational``          RTL         ``<`` and ``<=``, ``>`` and ``>=``, outside ``for`` headers
``swap_equality``            RTL         ``==`` and ``!=``
``swap_and_or``              RTL         ``&&`` and ``||``, binary ``&`` and ``|``
``off_by_one``               RTL         adds or subtracts one from a constant outside a bit select
``stuck_at_zero``            RTL         replaces the right side of a one-line assignment by ``'0``
``drop_reset_term``          RTL         ``if (rst)`` becomes ``if (1'b0)``, or a reset term leaves an OR
``change_io_type``           constraints LVDS to LVCMOS25, LVCMOS25 to LVCMOS33, LVCMOS33 to LVCMOS25
``change_frequency``         constraints halves or doubles a ``FREQUENCY``
``drop_locate``              constraints deletes a ``LOCATE`` line
``change_site``              constraints moves a ``LOCATE`` to the next or previous ball of its row
``change_vccio``             constraints swaps a bank supply between 2.5 V and 3.3 V
``change_tool_option``       flow        changes the device, package, speed, placer, seed or frequency
                                         of a tool call, or drops an option
``change_variant_parameter`` flow        moves ``K``, ``S`` or ``TWO_ELECTRON`` of a variant by one
============================ =========== ================================================================

The comparison swap does not touch the first ``<=`` at the top level of a
statement, because that one is the non-blocking assignment.

Drawing rows
------------

``flow/mutation/draw.py`` appends rows and never edits existing ones. It
collects every line of the eligible files that some operator changes, draws
one with the given seed, then draws an applicable operator and one of its
sites. Eligible files are the RTL in ``flow/rtl_files.txt``, the constraints
and the Makefile. A line that appears twice with the same neighbours is
skipped, and so is a line that already has a row. An RTL fault is compiled
with Icarus on ``l1t_top`` before it is kept, and a fault that does not
compile is dropped and another drawn. ``--pool`` limits the draw to a
directory or file, which is how we spread the rows over the units::

    python3 flow/mutation/draw.py --seed 7 --count 1 --pool rtl/shell/readout/

The check of each row is the cheapest existing check that sees the changed
file.

====================== ===========================================================================
Changed file           Check
====================== ===========================================================================
``rtl/shell/link/``    ``tb/link/run.sh``
``rtl/shell/control/`` ``tb/control/run.sh``
``rtl/shell/readout/`` ``tb/readout/run.sh``
any other RTL          ``make model && tb/run.sh --variant barrel --test basic``
``constraints/``       ``python3 flow/check_lpf.py constraints/l1t.lpf --pinplan flow/pinplan.py``
``Makefile``           ``python3 flow/check_lpf.py constraints/l1t.lpf --makefile Makefile``
====================== ===========================================================================

A row is removed from the table only when its fault no longer builds or the
logic it sat in has been deleted. A fault that is shown to be equivalent keeps
its row with a note that begins with ``equivalent`` and gives the reason, and
another row is drawn to replace it.

Table format
------------

The table is tab-separated with one header line. Backslash, tab and newline
inside a field are written ``\\``, ``\t`` and ``\n``.

============ =======================================================
Column       Content
============ =======================================================
``id``       ``M`` and a three-digit number, never reused
``file``     path from the repository root
``anchor``   the original line, exactly as it was
``context``  the line before and the line after, separated by ``\n``
``operator`` name from the list above
``mutated``  the changed line, empty for a deleted line
``check``    shell command run from the root of the copy
``note``     seed and pool of the draw, or the equivalence argument
============ =======================================================

Running
-------

``python3 flow/mutation/run.py`` copies the tracked and unignored files into
``build/mutation/<id>/`` for every row, with an empty ``build/`` of its own,
so nothing built in the working tree is reused. Each distinct check also runs
once in a clean copy. A row only counts when that clean run passes, because a
check that always fails would otherwise catch everything. Up to six jobs run
at once, the slow checks first, and every job is killed with its process group
when the whole run passes its budget of 900 s. The link testbench alone takes
about 300 s on a quiet machine and ran past 420 s, the budget before, beside
the rest of ``make test``.

The anchor is looked up by its exact text first, with the context choosing
between repeated lines. When the line has been renamed, moved or rewritten,
the runner takes the line that is most similar to the anchor (``difflib``
ratio of at least 0.6, weighted 70 to 30 with the similarity of its
neighbours), first in the same file and then in the other files of the same
kind. It applies the same operator again, keeps the site whose change matches
the recorded one, and prints where the row was relocated to. When no line is
similar enough, or the operator no longer applies, the row fails as ``anchor
lost``.

An RTL fault is compiled before its check, and a row that does not compile
fails as ``does not build`` and should leave the table. A check whose script
is not in the copy fails as ``check missing``.

================== ========================================================================
Result             Meaning
================== ========================================================================
``CAUGHT``         the check failed with the fault in place, which is a pass of the row
``MISSED``         the check passed with the fault in place
``time-out``       the budget ran out before the check finished
``clean run ...``  the check does not pass on the unchanged tree, so the row proves nothing
``anchor lost``    no line is similar enough, or the operator no longer applies
``does not build`` the changed RTL does not compile
``check missing``  the check's script is not in the tree
================== ========================================================================

Rows marked equivalent are reported but not counted. Every result other than
``CAUGHT`` counts as a failure, and so do fewer than three rows that ran to a
result and the lack of a caught row in the constraints or flow. The run ends
with ``N passed, N failed`` and exits with 1 on any failure.

``python3 flow/mutation/selftest.py`` tests the operators, the table reader
and the anchor search, and applies every constraint operator to every line of
the constraints file.

Constraints check
-----------------

``flow/check_lpf.py`` reads the port table of the interface document and
fails on any line of the constraints file that it cannot parse. Every port
bit must have one ``LOCATE`` on a ball of the CABGA756 package and one
``IOBUF`` whose ``IO_TYPE`` is the standard in the table. No ball is used
twice, and the complement ball of an LVDS pair is left free. The ``VCCIO`` of
each bank must suit the standards placed in it. LVDS ports sit on the true pin
of a side bank, with the tower links and the left clock in banks 6 and 7 and
the tile links and the right clock in banks 2 and 3. LVDS outputs must be on
a PIO A pin. LVCMOS33 ports sit on the top banks 0 and 1. A pin that the
table calls a PCLK pin or a GPLL input, or places in a bank, must be one.
Clock inputs with a frequency in the table carry exactly that ``FREQUENCY``,
and no other port has one.

``--makefile`` adds the flow settings. Every ``nextpnr-ecp5`` call must name
``--85k``, ``--package CABGA756`` and ``--speed 8``, and read the constraints
file unless it runs out of context. The variant parameters must match the
structure document. ``--pinplan`` runs the pin plan script into a scratch file
and requires every ``LOCATE`` to be on the ball it chooses. Of the 230 faults
that the constraint operators make on the present file, the rules alone let 29
ball moves through (a free ball in the same bank and of the same kind), and
the pin plan comparison catches those.

Present table
-------------

Seven rows have been drawn: one in each shell unit and one in the core, one in
the constraints and one in the Makefile, and M007 in place of M004, which was
shown to be equivalent. The last full run took 144 s and caught every row that
counts. M001 was relocated, because its line had been rewritten as a named
``assign`` with the same two terms, and the fault followed the second term.

==== ========================================== ============================ ========== ================================
Row  File                                       Operator                     Result     Check
==== ========================================== ============================ ========== ================================
M001 ``rtl/shell/link/l1t_dec8b10b.sv``         ``swap_equality``            CAUGHT     ``tb/link/run.sh``
M002 ``rtl/core/l1t_candidate_sort.sv``         ``off_by_one``               CAUGHT     ``tb/core/run.sh --variant barrel``
M003 ``rtl/shell/control/l1t_host_regs.sv``     ``stuck_at_zero``            CAUGHT     ``tb/control/run.sh``
M004 ``rtl/shell/readout/l1t_event_builder.sv`` ``swap_and_or``              equivalent ``tb/readout/run.sh``
M005 ``constraints/l1t.lpf``                    ``change_io_type``           CAUGHT     ``check_lpf.py``
M006 ``Makefile``                               ``change_variant_parameter`` CAUGHT     ``check_lpf.py --makefile``
M007 ``rtl/shell/readout/l1t_event_builder.sv`` ``stuck_at_zero``            CAUGHT     ``tb/readout/run.sh``
==== ========================================== ============================ ========== ================================

M002 moved to the core-level testbench, because the top-level one does not
finish inside the budget. M003 is caught since the control testbench writes
every read-write register and reads it back. M004 makes the event builder
clear only when a processing reset and a derandomizer hold meet. A processing
reset brings the hold within one cycle, because its synchronizer resets to 1,
and without one the hold lasts longer than a whole build, so the builder
outputs and RAM writes are the same with and without the fault over the whole
readout testbench. The row stays, marked equivalent, and M007 was drawn in the
same unit.
