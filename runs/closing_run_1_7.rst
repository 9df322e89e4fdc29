.. ===========================================================================
.. closing_run_1_7.rst   frame recovery after a burst, release 1.7
.. ===========================================================================

==========================================================================
Sargodha-XPIC Frame Recovery After a Burst and Release 1.7
==========================================================================

1. No Lock After a Burst That Begins After an SOF Check (C4)
============================================================

Release 1.6 withheld the coefficient update while the tracker's miss
count was not zero. The miss count changes only at position 28 of a
frame, so every known symbol between the start of a burst and the next
SOF check still updated the bank. A model run with FRAME_SLOTS 32,
PILOT_PERIOD 1, every other register at its reset value, and noise of
1,500 LSB per part from position 40 of frame 4 to the end of frame 7 lost
the frame in frame 7 and never locked again: 6,967 of 8,172 decisions
were wrong in frame 8, and STATUS read 0 and FRAME_COUNT 5 at the end.
About a frame of PLSC and pilot symbols had driven the main taps near
zero before the first missed check.

2. Restart of the Coefficient Bank
==================================

At the symbol at which the tracker unlocks, with CONTROL.adapt set, every
entry of the bank now takes its reset value in place of the symbol's
update, and the main taps h_xx[3] and h_yy[3] take the values that they
held before the update of the last symbol that locked or confirmed
(commit bff9a61, block specification, section 9.3). The tracker stages
two more flags beside the update flag, and the restart and the keeping of
the main taps run through the write sequence of the symbol's own update,
so a filter pass still reads one version of the bank (section 5.5). The
change costs 84 registers and 2 clock gates, 390 cells in all.

A full reset of the bank was tried first in the model. It mended the
burst, but the frame-loss case of the testbench then never locked again:
its SOF count stayed at 28 to 36 of 50 after the loss, and the same case
started from a core reset at symbol 700, 1,000 or 1,200 never locked
either. The main taps carry the channel's gain and phase, which the
restarted carrier loops lack. Keeping all 24 entries at the last hit
would have passed as well, at 864 more flip-flops. With the main taps
kept, the model gave the results in the following table (LANES = 2,
mean square error per part of the first clean frames).

======================================  ==================================  ==================================
Case                                    Before (release 1.6 rule)           After (restart, main taps kept)
======================================  ==================================  ==================================
FRAME_SLOTS 32, burst from position 40  6,967 of 8,172 decisions wrong in   none wrong; 4.68, 1.88 and 1.77
of frame 4 to the end of frame 7        frame 8; STATUS 0, FRAME_COUNT 5    in frames 8 to 10; STATUS 1,
                                                                            FRAME_COUNT 11
FRAME_SLOTS 4, the same burst (bench    343 of about 1,115 wrong in frame   none wrong; 22.20, 1.97 and 2.20
case burst)                             8; STATUS 0, FRAME_COUNT 5          in frames 8 to 10; STATUS 1,
                                                                            FRAME_COUNT 9
relock (burst at a frame boundary,      none wrong; 355.02, 209.51 and      none wrong; 58.79, 32.03 and
carrier loops off)                      138.61 in frames 10 to 12           21.56
frame_loss (leak of -15 and -18 dB,     locked again at symbol 1,334        locked again at symbol 1,334
frequency offsets)
======================================  ==================================  ==================================

These model runs came from a script kept outside the tree. The bench
case burst stands in the tree (section 3).

3. Bench Run burst
==================

The run burst sends twelve frames of 558 symbols (FRAME_SLOTS 4,
PILOT_PERIOD 1) at the reset CONTROL of 0x000D, so both carrier loops
run, with noise of 1,500 LSB per part from position 40 of frame 4 to the
end of frame 7. 186 known symbols of noise reach the coefficients before
the first missed check, and the frame is lost in frame 7. As relock does,
the bench judges every clean frame against the sent points and reads
STATUS, FRAME_COUNT and LOSS_COUNT at the end. Every design file runs it
after relock (+then=relock,burst), so the bases run 15 tests in 11 runs
and the revisions 16 in 12.

On the RTL of commit 54522dd the run fails at LANES = 2. The bit compare
fails first (2,759 of 6,696 symbols). With the simulator let past it
(+verilator+error+limit), the judged checks fail as well:

::

    BENCH FAIL burst: frame 8 has 422 of 1114 decisions wrong, limit 0
    BENCH FAIL burst: frame 8 has a mean square error of 3502.62 per part, limit 1024.0
    BENCH FAIL burst: frame 11 has 412 of 1114 decisions wrong, limit 0
    BENCH FAIL burst: STATUS reads 0000 at the end of the case, expected 0001
    BENCH FAIL burst: FRAME_COUNT reads 5, expected 9

On commit bff9a61 it passes:

::

    burst: frame 8, 0 of 1114 decisions wrong, mean square error per part 21.97
    burst: frame 9, 0 of 1116 decisions wrong, mean square error per part 1.87
    burst: STATUS 0001, FRAME_COUNT 9, LOSS_COUNT 1
    BENCH PASS

