.. ===========================================================================
.. release_notes.rst   Contents and limits of each release
.. ===========================================================================

==============================
Sargodha-XPIC Release Notes
==============================

1. Release 1.9
==============

Release 1.9 is commit 20b89a0, which adds these notes. The commits after
commit 6cca060 change only documents and pictures. It mends two faults of
the carrier and frame recovery at every level (findings C6 and C7 of the
design review) and lays all six levels out again. Run AF (``make signoff``
from a clean checkout that stands for commit 6cca060) gave SIGNOFF PASS on
five levels, and on xpic_meco after its metal-only layout was built again
with the script's fanout split; 41 of its 42 own steps passed, the failed
one being that first sign-off of xpic_meco. The first placement of xpic
stays a listed miss, so the block is not signed off (Sargodha-XPIC Carrier
Pull, Relock After a Loss and Release 1.9).

1.1 Contents
------------

The release contains the items of release 1.8, with the changes in the
following table.

=============================  ====================================================
Item                           Change
=============================  ====================================================
RTL                            the pull outside a known point's quadrant in the
                               header of the lock, the frequency held at a pulled
                               symbol, and no SOF hit after a loss until the
                               window follows the restart (section 1.2)
Reference model and cases      the same rules; the cases made again, the cases
                               phase_180 and stale_hit added
Testbench                      run phase_180: a lock half a turn out at the reset
                               geometry; run stale_hit: the relock after a noise
                               burst that leaves the bank echoing the SOF
Synthesis                      LANES = 2 at the highest effort
Layout                         every level laid out again; the ECO and metal-only
                               scripts keep a register's name against the tie
                               cell that the flow names after it
Documents                      block specification sections 7.3, 7.4, 9.3, 13.2,
                               13.4 and 13.5, design review findings C6 and C7
=============================  ====================================================

1.2 RTL changes after freeze
----------------------------

Commit 3d027e9 leaves freq as it is at a symbol with the fixed pull, and
lets the tracker take no SOF hit after an unlock at symbol m until symbol
m+30 at LANES = 2 and 3 (m+31 at LANES = 4), so that the hit's window
holds only symbols on the restarted bank and loops (block specification,
sections 7.3, 7.4 and 9.3). Commit 895ac2d pulls a known symbol in a
neighbouring quadrant of its reference point as well, in the header in
which the tracker locked, with a flag that the tracker stages beside its
search flag. Together they add 10 registers at LANES = 2.

1.3 Figures
-----------

The figures of the six levels are given in the following table, from run
AF.

============================  ===========  ===========  ===========  ===========  ===========  ===========
Figure                        xpic         xpic_eco     xpic_meco    xpic_lanes3  lanes3_eco   lanes3_meco
============================  ===========  ===========  ===========  ===========  ===========  ===========
Setup, slow, func (ns)        +0.520       +0.486       +0.371       +0.371       +0.340       +0.322
Hold, fast (ns)               +0.069       +0.069       +0.071       +0.077       +0.078       +0.076
Power on the workload (mW)    27.47        27.75        27.57        38.51        38.79        38.60
Synthesized cells             43,075       43,529       43,529       51,754       52,233       52,233
Cells added, removed, moved   -            437, 17, 2   0, 0, 0      -            461, 15, 0   0, 0, 0
============================  ===========  ===========  ===========  ===========  ===========  ===========

1.4 Integration changes
-----------------------

None at the boundary: the outlines, pins, supplies and power grid are
those of release 1.8. The clock arrivals and the other figures of the
integration notes are those of the new layouts. After a frame loss
STATUS.locked stays clear for at least 29 symbols.

1.5 Known limitations
---------------------

The limitations are those of release 1.8 (section 2.5), with these
changes. The first placement of xpic reads 53.41%, still above the window
of 51.5 to 52.5%. xpic_eco now keeps +0.486 ns of setup. After an upset of
all three copies of a carrier frequency's bit 20 with CONTROL.adapt clear
the frame is now kept, and after bit 19 of X with CONTROL.adapt set it is
lost later than before, 2,671 symbols after the upset; in both cases the
output does not settle within 11 frames (block specification, section
16.8). The bench shows the relock's hold on one noise draw at FRAME_SLOTS
4 only. The kit's extra rules were not run, and no release run (``signoff
run --release``) was made on this release.

2. Release 1.8
==============

Release 1.8 is commit cc624a7, which adds these notes to commit d08e157. It
mends two faults of the carrier search at every level (finding C5 of the
design review), removes the kept main taps of release 1.7's bank restart,
and lays all six levels out again with three repairs of the flow. Run AD
(``make signoff`` of commit d08e157 from a clean checkout) gave SIGNOFF PASS
on all six levels and all 42 of its own steps passed, but the first placement
of xpic stays a listed miss, so the block is not signed off
(Sargodha-XPIC Carrier Search, Layout Repairs and Release 1.8).

2.1 Contents
------------

The release contains the items of release 1.7, with the changes in the
following table.

