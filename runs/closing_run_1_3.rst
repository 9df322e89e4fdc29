.. ===========================================================================
.. closing_run_1_3.rst   upset protection and the closing run of release 1.3
.. ===========================================================================

=====================================================
Sargodha-XPIC Upset Protection and Release 1.3
=====================================================

1. Protected State
==================

Every register of the RTL was read and sorted into protected state and
state that traffic refreshes (specification, section 16.1). The review's
list grew by the intake's count, which no slot brings back in step, and by
the carrier frequencies. The upset bench showed that an upset of freq bit
13 or above is pulled in over thousands of symbols, and that one of bit 19
or above leaves the tracker unlocked for good while CONTROL.adapt is set,
since the coefficient update follows the spinning phase. Two other counts
that would have needed copies, the regressor history's read word and
parities and the tracker's count of held SOF hits, are now derived from
the slot strobes in every cycle. A bound check compared the derived values
with the old registers in every cycle of every bench run at LANES = 2, 3
and 4, and failed on a wrong formula.

A restart of the coefficients on frame loss was built and left out. With
it the frame-loss case no longer locked again (best SOF count 36 against
40), because reset coefficients do not cancel the cross-polar leak and the
reset carrier left the constellation near a quadrant edge.

The RTL change (commit 7e09253) holds 133 bits of the base, and 141 of the
late-change revisions, in 399 and 423 flip-flops. Synthesis at LANES = 2
gives the figures in the following table.

=========================  ==============  ==============
Figure                     Release 1.2     Release 1.3
=========================  ==============  ==============
Cells (sign-off size)      43,285          44,596
Registers                  4,538           4,824
Area with the SRAMs        1,250,144 um2   1,273,016 um2
Slack by the estimate      +0.01 ns        +0.02 ns
=========================  ==============  ==============

2. Room at the First Placement
==============================

The first placement read 52.48% with spares in release 1.2, 500 um2 under
the window's 52.5% (finding U1). The repair of that release was read first.
Its setup repair after global routing added 1,136 buffers, rebuilt 1,669
cones and resized 9,383 cells, 21,496 um2 in all, on the multiplier and
rotator paths of the update lanes and carriers. Its estimate put those
paths 0.4 to 0.9 ns below sign-off's extraction, so it lifted paths that
never limited the block and made the limiting one worse (+0.506 ns without
it, +0.366 ns with it). With that step left out, the release 1.2 base met
every sign-off limit at 714,600 um2 in place of 731,924 um2, at 26.28 mW in
place of 27.07 mW, with the SRAM inputs at +0.061 ns of hold. The hold
repair after global routing, the heavier slow-corner RC and timing-driven
placement were each taken out in a trial as well, and each was needed.

That step comes after the first placement, so it makes no room in the
window. Three attempts at room there were made, and they are given in the
following table. Recovery counts only where the final cell area falls as
much as the first placement's.

=====  ============================================  =================  ==================  =========
Try    Change                                        First placement    Final cell area     Counted
=====  ============================================  =================  ==================  =========
1      no setup repair after global routing          no change          -17,324 um2 on the  yes
                                                                        1.2 base
2      synthesis at its high effort                  -4,024 um2         +866 um2            no
                                                     (-0.16 points)
3      history and hit counts derived, not held      -2,415 um2         falls with it       yes
       three times
=====  ============================================  =================  ==================  =========

The first placement of the released base holds 53.29% without spares and
53.70% with them (1,353,539 um2 of cells and macros in 2,520,474 um2), a
miss of 1.2 points. What limits it is the protection itself: 266 more
flip-flops of 63.5 um2 (16,900 um2), their voters, the scrub count and
UPSET_COUNT, and a spare kit that grew by 3,817 um2 to hold the
threshold's three copies. The outline is fixed. The floorplan check lists
the miss and holds the first placement at 53.70% or less: a bound of 53.50%
made it fail on this base.

::

    LISTED utilization at the first placement 53.70% (1353474 um2 in 2520474 um2, target 51.5 to 52.5%), at most 53.70% held
    Floorplan check: all targets met but 1 listed miss

