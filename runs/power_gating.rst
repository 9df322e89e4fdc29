.. ===========================================================================
.. power_gating.rst   Clock gating of release 1.1 and its runs
.. ===========================================================================

================================================
Sargodha-XPIC Power Recovery by Clock Gating
================================================

1. Starting Point
=================

Release 1.0 took 36.54 mW on the workload, half of it in registers that
were clocked in every cycle. The figures come from run P0, ``make
signoff`` of commit 3ae6609 (the RTL and scripts of release 1.0) in a clean
checkout. Every check of that run passed but the lock check, which failed
because the locked limits now hold the power goal of release 1.1.

The power of each unit is given in the following table, made by
``make power-table`` (scripts/power_by_unit.py) from the sign-off's power
table and the final netlist of run P0. Combinational cells, which carry no
unit name after flat synthesis, are counted in the unit whose registers
they feed.

======================  =========  =====  =======  ==========  =====  ===============  ======
Unit                    Registers  Gated  Ungated  Sequential  Clock  Combinational    Total
                                                   (mW)        (mW)   and macros (mW)  (mW)
======================  =========  =====  =======  ==========  =====  ===============  ======
u_history                     738    288      450       2.534  0.559            0.810   3.903
u_butterfly lanes             308      0      308       3.021  0.156            3.707   6.883
u_coeffs                      864    864        0       0.908  0.292            0.627   1.828
u_deskew_x, _y                484      0      484       2.622  0.538            0.286   3.445
u_update lanes                 80      0       80       0.945  0.053            2.263   3.262
u_carrier_x, _y               486    228      258       1.809  0.350            0.625   2.784
u_intake                      201      0      201       0.971  0.302            0.020   1.294
u_out                         167      0      167       0.919  0.230            0.012   1.162
u_frames                      259    104      155       0.971  0.128            0.036   1.134
u_update                       90      0       90       0.542  0.044            0.380   0.965
u_refs                        123      0      123       0.646  0.146            0.060   0.852
u_regs                        124      0      124       0.740  0.045            0.000   0.785
u_update.u_coeff_write         99      0       99       0.574  0.084            0.024   0.682
u_butterfly sum                42      0       42       0.228  0.039            0.115   0.381
u_ring (ring_clk)             125      0      125       0.268  0.105            0.001   0.375
u_taps                        288    288        0       0.257  0.051            0.017   0.325
u_sched                        30      0       30       0.212  0.032            0.030   0.274
shared tree, top level          5      0        5       0.022  3.246            2.934   6.202
Total                       4,513  1,772    2,741      18.190  6.400           11.948  36.537
======================  =========  =====  =======  ==========  =====  ===============  ======

The 2,614 core_clk registers on the free clock took 16.0 mW, 6.1 uW each,
and the 1,772 behind the eight gates of release 1.0 took 1.9 mW, 1.1 uW
each. Most of the free registers load in one or two cycles of a slot, or
only on a ring access.

2. Runs
=======

The change was reached in the runs of the following table. Figures are at
the slow corner for setup and the fast corner for hold.

=====  ========  =========================================  ============================================
Run    Commit    Result                                     Decided
=====  ========  =========================================  ============================================
P1     b5c2c61   first layout, sign-off of power, ir,       the gates of specification section 12.2
                 slack, clocks and electrical: 25.64 mW,    reach the goal at the first layout
                 setup +0.295 ns, hold +0.043 ns
P2     b5c2c61   ``make signoff``: rtl stopped on an        intake entries held in a packed array
                 unmapped memory cell (the intake            (22d8cb0); review finding G1
                 entries, four write clocks); the late
                 change missed setup by 0.006 ns
P3     22d8cb0   sign-off: the carrier loop gate's          copies of the slot strobes beside each
                 enable missed its gate check by            gate (0bd174d); review finding G2
                 0.035 ns; the late change missed setup
                 by 0.537 ns
P4     fbbca0b   sign-off electrical: core_rst_n met        port buffers held before the repair after
                 logic with no buffer                        the tree (79ebd61)
P5     79ebd61   base SIGNOFF PASS (recorded); the late     second repair round of the late change on
                 change missed setup by 0.312 ns on the     the sign-off's extraction (ec8fae1)
                 skip flag's path