4. Upsets of the Carrier Frequency
==================================

The bank's restart also acts after an upset of all three copies of a
high carrier frequency bit, which loses the frame. The upset bench (make
upset, on the RTL of bff9a61) now finds every such frame again at both
lane counts. The changed rows of the block specification's section 16.8
are given in the following table, at LANES = 2 with CONTROL.adapt set.

==========================  ==================================  ==================================
Bits, three copies          Release 1.6                         Release 1.7
==========================  ==================================  ==================================
X 20 and 21, Y 20 to 22     not locked again within 11 frames   X 20 to 23 and Y 21 to 23: locked
                                                                again one frame after the loss,
                                                                settled within 1,465 symbols of
                                                                the upset; Y 20: locked again two
                                                                frames after the loss, not settled
Y 19 and 23                 locked again, not settled within    Y 19: settled within 2,145 symbols
                            11 frames                           (2,388 at LANES = 3)
X 22 and 23, Y 16           settled within 2,031 symbols        settled within 1,610 symbols
==========================  ==================================  ==================================

Both runs of the bench (four states and two) passed at LANES = 2 and 3.

5. Layouts
==========

The new netlist holds 390 cells more at LANES = 2 (45,098) and 252 more
at LANES = 3 (51,987). The first placement of xpic reads 54.04% with the
spares (53.64% without), from 53.74%, and signoff/pending holds the new
figure. All six levels were laid out again with the scripts of release
1.6. The sign-off's own extraction and timing (``signoff run --only
parasitics,slack``) on the first layouts gave the setup slacks in the
following table.

=================  ===============  =================================
Level              First layout     Record run
=================  ===============  =================================
xpic               +0.377 ns        +0.377 ns
xpic_eco           +0.312 ns        +0.312 ns
xpic_meco          +0.038 ns        +0.038 ns
xpic_lanes3        +0.369 ns        +0.369 ns
xpic_lanes3_eco    +0.194 ns        +0.194 ns
xpic_lanes3_meco   -0.508 ns        +0.185 ns (strobe rule below)
=================  ===============  =================================

The speed grade's metal-only script took the judge strobe of X from a
copy eight buffer stages down slot_tick[14]'s tree, behind a buf_2 with
four loads, for its 152 um of wire, and the skip flag's path failed:

::

    -0.5079   slack (VIOLATED) Startpoint: u_sched.slot_tick[14]$_SDFF_PP0_ Endpoint: spare_local_0_1
         4  123.1389    0.3979    0.3958    3.1505 ^ rebuffer7274/X (sg13g2_buf_2)
         8   63.1798    0.1327    0.3898    3.5403 ^ spare_strobe_18_2/X (sg13g2_buf_4)

The tap arrived 1.4 ns after the register's output. The script counted 50
um of wire for each stage of a tree; in the speed grade's tap mode a
stage now counts 150 um, about the wire that one stage's 0.13 ns buys
(62ee6c7). The script then takes slot_tick[14]'s own output through
spare_strobe_14_1, 757 um from the fence, and the path has +0.185 ns.
xpic_meco uses the driver mode, whose weight stays 50 um, and its mapping
is unchanged.

xpic_meco keeps +0.038 ns on the same kind of path. The timed placement
left u_sched.slot_tick[16] 429 um from the strobe buffers that the first
placement seated beside it, and the change's mapped a22oi_1 drives seven
loads in 0.87 ns. A metal-only change cannot resize a spare, so the
figure stands.

The record runs (``signoff run --record``, an output folder each) gave
SIGNOFF PASS on all six levels and recorded their figures in
runs/signoff.csv (commits 8edee5f and c842fa0). The figures are given in
the following table.

=================  =========  =========  ========  ========  =============
Level              Setup      Hold       Power     Cells     Cell area
=================  =========  =========  ========  ========  =============
xpic               +0.377 ns  +0.091 ns  27.92 mW  45,098    758,789 um2
xpic_eco           +0.312 ns  +0.091 ns  28.20 mW  45,558    763,815 um2
xpic_meco          +0.038 ns  +0.095 ns  28.03 mW  45,558    758,789 um2
xpic_lanes3        +0.369 ns  +0.063 ns  38.09 mW  51,987    842,078 um2
xpic_lanes3_eco    +0.194 ns  +0.073 ns  38.39 mW  52,440    847,111 um2
xpic_lanes3_meco   +0.185 ns  +0.058 ns  38.19 mW  52,440    842,078 um2
=================  =========  =========  ========  ========  =============

Power grew by 0.68 mW at LANES = 2 (27.24 to 27.92 mW, goal 31.0 mW) and
by 0.38 mW at LANES = 3 (37.71 to 38.09 mW, goal 41.9 mW), with the
wire length at LANES = 2 up by 1.7% (3.00 to 3.05 m). The power by unit
was not broken down for this release.

