.. ===========================================================================
.. closing_run_1_4.rst   speed grade xpic_lanes3 and release 1.4
.. ===========================================================================

=====================================================
Sargodha-XPIC Speed Grade and Release 1.4
=====================================================

1. Level and Cases
==================

The lane count of a level is now set by the define XPIC_LANES in its
design file, which the top's LANES default reads (commit f598c5f).
Synthesis passes the same define. The base's netlist from this RTL equals
release 1.3's byte for byte (``make synth`` against run W's netlist), so
the three LANES = 2 revisions are unchanged. design_lanes3.json sets
XPIC_LANES=3 and gives each bench run its case folder under
tests/cases/lanes3.

The generator refused the frame-loss case at LANES = 3. Its front-end
pause starts at traffic cycle 6,000, which at S = 8 falls after the second
frame, so the span between the SOF checks came out even (2,448 cycles at
every pause length tried). The pause's start now scales with the slot
(4,000 at LANES = 3). The LANES = 2 cases are unchanged byte for byte, and
every LANES = 3 case is made from the model. The case check makes both
lane counts again and compares both folders, and ``make cases-fault``
shows it failing on a changed word of a LANES = 3 case:

::

    Files .../cases_fault/committed/lanes3/workload/expect.hex and .../cases/lanes3/workload/expect.hex differ
    cases: committed cases differ from the generator's
    cases-fault: the edited LANES = 3 case was caught

2. Outline
==========

The first synthesis at LANES = 3 gave 51,998 cells and 5,008 registers,
7,402 cells and 76,780 um2 more than the base. The outline follows from it
by the base's rule (block specification, section 17.4), as given in the
following table.

=======================================  ===============
Item                                     Value
=======================================  ===============
Area at the first placement              1,432,937 um2
Core at 52%, 4:1                         2,755,648 um2
Core (220 rows, 6,930 sites)             3,326.40 x 831.60 um
Die (base margins)                       3,346.56 x 854.28 um
First placement                          51.80%
=======================================  ===============

The floorplan check passed on the first placement, with the strobe
clusters of the spare kit beside bits 14, 15, 18 and 19:

::

    ok    core aspect 4.0000:1 (target 4:1)
    ok    utilization at the first placement 51.80% (1432937 um2 in 2766234 um2, target 51.5 to 52.5%)
    ok    strobe cluster spare_strobe_14: 2 buffers for u_sched.slot_tick[14], at most 17.2 um from it
    ok    strobe cluster spare_strobe_19: 2 buffers for u_sched.slot_tick[19], at most 285.6 um from it

The placed timing at the slow corner, with OCV and uncertainty, read
+0.53 ns before the tree, and global routing of the placed layout had no
overflow (tightest area 98% of what detailed routing can fill, at
(1094, 288) um, outside the macro channels). The placed picture and the
congestion map follow.

.. image:: xpic_lanes3_placed.png

.. image:: xpic_lanes3_congestion.png

The same check fails on the base's layout read at LANES = 3, with eight
misses for strobe buffers beside bits 16, 17, 22 and 23 and none beside
14, 15, 18 and 19.

3. Layout and Power
===================

The first layout of the speed grade met every timing, electrical and
physical limit of xpic with no change to the flow's settings. Its figures
are given in the following table, from its record run, which run X
repeats on the same layout.

=================================  ==================
Figure                             xpic_lanes3
=================================  ==================
Setup, slow, func                  +0.344 ns
Setup, slow, shift                 +19.04 ns
Hold, fast                         +0.080 ns
Hold into the SRAM inputs, fast    +0.098 ns
Clock-pin slew, typical            99.5 ps
IR drop, VDD and VSS               0.041%, 0.041%
Hold cells                         287 cells, 0.36% of the area
Port registers, farthest           222.4 um
Copies, smallest gap               24.48 um
Standard-cell area                 837,634 um2
Power on the workload              37.97 mW (limit 41.9)
=================================  ==================

::

    PASS  slack        39 of 39 items passed
    PASS  electrical   19 of 19 items passed
    PASS  clocks       16 of 16 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        4 of 4 items passed
    power total pass 37.97 mW on the run test=workload,case_dir=workload, mode func, corner typ_1p20V_25C

Power by unit (``make power-table LEVEL=xpic_lanes3``) came to 37.97 mW
against the estimate of 39.75 mW (block specification, section 17.5).
Each butterfly lane draws 3.27 to 3.35 mW and each update lane 1.35 to
1.50 mW. The shared clock tree draws 2.12 mW against 1.94 mW estimated.
The routed layout follows.

.. image:: xpic_lanes3_routed.png