=============================  ====================================================
Item                           Change
=============================  ====================================================
RTL                            every symbol decided while the tracker searches, a
                               fixed pull opposite a known point, the bank
                               restart without kept main taps (section 2.2)
Reference model and cases      the same rules; every case made again, the
                               threshold case's bound rows placed on an axis and a
                               diagonal, the phase_45 case added
Testbench                      run phase_45: twelve frames at a carrier phase of
                               45 degrees and the reset settings
Synthesis                      LANES = 2 at high effort
Layout                         every level laid out again; fenced port registers
                               more than 200 um from their pins set before them
                               after global placement; a diode for each gate that
                               the router's antenna repair leaves; the ECO repair
                               may join a free diode of the spare kit
Documents                      block specification sections 7.3, 8.3, 9.3, 12.2,
                               13.2, 13.4, 13.5, 15, 16.5, 16.8 and 17.4, the
                               interface notes on CONTROL.decision
=============================  ====================================================

2.2 RTL changes after freeze
----------------------------

Commit 67dd8b9 lets the phase detector take every symbol by its hard
decision while the tracker is unlocked, whatever CONTROL.decision says,
with a search flag that the tracker stages beside its known flag, and
gives a known symbol in the quadrant opposite its reference point a phase
error of +-16,384 (block specification, section 7.3). The restart of the
coefficient bank at a frame loss writes the reset value to every entry
(section 9.3). It removes 76 registers and 2 clock gates at LANES = 2.

2.3 Figures
-----------

The figures of the six levels are given in the following table, from run
AD.

============================  ===========  ===========  ===========  ===========  ===========  ===========
Figure                        xpic         xpic_eco     xpic_meco    xpic_lanes3  lanes3_eco   lanes3_meco
============================  ===========  ===========  ===========  ===========  ===========  ===========
Setup, slow, func (ns)        +0.241       +0.042       +0.197       +0.396       +0.219       +0.396
Hold, fast (ns)               +0.085       +0.087       +0.090       +0.074       +0.084       +0.074
Power on the workload (mW)    28.41        28.73        28.52        37.72        38.03        37.81
Synthesized cells             43,569       44,016       44,016       51,751       52,223       52,223
Cells added, removed, moved   -            453, 16, 10  0, 0, 0      -            451, 15, 1   0, 0, 0
============================  ===========  ===========  ===========  ===========  ===========  ===========

2.4 Integration changes
-----------------------

None at the boundary: the outlines, pins, supplies and power grid are
those of release 1.7. The clock arrivals and the other figures of the
integration notes are those of the new layouts. Software need not set
CONTROL.decision for the tracker to lock at any constant carrier phase.

2.5 Known limitations
---------------------

The limitations are those of release 1.7 (section 3.5), except that the
port registers of xpic_lanes3 and its revisions and the channels of
xpic_meco now meet their targets, with the following additions. The first
placement of xpic reads 53.46% against the window of 51.5 to 52.5%, and
its final cell area fell by 1,517 um2 only, against 14,787 um2 at the
first placement, since the layout's repair takes back most of what high
effort saves. xpic_eco keeps +0.042 ns of setup on the skip flag's path.
The kit's extra rules were not run, and no release run (``signoff run
--release``) was made on this release.

3. Release 1.7
==============

Release 1.7 is commit 711c620, which adds these notes to commit 5f2d675. It
mends one fault of the frame recovery at every level (finding C4 of the
design review) and lays all six levels out again. Run AC (``make signoff``
of commit 5f2d675 from a clean checkout) gave SIGNOFF PASS on all six
levels, and four own steps failed on two listed misses, so the block is not
signed off (Sargodha-XPIC Frame Recovery After a Burst and Release 1.7).

3.1 Contents
------------

The release contains the items of release 1.6, with the changes in the
following table.

=============================  ====================================================
Item                           Change
=============================  ====================================================
RTL                            the coefficient bank restarts at a frame loss, with
                               the main taps kept at the last SOF hit (section
                               2.2)
Reference model and cases      the same rule; the frame_loss and relock cases
                               made again, the burst case added
Testbench                      run burst: a noise burst that begins after an SOF
                               check, judged against the sent points and the
                               tracker's counters
Layout                         every level laid out again; the speed grade's
                               metal-only script counts 150 um for each stage of
                               a tapped strobe tree
Documents                      the restart in the block specification (sections
                               8.2, 8.3, 9.3, 15, 16.1, 16.5) and the recovery
                               times of section 16.8 measured again; the pilot
                               count while CONTROL.pilots is clear (section 9.3)
=============================  ====================================================

3.2 RTL changes after freeze
----------------------------

Commit bff9a61 adds the restart of the coefficient bank at the symbol at
which the tracker unlocks (block specification, section 9.3): every entry
takes its reset value, and the main taps h_xx[3] and h_yy[3] the values
kept at the last symbol that locked or confirmed, in the write cycles of
that symbol's update, with CONTROL.adapt set. It adds 84 registers, 2
clock gates and 390 cells at LANES = 2.