The figures before and after are given in the following table: release
1.2 (run U), the release 1.2 base without the setup repair after global
routing (a trial on commit 63d72d9), and the released base of 1.3 (its
record run).

=================================  ==============  ==============  ==============
Figure                             Release 1.2     1.2, no repair  Release 1.3
=================================  ==============  ==============  ==============
First placement, with spares       52.48%          52.48%          53.70%
First placement, without spares    52.22%          52.22%          53.29%
Spare cells                        532, 6,474 um2  532, 6,474 um2  746, 10,291 um2
Final standard-cell area           731,924 um2     714,600 um2     761,228 um2
Power on the workload              27.07 mW        26.28 mW        27.97 mW
Setup, slow, func                  +0.366 ns       +0.387 ns       +0.439 ns
Hold, fast, func                   +0.039 ns       +0.028 ns       +0.084 ns
Hold into the SRAM inputs, fast    +0.056 ns       +0.061 ns       +0.086 ns
=================================  ==============  ==============  ==============

The protection costs 0.90 mW of the workload's power against release 1.2,
1.69 mW against the same base without the repair: the copies on the free
clock, the voters and the spare flops' clock pins. This is above the
plan's estimate of well under 0.5 mW and within the goal of 31.0 mW.

3. Copies in the Layout
=======================

After the first global placement, each bank's copies A, B and C take an
exclusive fence of their own with the cells that drive their data pins,
24 um apart, where that placement put the bank (flow/copy_fences.tcl). The
first placement runs without pins, so the output buffer's copies first
landed up to 417 um from dec_ready, over the port-register limit of
250 um. They are now fenced beside the decoder fence. The north fence
takes the whole band within reach of fe_valid, so the intake's copies join
it, in three blocks placed FIRM at its top with the copy gap between them.
The farthest port register then lies 221.9 um from its pin. The smallest
gap between the outlines of two copies of one bit is 24.48 um in each
revision, and the threshold's copies lie 82.67 um (all-layer) and
61.92 um (metal-only) apart. The following picture shows the fences, copy
A in red, B in green and C in blue.

.. image:: xpic_copies.png

The layout's repair read the SRAM inputs' hold 0.02 to 0.07 ns better than
sign-off did, and the first base of the new RTL gave +0.031 ns on
u_regs.wdata_q[6] into u_refs.u_sram_y. The SRAM clock pins now take
0.05 ns more hold uncertainty in the flow's constraints alone.

4. Tests
========

The bench's run inject writes UPSET_INJECT and then a setting, for every
copy of every ring-written setting in turn, during traffic, on the scrub
strobe, beside another ring write and across a core reset. The output is
bit-exact against the model, and UPSET_COUNT reads what the injections
imply: 29 of the 30 in the base and 32 of the 33 with the late change are
counted, since an injection of the value already held is not, and a core
reset clears the count. Every run reads UPSET_COUNT at its end. With UPSET_COUNT held at zero
in a scratch copy, the run failed.

The update-latency assertion now lets a skipped pilot write nothing and
requires every other to write within 16 cycles. It passes on the patched
RTL's threshold run, where release 1.2 recorded it failing.

The own upset bench (``make upset``) runs the RTL beside a copy without
upsets, in four states and in two. Its groups are given in the following
table, from a run on a tree whose RTL and bench equal those of commit
682c1fd. Each check must hold in every run of its group.

===============================  ======  ===========================================
Group                            Runs    Check
===============================  ======  ===========================================
state registers                  120     each copy flipped at a random cycle, a ring
                                         write, the scrub strobe and a core reset:
                                         ports and vote equal, one count a flip
controller around a read         51      the review's case: SKEW_X keeps its value
settings across a scrub          78      two copies of one bit flipped across a
                                         scrub strobe: ports equal, two counts
frequency, one copy              48      every bit of both carriers in mid-frame:
                                         ports equal for a frame, one count
frequency, three copies          96      measured only (specification, 16.8)
history write count              18      settled within 818 symbols
slot strobe                      64      settled within 818 symbols
reference word                   4       found by the read-back, loaded again, and
                                         the output settled
