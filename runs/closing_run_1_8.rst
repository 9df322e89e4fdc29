.. ===========================================================================
.. closing_run_1_8.rst   carrier search, layout repairs, release 1.8
.. ===========================================================================

==========================================================================
Sargodha-XPIC Carrier Search, Layout Repairs and Release 1.8
==========================================================================

1. No Lock at a Carrier Phase Near 45 Degrees (C5)
==================================================

The SOF correlation of block specification section 9.2 maps each
derotated symbol to the quadrant of its signs. The pi/2-BPSK SOF symbols
lie in the quadrant centres only while the residual carrier phase is near
a multiple of 90 degrees. At 45 degrees they lie on the I and Q axes, the
sign of one part is noise, and about half of the 50 differential
comparisons fail. While the tracker was unlocked no symbol was known, and
with CONTROL.decision clear the phase error was forced to 0, so the loops
never turned the phase towards a quadrant centre. The reference model of
release 1.7, at the reset settings with FRAME_SLOTS 4 and PILOT_PERIOD 2,
never locked at 45 or 135 degrees in 12 frames. A scan of phases in steps
of 10 degrees found a second fault near 180 degrees: the tracker locked,
the known symbols' detector has no slope at 180 degrees, the coefficient
update drove the main taps through zero, and the frame was lost three
times in 12 frames (STATUS 0, FRAME_COUNT 3, LOSS_COUNT 3).

2. Search by Decision and the Pull Opposite a Known Point
=========================================================

Commit 67dd8b9 changes the phase detector (block specification, section
7.3) in two ways. While the tracker is unlocked every symbol is taken by
its hard decision, whatever CONTROL.decision says, so the loop turns any
constant phase towards a quadrant centre before the SOF. The tracker
stages a search flag for this at T+3 and T+9, beside its known flag. A
known symbol whose point lies in the quadrant opposite its reference
point gives a phase error of +-16,384, the sign of the plain output and
four times its figure at 90 degrees. The decisions alone settled the
loop at 180 degrees from 150 to 210 degrees, and a pull of 4,096 still
missed the SOF check of frame 1 there, while 8,192 and 16,384 confirmed
every SOF.

The restart of the coefficient bank at a frame loss of release 1.7 kept
the main taps of the last SOF hit, because a full reset left the
restarted loops unable to lock at the channel's phase, which was this
fault. With the search the full reset relocks, so the kept taps and their
flags were removed (72 flip-flops of taps, 6 of flags, 2 clock gates).
The model gave the results in the following table, at LANES = 2, noise of
10 LSB per part and the reset settings but the frame geometry.

======================================  ==================================  ==================================
Case                                    Release 1.7                         Release 1.8
======================================  ==================================  ==================================
45 degrees, 12 frames of 486 symbols    never locked; STATUS 0,             locked on the first SOF, 1 wrong
                                        FRAME_COUNT 0                       decision in frame 0; FRAME_COUNT
                                                                            12, LOSS_COUNT 0
135 degrees                             never locked                        locked on the first SOF;
                                                                            FRAME_COUNT 12
180 degrees                             locked, lost three times;           locked on the first SOF; no wrong
                                        FRAME_COUNT 3, LOSS_COUNT 3         decision from frame 1; FRAME_COUNT
                                                                            12
0 to 350 degrees in steps of 10         170 to 190 lost three times, 160    every phase locked on the first SOF
                                        and 200 one SOF missed, the other   and confirmed every SOF
                                        31 confirmed every SOF (45 and 135
                                        fall between the steps)
45, 135, 225, 315 degrees at 100 and    (not run)                           locked on the first or second SOF
200 LSB of noise per part                                                   at every phase; FRAME_COUNT 10 to
                                                                            12
frame_loss (leak of -15 and -18 dB)     locked again at symbol 1,334        locked again at symbol 1,334, with
                                                                            a full bank reset
burst                                   frame 8: 22.20, none wrong;         frame 8: 3.89, none wrong;
                                        FRAME_COUNT 9                       FRAME_COUNT 9