3.3 Figures
-----------

The figures of the six levels are given in the following table, from run
AC.

============================  ===========  ===========  ===========  ===========  ===========  ===========
Figure                        xpic         xpic_eco     xpic_meco    xpic_lanes3  lanes3_eco   lanes3_meco
============================  ===========  ===========  ===========  ===========  ===========  ===========
Setup, slow, func (ns)        +0.377       +0.312       +0.038       +0.369       +0.194       +0.185
Hold, fast (ns)               +0.091       +0.091       +0.095       +0.063       +0.073       +0.058
Power on the workload (mW)    27.92        28.20        28.03        38.09        38.39        38.19
Synthesized cells             45,098       45,558       45,558       51,987       52,440       52,440
Cells added, removed, moved   -            422, 15, 2   0, 0, 0      -            427, 16, 1   0, 0, 0
============================  ===========  ===========  ===========  ===========  ===========  ===========

3.4 Integration changes
-----------------------

None at the boundary: the outlines, pins, supplies and power grid are
those of release 1.6. The clock arrivals and the other figures of the
integration notes are those of the new layouts. After a frame lost to the
channel, software need not act: the tracker locks again on the first
clean SOF.

3.5 Known limitations
---------------------

The limitations are those of release 1.6 (section 4.5), except that every
three-copy upset of a carrier frequency bit that loses the frame is now
found again (block specification, section 16.8), with the following
additions. The port registers of xpic_lanes3 and its two revisions lie up
to 257.6 um from their pins, against the limit of 250 um, and the channel
check of xpic_meco finds 1 track over capacity in one gcell of the north
gap. Both stand in signoff/pending, and their checks fail. xpic_meco keeps
+0.038 ns of setup on the skip flag's path. The kit's extra rules were not
run on this release.

4. Release 1.6
==============

Release 1.6 is commit 801a33b, which adds these notes to commit a1c042d. It
mends two faults of the carrier loop and the frame tracker at every level
(findings C1 and C2 of the design review) and lays all six levels out
again. Run AB (``make signoff`` of commit a1c042d from a clean checkout)
signed off all six levels (Sargodha-XPIC Carrier Loop Rounding, Frame
Recovery and Release 1.6).

4.1 Contents
------------

The release contains the items of release 1.5, with the changes in the
following table.

=============================  ====================================================
Item                           Change
=============================  ====================================================
RTL                            the carrier's integral term rounded; coefficient
                               updates withheld while the tracker's miss count is
                               not zero (section 4.2)
Reference model and cases      the same two rules; every case made again
Testbench                      runs carrier_drift and relock, each judged against
                               the sent points and the tracker's counters; +then
                               takes a list
Layout                         every level laid out again; after the first GDS,
                               paths within 0.15 ns of failing on the sign-off's
                               extraction are repaired (one cell on xpic, none on
                               xpic_lanes3)
ECO script                     its repair round also repairs base paths that the
                               change's routing leaves within 0.05 ns of failing
Own checks                     the channel check of each late-change revision
                               routes that revision's final database, and fails
                               on a net left without a route guide
Documents                      interface and specification rules for geometry
                               written while locked, ring accesses around a core
                               reset, the response time bound, quadrants, injected
                               writes and resets during scan shift
=============================  ====================================================

4.2 RTL changes after freeze
----------------------------

Commit 34b6a77 rounds the loop filter's integral term, round(pe, ki) in
place of pe >> ki (block specification, section 7.4), and adds the
tracker's update flag, which the coefficient write enables follow (section
9.3). Commit f90caad aligns one port connection and changes no netlist.

4.3 Figures
-----------

The figures of the six levels are given in the following table, from run
AB.

============================  ===========  ===========  ===========  ===========  ===========  ===========
Figure                        xpic         xpic_eco     xpic_meco    xpic_lanes3  lanes3_eco   lanes3_meco
============================  ===========  ===========  ===========  ===========  ===========  ===========
Setup, slow, func (ns)        +0.247       +0.184       +0.178       +0.223       +0.083       +0.184
Hold, fast (ns)               +0.080       +0.075       +0.073       +0.080       +0.077       +0.087
Power on the workload (mW)    27.24        27.51        27.33        37.71        38.02        37.80
Synthesized cells             44,708       45,171       45,171       51,735       52,188       52,188
Cells added, removed, moved   -            452, 14, 6   0, 0, 0      -            447, 16, 0   0, 0, 0
============================  ===========  ===========  ===========  ===========  ===========  ===========

4.4 Integration changes
-----------------------

None at the boundary: the outlines, pins, supplies and power grid are
those of release 1.5. The clock arrivals and the other figures of the
integration notes are those of the new layouts.

4.5 Known limitations
---------------------

