.. ===========================================================================
.. closing_run_1_6.rst   carrier loop, frame recovery, release 1.6
.. ===========================================================================

==========================================================================
Sargodha-XPIC Carrier Loop Rounding, Frame Recovery and Release 1.6
==========================================================================

1. Carrier Frequency Drift (C1)
===============================

At the reset settings (CONTROL 0x000D, LOOP_GAIN 0x00A4, STEP_SIZE 6) a
clean QPSK stream with constant carrier phases and no frequency offset
lost its decisions frame after frame. The loop filter took pe >> ki, which
rounds towards minus infinity, so every known symbol with a non-zero phase
error moved freq down by about half an LSB. With CONTROL.adapt set the
coefficient update turned the butterfly to cancel the phase error that
would have pulled freq back, and freq ran away. A run of the model on
this case (FRAME_SLOTS 32, PILOT_PERIOD 8, unscrambled pilots and 10 LSB
of noise, from a script kept outside the tree) read a mean square soft
error per part of 5.9 in frame 1, 29.6 in frame 5 and 305.5 in frame 13,
with freq at -390 (X) and -467 (Y).

The integral term is now round(pe, ki) of specification section 3. The
RTL adds the bit below the shift as the frequency adder's carry, so the
shifter is unchanged. The same model run holds 1.9 to 2.6 in frames 1 to
13, with freq at +34 and -17.

2. No Lock After a Frame Lost to the Channel (C2)
=================================================

Every known symbol of a locked tracker updated the coefficients, also in
frames whose SOF was missed. In a model run with FRAME_SLOTS 4,
PILOT_PERIOD 2, CONTROL 0x0005 and frames 5 to 9 replaced by noise of
1,500 LSB per part, the tracker lost the frame in frame 7 and never locked
again, with 456 to 508 of 1,944 signs wrong in every later frame. The burst's
known symbols had driven the coefficients away from the channel, the SOF
count no longer reached SOF_THRESHOLD, and nothing adapts while unlocked.

The tracker now sends an update flag beside the known flag, set only while
the miss count is zero and staged at T+3 and T+9 as the known flag is, and
the coefficient write enables follow it (three flip-flops). The same case
locks again in frame 10 with no wrong decision after it, at both lane
counts. The header symbols before position 28 of the burst's first frame
still update, since the miss is found at position 28, and the error after
the lock falls over three frames.

3. Bench Runs
=============

Two runs join the testbench: carrier_drift (clean QPSK at the reset loop
settings, frames of 10 slots with a pilot block every 2, unscrambled
pilots, six frames) and relock (the case of section 2, 13 frames). Besides
the bit-exact comparison, the bench judges every frame against the sent
points and reads STATUS, FRAME_COUNT and LOSS_COUNT at the end. The
limits stand in each case's meta words. Each run takes about 0.6 ms of
simulated time at LANES = 2.

On the RTL of 4cc0ba0 both runs fail at all four configurations. The
first failure is the bit comparison. With the simulator let past it
(+verilator+error+limit+1000), the behavioural checks fail as well:

::

    BENCH FAIL carrier_drift: frame 2 has a mean square error of 3.54 per part, limit 3.0
    BENCH FAIL carrier_drift: frame 5 has a mean square error of 7.31 per part, limit 3.0
    BENCH FAIL relock: frame 10 has 782 of 970 decisions wrong, limit 0
    BENCH FAIL relock: STATUS reads 0000 at the end of the case, expected 0001
    BENCH FAIL relock: FRAME_COUNT reads 5, expected 8

On commit 34b6a77 both pass at all four configurations:

::

    carrier_drift: frame 1..5 mean square error per part 1.89 2.07 1.96 2.05 1.91, 0 decisions wrong
    relock: frame 10, 0 of 970 decisions wrong, mean square error per part 355.02
    relock: STATUS 0001, FRAME_COUNT 8, LOSS_COUNT 1

The sign-off takes at most twelve runs, so +then takes a list: frame_loss
then relock, and decision then saturation then carrier_drift. The base
and the speed grade run eleven runs, the late change twelve.