6. Own Checks That Fail
=======================

Two own targets are missed on these layouts, and both stand in
signoff/pending with their figures:

::

    port registers of 126 ports: farthest 257.6 um (fe_data_y[13] to u_intake.entry_q\[13\]$_DFFE_PP_), limit 250 um
      north gap            overflow    1 tracks
    Channel overflow check: 1 channels overflow

The first holds in xpic_lanes3 and its two revisions. The front-end
fence is 160 um square and 70% full, and the pins span 200 um above it,
so parts of the fence lie more than 250 um from some pins. The timed placement
put bit 13's register there (release 1.6: 235.3 um at most). The second
is xpic_meco's: the global route of its final database, with every wire
cleared, finds one gcell of the north gap (x 1,605.6 to 1,612.8 um, y
662.4 to 669.6 um) one track over its adjusted capacity, on base nets of
the intake (fe_data_y[2], u_intake.entry_q[161] and others). The base's
own route has no overflow there, and the router reports free tracks in
that gcell. Neither has been mended in this release (section 9).

7. Run AC
=========

Run AC was ``make signoff`` in a clean checkout with build/ empty. It
started on commit 8edee5f, and six later commits were pulled into the
checkout while it ran: the pictures, two changes to the rows of
signoff/pending, the record of xpic_lanes3_eco and xpic_lanes3_meco
(runs/signoff.csv, pulled before the speed grade's first sign-off), and
two changes to the block specification's sections 12.2 and 17.6. None of
them touches an input of the layouts. The steps that ran before a pull
read the earlier files, which differ only there; the floorplan check reads
only its own level's row of signoff/pending, which did not change. Run AC
therefore stands for commit 5f2d675. It took 181 minutes beside
the record runs, the release runs and CI, and ended:

::

    SIGNOFF PASS xpic: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS xpic_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS xpic_meco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS xpic_lanes3: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS xpic_lanes3_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS xpic_lanes3_meco: 31 passed; not applicable: rebuilt, levels, faults
    38 passed, 4 failed
    not signed off: xpic PASS, xpic_eco PASS, xpic_meco PASS, xpic_lanes3 PASS, xpic_lanes3_eco PASS, xpic_lanes3_meco PASS, 4 steps failed

The final DEFs of all six levels equal those of the record runs byte for
byte, so the recorded figures stand for them, and the record check of
every level passed against runs/signoff.csv. The four failed steps are
the port-register check of the three speed-grade levels and the channel
check of xpic_meco (section 6). The pictures in this folder were drawn
from the record runs' layouts.

The bench, coverage and mutant figures of run AC are given in the
following table.

==================  ==================  ==============  ==============  ==========================
Level               Bench runs          Lines           Branches        Mutants (all, control)
==================  ==================  ==============  ==============  ==========================
xpic                15 tests, 11 runs   99.83%          98.83%          28 of 30, 20 of 20
xpic_eco            16 tests, 12 runs   99.83%          98.85%          28 of 30, 20 of 20
xpic_meco           16 tests, 12 runs   99.83%          98.85%          28 of 30, 20 of 20
xpic_lanes3         15 tests, 11 runs   99.83%          98.83%          28 of 30, 20 of 20
xpic_lanes3_eco     16 tests, 12 runs   99.83%          98.85%          28 of 30, 20 of 20
xpic_lanes3_meco    16 tests, 12 runs   99.83%          98.85%          28 of 30, 20 of 20
==================  ==================  ==============  ==============  ==========================

The survivors are the base's two at both lane counts, 3 and 28 (27 at
LANES = 3), as in release 1.6.

8. Release Runs and CI
======================

The release runs (``signoff run --release``, two threads and an output
folder each) ran on the record runs' layouts in the working checkout,
beside run AC. All six passed:

::

    SIGNOFF PASS xpic: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS xpic_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS xpic_meco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS xpic_lanes3: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS xpic_lanes3_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS xpic_lanes3_meco: 31 passed; not applicable: rebuilt, levels, faults

A fresh clone of commit c2c360f passed ``.ci/run`` with an empty HOME: 19
passed, 0 failed, in 28 minutes beside run AC, the record runs and the
release runs, against the aim of 20. The burst run lengthens each of the
four mutant runs.

Release 1.7 is commit 711c620, which adds the documents of these runs to
commit 5f2d675.

9. Not Checked
==============

The model runs of sections 1 and 2 came from a script outside the tree,
and only the bench run burst stands in the tree. The old RTL was run with
the burst case at LANES = 2 alone. The kit's extra rules and density
rules were not run on this release, and glitch power is not counted. The
power by unit was not broken down for the new layouts. For the two
own-check misses of section 6, one trial was made outside the tree: a front-end
fence reaching 10 um from the SRAMs' sides and 145 um tall, to hold the
same cells nearer the pins. It did not place (the placer read 104% of the
fence's rows taken), since the rows beside the SRAMs end at their
halos. Both misses stand without a fix.
