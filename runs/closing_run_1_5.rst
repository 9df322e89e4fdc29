.. ===========================================================================
.. closing_run_1_5.rst   late change on the speed grade, release 1.5
.. ===========================================================================

===============================================================
Sargodha-XPIC Late Change on the Speed Grade and Release 1.5
===============================================================

1. Limits and Levels
====================

The specification's limits gain xpic_lanes3_eco.limits.toml and
xpic_lanes3_meco.limits.toml, each of which includes the limits of
xpic_lanes3 (8 cycles a symbol, 41.9 mW, the die area of its outline,
62,000 cells, and every clock, port, IR drop and layer limit). The lock
check passes on all six files. Both new levels start from the final
layout of xpic_lanes3, which does not change. The metal-only trial of
release 1.4, its configuration, its design file and make meco-trial are
gone. Its figures stay in Sargodha-XPIC Speed Grade and Release 1.4,
section 6.

2. Testbench and Cases (E1)
===========================

The testbench now joins a case root (+case_root, tests/cases when absent)
with each case's name, and refuses a case whose lane count differs from
the block's, which it takes from the define XPIC_LANES (2 when absent).
Every run of the speed grade's levels gives the root tests/cases/lanes3.
Each revision's design file runs every test of its base and the threshold
test. The sign-off takes at most twelve runs and refused thirteen:

::

    fail bench/runs: 13 runs (at most 12)

So the saturation case runs after the decision case in one run
(``+test=decision +then=saturation``), and the second test starts with
both resets, as every test does. xpic_eco and xpic_meco now run all
thirteen tests, saturation included.

make bench-faults runs the threshold test of xpic_lanes3_eco and two
faults in the simulator. All three outcomes were as required:

::

    threshold: case tests/cases/lanes3/threshold_45: 1202 samples, 35 register writes, 16 valid and 16 ready entries, flags 00000002
    threshold: BENCH PASS
    lanes2_case: BENCH FAIL case tests/cases/workload is made for LANES = 2, the block has LANES = 3
    edited_case: BENCH FAIL decoder: symbol 8 is x ef42e y 11445, expected x f053f y 22556 (traffic cycle 86)

The LANES = 2 runs' logs of xpic are unchanged but for the simulator's
wall time and a source line number. At LANES = 3 one figure moved. The run
reset_reference had no case folder and loaded tests/cases/workload, a
LANES = 2 case, which the block at LANES = 3 now refuses. It loads
tests/cases/lanes3/workload now, and its case line is the only line that
changed. Its test writes and reads the reference memory alone, so it
passed both ways.

3. Metal-Only Revision xpic_lanes3_meco (E2)
============================================

The metal-only script of release 1.4 ran unchanged on the speed grade
(the trial, attempt 0 below). Its worst setup path was the clear strobe
of the Y branch, from u_sched.slot_tick[19], whose output drove the new
wire to its strobe buffer 282 um away:

::

    4   61.3436    0.3958    0.6464    2.3410 ^ u_sched.slot_tick[19]$_SDFF_PP0_/Q (sg13g2_sdfrbpq_1)
    ...
                                        0.2024   slack (MET)

No spare cell of any kind lies within 230 um of that register, so no
background buffer can drive the wire there. The register's own buffer
tree already runs to x = 2,101 um, through rebuffer7161 (sg13g2_buf_1,
24 um from the register), whose net ends at rebuffer2111, 7 um from the
strobe buffer spare_strobe_19_1. The three further attempts are given in
the following table, each on the sign-off's extraction. The figures are
at the slow corner in func, hold at the fast corner.

======  ======================================  ==========  ==========  =========  =========
Try     Rule                                    Block       Skip flag   Hold       Limited by
                                                setup (ns)  setup (ns)  (ns)
======  ======================================  ==========  ==========  =========  =========
0       strobes from the register or a strong   +0.202      +0.548      +0.093     61 fF on
        copy (release 1.4 trial)                                                   slot_tick[19]