4. Layouts and the Repair Round
===============================

The new RTL moved the placement of every level. On the first layouts the
record runs (``signoff run --record``, an output folder each, with the
bench of 4c5cf48, before the two new runs) gave
SIGNOFF PASS on xpic, xpic_lanes3, xpic_lanes3_eco and xpic_lanes3_meco,
and failed xpic_eco and xpic_meco on one setup path:

::

    xpic       setup/func/slow_1p08V_125C: 0.019603 ns, u_carrier_x.theta[22]$_SDFFE_PP0P_/Q to u_carrier_x.phasor[13]$_SDFFE_PP1P_/D
    xpic_eco   fail setup/func/slow_1p08V_125C: -0.041374 ns, u_carrier_x.theta[22]$_SDFFE_PP0P_/Q to u_carrier_x.phasor[13]$_SDFFE_PP1P_/D
    xpic_meco  fail setup/func/slow_1p08V_125C: -0.045249 ns, u_carrier_x.theta[22]$_SDFFE_PP0P_/Q to u_carrier_x.phasor[13]$_SDFFE_PP1P_/D

The carrier's theta registers stand in its copy bank at x = 857 to
1,093 um, beside the voted frequency copies, and its sine tables and
phasor registers at x = 2,775 to 2,907 um, beside the derotator. The path
crosses that gap through two inverters (sg13g2_inv_2) that drive 209 fF
and 202 fF, and the flow's final timing read it at +0.43 ns, as its
estimate of such wires is low. The late change's wires passed beside the
same nets and added 4 fF to the first of them, which was enough.

A metal-only change cannot resize a cell, so the base must keep the
margin. After the first GDS, make now extracts the layout with the
sign-off's own extraction (``signoff run --only parasitics``), frees the
logic cells of every path within 0.15 ns of failing, repairs them with
every other cell locked, routes their nets again and makes the final
report and GDS again (flow/signoff_repair.tcl). On xpic it freed the 19
logic cells of that one path and resized one of them. On xpic_lanes3 no
path lies within the margin, and the first GDS stands. The ECO script's
own repair round also frees base paths within 0.05 ns, which it needed
on the first layout (13 cells resized or added, no base cell moved) and
needs no more.

The figures before and after the repair round are given in the following
table, from the record runs and from ``signoff run --only
parasitics,slack`` on the layouts in between.

=============  ===================  ========================  ======================
Level          First layout         ECO repair extended       Base repair round
=============  ===================  ========================  ======================
xpic           +0.020 ns            -                         +0.247 ns
xpic_eco       -0.041 ns            +0.104 ns                 +0.184 ns
xpic_meco      -0.045 ns            -                         +0.178 ns
=============  ===================  ========================  ======================

The record runs then gave SIGNOFF PASS on xpic, xpic_eco and xpic_meco as
well, and recorded the six levels' figures in runs/signoff.csv (commit
a1c042d). xpic_lanes3, xpic_lanes3_eco and xpic_lanes3_meco kept their
first layouts byte for byte.

5. Macro Channels of the Revisions
==================================

The own channel check read ROUTE_ODB, which defaulted to the base's
clock-tree database, and the late-change revisions' check variables did
not set it, so their channel figures were the base's. They now name each
revision's final database. On such a database the router skipped every
net that already had wires, and the guides and markers of earlier routes
were read as the new route's, so the check now clears wires, guides and
markers in memory before the route, and fails when a net with two or more
pins has no guide after it. On the xpic_eco layout it cleared and routed
52,742 nets. A copy of the script that keeps the wires failed as it must:

::

    note  52742 routed nets cleared before the route
    MISS  52742 of 52742 nets have no route guide

No channel overflows at any level. The congested gcells outside the
channels are given in the closure report, section 9.

6. Run AB
=========

Run AB was ``make signoff`` of commit a1c042d in a clean checkout, with
build/ empty, beside the release runs and the kit's extra rules. It took
175 minutes and ended:

