.. ===========================================================================
.. closing_run_1_4_1.rst   speed grade signed off, release 1.4.1
.. ===========================================================================

=====================================================
Sargodha-XPIC Speed Grade Sign-off and Release 1.4.1
=====================================================

1. Limits
=========

The specification's limits of xpic_lanes3 now hold the die-area goal of
the outline fixed at its first synthesis, 2,858,892 to 2,858,907 um2, so
the project's own copy of that goal left signoff/xpic_lanes3.toml. The
testbench's top file, tb/xpic_tb.sv, left the locked files for the fix
below. The rest of the testbench and the cases stay locked.

2. Credit Stall at S = 8
========================

Release 1.4 left the speed grade SIGNOFF OPEN on one testbench run. The
pulses run's credit stall stopped the front end 0.2 ns after the falling
edge of its last cycle, R+9S+12. The driver and the schedule model count a
push at that edge, so both had counted the cycle's sample, and stop() then
lowered fe_valid before the rising edge. The block took nothing, as the
interface requires, and the model's intake count stayed one too high:

::

    BENCH FAIL schedule: traffic cycle 9663 has fe_ready 1 and dec_valid 1, expected 0 and 1

At S = 12 the last cycle lies in the full intake's wait for the next slot
start, fe_ready is low and no push is counted, so the race showed only at
S = 8, where the cycle is the second after a slot start.

The front end is now stopped 0.5 ns after the rising edge that closes the
last cycle (commit 841fbee), so the block takes the push that the driver
and the model count. The task samples fe_ready and the transfers at the
same falling edges as before, and the schedule model runs in every cycle
as before, for one more cycle at the end. The diff against release 1.4's
testbench touches that task alone. At LANES = 2 the pulses run's log is
unchanged but for the simulator's wall time, and no figure of the three
LANES = 2 levels moved.

All twelve runs pass on the RTL and on the synthesized and final netlists
at both lane counts, and the four-state assertion runs (make assertions
LEVEL=xpic_lanes3) raise no assertion. Coverage and mutants of xpic_lanes3
now run in its own sign-off on all twelve runs, with the results in the
following table. The target make lanes3-function, which ran them on
eleven runs, is gone, and CI runs them with the speed grade's bench.

=======================  ====================  ====================
Figure                   Eleven runs (1.4)     Twelve runs (1.4.1)
=======================  ====================  ====================
Lines                    99.55%                99.55%
Branches                 98.52%                98.52%
Mutants, all             28 of 30              28 of 30
Mutants, control         20 of 20              20 of 20
Survivors                3, 26                 3, 26
=======================  ====================  ====================

The survivors are the base's two (closure report, section 4). Mutant 26 at
LANES = 3 is mutant 27 of the base, the saturation compare's bit that no
value of the sum can change.

3. Upset Bench at LANES = 3
===========================

Release 1.4 listed three gaps of the upset bench at LANES = 3. Each is
closed with figures derived from the lane count, so that both lane counts
run the same bench (commit 3cfa949).

* Up to ceil(WRITE/S) slots lie between start and write, two at S = 12
  and three at S = 8. The lost-strobe upsets now drop each of them in
  turn, and a group fails if a slot was never dropped.
* The slot-strobe runs cover ticks 0 to 3G+11, the last tick that the RTL
  reads (regressor select and coefficient issue), 0 to 29 at LANES = 2 and
  0 to 23 at LANES = 3, in place of 0 to 31.
* The stream also holds paced traffic that the model schedules at the
  level's lane count, with the front end offering in 40% of the cycles
  and the decoder ready once a slot on average, and the model's symbols
  for it. A control run requires the golden block to give the model's
  symbols, held starts and last cycle, with dut in lockstep. Each credit
  upset then lands in that traffic at four waits for a credit and must
  recover as in the full-rate groups.

The new lines of run Y's upset steps are given below, in both simulators
alike:

::

    UPSET paced traffic: LANES 2, 4641 symbols, last in cycle 65226 (model 65226), 9480 starts held for a credit in 870 waits (model 9480 in 870)
    UPSET slot strobes: ticks 0 to 29, settled within 5 symbols, bound 818 symbols
    UPSET group strobe lost: 22 runs, 0 failed, runs by slot oldest 12, newest 10
    UPSET paced traffic: LANES 3, 4641 symbols, last in cycle 44171 (model 44171), 7024 starts held for a credit in 1000 waits (model 7024 in 1000)
    UPSET slot strobes: ticks 0 to 23, settled within 6 symbols, bound 818 symbols
    UPSET group strobe lost: 18 runs, 0 failed, runs by slot oldest 8, middle 2, newest 8
    UPSET group strobe lost in paced traffic: 12 runs, 0 failed, runs by slot oldest 4, middle 4, newest 4