1       strobe from the nearest pin of any      +0.271      +0.308      +0.092     clock trunks
        tree net (MECO_STROBE_TAP)                                                 loaded by new
                                                                                   wires
2       as 1, with every clock net's wires on   +0.333      -0.007      (not       skip flag's
        Metal3 to Metal5 a track apart                                  read)      gates detour
3       as 1, with the clock trunks' wires      +0.332      +0.361      +0.083     base path of
        alone a track apart (MECO_CLOCK_GAP)                                       slot_tick[14]
======  ======================================  ==========  ==========  =========  =========

In attempt 1 the Y strobes moved onto their trees (slot_tick[19] and [18]
keep their base loads), but the new long wires of the X strobes ran
beside clock trunk nets. The trunk net after clkbuf_leaf_11_core_clk grew
from 108.9 to 149.9 fF and core_clk's input net from 93.3 to 104.1 fF,
and slot_tick[14]'s clock came 0.128 ns later, against 0.063 ns at its
capturing register. Attempt 2 blocked the tracks beside every clock wire,
11,841 of them, and the skip flag's gates, whose long nets had to detour
round the leaf nets of the coefficient write, missed by 7 ps. Attempt 3
blocks the tracks beside the 4,613 trunk wires alone and is the released
layout. Both rules are tied to the level in eco/meco.mk, and xpic_meco's
DEF is unchanged byte for byte.

The slot-strobe paths were read with the sign-off's extraction and the
func constraints in a timer session of their own, from each strobe
register's clock pin. They are given in the following table, with the
register's output load.

=============  ========================  ========================  ========================
Register       xpic_lanes3               Attempt 0 (trial)         Released (attempt 3)
=============  ========================  ========================  ========================
slot_tick[14]  +0.365 ns, 14.4 fF        +0.273 ns, 19.8 fF        +0.332 ns, 19.8 fF
slot_tick[15]  +1.675 ns, 5.6 fF         +1.531 ns, 11.5 fF        +1.595 ns, 11.5 fF
slot_tick[18]  +0.470 ns, 8.2 fF         +0.317 ns, 25.1 fF        +0.449 ns, 8.2 fF
slot_tick[19]  +0.514 ns, 12.4 fF        +0.202 ns, 61.3 fF        +0.513 ns, 12.4 fF
Block          +0.344 ns                 +0.202 ns                 +0.332 ns
=============  ========================  ========================  ========================

The block's worst path after the change runs from slot_tick[14] to
u_update.turned_i[20], through its strobe buffer's 5.4 fF of extra load,
at +0.332 ns against the base's +0.365 ns on the same path.

The change used 301 of the kit's 704 cells (746 with the tie cells),
rerouted 416 nets and moved no cell. The cells used and left by type
(make meco-spares LEVEL=xpic_lanes3) are given in the following table.

====================  ====  ====  ====
Cell                  Kit   Used  Left
====================  ====  ====  ====
sg13g2_a22oi_1        112   56    56
sg13g2_nor2_1         80    37    43
sg13g2_o21ai_1        60    27    33
sg13g2_inv_1          56    21    35
sg13g2_sdfrbpq_1      56    25    31
sg13g2_xnor2_1        44    22    22
sg13g2_a21oi_1        42    18    24
sg13g2_xor2_1         40    17    23
sg13g2_nand2_1        32    13    19
sg13g2_antennanp      28    0     28
sg13g2_buf_4          26    20    6
sg13g2_buf_2          16    2     14
sg13g2_dlygate4sd3_1  14    0     14
sg13g2_and2_1         12    6     6
other 18 types        81    32    49
Total                 704   301   403
====================  ====  ====  ====

The project's layer comparison (make meco-masks LEVEL=xpic_lanes3) finds
eight masks changed, Metal2 to Metal5 and Via1 to Via4. Metal1 gains 272
shapes, all inside the base's Metal1, so its mask is the same. The
comparison failed as required on an added Activ rectangle, on an inverter
moved by one site and on an empty file. Timing was repaired with spares
alone: 17 repeaters on long nets and 8 gates of high fanout on stronger
spares. No delay cell or diode was needed, since hold and the antenna rule
were met with none.

