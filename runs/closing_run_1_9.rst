.. ===========================================================================
.. closing_run_1_9.rst   carrier pull, relock after a loss, release 1.9
.. ===========================================================================

==========================================================================
Sargodha-XPIC Carrier Pull, Relock After a Loss and Release 1.9
==========================================================================

1. Wrong Decisions After a Lock Half a Turn Out (C6)
=====================================================

At the reset settings and geometry (FRAME_SLOTS 360, PILOT_PERIOD 16),
with clean QPSK at carrier phases of 152.0 degrees (X) and 180.1 degrees
(Y), the search of block specification section 7.3 turns both loops to a
quadrant centre half a turn from the reference phase, and the tracker
locks on the SOF of frame 0. Release 1.8 pulled a known symbol with
+-16,384 only while it lay in the quadrant opposite its reference point,
so the pull ended about 45 degrees into the turn. From there the
detector's own error, about 4,096 sin(phi) at these points, turned the
loop by about 1.4 degrees a symbol at kp = 4, too slowly for the rest of
the header. With CONTROL.decision clear the data symbols do not move the
loop, so every decision was wrong from the end of the header to the first
pilot block. The model of release 1.8 gave 2,879 wrong decisions in frame
0 of this stream (1,440 symbols a polarization), and 1,439 to 2,856 at
other phase pairs with one or both polarizations near 180 degrees.

2. Relock on an SOF Hit Formed Before the Restart (C7)
======================================================

While unlocked, the tracker locks on the hit of symbol m-3 (section 9.3).
After an unlock at symbol m the SOF windows of the next 25 symbols still
hold symbols that the old bank and loops filtered. A noise burst after an
SOF check can drive the bank far from the channel, and a bank whose cross
tap echoes the SOF a symbol late then gives a hit one symbol after the
true one. Release 1.8 locked on it at the symbol after the unlock and ran
one symbol behind the stream until the third missed check. The model
shows it for few noise draws: a search of seeds at FRAME_SLOTS 4 found a
few in a thousand, and about 40 seeds at the reset geometry gave late SOF
counts of 15 to 30 only, under SOF_THRESHOLD.

3. Mends
========

Commit 3d027e9 pulls every known symbol that lies outside the quadrant of
its reference point, and leaves freq as it is at a pulled symbol, since
the fixed pull would otherwise charge the integrator and leave a
frequency error after the header (sections 7.3 and 7.4). The same commit
lets the tracker take no hit after an unlock at symbol m until symbol
m+F+28, where m+F is the first symbol on the restarted bank at any slot
timing (F = 2 at LANES = 2 and 3, 3 at LANES = 4). The hold is a 5-bit
count in the tracker (section 9.3).

The model then showed that the wider pull also answers an impulse on a
pilot. In the threshold case (LOOP_GAIN 0x0056, so kp = 6) each pulled
symbol turns the loop by 22.5 degrees, and the EVM of the data symbols
rose from 10.26% to 15.60%. Commit 895ac2d keeps the pull from a
neighbouring quadrant to the known symbols of the header in which the
tracker locked, which the tracker flags and stages beside its search flag,
and a symbol opposite its point pulls at any time, as before. The results
of the model are given in the following table, from scripts kept outside
the tree, at LANES = 2.

======================================  ================  ================  ================
Case                                    Release 1.8       Pull outside the  Pull outside the
                                                          quadrant always   quadrant in the
                                                          (3d027e9)         lock's header
                                                                            (895ac2d)
======================================  ================  ================  ================
152.0 / 180.1 degrees, reset            2,879             0                 0
geometry, wrong decisions after the
header of frame 0
X from 0 to 355 degrees in steps of     37 of 72 pairs,   0 at every phase  0 at every phase
5, Y 97 degrees further, reset          1,365 to 1,453
geometry
The same at FRAME_SLOTS 4,              36 of 72 pairs,   0 at every phase  0 at every phase
PILOT_PERIOD 2, noise 8 LSB             188 to 199
threshold case, EVM of the data         10.26%            15.60%            10.45%
symbols
Noise of 180 LSB, mean square error     448.0, 460.0,     450.4, 448.6,     448.2, 444.0,
per part from frame 1 at three phase    443.2             443.2             442.5
pairs
======================================  ================  ================  ================