credits (release 1.0)            85      no stall, as before
===============================  ======  ===========================================

::

    UPSET group frequency, one copy: 48 runs, 0 failed
    UPSET group reference word: 4 runs, 0 failed
    UPSET PASS
    voter: caught in both runs   (settings across a scrub in 52 of 78)
    scrub: caught in both runs   (settings across a scrub in 12 of 78)

``make upset-faults`` builds two faulty copies of the RTL, one in which
copy B's voter reads copy A and one in which the deskew gate has no scrub
term, and requires the settings group to fail on each, in both
simulators. It does.

The sign-off's mutants drew a new survivor in control logic, mutant 103,
which inverts the read-data term of the frame tracker's register gate.
The gate then opens while idle, which only moves the edge at which an
injected copy is mended. The injection run now injects PILOT_PERIOD
around a scrub strobe as well, and its first read of UPSET_COUNT caught
the mutant (commit de25aca):

::

    fail run/test=inject: BENCH FAIL PILOT_PERIOD on a scrub strobe, first read: UPSET_COUNT reads 1, expected 0

5. Late-Change Revisions
========================

The all-layer and metal-only builds of the threshold's copies are recorded
in Sargodha-XPIC Threshold Copies in the Late Change Builds. On the
released base, the all-layer revision adds 440 cells, removes 15 and moves
3, and the metal-only revision uses 301 of the 746 spares and changes
Via1 to Metal5 only (``make meco-masks``).

6. Sign-off
===========

The record run of the base (``signoff run --record``) on the layouts of
commit 2ef638b gave SIGNOFF PASS with 29 checks and rewrote its rows of
runs/signoff.csv. The ECO and metal-only revisions' rows were written by
record runs of the checks that measure their figures (bench, size, power,
slack, exceptions, routing, goals and placement, and frozen for the
metal-only revision). The ECO revision's rows were written again on the
layout of commit a8ed55a, after the clock leaf fix below.

A release run of the ECO revision (``signoff run --release``) on the
layouts of 2ef638b failed the clock-pin slew check, after which it was
stopped. The late change's 25 flip-flops join ungated leaves of the frozen
tree, and eco.tcl let a leaf fill to 8 sinks, where the tree builds 6.

::

    FAIL  clocks       14 of 16 items passed, 948 s
            fail slew/func/typ_1p20V_25C: 173.65 ps (at most 150), u_update.u_coeff_write.u_threshold.copy_a[3]$_SDFF_PP1_/CLK; 8 of 4905 pins over

Run V is ``make signoff`` of commit 2ef638b from a clean checkout, with
build/ empty (73 minutes). Its layouts equal those of the record runs byte
for byte. It gave SIGNOFF PASS on xpic (30 checks, the record check
included) and xpic_meco (31 checks), and SIGNOFF FAIL on xpic_eco, with
30 checks passed and the clock-pin slew failed as above.

::

    == sign-off passed in 1216 s
    == eco-sign-off FAILED in 904 s
    == meco-masks passed in 485 s
    == meco-sign-off passed in 867 s
    19 passed, 1 failed
    not signed off: xpic PASS, xpic_eco FAIL, xpic_meco PASS, 1 steps failed

Six trials of the leaf choice were made on a working tree, each timed by
``signoff run --only clocks``. They are given in the following table.
Trial 6 is committed (a8ed55a).

=====  ================================================================  ===============
Trial  Leaf for each new flop                                            Slew over 150 ps
=====  ================================================================  ===============
1      nearest driver, at most 6 sinks before, one new flop a leaf       7 pins, 156.6 ps
2      as 1, drivers of drive 4 or more only                             44 pins, 263.7 ps
3      nearest sink, at most 6 sinks before, one new flop a leaf         7 pins, 157.4 ps
4      as 3, drivers of drive 4 or more only                             44 pins, 270.1 ps
5      as 3, weak drivers only for a flop within their sinks' box        17 pins, 196.5 ps
6      nearest driver, up to 8 sinks, no leaf of sg13g2_buf_1            none, 109.9 ps
=====  ================================================================  ===============