The limitations are those of release 1.5 (section 5.5), except that
CONTROL.adapt no longer keeps the block unlocked after a frame lost to
the channel. Upsets of all three copies of a carrier frequency's bit 20
to 22 with CONTROL.adapt set are still not recovered within 11 frames
(block specification, section 16.8). The kit's extra rules passed on the
two bases and were not run on the four revisions of this release.

5. Release 1.5
==============

Release 1.5 is commit 99b072f, which adds these notes to commit 33d0671. It
adds the late change on the speed grade, in the two ways that the base
has it: xpic_lanes3_eco on every layer and xpic_lanes3_meco on metal and
via masks alone over the speed grade's spares (block specification,
section 17.6). The four levels of release 1.4.1 keep their RTL, netlists
and layouts. Run AA (``make signoff`` of commit 33d0671 from a clean
checkout) signed off all six levels (Sargodha-XPIC Late Change on the
Speed Grade and Release 1.5, section 6).

5.1 Contents
------------

The release contains the items of release 1.4.1, with the changes in the
following table.

=============================  ====================================================
Item                           Change
=============================  ====================================================
Levels                         xpic_lanes3_eco and xpic_lanes3_meco, each with
                               its sign-off configuration, locked limits (those of
                               xpic_lanes3), [frozen] table, hand-off views and
                               extra-rules configuration; the metal-only trial's
                               configuration and make meco-trial are gone
Testbench                      cases load from a case root joined with the case's
                               name; a case of another lane count is refused;
                               +then runs a second test in the same run, so the
                               revisions run all thirteen tests in twelve runs
Metal-only script              on the speed grade alone, slot strobes are taken
                               from the nearest pin of their registers' trees, and
                               the change's wires keep a track from the clock
                               trunks; xpic_meco is built as before
Own checks                     make bench-faults, make eco-upset, make eco-early,
                               make eco-bench, make meco-spares and eco/spread.py;
                               make signoff builds and signs off six levels
CI                             both revisions' benches with coverage and mutants,
                               their early sign-off and make bench-faults
=============================  ====================================================

5.2 RTL changes after freeze
----------------------------

None. The late change is the patch of release 1.1 (eco/late_change.patch),
applied at LANES = 3.

5.3 Figures
-----------

The figures of the two new levels are given in the following table, from
their record runs on the layouts that run AA rebuilt byte for byte. The
four levels of release 1.4.1 keep their figures.

============================  ====================  ====================
Figure                        xpic_lanes3_eco       xpic_lanes3_meco
============================  ====================  ====================
Setup, slow, func             +0.172 ns             +0.332 ns
Hold, fast                    +0.099 ns             +0.083 ns
Power on the workload         38.29 mW (goal 41.9)  38.07 mW
Throughput                    8 cycles a symbol     8 cycles a symbol
Cells added, removed, moved   435, 16, 1            0, 0, 0
Spares used                   none                  301 of 704
Masks changed                 all layers            Via1 to Metal5 (8)
============================  ====================  ====================

5.4 Integration changes
-----------------------

The speed grade's revisions have the ports, pins, outline, supplies and
clock tree of xpic_lanes3, and its hand-off views' names (integration
notes, section 13).

5.5 Known limitations
---------------------

The limitations are those of release 1.4.1 (section 6.5), except that the
speed grade's late-change revisions are now built. The sign-off's rtl
check leaves 371 compare points of xpic_lanes3_eco to random cycles, which
the project's own proof covers. Glitch power is not counted and the
density rules were not run.

6. Release 1.4.1
================

Release 1.4.1 is commit 79752d1, which adds these notes to commit ea03fe6.
It signs off the speed grade xpic_lanes3 beside the three LANES = 2
revisions, with the same RTL, netlists and layouts as release 1.4 (section
6). Its testbench, upset bench, constraints and scripts are those of
commit ea03fe6, which run Z (``make signoff`` from a clean checkout)
signed off on all four levels (Sargodha-XPIC Speed Grade Sign-off and
Release 1.4.1, section 4).

6.1 Contents
------------

The release contains the items of release 1.4, with the changes in the
following table.

=============================  ====================================================
Item                           Change
=============================  ====================================================
Testbench                      the credit stall stops the front end after the
                               rising edge that closes its last cycle, so the
                               block takes the push that the schedule model
                               counts; the pulses run passes at LANES = 3
Limits                         the speed grade's locked limits hold its die-area
                               goal, and the project's own copy is gone
Own checks                     the upset bench drops every slot in flight, runs
                               its strobe upsets up to the last tick read and
                               adds paced traffic made at the level's lane count;
                               the speed grade's coverage and mutants run in its
                               sign-off and in CI, and make lanes3-function is
                               gone
Open list                      the four rows of the pulses run leave
                               signoff/pending
=============================  ====================================================

6.2 RTL changes after freeze
----------------------------

None. The netlists and layouts of the four levels equal release 1.4's byte
for byte.

6.3 Figures
-----------