The hold after a loss moves no figure of these cases. In the model's self
test, points that turn again twelve symbols before a loss give hits on
both sides of it, and the tracker locks again exactly 30 symbols after the
loss at LANES = 2 and 3 and 31 at LANES = 4, against 2 symbols before.

4. Bench Runs phase_180 and stale_hit
=====================================

Commit 6402b64 adds two runs to the testbench. phase_180 sends the header,
16 data slots, the first pilot block and two more slots of a scrambled
frame at the reset settings, with carrier phases of 152.0 and 180.1
degrees, and judges every decision from the end of the header of frame 0.
stale_hit replaces the signal with noise of 1,500 LSB per part from
position 40 of frame 1 to the end of frame 3 (FRAME_SLOTS 4, PILOT_PERIOD
1). The bank then misses frame 4's clean SOF (a count of 23 at its
position, 45 a symbol late), and the frame is lost at position 28 of
frame 4. The run judges the frames from the relock on frame 5.

On the RTL of release 1.8, in the four-state simulator at both lane
counts, both runs fail on their own judging as well as on the bit-exact
compare:

::

    BENCH FAIL decoder: symbol 36 is x fe3ac y 15bf7, expected x fcbad y 15bf7
    BENCH FAIL phase_180: frame 0 has 2881 of 3310 decisions wrong, limit 0
    BENCH FAIL phase_180: frame 0 has a mean square error of 2978.26 per part, limit 1024.0
    BENCH FAIL stale_hit: frame 5 has 4 of 1114 decisions wrong, limit 0
    BENCH FAIL stale_hit: frame 5 has a mean square error of 556.68 per part, limit 4.0

With the relock rule of release 1.8 alone restored in the current RTL,
stale_hit fails with 19 wrong decisions and 689.42, so the run guards the
tracker's hold by itself. On the current RTL both runs pass at both lane
counts, bit-exact, with no wrong decision (stale_hit's frame 5 at 1.59
per part). The case summaries of the model are:

::

    phase_180: lock at output 29 (position 28), 0 of 3,310 decisions wrong from position 90
    stale_hit: unlock at output 2,261 (frame 4, position 28), relock at 2,819 (frame 5),
               FRAME_COUNT 3, LOSS_COUNT 1, STATUS 1

Both runs join existing chains (+then=relock,burst,phase_45,stale_hit and
+then=saturation,carrier_drift,phase_180), so the bases run 18 tests in 11
runs and the revisions 19 in 12.

5. Layouts
==========

5.1 Room in the outline of xpic (run AE)
----------------------------------------

Run AE was ``make signoff`` of commit 895ac2d in a clean checkout. Its
xpic layout passed, but the floorplan check failed:

::

    Utilization at the first placement, with spares: 53.83% (1356883 um2 of cells and macros)
    MISS  utilization at the first placement 53.83% (1356818 um2 in 2520474 um2, target 51.5 to 52.5%)
    == targets FAILED in 11 s

The listed figure of signoff/pending is 53.70%. The synthesis log showed
the cause: at high effort the effort-3 build of the new RTL rated 6.2%
worse than the medium build, which stood with 45,073 cells and 1,276,061
um2, against 43,579 cells and 1,266,786 um2 for the RTL of release 1.8,
whose effort-3 build stood. Release 1.9 adds 10 registers and some 40
gates, so the loss came from the build that the effort chose. Commit
9ad378e synthesizes LANES = 2 at max effort, which also builds at effort 4
and keeps the best of three by its estimate:

::

    Note: [FLOW-047] xpic: the build of effort 4 goal balanced stands; effort 2 goal balanced rates 0.8% worse, effort 3 goal balanced rates 7.0% worse
    Note: [FLOW-040] 43085 cells, 4845 of them registers, area 1265363.8; the clock of 7.14 ns is met with 0.001 ns to spare