The paced files differ between the lane counts, and the full-rate files
differ only in the lane count of their header. make upset-faults, run on
commit ea03fe6, catches both broken copies in both simulators at both lane
counts, in 52 and 12 of the 78 settings runs. The new checks were seen to
fail on a bench that skipped the middle slot (no run lost its strobe), on
paced traffic of the other lane count (refused at load, and with the
header forced, 21,871 held starts against the model's 9,480), and on an
RTL copy whose credit count left out the write tick (4,277 symbols against
4,641). The old groups catch that RTL fault too.

4. Runs Y and Z
===============

Run Y was ``make signoff`` of commit 3cfa949 from a clean checkout with
an empty build folder. It took 74 minutes and gave SIGNOFF PASS on all
four levels, but 3 of its 29 own steps failed, the target checks of the
base, the ECO and the metal-only revision:

::

    MISS  utilization at the first placement 53.70% (1353474 um2 in 2520474 um2, target 51.5 to 52.5%)
    Floorplan check: 1 misses

The floorplan check holds the first placement of xpic at the figure
listed under floorplan-utilization-xpic in signoff/pending. The commit
that took the speed grade's four rows out of that file had emptied it, so
the listed miss (finding U1) became a miss. The row was put back (commit
ea03fe6), and the check then gave "all targets met but 1 listed miss" on
run Y's layout. The check is thus seen to fail when its listed row is
missing.

Run Z was ``make signoff`` of commit ea03fe6 from a clean checkout with an
empty build folder. It took 74 minutes, and all 29 own steps passed. Both
runs' results are given in the following table.

==============  ============================  ============================
Level           Run Y (3cfa949)               Run Z (ea03fe6)
==============  ============================  ============================
xpic            SIGNOFF PASS (30); target     SIGNOFF PASS (30); own
                checks failed                 checks pass
xpic_eco        SIGNOFF PASS (31); target     SIGNOFF PASS (31); own
                checks failed                 checks pass
xpic_meco       SIGNOFF PASS (31); target     SIGNOFF PASS (31); own
                checks failed                 checks pass
xpic_lanes3     SIGNOFF PASS (30); own        SIGNOFF PASS (30); own
                checks pass                   checks pass
Own steps       26 passed, 3 failed           29 passed, 0 failed
==============  ============================  ============================

The last lines of run Z's log and of its sign-off of the speed grade
read:

::

    SIGNOFF PASS xpic_lanes3: 30 passed; not applicable: frozen, rebuilt, levels, faults
    29 passed, 0 failed
    signed off: SIGNOFF PASS on xpic, xpic_eco, xpic_meco and xpic_lanes3, and every own check passed

The final DEFs of the four levels in both runs are byte-identical to run
X's, so the extra rules' pass of release 1.4 on the speed grade's layout
(862 rules, 11,642 s) stands for it, as the pass of release 1.3 stands
for the three LANES = 2 layouts. The figures of every level are those of
run X and of the speed grade's record run, and runs/signoff.csv is
unchanged. The speed grade's routed layout is shown below.

.. image:: xpic_lanes3_routed.png
   :width: 100%

The release runs (``signoff run --release``) ran on run Z's layouts, each
with an output folder of its own, and gave the results in the following
table.

==============  ==================  ==========
Level           Verdict             Minutes
==============  ==================  ==========
xpic            SIGNOFF PASS (30)   20
xpic_eco        SIGNOFF PASS (31)   22
xpic_meco       SIGNOFF PASS (31)   23
xpic_lanes3     SIGNOFF PASS (30)   23
==============  ==================  ==========

Each ran on four threads beside run Z.

Release 1.4.1 is commit 79752d1, which adds the documents of these runs to
commit ea03fe6.

5. Not Checked
==============

The speed grade's late-change revisions were not built. At LANES = 3 the
full-rate groups drop the middle slot in 2 of 8 phases, and the paced
groups in 4 runs. Nothing compares dut's symbols during the paced
stretch after an upset. The bench only requires recovery and no more than
four symbols back to back after the stall. An upset that sets all three
copies of the queue count to 3 during a wait lets the 3-bit credit count
wrap and allows extra starts, which no single upset can do. The
comparison of the paced files between lane counts was made by hand, and
make does not repeat it. The bench instead checks the lane count in the
files and holds the golden block to the model's schedule.