P6     785421f   both levels SIGNOFF PASS, recorded in      release candidate
                 runs/signoff.csv
R      785421f   ``make signoff`` from a clean checkout     release 1.1 (section 5)
=====  ========  =========================================  ============================================

3. Causes and Fixes
===================

A gate's clock pin lies above its subtree. In run P3 the gates' pins were
clocked at 0.88 ns against 1.72 ns at their registers, so an enable has
0.8 ns less than a register path. The carrier loop gate's enable was an OR
of four slot strobes from the scheduler, decoded far from the gate through
a NAND2 with 1.5 ns of slew on 160 fF. That path met the flow's own timing
by 0.39 ns and missed sign-off, whose slow corner takes the wire
capacitance 1.12 times higher. Every gate on slot strobes now takes a copy
of them, registered beside the gate from the strobes a cycle earlier. The
worst gate enable then has 1.19 ns of setup at the slow corner.

The late change's skip flag sits at the end of a 20-level path from the
slot strobe into the magnitude compare. In this base, 174 of the change's
cells were legalized up to 129 um from where the cones were placed
(83 cells and 89 um on release 1.0), since the fence of xpic_coeff_write
has no room for them. The first round's placement estimate read that path
at +0.97 ns, the flow's extraction at +0.03 ns and sign-off at -0.31 ns.
A repair round on sign-off's own extraction, with every base cell held,
resized six of the change's cells, after which no end lay below +0.135 ns
in that timer. Sign-off then read +0.132 ns as the ECO revision's worst
setup.

The following lines are from the sign-off reports of runs P3 and P5.

::

    fail setup/func/slow_1p08V_125C: -0.0345 ns (at least 0),
         u_sched.slot_tick[21]$_SDFF_PP0_/Q to u_carrier_y.u_clock_gate.u_cell/GATE
    fail setup/func/slow_1p08V_125C: -0.31184 ns (at least 0),
         u_sched.slot_tick[16]$_SDFF_PP0_/Q to u_update.u_coeff_write.skip$_DFFE_PP_/D
    eco repair: 6 cells added or resized, 0 base cells moved

A layout with the tree's slew target at 0.12 ns in place of 0.15 ns was
also tried on commit 785421f, with the power, slack, clocks and electrical
checks. It took the worst clock-pin slew from 146 ps to 91 ps, at
+0.39 mW of clock power and with setup down from +0.218 ns to +0.087 ns.
It was not taken, since 146 ps meets the limit of 150 ps on both
revisions.

4. Release Run Figures
======================

The power of release 1.1 by unit, from ``make power-table`` on the layout
of run P6, is given in the following table. The layout of run R is the
same, since the flow repeats exactly.

======================  =========  =====  =======  ==========  =====  ===============  ======
Unit                    Registers  Gated  Ungated  Sequential  Clock  Combinational    Total
                                                   (mW)        (mW)   and macros (mW)  (mW)
======================  =========  =====  =======  ==========  =====  ===============  ======
u_history                     747    704       43       1.015  0.300            0.809   2.124
u_butterfly lanes             308      0      308       2.944  0.249            3.754   6.947
u_coeffs                      864    864        0       0.912  0.332            0.741   1.985
u_deskew_x, _y                488    472       16       0.390  0.149            0.292   0.830
u_update lanes                 80      0       80       0.954  0.084            2.391   3.428
u_carrier_x, _y               490    486        4       0.760  0.389            0.656   1.806
u_intake                      201    192        9       0.160  0.060            0.019   0.239
u_out                         168    120       48       0.320  0.090            0.013   0.423
u_frames                      261    231       30       0.277  0.060            0.039   0.377
u_update                       91     90        1       0.174  0.067            0.411   0.652
u_refs                        125     96       29       0.196  0.086            0.061   0.342
u_regs                        124    111       13       0.088  0.014            0.000   0.102
u_update.u_coeff_write         99      0       99       0.575  0.127            0.021   0.723
u_butterfly sum                43     42        1       0.087  0.019            0.119   0.224
u_ring (ring_clk)             125      0      125       0.270  0.159            0.001   0.429
u_taps                        289    288        1       0.272  0.060            0.019   0.351
u_sched                        30      0       30       0.216  0.010            0.024   0.250
shared tree, top level          5      0        5       0.022  1.924            2.456   4.402
Total                       4,538  3,696      842       9.630  4.181           11.825  25.636
======================  =========  =====  =======  ==========  =====  ===============  ======