A trial at high effort with goal area gave 43,992 cells and 1,272,015 um2.
The speed grade keeps the default effort: its netlist of 51,764 cells
(1,348,299 um2, 1,251 um2 above release 1.8's) fits its window. A first
run of commit 3d027e9 was stopped in its first layout, when the model
showed the wider pull's effect on impulses (section 3). Run AE was stopped
after the floorplan check, and a run of 9ad378e was stopped during its
xpic sign-off to take in the testbench of commit 6402b64. The record run
of xpic on that run's layout, whose final DEF equals run AF's, stands in
section 6.

5.2 ECO base lookup
-------------------

The ECO of xpic then stopped at its first step:

::

    Error: eco.tcl, 70 eco: core_reset/Q has no net

The script keys the base's cells by name up to the register type after
the dollar sign. The new base holds a tie on the reset pin of the register
core_reset, which the flow named core_reset$_DFF_P__10039, so both cells
took the key core_reset and the tie, found later, replaced the register.
Commit 5992e4d keeps a register against a later cell of the same key, in
the ECO and in the metal-only script. The ECO then added 454 cells, 25 of
them flip-flops, as before.

5.3 Fanout in xpic_meco
-----------------------

The record run of xpic_meco failed the electrical check:

::

    FAIL  electrical   13 of 19 items passed, 654 s
        fail fanout/func/slow_1p08V_125C: 1 pins over; worst u_regs.address_q[8]$_DFFE_PP_/Q 9 (at most 8)

In the new base u_regs.address_q[8] drives 8 pins with no buffered copy,
and the threshold's address decode took a ninth. The metal-only script
now hands the change's pins, and then the base loads nearest to it, to a
free spare buffer wherever a base net would pass 8 loads. On xpic_meco it
split that one net:

::

    meco: 1 base nets split at the fanout limit
    meco: 259 gates and 25 flops on spares, 415 nets touched, 138 of them had wires

The mask comparison again finds only Metal2 to Metal5 and Via1 to Via4
changed, and the record run of the new layout passes the fanout check.
xpic_lanes3_meco needs no split, and its layout is unchanged.

The figures before and after are given in the following table (run AD of
release 1.8 and the record runs of release 1.9).

==========================================  ==================  ==================
Figure                                      Release 1.8 (AD)    Release 1.9
==========================================  ==================  ==================
xpic, first placement with spares           53.46%              53.41%
xpic, synthesized cells                     43,569              43,075
xpic, cell area after route                 757,272 um2         746,239 um2
xpic, setup, slow                           +0.241 ns           +0.520 ns
xpic, power on the workload                 28.41 mW            27.47 mW
xpic_eco, setup, slow                       +0.042 ns           +0.486 ns
xpic_lanes3, first placement                51.71%              51.76%
xpic_lanes3, power on the workload          37.72 mW            38.51 mW
==========================================  ==================  ==================

No ECO or metal-only script became unused, so none is kept outside the
build.

6. Record Runs and Run AF
=========================

Each level's record run (``signoff run --record``, an output folder each)
gave the figures in the following table. The record run of xpic read the
layout of a clean checkout of commit 9ad378e, whose final DEF equals run
AF's, and the others the main build's layouts, whose final DEFs equal run
AF's at every level.

==================  ============  ==========  =========  ==========  ============  =========
Level               Verdict       Setup (ns)  Hold (ns)  Power (mW)  Area (um2)    Checks
==================  ============  ==========  =========  ==========  ============  =========
xpic                SIGNOFF PASS  +0.520      +0.069     27.47       746,239       29 passed
xpic_eco            SIGNOFF PASS  +0.486      +0.069     27.75       751,314       30 passed
xpic_meco           SIGNOFF PASS  +0.371      +0.071     27.57       746,239       30 passed
xpic_lanes3         SIGNOFF PASS  +0.371      +0.077     38.51       835,936       29 passed
xpic_lanes3_eco     SIGNOFF PASS  +0.340      +0.078     38.79       841,152       30 passed
xpic_lanes3_meco    SIGNOFF PASS  +0.322      +0.076     38.60       835,936       30 passed
==================  ============  ==========  =========  ==========  ============  =========

Setup is that of mode func at the slow corner, and hold at the fast corner.
The check counts leave out the checks that do not apply to a level (the
record check itself, rebuilt, levels, faults, and frozen on the bases).
The xpic_meco row is its second record run, on the split fanout.

Run AF is ``make signoff`` in a clean checkout of commit 6402b64, which
took 208 minutes beside the record runs and CI. Commits that change
only runs/signoff.csv (219430e, 4f73f3d, 0fbdae3, 88f371f, 3aea90d, 223ac5b
and 6cca060) were pulled into the checkout before the sign-off of their
level read the file, and so were commit 5992e4d, which mends the ECO
scripts' base lookup (section 5.2), before the first ECO step, and commit
5c7d28f, which splits a base net at the fanout limit in the metal-only
script (section 5.3), before the speed grade's metal-only step. The
metal-only layout of xpic had been built before 5c7d28f, and its sign-off
failed the fanout check:

::

    SIGNOFF FAIL xpic_meco (not signed off): 30 passed; failed: electrical; not applicable: rebuilt, levels, faults

In the same checkout, after run AF's xpic_meco step, that layout was built
again with 5c7d28f (make meco-layout meco-views), its own steps were run
again (meco-masks, meco-masks-fault, meco-checks, meco-copies and
meco-equiv, all passed) and its sign-off gave SIGNOFF PASS. Its final DEF
equals that of the main build. The summary of run AF and of that step
reads:

::

    SIGNOFF PASS xpic: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS xpic_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF FAIL xpic_meco (not signed off): 30 passed; failed: electrical; not applicable: rebuilt, levels, faults
    SIGNOFF PASS xpic_lanes3: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS xpic_lanes3_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS xpic_lanes3_meco: 31 passed; not applicable: rebuilt, levels, faults
    41 passed, 1 failed
    not signed off: xpic PASS, xpic_eco PASS, xpic_meco FAIL, xpic_lanes3 PASS, xpic_lanes3_eco PASS, xpic_lanes3_meco PASS, 1 steps failed

    == meco-layout passed in 66 s
    == meco-masks passed in 462 s
    == meco-checks passed in 19 s
    == meco-copies passed in 3 s
    == meco-equiv passed in 12 s
    SIGNOFF PASS xpic_meco: 31 passed; not applicable: rebuilt, levels, faults

The floorplan check passes on the first placement of xpic held at the
figure of 53.70% listed in signoff/pending. That placement misses the
specification's window, so the block is not signed off. The final DEFs of
run AF equal those of the record runs at every level, byte for byte.

7. Not Run or Open
==================

- The kit's extra rules and density rules were not run on these layouts.
- No release run (``signoff run --release``) was made on release 1.9.
- The first placement of xpic, 53.41% with spares, stays above the window
  of 51.5 to 52.5% and in signoff/pending (finding U1).
- stale_hit shows the relock's hold on one noise draw at FRAME_SLOTS 4.
  No draw at the reset geometry left a bank whose echo of the SOF reached
  SOF_THRESHOLD, so the case of the fault report at that geometry is not
  in the bench.
- phase_180 runs one phase pair at the reset geometry. The model swept
  the phase in steps of 5 degrees; the bench does not.
- The upset bench's recovery figures moved (block specification, section
  16.8): bit 20 of either frequency with CONTROL.adapt clear no longer
  loses the frame, and bit 19 of X with CONTROL.adapt set loses it 2,671
  symbols after the upset; in both the output does not settle within 11
  frames. The upset bench passes at both lane counts.
- The model runs of section 3 came from scripts kept outside the tree.
- The upset bench's weaknesses, the mutants 3 and 28 (27 at LANES = 3),
  glitch power and the rtl check's random points stand as in release 1.8.