The figures of the four levels are those of release 1.4 (section 7.3 for
the speed grade, section 8.3 for the LANES = 2 revisions), which run Z
repeats on identical layouts. The speed grade's coverage and mutants on
all twelve runs are 99.55% of lines, 98.52% of branches, 28 of 30 mutants
and 20 of 20 in control.

6.4 Integration changes
-----------------------

None.

6.5 Known limitations
---------------------

The speed grade's late-change revisions are not built, and only one
metal-only trial of the change on its spares was timed. The other
limitations are those of release 1.3 (section 8.5), and the upset bench's
weaknesses are listed in the record of this release (section 5).

7. Release 1.4
==============

Release 1.4 is commit a64f9b9. It adds the speed grade
xpic_lanes3, the block at LANES = 3 (17.5 Mbaud) in an outline of its
own, beside the three revisions of release 1.3 (section 8), which are
unchanged. Its RTL, constraints and scripts are those of commit 31e54f5.
Run X (``make signoff`` from a clean checkout) built the four levels and
gave SIGNOFF PASS on the three LANES = 2 revisions and SIGNOFF OPEN on the
speed grade, on the rows of one testbench run (section 7.5, and
Sargodha-XPIC Speed Grade and Release 1.4, section 7).

7.1 Contents
------------

The release contains the items of release 1.3, with the changes in the
following table.

=============================  ====================================================
Item                           Change
=============================  ====================================================
RTL                            the top's lane count reads the define XPIC_LANES
                               (2 when unset); the synthesized netlist of the
                               three LANES = 2 revisions is unchanged byte for byte
Levels                         xpic_lanes3 with its design file, sign-off
                               configuration, supply feed points and an outline
                               of 3,346.56 x 854.28 um (block specification,
                               section 17)
Cases                          the LANES = 3 cases in tests/cases/lanes3, from the
                               model; the frame-loss pause starts at a cycle that
                               scales with the slot
Layout scripts                 an outline per level; the spare kit's strobe
                               buffers and the metal-only script take their
                               strobe bits from G
Own checks                     the case check at both lane counts with its fault,
                               the upset bench at the level's lane count, the
                               floorplan check's core aspect and strobe clusters,
                               coverage and mutants of the speed grade on eleven
                               runs, and a metal-only trial on the speed grade
Open list                      signoff/pending replaces the testbench's list
=============================  ====================================================

7.2 RTL changes after freeze
----------------------------

The only RTL change is the define that sets the lane count of a level
(commit f598c5f). It changes no netlist of the LANES = 2 revisions, which
the byte-for-byte compare with release 1.3's synthesis and the equivalence
proofs of run X show.

7.3 Figures
-----------

The figures of the speed grade beside those of the base are given in the
following table, both from run X.

==============================  ======================  ======================
Figure                          xpic                    xpic_lanes3
==============================  ======================  ======================
Throughput                      12 cycles, 11.67 Mbaud  8 cycles, 17.5 Mbaud
Power on the workload           27.97 mW                37.97 mW (limit 41.9)
Setup slack, slow               +0.439 ns               +0.344 ns
Hold slack, fast                +0.084 ns               +0.080 ns
Hold into SRAM inputs, fast     +0.086 ns               +0.098 ns
Clock-pin slew at typical       98.6 ps                 99.5 ps
IR drop, worst rail             0.055%                  0.041%
First placement with spares     53.70% (listed miss)    51.80%
Die                             3,195.36 x 816.48 um    3,346.56 x 854.28 um
Synthesized cells               44,596                  51,998
Standard-cell area              761,228 um2             837,634 um2
==============================  ======================  ======================

7.4 Integration changes
-----------------------

The speed grade is a macro of its own, with the ports, clocks, modes,
register map, port budgets, pin edges and supply stripes of xpic in a
larger outline (integration notes, section 12). Nothing changes for the
three LANES = 2 revisions.

7.5 Known limitations
---------------------

The testbench's pulses run fails at LANES = 3 on a race of its own: its
credit stall stops the front end 0.2 ns after the falling edge of its last
cycle, after its schedule model has counted that cycle's sample, and at
S = 8 fe_ready is high in that cycle. The block takes no sample there, as
the interface requires, and the case itself runs bit-exact. The run, its
gate-level runs and the coverage and mutant checks that it stops are open
rows of signoff/pending, so the speed grade's sign-off reads SIGNOFF OPEN.
Coverage and mutants meet the bars on its other eleven runs (make
lanes3-function). The other limitations are those of release 1.3
(section 8.5). Release 1.4.1 fixes the race (section 6).

8. Release 1.3
==============

Release 1.3 is commit 4277cf5. It is release 1.2 (section 9) with the
block's lasting state held in three voted copies against single upsets, in
all three revisions. Its RTL, constraints and scripts are those of commit
a8ed55a, which run W (``make signoff`` from a clean checkout) signed off
on the three levels (Sargodha-XPIC Upset Protection and Release 1.3,
section 6).

8.1 Contents
------------

The release contains the items of release 1.2, with the changes in the
following table.