relock (carrier loops off)              frames 10 to 12: 58.79, 32.03,      frames 10 to 12: 180.32, 97.79,
                                        21.56                               66.27
======================================  ==================================  ==================================

These model runs came from scripts kept outside the tree; the bench case
phase_45 stands in the tree (section 3). relock's clean frames after the
loss now settle as its first frames do after a core reset, since nothing
of the bank is kept.

3. Bench Run phase_45
=====================

The run phase_45 sends twelve frames of 486 symbols (FRAME_SLOTS 4,
PILOT_PERIOD 2) at the reset CONTROL of 0x000D, both polarizations turned
by 45 degrees, with noise of 10 LSB per part, and writes all 512 reference
words (commit 375a634). It is judged from the lock on the first SOF,
position 28 of frame 0: no wrong decision, a mean square error of at most
4.0 per part from frame 1, then STATUS.locked set, FRAME_COUNT 12 and
LOSS_COUNT 0. Every design file runs it after burst
(+then=relock,burst,phase_45), so the bases run 16 tests in 11 runs and
the revisions 17 in 12.

On the RTL before commit 67dd8b9, in the four-state simulator at both lane
counts, 5,830 of 5,832 symbols differ, 372 of 916 judged decisions of
frame 0 and 358 to 428 of 972 in each later frame are wrong, with a mean
square error of about 2,380 (34 failed checks in all, LANES = 2):

::

    BENCH FAIL decoder: symbol 2 is x 173ff y 16002, expected x 173fe y 16401 (traffic cycle 50)
    BENCH FAIL phase_45: frame 0 has 372 of 916 decisions wrong, limit 0
    BENCH FAIL phase_45: frame 1 has a mean square error of 2378.76 per part, limit 4.0
    BENCH FAIL phase_45: STATUS reads 0000 at the end of the case, expected 0001
    BENCH FAIL phase_45: FRAME_COUNT reads 0, expected 12

On commit 67dd8b9 it passes at both lane counts: no mismatch, no wrong
decision, errors of 2.12 to 3.11 per part, STATUS 0001, FRAME_COUNT 12,
LOSS_COUNT 0. The threshold case's two bound rows now put the error of
16t+15 on a diagonal and that of 16t+16 on an axis, because the loops turn
before the lock and the first known symbols no longer see a branch phasor
of zero. A turn can only lower the first magnitude and raise the second,
so the base case keeps no row that the rotated error would decide
otherwise, and threshold_45 keeps 8.

4. Upsets of the Carrier Frequency
==================================

The upset bench (make upset, on the RTL of 67dd8b9) passed in four states
and in two at both lane counts. The search moves the loops while the
tracker is unlocked, so the recovery times of block specification section
16.8 were measured again. The changed rows are given in the following
table, at LANES = 2.

==========================  ==================================  ==================================
Bits, three copies          Release 1.7                         Release 1.8
==========================  ==================================  ==================================
adapt 1: X 20 to 23, Y 19,  lost, locked again one frame later  19 to 23 on both: lost 695 to
21 to 23                    and settled within 2,145 symbols    1,737 symbols after the upset,
                                                                locked again one frame later,
                                                                settled within 2,424
adapt 1: Y 20               locked again two frames after the   in the row above
                            loss, not settled
adapt 1: X 12, Y 12         settled within 1,274 symbols        settled within 1,419 symbols
adapt 0: X 20 to 23, Y 21   lost 661 to 707, settled 17         lost 661 to 2,496 symbols after
to 23                       symbols after the relock            the upset, settled within 28
                                                                symbols of the relock
adapt 0: Y 20               not settled within 11 frames        lost 2,794 symbols after the
                                                                upset, locked again one frame
                                                                later, not settled within 11
                                                                frames
==========================  ==================================  ==================================