The change's flip-flops keep the spares' places on ungated leaves, so the
scan chains (617 registers in chains 0 to 6, 618 in chain 7, 127 in
chain 8) are those of xpic_lanes3. make meco-equiv proves the metal-only
layout equal to the patched netlist of the all-layer revision, which make
eco-equiv proves equal to the patched RTL at LANES = 3.

4. All-Layer Revision xpic_lanes3_eco
=====================================

The script of the late change ran on xpic_lanes3's routed layout with the
strobe bits from G, and its repair round read the extraction of
signoff/xpic_lanes3_eco.toml. Its log reads:

::

    eco: 464 cells added, 25 of them flops
    eco: 16 dead cells removed
    eco: repair added or resized 97 cells, 1 base cells moved
    eco: 614 nets touched, 131 of them unrouted again
    eco repair: 3 cells added or resized, 0 base cells moved
    eco repair: antenna round 1, 0 diodes added, 0 antenna violations left
    eco repair: threshold copies at least 34.02 um apart

Sign-off counts 435 cells added, 16 removed and 1 moved (goal at most
200 moved), and 827 nets routed again. The 25 new flip-flops joined 13
ungated leaves of core_clk, each of which ends with 5 to 8 sinks, within
the library's fanout limit of 8, and the frozen check allows these 25
changes to the clock tree and nothing else. The added logic cells lie
from the nearest changed register as given in the following table (eco/spread.py
on the final DEFs), beside xpic_eco.

==============================  ===============  ===============
Distance from the nearest       xpic_lanes3_eco  xpic_eco
changed register
==============================  ===============  ===============
Median                          41.7 um          27.8 um
Within 50 um                    253 of 435       311 of 440
Within 150 um                   383 of 435       386 of 440
90% within                      246.7 um         204.5 um
Farthest                        646.7 um         795.8 um
==============================  ===============  ===============

The cells beyond 150 um are the repair's buffers and the decode cones on
long nets of the register bus and the read data, which lie near the other
end of those nets.

make eco-equiv proves the patched RTL at LANES = 3 equal to its second
synthesis, that netlist equal to the patched netlist, and that equal to
the final layout, register by register. The sign-off's equiv and rtl
checks pass. The rtl check leaves 371 of 17,210 compare points to 20,000
random cycles: the product registers of the butterfly lanes (132) and
the update lanes (120), the carrier rotators (76), u_update.turned_i and
turned_q (30), 12 registers of the frame tracker's correlator and
u_sched.slot_tick[0]. The project's own proof covers each of them.