4. Tests
========

Eleven of the twelve bench runs pass on the RTL and on both netlists from
every start. The pulses run fails after its case has run bit-exact:

::

    pulses: 1167 symbols checked, 0 mismatches, traffic cycles 9353
    BENCH FAIL schedule: traffic cycle 9663 has fe_ready 1 and dec_valid 1, expected 0 and 1

A trace of the run showed a race in the locked testbench. Its credit
stall calls front_end.stop() 0.2 ns after the falling edge of its last
cycle, R+9S+12, after the driver and the schedule model have counted that
cycle's sample. stop() lowers fe_valid before the rising edge, so the
block takes nothing, and the model's intake count stays one too high in
cycles 9663 to 9666. At S = 8 that cycle is the second after a slot start,
when fe_ready is high. At S = 12 fe_ready is low there, so the race
changes nothing. A scratch copy of the testbench that stops the front end
after the next rising edge passed all twelve runs at both lane counts.
That copy is not committed, since the testbench is locked. The run, its
gate-level runs and the coverage and mutant checks, which require every
run to pass, stand in signoff/pending.

Coverage and mutants ran on the other eleven runs (``make
lanes3-function``):

::

    pass lines: 99.553 % (at least 90), 1114 of 1119 covered
    pass branches: 98.523 % (at least 90), 667 of 677 covered
    pass all: 93.333 % (at least 85), 28 of 30 caught (4 others proved equivalent)
    pass control: 100 % (at least 70), 20 of 20 caught (0 others proved equivalent, 2 set aside)

Its survivors are the base's. Mutant 3 holds u_regs.request_before_q at 0,
which shows only after a core reset shorter than the interface allows.
Mutant 26 clears bit 11 of the carrier error's rounded sum in the
saturation compare, which changes the compare for none of the 32,768
values of the sum. The scratch copy of the testbench gave the same
figures with all twelve runs.

The upset bench takes the lane count of the level (``make upset
LEVEL=xpic_lanes3``), derives the slot, G and write strobe from it, and
refuses a stream made at another lane count. Every group passes at both
lane counts, and both broken copies are caught in both simulators:

::

    UPSET geometry: LANES 3, slot 8 cycles, frame 306 symbols, LOSS_LIMIT 3, relock bound 1530 symbols, settle bound 818 symbols
    UPSET slot strobes: settled within 6 symbols
    UPSET PASS
    voter: caught in both runs   (settings across a scrub in 52 of 78)
    scrub: caught in both runs   (settings across a scrub in 12 of 78)

The queue-count upset in a stall reached every other strobe between
start and write. It now reaches each of them and one full queue, at both
lane counts. At LANES = 3 the bench still drops no middle slot's strobe
in its credit groups, its strobe runs at ticks 24 to 31 touch no strobe
that the RTL reads, and its traffic is that of LANES = 2.

The four-state assertion runs (``make assertions LEVEL=xpic_lanes3``)
raised no assertion. Their pulses run fails on the same race. The own
proof of the speed grade's synthesized and placed netlists against its
RTL (``make equiv LEVEL=xpic_lanes3``) proved both jobs equivalent, the
RTL against the synthesized netlist and that netlist against the placed
one, in 30 seconds.

5. Area of Release 1.3
======================