At LANES = 3 bits 19 to 23 of Y with CONTROL.adapt set are lost within 816
symbols and settle within 1,473, and bit 20 of Y with CONTROL.adapt clear
settles 29 symbols after the relock.

5. Layouts
==========

The release 1.7 layouts missed three figures, which release 1.8 mends at
their cause. The new netlists and the repairs moved every level, so all
six were laid out again. The figures before and after are given in the
following table (run AC and the record runs of release 1.8).

==========================================  ==================  ==================
Figure                                      Release 1.7 (AC)    Release 1.8
==========================================  ==================  ==================
xpic, first placement with spares           54.04%              53.46%
xpic, synthesized cells                     45,098              43,569
xpic, cell area after route                 758,789 um2         757,272 um2
xpic_lanes3, farthest port register         257.6 um            204.3 um
xpic_meco, channel overflow                 1 track             none
xpic_meco, setup on the skip flag's path    +0.038 ns           +0.197 ns
xpic_eco, setup                             +0.312 ns           +0.042 ns
==========================================  ==================  ==================

No ECO or metal-only script became unused, so none is kept outside the
build.

5.1 Room in the outline of xpic
-------------------------------

The kept main taps are gone (76 registers and 2 clock gates), but the
first placement at the default synthesis effort still read about 53.7%,
since the pull adds some 690 um2. Synthesis at high effort, about a minute
at LANES = 2, gives 43,579 cells and 1,266,786 um2 with the SRAMs against
44,819 and 1,273,081 um2 at the same clock, and the first placement reads
53.46%. Its estimate keeps 0.001 ns of the clock in hand, and the
placement's repair takes much of the saving back: the final cell area is
1,517 um2 under release 1.7's, where the first placement fell by 14,787
um2, so by the rule of finding U1 only that figure counts as room. At
LANES = 3 high effort took the first placement to 51.41%, under the window
of the speed grade's own outline, so the speed grade keeps the default
effort (51.71%).

5.2 Port registers
------------------

The front-end fence of xpic_lanes3 is 160 um wide and 159 um deep, 70%
full, under pins that span 200 um, so its far corners lie more than 250 um
from some pins, and only the placement kept the intake entries near them.
After global placement, the flow now sets each fenced port register that
lies more than 200 um from its pin at the fence's point nearest the pin,
and legalization spreads such registers from there. The registers are
found as the port-register check counts them. On xpic_lanes3 it moved 7
entries:

::

    Port registers set before their pins: 7
    port registers of 126 ports: farthest 204.3 um (fe_data_x[22] to u_intake.entry_q\[142\]$_DFFE_PP_), limit 250 um

xpic reads 200.7 um.

5.3 Channels of xpic_meco
-------------------------

The new base of xpic places the strobe register slot_tick[16] at most
145.7 um from its spare strobe buffers, against 429 um, and the channel
check of xpic_meco's final database finds no overflow in any channel:

::

    north gap            overflow    0 tracks
    congested gcells 14, overflow outside the channels 7 tracks
    Channel overflow check: no overflow in any channel

The skip flag's path of xpic_meco has +0.197 ns, against +0.038 ns.

5.4 Antennas
------------

The first route of xpic_lanes3 kept two antenna faults after the flow's
five repair rounds, and its record run failed the sign-off antenna check:

::

    FAIL  antenna      0 of 1 items passed, 310 s
    Net: u_history.y_write_data_q\[15\]   rebuffer3259/A   Metal3 264.09 against 200.00 (VIOLATED)
    Net: u_history.y_write_data_q\[31\]   rebuffer3326/A   Metal3 247.90 against 200.00 (VIOLATED)

The ECO repair of xpic_lanes3_eco stopped on the same base faults. A step
after the detailed route now reads the antenna report, places a diode for
each violated gate at the nearest free site with every other cell locked,
connects it and routes the net again. It placed two diodes and left no
fault, and the record run of the new layout passed the check. On a trial
layout of xpic_eco the ECO repair left one rerouted base net (net1760, a
Metal3 ratio of 287 against 200) with no free site beside its gate. The
repair now joins such a net to the nearest free diode of the spare kit
within 60 um, and there one 5.2 um away mended it. The final layout of
xpic_eco needed none.