::

    SIGNOFF PASS xpic: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS xpic_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS xpic_meco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS xpic_lanes3: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS xpic_lanes3_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS xpic_lanes3_meco: 31 passed; not applicable: rebuilt, levels, faults
    42 passed, 0 failed
    signed off: SIGNOFF PASS on xpic, xpic_eco, xpic_meco, xpic_lanes3, xpic_lanes3_eco, xpic_lanes3_meco, and every own check passed

The layouts of run AB equal those of the record runs byte for byte (the
final DEFs of all six levels compared), so the recorded figures stand for
them, and the record check of every level passed against
runs/signoff.csv. The pictures in this folder (xpic_placed.png,
xpic_congestion.png, xpic_routed.png, xpic_copies.png, xpic_eco_cells.png,
xpic_meco_change.png and the speed grade's) were drawn again from these
layouts. The bench, coverage and mutant figures are run AB's,
with the two new runs, and are given in the following table.

==================  ==================  ==============  ==============  ==========================
Level               Bench runs          Lines           Branches        Mutants (all, control)
==================  ==================  ==============  ==============  ==========================
xpic                14 tests, 11 runs   99.82%          98.82%          28 of 30, 20 of 20
xpic_eco            15 tests, 12 runs   99.82%          98.83%          28 of 30, 20 of 20
xpic_meco           15 tests, 12 runs   99.82%          98.83%          28 of 30, 20 of 20
xpic_lanes3         14 tests, 11 runs   99.82%          98.82%          28 of 30, 20 of 20
xpic_lanes3_eco     15 tests, 12 runs   99.82%          98.83%          28 of 30, 20 of 20
xpic_lanes3_meco    15 tests, 12 runs   99.82%          98.83%          28 of 30, 20 of 20
==================  ==================  ==============  ==============  ==========================

The survivors are the base's two at both lane counts: 3
(u_regs.request_before_q stuck at 0) and the bit of the carrier error's
saturation compare, now numbered 28 at LANES = 2 and 27 at LANES = 3 (27
and 26 in release 1.5) since the carrier's source lines moved (closure
report, section 4).

7. Release Runs
===============

The release runs (``signoff run --release``, two threads and an output
folder each) ran beside run AB. Those of xpic, xpic_eco, xpic_meco and
xpic_lanes3 read run AB's checkout and files. Those of xpic_lanes3_eco and
xpic_lanes3_meco read the record runs' checkout, moved to commit a1c042d,
whose final DEFs equal run AB's byte for byte. All six passed:

::

    SIGNOFF PASS xpic: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS xpic_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS xpic_meco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS xpic_lanes3: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS xpic_lanes3_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS xpic_lanes3_meco: 31 passed; not applicable: rebuilt, levels, faults

Release 1.6 is commit 801a33b, which adds the documents of these runs to
commit a1c042d.

8. Extra Rules
==============

The kit's extra rules (signoff/LEVEL_extra_rules.toml, ``--only drc``, an
output folder each) ran on copies of the final files whose DEFs run AB
later matched byte for byte. Both bases passed with no marker:

::

    xpic          PASS  drc          3 of 3 items passed, 6056 s
    xpic_lanes3   PASS  drc          3 of 3 items passed, 7077 s

The runs of xpic_eco, xpic_meco, xpic_lanes3_eco and xpic_lanes3_meco
were started beside run AB and the release runs. Memory fell below
4 GB, and they were stopped unfinished to keep run AB from the kernel's
out-of-memory killer. The extra rules were therefore not run on the four
revisions of this release.

9. Not Checked
==============

The models of the two failing cases of sections 1 and 2 were run from a
script outside the tree, and only the bench runs of section 3 stand in
the tree. The relock run holds the mean square error of its clean frames
to a loose limit, since the header symbols of the burst's first frame
before the SOF check still update the coefficients. CI took 27 minutes
beside run AB and the extra rules, against its aim of 20, as the two new
runs lengthen each of its four mutant runs. The density rules were not
run, and glitch power is not counted.