The failing pins of trials 1 and 3 all hang on one leaf,
clknet_leaf_62_core_clk, which the tree built with sg13g2_buf_1. A
timing run of the failed layout at the typical corner read every leaf that
took new flops. The sg13g2_buf_2 and sg13g2_buf_4 leaves with eight sinks,
two of them new, stayed at 72 to 113 ps, and only the sg13g2_buf_1 leaf
went over. Trials 2 and 4 took only the strongest leaves, which lie too far
from the seated copies. Trial 6 keeps the rule of 2ef638b and passes over
the leaves of the smallest buffer, so no new flop moves far. It leaves
setup on the skip flag's path at +0.168 ns, 0.042 ns under 2ef638b's, and
hold at +0.086 ns.

Run W is ``make signoff`` of commit a8ed55a from a clean checkout, with
build/ empty (82 minutes). Its base and ECO DEFs equal those of the trial
byte for byte, and its base and metal-only DEFs equal run V's. It gave
SIGNOFF PASS on all three levels, and every own step passed. Release
1.3 is commit 4277cf5, which adds this record to a8ed55a's sources.

::

    SIGNOFF PASS xpic: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS xpic_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS xpic_meco: 31 passed; not applicable: rebuilt, levels, faults
    20 passed, 0 failed
    signed off: SIGNOFF PASS on xpic, xpic_eco and xpic_meco, and every own check passed

The ECO revision's clock and frozen checks in run W read as follows.

::

    PASS  frozen       6 of 6 items passed, 307 s
    PASS  clocks       16 of 16 items passed, 560 s
            slew/func/typ_1p20V_25C: 109.91 ps (at most 150), u_update.u_coeff_write.u_threshold.copy_b[5]$_SDFF_PP1_/CLK; 0 of 4905 pins over

The figures of run W are given in the following table.

==============================  ==================  ==================  ==================
Figure                          xpic                xpic_eco            xpic_meco
==============================  ==================  ==================  ==================
Verdict (run W)                 SIGNOFF PASS        SIGNOFF PASS        SIGNOFF PASS
Power on the workload           27.97 mW            28.24 mW            28.06 mW
Setup, slow, func               +0.439 ns           +0.168 ns           +0.309 ns
Hold, fast, func                +0.084 ns           +0.086 ns           +0.086 ns
Hold into the SRAM inputs       +0.086 ns           +0.086 ns           +0.086 ns
Clock-pin slew, typical         98.6 ps             109.9 ps            98.9 ps
Standard-cell area              761,228 um2         766,366 um2         761,228 um2
Cells added, removed, moved     -                   440, 15, 3          0, 0, 0
Nets routed again or new        -                   798                 415
IR drop, worst rail             0.055%              0.057%              0.059%
==============================  ==================  ==================  ==================

The release runs (``signoff run --release``, an output folder each) on
run W's layouts gave SIGNOFF PASS on xpic (30 checks, 24 minutes),
xpic_eco (31 checks, 28 minutes) and xpic_meco (31 checks, 24 minutes),
run side by side. The kit's extra rules (the configurations
signoff/\*_extra_rules.toml with ``--only drc``, an output folder each)
passed on the ECO layout of the trial in 5,835 s, whose DEF equals run W's
and whose GDS differs only in its time stamps. They passed on the base and
metal-only layouts of run V, run side by side, in 9,192 s and 9,242 s, and
those DEFs equal run W's. The ECO run came later, on its own, so the three
were not run side by side.

::

    PASS  drc          3 of 3 items passed, 5835 s
            deck: ran 862 KLayout rules

The routed base of run W is shown in the following picture.

.. image:: xpic_routed.png

7. Not Checked
==============

- Two upsets in two copies of one bit within a scrub period, upsets of the
  bus controller's address and data in flight, the ring node and
  transients on the clock, reset and scan trees are outside the
  protection. The bench measures double upsets of freq only.
- Leaf buffers of the clock tree serve two copies of one bank in 20 of 74
  cases, and the state registers' copies share one next-state circuit, so
  one transient there can reach more than one copy.
- The decision-directed mode was not run with upsets.
- Glitch power is not counted, and the density rules were not run.