5.5 Setup of xpic_eco
---------------------

The change's first round on the new base read the skip flag's path at
-0.969 ns on the sign-off's extraction, against -0.132 ns on release
1.7's base. The repair round resized 39 cells and routed 64 nets again, and
sign-off reads +0.042 ns on that path, from u_sched.slot_tick[16]. The
change's cones now come from a synthesis of the patched RTL at high
effort, on a new base. Which of the two cost the time was not traced. The
margin is small, and a further change on this base starts from it.

6. Record Runs and Run AD
=========================

Each level's record run (``signoff run --record``, an output folder each)
on the layouts of the main build gave the figures in the following table.

==================  ============  ==========  =========  ==========  ============  =========
Level               Verdict       Setup (ns)  Hold (ns)  Power (mW)  Area (um2)    Checks
==================  ============  ==========  =========  ==========  ============  =========
xpic                SIGNOFF PASS  +0.241      +0.085     28.41       757,272       29 passed
xpic_eco            SIGNOFF PASS  +0.042      +0.087     28.73       762,580       30 passed
xpic_meco           SIGNOFF PASS  +0.197      +0.090     28.52       757,272       30 passed
xpic_lanes3         SIGNOFF PASS  +0.396      +0.074     37.72       827,464       29 passed
xpic_lanes3_eco     SIGNOFF PASS  +0.219      +0.084     38.03       832,648       30 passed
xpic_lanes3_meco    SIGNOFF PASS  +0.396      +0.074     37.81       827,464       30 passed
==================  ============  ==========  =========  ==========  ============  =========

Setup is that of mode func at the slow corner, and hold at the fast corner.
The check counts leave out the checks that do not apply to a level (the
record check itself, rebuilt, levels, faults, and frozen on the bases).

Run AD is ``make signoff`` in a clean checkout of commit d08e157, which
took 222 minutes beside the record runs of the speed grade and CI. The
record runs of the six levels were made in the main build at the same
time, and the commits that renew their rows of runs/signoff.csv (6914ad5,
3edfead, 40eef34, b90c87d and 8be6ea7, with b820bfb inside d08e157) change
nothing else; each was pulled into the checkout before the sign-off of its
level read the file. Run AD gave SIGNOFF PASS on all six levels, with the
record check passing on each, and all 42 of its own steps passed. Its
final DEFs equal those of the record runs at every level, byte for byte.
Its summary reads:

::

    SIGNOFF PASS xpic: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS xpic_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS xpic_meco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS xpic_lanes3: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS xpic_lanes3_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS xpic_lanes3_meco: 31 passed; not applicable: rebuilt, levels, faults
    42 passed, 0 failed
    signed off: SIGNOFF PASS on xpic, xpic_eco, xpic_meco, xpic_lanes3, xpic_lanes3_eco, xpic_lanes3_meco, and every own check passed

The last line counts the floorplan check as passed, because it holds the
first placement of xpic to the figure of 53.70% listed in signoff/pending.
That placement misses the specification's window, so the block is not
signed off.

7. Not Run or Open
==================

- The kit's extra rules and density rules were not run on these layouts.
- No release run (``signoff run --release``) was made on release 1.8.
- The first placement of xpic, 53.46% with spares, stays above the window
  of 51.5 to 52.5% and in signoff/pending (finding U1).
- xpic_eco keeps +0.042 ns of setup (section 5.5).
- The record runs of xpic_meco, xpic_lanes3_eco and xpic_lanes3_meco were
  run again after a memory guard stopped their first runs, and the xpic
  base was routed again in the main build while the record run of
  xpic_meco read it; run AD's rebuild gives the same final DEFs.
- The upset bench's weaknesses, the mutants 3 and 28, glitch power and the
  rtl check's random points stand as in release 1.7.
