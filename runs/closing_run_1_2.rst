.. ===========================================================================
.. closing_run_1_2.rst   spare cells, the metal-only revision and the
..                       closing run of release 1.2
.. ===========================================================================

=====================================================================
Sargodha-XPIC Spare Cells, Metal-Only Revision and Release 1.2
=====================================================================

1. Spare Cells in the Base
==========================

The late change was mapped onto the library by synthesis on the base's
own signals (eco/spare_logic.sv and eco/spare_bus.sv, ``make spare-kit``),
not as the whole cones that the all-layer revision copies. The mapping
gives 170 gates and 9 flip-flops beside the coefficient write and 6 gates
of address decode beside the register bus, against 289 cells for the
all-layer change of release 1.1.1. The kit of the released base is given
in the following table (specification, section 14.2).

==================  ========  ================================================  ==========
Cluster             Cells     Content                                           Area (um2)
==================  ========  ================================================  ==========
Local copies        2 x 183   the whole mapping of the coefficient write part   2 x 2,241
                              with its 9 scan flops, ties and 2 diodes
Local extras        30        drive-2 gates, 4 buf_2, 4 buf_4, 8 delay cells    352
Bus                 28        the decode twice and 12 buf_4                     312
Strobes             4 x 6     2 buf_4 beside each of u_sched.slot_tick[16],     4 x 54
                              [17], [22] and [23], with ties and diodes
Background          6 x 14    one each of inv, nand2, nor2, a21oi, o21ai,       6 x 185
                              xor2, mux2, buf_2, delay cell and scan flop
Total               532                                                         6,474
==================  ========  ================================================  ==========

The floorplan check of the released base reads 52.48% at the first
placement with the spares and 52.22% without them, against the window of
51.5 to 52.5% (finding M1). The spares use 0.156 mW of the workload's
27.07 mW, nearly all in the 24 spare flops' clock pins.

2. Hold at the Fast Corner
==========================

Release 1.1.1 met hold at the fast corner by 0.024 ns, on
u_history.x_write_data_q[2] into u_history.u_sram_x_odd/A_DIN[2]. The path
was timed three ways on that layout's final netlist.

=================================  ==========
Parasitics                         Hold slack
=================================  ==========
Placement estimate                 +0.157 ns
Global-route estimate              +0.117 ns
Sign-off extraction, fast          +0.024 ns
=================================  ==========

The SRAM clock was not late: its pin was clocked 0.136 ns ahead of the
launching register. The flow's repair saw 0.093 ns more hold than sign-off
because it estimated every corner with the platform's one wire RC, while
sign-off extracts the fast corner at 0.88 and the slow corner at 1.12 times
the nominal capacitance. The heavier estimate slowed the launch clock and
the data and gave the SRAM a faster data edge and so a smaller hold time.
Every SRAM input sat at 0.100 to 0.114 ns on the estimate, on the repair
margin, and at 0.024 to 0.077 ns at sign-off.

The fix has two parts (flow/corner_rc.tcl, flow/cts.tcl, flow/global_route.tcl).
The repairs after the clock tree and after global routing read each
corner's RC as sign-off extracts it, scaled from the platform's values.
Each SRAM's clock feed is then chosen among the tree nets two to four
stages up and within 300 um by its input pins' hold as well as by
distance. On the released base the SRAM data pins keep at least 0.056 ns
at the fast corner, and the worst hold of the block, +0.039 ns, is the
scan input port scan_in[1] into the first flop of its chain in the
functional mode. The slow corner's heavier estimate also makes the repairs
add 1,186 buffers and upsize some gates (22,000 um2 more than release
1.1.1), which raises the workload's power from 25.75 to 27.07 mW, within
the goal of 31.0 mW.

3. Trial Metal-Only Builds
==========================

Before the base was released, the metal-only change was built on each
trial base and timed with ``signoff run --only parasitics,slack,electrical``
on the sign-off's extraction (finding M2). The trials are given in the
following table, with the worst setup slack at slow and the endpoints that
missed.

=====  ========================================================  ==========  =========
Trial  Kit and mapping                                           Setup (ns)  Endpoints
=====  ========================================================  ==========  =========
1      six local clusters round the fence, each type dealt       -1.657      74
       across them; base signals from the registers' own nets