Release 1.3's cell area is 46,628 um2 above that of the release 1.2 base
without the setup repair after global routing, while its first placement
grew 30,854 um2. Release 1.2 was rebuilt without that repair and ended at
714,600 um2, as recorded. The area after each stage of both releases was
read from the flow's logs and databases (closure report, section 6). Most
of the difference, 11,100 um2, is the setup part of the repair after the
clock tree. In release 1.3 it started with no failing endpoint (+0.008 ns
by the flow's estimate) and still rebuilt 1,919 cones and resized 6,226
cells, 7,400 um2 of them on the update lanes' products. A trial of commit
4277cf5 with hold repair alone after the tree gave the following figures.

===============================  ============  ============
Figure                           Run W         Trial
===============================  ============  ============
Standard-cell area               761,228 um2   747,919 um2
Setup, slow, func                +0.439 ns     +0.220 ns
Hold, fast                       +0.084 ns     +0.066 ns
Hold into the SRAM inputs        +0.086 ns     +0.084 ns
Endpoints under +0.5 ns          7             74
===============================  ============  ============

The trial passed the sign-off slack, electrical, routing and antenna
checks. Its clocks, DRC, LVS and power were not run. The repair stays,
since it holds half the setup margin for 1.7% of the area.

6. Spare Kit and Metal-Only Trial
=================================

The spare kit's strobe buffers and the metal-only script take their
strobe bits from G (finding L2). The late change was mapped onto the
speed grade's spares and timed on the sign-off's extraction (``make
meco-trial LEVEL=xpic_lanes3``, signoff/xpic_lanes3_meco_trial.toml). It
used 301 of the 746 spares in one round, rerouted 415 nets with no
routing or antenna fault, and changed only Via1 to Metal5. Its timing is
given in the following table.

=================================  ==============  ==============
Figure                             Trial           Speed grade
=================================  ==============  ==============
Skip flag, setup at slow           +0.548 ns       -
Setup, slow, func                  +0.202 ns       +0.344 ns
Hold, fast                         +0.093 ns       +0.080 ns
=================================  ==============  ==============

::

    slack  max  setup  0.548026  spare_local_0_1/D  u_sched.slot_tick[14]$_SDFF_PP0_/Q
    PASS  electrical   19 of 19 items passed
    PASS  slack        39 of 39 items passed
    PASS  clocks       16 of 16 items passed

The kit suffices. Release 1.2's first trial of the base without the strobe
buffers read -1.66 ns on the same path. The block's worst setup fell by
0.14 ns in the trial, because the timed placement moved slot_tick[19]
271 um from its buffers after they were seated, and the clear strobe's
wire loads the register's own output (61 fF against 12 fF). Seating the
strobe clusters after the timed placement would avoid that, but would
change the LANES = 2 layouts, and it was not done.

7. Run X and the Release Runs
=============================

Run X was ``make signoff`` of commit 31e54f5 from a clean checkout with an
empty build folder. It built and checked the four levels in 79 minutes,
with 29 steps passed and one failed. Its sign-off verdicts are given in
the following table.

==============  =====================  ======================================
Level           Verdict                Layout
==============  =====================  ======================================
xpic            SIGNOFF PASS (30)      DEF equal to run W's byte for byte
xpic_eco        SIGNOFF PASS (31)      DEF equal to run W's byte for byte
xpic_meco       SIGNOFF PASS (31)      DEF equal to run W's byte for byte
xpic_lanes3     SIGNOFF OPEN (26 of    DEF equal to that of its record run
                30, 4 open)
==============  =====================  ======================================

::

    == lanes3-function passed in 176 s
    SIGNOFF OPEN xpic_lanes3 (not signed off): 26 passed; open: bench, coverage, mutants, gatesim
    == lanes3-sign-off FAILED in 884 s
    29 passed, 1 failed
    not signed off: xpic PASS, xpic_eco PASS, xpic_meco PASS, xpic_lanes3 OPEN, 1 steps failed

The one failed step is the speed grade's sign-off, which is open on the
rows of the testbench's pulses run alone (section 4). Every own check of
the speed grade passed in run X: the target checks, scan flush, four-state
check, upset bench, clock report, copies and their fault, and coverage and
mutants on eleven runs. The speed grade's figures equal those of its
record run (section 3).

The release runs (``signoff run --release``) ran on run X's layouts, each
with an output folder of its own. Their results are given in the
following table.

==============  ======================================  ==========
Level           Verdict                                 Minutes
==============  ======================================  ==========
xpic            SIGNOFF PASS (30)                       16
xpic_eco        SIGNOFF PASS (31)                       19
xpic_meco       SIGNOFF PASS (31)                       17
xpic_lanes3     SIGNOFF FAIL (26 passed; bench,         16
                coverage, mutants and gatesim fail on
                the pulses run, since the release bars
                let no open row stand)
==============  ======================================  ==========

The kit's extra rules passed on the speed grade's layout (862 rules, no
marker, 11,642 s), run with signoff/xpic_lanes3_extra_rules.toml on the
layout of its record run, whose DEF equals run X's byte for byte. The
three LANES = 2 layouts are those on which the extra rules passed in
release 1.3 (runs V and W).

Release 1.4 is commit a64f9b9, which adds the documents of these runs to
commit 31e54f5. A fresh clone of commit 31e54f5 ran ``bash .ci/run`` with
an empty HOME in 9 minutes, with 15 steps passed and none failed, the
speed grade's bench, coverage and mutants on eleven runs, placement, early
sign-off and floorplan check among them.

8. Not Checked
==============

The density rules were not run, as in release 1.3. The speed grade's ECO
layout and its late-change revisions were not built, and its metal-only
trial ran the sign-off's slack, electrical and clock checks alone. The
hold-only trial of section 5 ran the slack, electrical, routing and
antenna checks alone. The scratch copy of the testbench that removes the
race was run at both lane counts and is not part of the project.