=============================  ====================================================
Item                           Change
=============================  ====================================================
RTL                            triple registers for the settings, the bus
                               controller, the intake and output pointers and
                               the carrier frequencies, a scrub strobe,
                               UPSET_COUNT and UPSET_INJECT, the carrier loops
                               reset on frame loss, and the history and hit
                               counts derived from the slot strobes (block
                               specification, section 16)
Late change                    ERROR_THRESHOLD held three times, in the patch,
                               the all-layer ECO and the spare kit (746 spares);
                               the ECO's new flip-flops join no clock leaf of
                               the smallest buffer
Layout scripts                 copy fences 24 um apart; no setup repair after
                               global routing; 0.05 ns more hold uncertainty at
                               the SRAM clock pins for the layout's repair
Testbench and model            the injection run, UPSET_COUNT read by every run,
                               the loop reset in the model and the frame-loss case
Own checks                     copy count and spacing on every revision, the
                               upset bench on the protected state, the floorplan
                               check's listed miss
=============================  ====================================================

8.2 RTL changes after freeze
----------------------------

The RTL change of this release is commit 7e09253, with review finding S4
as its reason: one upset of a setting, a pointer, the bus controller or a
carrier frequency left the block wrong until software or a core reset
acted (block specification, section 13.4).

8.3 Figures
-----------

The changes in the signed-off figures are given in the following table,
base first and ECO revision second, with the metal-only revision in the
last column. The figures of release 1.3 are those of run W.

==============================  ======================  ======================  ============
Figure                          Release 1.2             Release 1.3             Metal-only
==============================  ======================  ======================  ============
Power on the workload           27.07 mW, 27.22 mW      27.97 mW, 28.24 mW      28.06 mW
Setup slack, slow               +0.366 ns, +0.257 ns    +0.439 ns, +0.168 ns    +0.309 ns
Hold slack, fast                +0.039 ns, +0.035 ns    +0.084 ns, +0.086 ns    +0.086 ns
Clock-pin slew at typical       91.3 ps, 105.7 ps       98.6 ps, 109.9 ps       98.9 ps
Hold into SRAM inputs, fast     +0.056 ns, +0.063 ns    +0.086 ns, +0.086 ns    +0.086 ns
First placement with spares     52.48%                  53.70% (listed miss)    same
Synthesized cells               43,285, 43,591          44,596, 45,065          45,065
Standard-cell area              731,924, 734,790 um2    761,228, 766,366 um2    761,228 um2
Late change: added, moved       277, 0                  440, 3                  0, 0
==============================  ======================  ======================  ============

8.4 Integration changes
-----------------------

The copies of a protected bit lie at least 20 um apart and must stay so.
Software owns UPSET_COUNT, leaves UPSET_INJECT at zero outside tests, and
scrubs the reference memories (interface specification, section 4.1;
integration notes, section 11). The base holds 746 spare cells.

8.5 Known limitations
---------------------

The first placement holds 53.70% with spares, above the window of 51.5 to
52.5%, a listed miss after three attempts at room. Two upsets in the
copies of one bit within a scrub period, upsets of the bus controller's
address or data in flight, the ring node and transients on the clock,
reset and scan trees are not protected, and a double upset of a high
frequency bit with CONTROL.adapt set is not recovered. Power rose by
1.90 mW, within the goal. The other limitations are those of release 1.2
(section 9.4).

9. Release 1.2
==============

Release 1.2 is commit 68139c1. It is release 1.1.1 (section 10)
with spare cells in the base, the late change built a second way on those
spares and on metal masks alone (xpic_meco), and the fast corner's hold
fixed at its cause. Its RTL, constraints and scripts are those of commit
9cff15e, which run U (Sargodha-XPIC Spare Cells,
Metal-Only Revision and Release 1.2) signed off on the three levels.

9.1 Contents
------------

The release contains the items of release 1.1.1, with the changes in the
following table. The RTL is unchanged.

=============================  ====================================================
Item                           Change
=============================  ====================================================
Spare cells                    532 spares, 6,474 um2, placed after the first
                               placement and stitched into the chains
                               (block specification, section 14.2)
Metal-only revision            signoff/xpic_meco.toml and the scripts that build
                               it from the base's final database (eco/, block
                               specification, section 14.3), with its own
                               equivalence proof and GDS layer comparison
Layout scripts                 the repairs after the tree and after global
                               routing read each corner's wire RC as sign-off
                               extracts it; each SRAM's clock feed is chosen by
                               its inputs' hold as well as by distance
All-layer revision             its last round checks the antenna rule after
                               routing and routes a failing net again
Testbench                      the saturation run and case, which drive the
                               carrier error past both limits
=============================  ====================================================

9.2 Figures
-----------

The changes in the signed-off figures are given in the following table,
base first and ECO revision second, with the metal-only revision in the
last column.