2      two compact copies of the floor; base signals from the     -2.080      2
       nearest buffered copy. The address bus nets went over
       their 300 fF limit (15 pins)
3      as 2 with the magnitude built twice so that the strobe     -2.999      31
       only selects the result (239 gates)
4      as 2 on the base with the corner RC                        -2.456      11
5      Metal2 obstructions over the spares' outputs (no spare     -0.031      1
       shut in), gates of one type trading places while the
       wire length falls, high-fanout gates on drive-2 spares
6      as 5 with the address decode in a bus cluster and buf_4    -0.524      10
       repeaters for the selects and write data (capacitance
       met); the strobes' trees in the base now the limit
7      as 6 with the strobes through buffers of the local         -0.002      1
       extras and the background
8      as 6 with two buffers beside each strobe register          +0.201      0
       (released)
=====  ========================================================  ==========  =========

The skip flag's path was the limit of trials 1 to 5: from the slot strobe
through a 24-bit select, the magnitude and the compare, on _1 cells whose
loads were 40 to 75 fF. From trial 6 on it met timing, and the limit
moved to base paths of the update lanes, whose strobe trees the change had
loaded. Reach was set by trial 8. The mapped logic lies within about 100
um of the error registers, and the strobes are taken within about 110 um
of their registers. The write data and the selects cross from the
register bus through buf_4 repeaters.

4. All-Layer Revision on the New Base
=====================================

The late change was applied to the base with spares as in release 1.1.1
(``make eco-layout``). Its cells found room in the coefficient write
fence's free sites and around it, so it maps onto no spare and removes
none (finding M3). Of its 275 cells, 197 lie within 60 um of the changed
registers and 235 within 150 um. The other 40 are repair buffers on the
register bus nets beside their source in xpic_core_regs, up to 1,526 um
away. On the new base one of its nets along the register bus broke the
antenna rule (ratio 280 against 200 on Metal4), so its last repair round
now checks the rule after routing and routes such nets again, with every
base cell locked; the second route cleared it without a diode.

5. Metal-Only Revision
======================

The metal-only change (``make meco-layout``, specification, section 14.3)
takes one local copy for the mapped gates and the nine flops, 9 drive-2
and buf_4 spares of the extras for high-fanout gates, 10 buf_4 of the bus
cluster as repeaters, and 4 strobe buffers. No cell is added, removed,
moved or resized. It touches 290 nets: 100 nets of the base are routed
again with their new pins, and 190 are new. Every other net keeps its
wires, which the sign-off frozen check and ``make meco-masks`` confirm.

The masks that differ from the base are given in the following table
(``make meco-masks``, eco/gds_layers.py). Every other layer, every
placement and every cell definition is the same.

=========  =========  ================
Layer      GDS        XOR area (um2)
=========  =========  ================
Via1       19/0       16.2
Metal2     10/0       854.3
Via2       29/0       57.7
Metal3     30/0       2,330.0
Via3       49/0       31.4
Metal4     50/0       1,630.3
Via4       66/0       25.1
Metal5     67/0       5,312.9
=========  =========  ================

Eight masks change, Via1 to Metal5. Metal1, TopVia1 and TopMetal1 are
unchanged. ``make meco-masks-fault`` copies the base GDS with an Activ
rectangle added and with one inverter moved by a site, and the comparison
fails on both (exit 1); it refuses an empty file (exit 2).

The spares that the change uses and leaves are given in the following
table, by cell type.