All thirteen tests pass on the patched RTL and on the synthesized and
final netlists, with 99.56% of lines, 98.54% of branches and 28 of 30
and 20 of 20 mutants. The survivors are 3 and 26, the base's two at
LANES = 3 (closure report, section 4). The own checks pass: scan flush
through the nine chains (620 or 621 registers in chains 0 to 7), the
four-state run, the copy count of 423 flip-flops for 141 bits in the
synthesized, patched and final netlists, the copy spacing (smallest gap
24.48 um, the threshold's copies 37.91 um), port registers, clock-pin
slew and the floorplan check. make eco-upset runs the upset bench on the
patched RTL at LANES = 3, where all groups pass in both simulators, the
settings group with 84 runs.

5. The Two Revisions
====================

The two revisions are set against xpic_lanes3 in the following table,
from their record runs on the layouts of commit 33d0671, which run AA
repeats.

==============================  ============  ==================  ==================
Figure                          xpic_lanes3   xpic_lanes3_eco     xpic_lanes3_meco
==============================  ============  ==================  ==================
Cells added / removed / moved   -             435 / 16 / 1        0 / 0 / 0
Masks changed                   -             all layers          8 (Via1 to Metal5)
Spares used                     -             none                301 of 704
Nets routed again               -             827                 416
Setup, slow, func               +0.344 ns     +0.172 ns           +0.332 ns
Setup, slow, shift              +19.04 ns     +19.02 ns           +19.02 ns
Hold, slow                      +0.295 ns     +0.294 ns           +0.296 ns
Hold, typical                   +0.175 ns     +0.173 ns           +0.175 ns
Hold, fast                      +0.080 ns     +0.099 ns           +0.083 ns
Power on the workload           37.97 mW      38.29 mW            38.07 mW
Clock-pin slew at typical       99.5 ps       107.6 ps            99.5 ps
IR drop, worst rail             0.041%        0.041%              0.041%
Standard-cell area              837,634 um2   842,782 um2         837,634 um2
==============================  ============  ==================  ==================

The all-layer revision's worst path is the skip flag's, through the
change's new cells, as in xpic_eco. Its routed layout and the metal-only
change (placed cells in grey, spare cells in blue, the spares used in
red and the change's wires in yellow) are shown below.

.. image:: xpic_lanes3_eco_routed.png
   :width: 100%

.. image:: xpic_lanes3_meco_change.png
   :width: 100%

6. Run AA and the Release Runs
==============================

Run AA was ``make signoff`` of commit 33d0671 from a clean checkout with
an empty build folder. It built and signed off the six levels in
153 minutes on a machine that ran the extra rules and release runs beside
it, and all 42 own steps passed. Its last lines
read:

::

    SIGNOFF PASS xpic_lanes3_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS xpic_lanes3_meco: 31 passed; not applicable: rebuilt, levels, faults
    42 passed, 0 failed
    signed off: SIGNOFF PASS on xpic, xpic_eco, xpic_meco, xpic_lanes3, xpic_lanes3_eco, xpic_lanes3_meco, and every own check passed

The final DEFs of xpic, xpic_eco, xpic_meco and xpic_lanes3 are byte for
byte those of run Z, and those of xpic_lanes3_eco and xpic_lanes3_meco
equal the layouts of the record runs and of the extra rules' runs. The
speed grade's upset bench passed on the patched RTL in both simulators
(lanes3-eco-upset).

The release runs (``signoff run --release``) ran on run AA's layouts,
each with an output folder of its own, and gave the results in the
following table.

==================  ==================  ==========
Level               Verdict             Minutes
==================  ==================  ==========
xpic                SIGNOFF PASS (30)   77
xpic_eco            SIGNOFF PASS (31)   41
xpic_meco           SIGNOFF PASS (31)   39
xpic_lanes3         SIGNOFF PASS (30)   43
xpic_lanes3_eco     SIGNOFF PASS (31)   40
xpic_lanes3_meco    SIGNOFF PASS (31)   42
==================  ==================  ==========

Each ran on two threads beside run AA, the extra rules and the other
release runs. The machine ran out of memory once in that time, and the
first release runs of xpic_eco (killed by the kernel) and xpic_meco
(stopped to free memory) were started again and passed.

Release 1.5 is commit 99b072f, which adds the documents of these runs to
commit 33d0671.

7. Extra Rules
==============

The kit's extra rules (signoff/xpic_lanes3_eco_extra_rules.toml and
signoff/xpic_lanes3_meco_extra_rules.toml, ``--only drc``, an output
folder each) were started side by side on the two new layouts as soon as
they were final, on copies whose DEFs run AA later matched byte for byte.
Both passed with no marker, beside run AA and the release runs:

::

    xpic_lanes3_eco   PASS  drc          3 of 3 items passed, 13225 s
    xpic_lanes3_meco  PASS  drc          3 of 3 items passed, 12751 s

The four earlier layouts keep the passes of releases 1.3 and 1.4.

8. Not Checked
==============

The kit's density rules were not run, since the block has no fill of its
own. Glitch power is not counted, since the workload runs without cell
delays. The sign-off's rtl check of xpic_lanes3_eco leaves 371 compare
points to random cycles (section 4), which the project's proof covers.
The upset bench's weaknesses listed in release 1.4.1 stand, at both lane
counts and on the patched RTL. eco/spread.py and eco/spare_use.py measure
and do not judge. Each stops with an error on an input that holds no
changed register or no used spare, which was seen once each.