==============================  ======================  ======================  ============
Figure                          Release 1.1.1           Release 1.2             Metal-only
==============================  ======================  ======================  ============
Power on the workload           25.75 mW, 25.90 mW      27.07 mW, 27.22 mW      27.16 mW
Setup slack, slow               +0.330 ns, +0.222 ns    +0.366 ns, +0.257 ns    +0.201 ns
Hold slack, fast                +0.024 ns, +0.027 ns    +0.039 ns, +0.035 ns    +0.041 ns
Hold into SRAM inputs, fast     +0.024 ns, +0.027 ns    +0.056 ns, +0.063 ns    +0.051 ns
Clock-pin slew at typical       93.6 ps, 106.2 ps       91.3 ps, 105.7 ps       92.5 ps
Standard-cell area              702,893, 705,832 um2    731,924, 734,790 um2    731,924 um2
Late change: added, moved       289, 1                  277, 0                  0, 0
==============================  ======================  ======================  ============

The area and about 1.2 mW of the power come from the repairs, which now
see the slow corner's wires 12% heavier as sign-off does, and 0.16 mW from
the spare flops.

9.3 Integration changes
-----------------------

The base holds spare cells, which the chip must keep (integration notes,
section 9). The metal-only revision changes the masks Via1 to Metal5 of
the base and nothing else. The mean register arrival of core_clk at the
slow corner is 1.497 ns (1.492 ns in release 1.1.1), and port budgets count
from it and are met.

9.4 Known limitations
---------------------

The limitations are those of release 1.1.1 (section 10.4), except that hold
at the fast corner now has +0.039 ns, on the scan input port scan_in[1]
into the first flop of its chain in the functional mode, and +0.056 ns at
the SRAM inputs. Mutant 28 is shown equivalent to the RTL and mutant 4 to
need a core reset shorter than the interface allows (closure report,
section 4). The sign-off proof to the RTL leaves 306 compare points of the
multipliers to random simulation on the base.

10. Release 1.1.1
=================

Release 1.1.1 is commit 286560b. It is release 1.1
(section 10) with two corrections to the clock tree, found on the layouts of
release 1.1. Its RTL, constraints and scripts are those of commit b7fb86c,
which run S (Sargodha-XPIC Clock Leaves, SRAM Clock Feeds and Release 1.1.1)
signed off on both levels; the commits after it change only documents, run
records and the sign-off record.

10.1 Contents
-------------

The release contains the items of release 1.1, with the changes in the
following table. The RTL, the constraints, the late change and the views
made from them are unchanged in kind.

=============================  ====================================================
Item                           Change
=============================  ====================================================
Layout scripts                 a leaf buffer whose registers all lie in one
                               placement fence joins that fence at their centre;
                               each SRAM's clock buffer takes the nearest tree net
                               two or three stages above the leaves
=============================  ====================================================

10.2 Figures
------------

The changes in the signed-off figures are given in the following table,
base first and ECO revision second.

==============================  ======================  ======================
Figure                          Release 1.1             Release 1.1.1
==============================  ======================  ======================
Clock-pin slew at typical       146.0 ps, 146.0 ps      93.6 ps, 106.2 ps
Power on the workload           25.64 mW, 25.79 mW      25.75 mW, 25.90 mW
Setup slack, slow               +0.218 ns, +0.132 ns    +0.330 ns, +0.222 ns
Hold slack, fast                +0.056 ns, +0.056 ns    +0.024 ns, +0.027 ns
Longest SRAM clock feed         3,067 um                387 um
Hold buffers                    1.16%, 1.16%            0.50%, 0.49%
Late change: added, moved       270, 1                  289, 1
==============================  ======================  ======================

10.3 Integration changes
------------------------

The clock insertion delay at the slow corner is 0.878 to 1.569 ns (0.989
to 1.654 ns in release 1.1), the earliest pins being the SRAMs' clock
pins, and the mean register arrival is 1.492 ns (1.505 ns). Port budgets
count from that arrival and are met. The integration notes give the
figures at every corner.

10.4 Known limitations
----------------------

The limitations are those of release 1.1 (section 10.4), except that the
clock-pin slew now has 56 ps of margin. Hold at the fast corner has less:
+0.024 ns on the base and +0.027 ns on the ECO revision, on a gated write
data register into an SRAM data pin, with the 0.05 ns hold uncertainty
counted. The sign-off proof to the RTL leaves 283 compare points of the
multipliers to random simulation in run S.

11. Release 1.1
===============

Release 1.1 is commit 679d11e. It gates the register banks that load at
the symbol rate or only on a register access, and takes the workload's
power from 36.5 mW to 25.6 mW on the base and 25.8 mW on the ECO revision,
under the goal of 31.0 mW that the specification's limits gained for this
release. Every target of release 1.0 is kept. Its RTL, constraints and
scripts are those of commit 785421f, which the closing run of release 1.1
signed off on both levels; the commits after it change only documents and
run records. The late change was applied again, as a script, on the new
routed base.

11.1 Contents
-------------

The release contains the items of release 1.0 (section 11.1), with the
following changes.