======================  =====  ====  ====
Cell                    Kit    Used  Left
======================  =====  ====  ====
sg13g2_a22oi_1             82    41    41
sg13g2_inv_1               68    27    41
sg13g2_o21ai_1             44    19    25
sg13g2_nor2_1              40    16    24
sg13g2_xnor2_1             36    18    18
sg13g2_antennanp           28     0    28
sg13g2_xor2_1              26    10    16
sg13g2_buf_4               24    18     6
sg13g2_sdfrbpq_1           24     9    15
sg13g2_nand2_1             22     8    14
sg13g2_buf_2               20     2    18
sg13g2_a21oi_1             16     5    11
sg13g2_dlygate4sd3_1       14     0    14
sg13g2_tiehi               14     0    14
sg13g2_tielo               14     0    14
sg13g2_mux2_1              10     2     8
sg13g2_nand3_1              6     3     3
sg13g2_nor2b_1              6     3     3
sg13g2_or2_1                6     3     3
sg13g2_a221oi_1             4     2     2
sg13g2_buf_1                4     1     3
sg13g2_inv_2                4     4     0
sg13g2_nand4_1              4     2     2
sg13g2_nor3_1               4     2     2
sg13g2_a21o_1               2     1     1
sg13g2_a21oi_2              2     0     2
sg13g2_nand2_2              2     0     2
sg13g2_nand2b_1             2     1     1
sg13g2_nor2_2               2     1     1
sg13g2_nor4_1               2     1     1
Total                     532   199   333
======================  =====  ====  ====

.. image:: xpic_meco_change.png

The picture (runs/xpic_meco_change.png) shows the placed cells in grey,
the spares in blue, the spares that the change uses in red and the wires
of the touched nets in yellow. The long wires run from the register bus at
the west end and from the strobe registers to the used copy over the
coefficient write fence.

6. Sign-off
===========

The record runs (``signoff run --record``) of the three levels rewrote
runs/signoff.csv. The main figures of the three revisions are given in the
following table, from those runs on the layouts of commit 4bfacaf (base and
metal-only) and commit 536fb7c (ECO, after the antenna round of section 4).

==============================  ==================  ==================  ==================
Figure                          xpic                xpic_eco            xpic_meco
==============================  ==================  ==================  ==================
Verdict (record run)            SIGNOFF PASS        SIGNOFF PASS        SIGNOFF PASS
Power on the workload           27.07 mW            27.22 mW            27.16 mW
Setup, slow, func               +0.366 ns           +0.257 ns           +0.201 ns
Hold, fast, func                +0.039 ns           +0.035 ns           +0.041 ns
Hold, slow, func                +0.163 ns           +0.156 ns           +0.160 ns
Setup, slow, shift              +19.19 ns           +19.19 ns           +19.16 ns
Clock-pin slew, typical         91.3 ps             105.7 ps            92.5 ps
IR drop, worst rail             0.044%              0.045%              0.045%
Standard-cell area              731,924 um2         734,790 um2         731,924 um2
Cells added, removed, moved     -                   277, 6, 0           0, 0, 0
Nets routed again or new        -                   558                 290
rtl compare points on random    306 of 15,725       283 of 15,752       304 of 15,752
Mutants, all and control        28 of 30, 20 of 20  28 of 30, 20 of 20  28 of 30, 20 of 20
Coverage, lines and branches    99.6%, 98.5%        99.6%, 98.5%        99.6%, 98.5%
==============================  ==================  ==================  ==================

Run U is ``make signoff`` of commit 9cff15e from a clean checkout, with
build/ empty. It rebuilt the three layouts, whose DEFs equal those of the
record runs and of the extra-rules runs byte for byte, and ended as
follows (76 minutes, on 8 threads beside other jobs).

::

    == sign-off passed in 1014 s
    == eco-sign-off passed in 1048 s
    == meco-masks passed in 708 s
    == meco-sign-off passed in 1191 s
    16 passed, 0 failed
    signed off: SIGNOFF PASS on xpic, xpic_eco and xpic_meco, and every own check passed

Its sign-off verdicts were SIGNOFF PASS on xpic (30 checks), xpic_eco (31)
and xpic_meco (31), with the record check within 2% of runs/signoff.csv,
and its figures equal those of the table above. The release runs
(``signoff run --release``, an output folder each) on run U's layouts gave
SIGNOFF PASS on the three levels. The kit's extra rules (862 rules, the
configurations signoff/\*_extra_rules.toml with ``--only drc``) passed on
the three layouts in 7,874 s, 6,841 s and 7,529 s. A fresh clone of
9cff15e passed ``bash .ci/run`` with an empty HOME, 8 passed and 0 failed.
Commit 9cff15e only added the grid's connection of the spares when they
are made, after the record runs; its final layouts are the same byte for
byte.

7. Power by Unit
================