The before-and-after figures of both revisions are given in the following
table. Release 1.0 is run P0 and release 1.1 is run P6.

==================================  ====================  ====================  ====================  ====================
Figure                              1.0 base              1.1 base              1.0 ECO               1.1 ECO
==================================  ====================  ====================  ====================  ====================
Power on the workload               36.54 mW              25.64 mW              36.69 mW              25.79 mW
  sequential                        18.19 mW              9.63 mW               18.25 mW              9.69 mW
  clock tree                        6.40 mW               4.18 mW               6.43 mW               4.21 mW
  combinational                     10.93 mW              10.80 mW              10.99 mW              10.86 mW
  SRAMs                             1.02 mW               1.02 mW               1.02 mW               1.02 mW
core_clk registers, gated           1,772 of 4,386        3,696 of 4,411        1,772 of 4,395        3,696 of 4,420
Clock gates                         8                     43                    8                     43
Synthesized cells                   43,162                43,285                43,461                43,591
Standard-cell area after route      693,244 um2           705,067 um2           696,049 um2           707,872 um2
Utilization at first placement      52.09%                52.22%                same outline          same outline
Setup, func, slow / typ / fast      +0.275 / +2.402 /     +0.218 / +2.481 /     +0.252 / +2.401 /     +0.132 / +2.484 /
                                    +2.857 ns             +2.916 ns             +2.857 ns             +2.918 ns
Hold, func, slow / typ / fast       +0.231 / +0.102 /     +0.188 / +0.131 /     +0.231 / +0.102 /     +0.184 / +0.131 /
                                    +0.037 ns             +0.056 ns             +0.037 ns             +0.056 ns
Setup, shift, slow                  +19.42 ns             +19.68 ns             +19.40 ns             +19.69 ns
Clock-pin slew at typical           95.6 ps               146.0 ps              103.9 ps              146.0 ps
core_clk insertion, slow            0.827 to 1.371 ns     0.989 to 1.654 ns     (not read)            0.992 to 1.657 ns
core_clk skew, slow, all pins       0.544 ns              0.665 ns              (not read)            0.664 ns
Mean register arrival, slow         1.282 ns              1.505 ns              1.287 ns              1.512 ns
Port skew, slow                     0.112 ns              0.196 ns              0.110 ns              0.199 ns
Worst gate enable, slow             (not read)            setup +1.193 ns,      (not read)            setup +1.245 ns,
                                                          hold +0.790 ns                              hold +0.790 ns
IR drop, worst rail                 0.067%                0.055%                0.067%                0.056%
Hold buffers                        0.70% of cell area    1.16%                 0.70%                 1.16%
Late change: added, removed,        (none)                (none)                266, 5, 1             270, 7, 1
moved cells
Mutants, all / control              28 of 30 / 19 of 20   28 of 30 / 20 of 20   28 of 30 / 19 of 20   28 of 30 / 20 of 20
Coverage, lines / branches          99.5% / 99.3%         99.6% / 98.5%         99.6% / 99.3%         99.6% / 98.5%
==================================  ====================  ====================  ====================  ====================

The insertion delay and skew are make clock-report's, over every clock pin
with the SRAMs', and the mean arrival and port skew are sign-off's, over
the block's registers. The gates' own clock pins are counted by
sign-off's clock_skew figure, which reads 0.38 ns on release 1.1 against
0.21 ns on release 1.0. The ECO revision's clock report was not read for
release 1.0. Branch coverage fell because the load conditions kept inside
gated banks have else branches that only scan shift reaches.

5. Release Run
==============

Run R is ``make signoff`` of commit 785421f in a clean checkout with an
empty build folder. Its result, the extra design rules and the release
runs are recorded in Sargodha-XPIC Closing Run of Release 1.1.

6. Not Checked
==============

The glitch power of the gated clocks is left out, as every power figure of
this block is, since the workload runs without cell delays. The ECO
revision's clock report of release 1.0 was not read. The slew trial of
section 3 was judged on four sign-off checks only.