=============================  ====================================================
Item                           Change
=============================  ====================================================
RTL                            43 clock gates (8 before), a read flag beside each
                               SRAM, copies of the slot strobes beside the gates
                               (specification, section 12.2)
Layout scripts                 port buffers held through the repair after the tree
ECO scripts                    new flip-flops join only leaves that clock
                               registers alone; a second repair round on the
                               sign-off's extraction of the routed change
Own checks                     the clock report times every gate's enable at every
                               corner and mode, also on the ECO revision
Reports                        make power-table and make eco-power-table give the
                               power by unit
=============================  ====================================================

11.2 RTL changes after freeze
-----------------------------

The changes of release 1.1 are given in the following table, each with its
reason (block specification, section 13.4).

=======  ==============================================  ==============================
Commit   Reason                                          Change
=======  ==============================================  ==============================
b5c2c61  power report of release 1.0: 16.0 mW in 2,614   35 clock gates, a read flag
         core_clk registers on the free clock            register beside each SRAM
22d8cb0  sign-off rtl check: gated intake entries read   intake entries in a packed
         as a memory with four write clocks              array
0bd174d  sign-off slack: the carrier loop gate's         copies of the slot strobes
         enable missed its gate check by 0.035 ns        registered beside the gates
=======  ==============================================  ==============================

11.3 Integration changes
------------------------

The clock insertion delay at the slow corner is 0.989 to 1.654 ns (0.827 to
2.371 ns in release 1.0), since each gate adds a stage ahead of its
subtree, and the mean register arrival is 1.505 ns (1.282 ns). Port
budgets count from that arrival and are met. The integration notes give
the figures at every corner.

11.4 Known limitations
----------------------

The limitations of release 1.1 are the open items of the closure report
(section 4). In short:

* Control state that traffic never refreshes, other than the output
  credits, has no upset protection (design review table, section 2).
* The block holds 43,285 standard cells against the requirement's estimate
  of 31,000.
* The clock-pin slew at typical is 146 ps, 4 ps under its limit.
* The kit's density rules were not run, and the block has no fill of its
  own.
* The sign-off proof to the RTL leaves 305 compare points of the
  multipliers (306 on the ECO revision) to random simulation. Equivalence
  to the synthesized netlist is proved in full.
* Power is estimated from a simulation without cell delays, so glitch power
  is left out.

12. Release 1.0
===============

Release 1.0 hands both revisions of the block to chip integration: the base
revision, and the ECO revision with the late change. It is commit 65dfc34.
Its RTL, constraints and scripts are those of commit 92e09d3, which run B
of Sargodha-XPIC Closing Run signed off; the commits between change only
documents and run records. It was signed off under the specification's
limits of that time, which had no power goal, and took 36.5 mW on the
workload.

12.1 Contents
-------------

The release contains the items in the following table. Databases, GDS,
SPEF and views are not committed. They are rebuilt from the checkout by
make, as the integration notes (section 10) describe.

=============================  ====================================================
Item                           Where
=============================  ====================================================
RTL, LANES = 2                 rtl/, with the late change as eco/late_change.patch
Testbench, model, cases        tb/, model/, tests/
Constraints by mode            constraints/ (func, shift, and the flow's own)
Synthesis, floorplan, grid,    tools/, flow/, scripts/
placement, tree, routing
ECO scripts                    eco/
Sign-off configuration         signoff/
Hand-off views of each         make views, make eco-views (GDS, LEF, Liberty per
revision                       corner, netlist, SPEF, SDC per mode, scan chains)
Documents                      doc/ (specification, interface, design review,
                               integration notes, closure report)
Run records                    runs/
=============================  ====================================================

12.2 RTL changes after freeze
-----------------------------

The RTL was frozen at commit 0ff030d. The changes made after it are given
in the following table, each with its reason (block specification, section
13.4).

=======  ==============================================  ==============================
Commit   Reason                                          Change
=======  ==============================================  ==============================
c9781ca  port register check: 68 ring registers over     ring inputs registered at the
         250 um from their pins                          west pins
00b5dd0  review finding S4: one upset in the credit      output credits counted in
         register stopped every slot start               every cycle, no register
0cbbce8  port register check: u_sched.slot_tick[0] took  slot start decided on the
         fe_valid and dec_ready in one cycle, 774 um     registered intake count and
         from fe_valid                                   credits
=======  ==============================================  ==============================

12.3 Known limitations
----------------------

The limitations of release 1.0 are the open items of the closure report
(section 4). In short:

* Control state that traffic never refreshes, other than the output
  credits, has no upset protection (design review table, section 2).
* The block holds 43,162 standard cells against the requirement's estimate
  of 31,000.
* The kit's density rules were not run, and the block has no fill of its
  own.
* The sign-off proof to the RTL leaves 284 registers to random simulation.
  Equivalence to the synthesized netlist is proved in full.
* Power is estimated from a simulation without cell delays.