The power of the base is given by unit in the following table, made by
``make power-table`` from the record run of xpic.

======================  =========  =====  =======  ===============  ==========  ==================  ===========  ==========
Unit                    Registers  Gated  Ungated  Sequential (mW)  Clock (mW)  Combinational (mW)  Macros (mW)  Total (mW)
======================  =========  =====  =======  ===============  ==========  ==================  ===========  ==========
u_butterfly.g_lane[1]         154      0      154            1.532       0.123               1.903        0.000       3.559
u_butterfly.g_lane[0]         154      0      154            1.463       0.127               1.892        0.000       3.481
u_history                     747    704       43            1.024       0.315               0.088        0.721       2.148
u_coeffs                      864    864        0            0.912       0.332               0.723        0.000       1.966
u_update.g_lane[1]             40      0       40            0.497       0.032               1.090        0.000       1.619
u_update.g_lane[0]             40      0       40            0.491       0.039               0.885        0.000       1.415
u_carrier_y                   245    243        2            0.374       0.209               0.325        0.000       0.909
u_carrier_x                   245    243        2            0.386       0.191               0.321        0.000       0.898
u_update.u_coeff_write         99      0       99            0.584       0.112               0.024        0.000       0.720
u_update                       91     90        1            0.175       0.098               0.375        0.000       0.649
u_deskew_x                    244    236        8            0.222       0.086               0.023        0.153       0.483
u_ring                        125      0      125            0.270       0.159               0.001        0.000       0.429
u_out                         168    120       48            0.321       0.076               0.012        0.000       0.409
u_frames                      261    231       30            0.277       0.056               0.039        0.000       0.372
u_deskew_y                    244    236        8            0.170       0.069               0.020        0.092       0.351
u_taps                        289    288        1            0.268       0.054               0.021        0.000       0.343
u_refs                        125     96       29            0.197       0.078               0.006        0.055       0.336
u_sched                        30      0       30            0.213       0.000               0.025        0.000       0.238
u_intake                      201    192        9            0.160       0.050               0.018        0.000       0.228
u_butterfly                    43     42        1            0.079       0.023               0.119        0.000       0.221
spare cells                    24      0       24            0.147       0.008               0.000        0.000       0.156
u_regs                        124    111       13            0.088       0.006               0.000        0.000       0.094
u_ring_reset_sync               2      0        2            0.004       0.009               0.000        0.000       0.013
u_core_reset_sync               2      0        2            0.012       0.000               0.000        0.000       0.012
clock tree, shared                                                       1.942                                        1.942
top level and repair            1               1            0.006                           4.070                    4.076
fill and antenna                                                                             0.000                    0.000
Total                       4,562  3,696      866            9.872       4.195              11.981        1.021      27.068
======================  =========  =====  =======  ===============  ==========  ==================  ===========  ==========

Synthesis leaves 34,040 cells without a unit name.
Each is counted in the unit whose registers, macros or clock gates it feeds, and the 993 that feed more than one unit (0.223 mW) are counted as top level. Port buffers, repair cells and ties added by the layout tool are counted as top level too.

8. Not Checked
==============

- The kit's density rules were not run, as in earlier releases.
- The hold figures at the SRAM inputs are read from the 15 worst hold
  paths that each sign-off run reports at the fast corner.
- Trials 2 to 7 of section 3 ran on trial bases built from scripts that
  were changed before the next trial; only trial 8 is built by the
  committed scripts. Their figures come from ``signoff run --only
  parasitics,slack,electrical`` on those layouts.
- ``make spare-kit`` was seen to fail on a kit with one copy of the floor
  (21 cell types not held twice), and ``make meco-masks-fault`` on an Activ
  shape and a moved cell.
- The four-state runs with the bound assertions (``make assertions``) run
  on the base RTL only. On the patched RTL's threshold run, the update
  latency assertion fails, since its rule, that every known symbol's rows
  are written within 16 cycles, is the base's and the late change skips
  such writes by design. The failing run was not traced further, and the
  assertion was not extended to the skip.
- Mutants 4 and 28 survive. Mutant 28 is equivalent to the RTL, and mutant
  4 needs a core reset shorter than the interface allows (closure report,
  section 4).
