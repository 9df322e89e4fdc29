.. ===========================================================================
.. place_lanes3.rst   Floorplan and placement of xpic at LANES 3
.. ===========================================================================

====================================
Sargodha-XPIC Placement at LANES 3
====================================

1. Run
======

The netlist of the LANES = 3 trial synthesis (Sargodha-XPIC Trial
Synthesis by Lane Count, RTL hashes ``3bb4b14b03bb``) was taken through
the floorplan, scan replacement, power grid, a first placement, scan
stitching, timing-driven global placement, design repair, detailed
placement and setup repair, with ``make synth place report images`` from an
empty ``build/xpic``. The layout constraints were ``constraints/flow.sdc``
as committed. Timing is read at the slow corner (1.08 V, 125 C) with
placement parasitics and ideal clocks, with the SDC's 5% derates and
0.2 ns setup uncertainty. The results lie in
``build/xpic/flow/results/ihp-sg13g2/xpic/base`` (``3_place.odb``,
``3_place.def``, ``scan_chains.txt``).

2. Outline
==========

The floorplan step derives the core from the synthesized netlist before the
floorplan is initialized. Its derivation is given in the following table.

=============================================  ==============================
Item                                           Value
=============================================  ==============================
Standard cells (LEF area)                      49,588 cells, 647,818.8 um2
Scan growth (twin less flop, each flop)        4,683 flops, 67,974.7 um2
Macros                                         665,776.2 um2
Placed area                                    1,381,569.7 um2
Core at 52% utilization                        2,656,864.7 um2
Core, height to width 1:4, whole rows/sites    3,265.920 x 816.480 um
Core origin (margin)                           (10.080, 11.340) um
Die                                            3,286.080 x 839.160 um
Utilization of the rounded core                51.81%
Utilization at the first placement             51.54%
Utilization after repair                       53.2% (1,419,122 um2)
=============================================  ==============================

The margin is 10 um rounded up to whole sites (0.48 um) and rows
(3.78 um), so rows and tracks share their origin. The grid has no ring,
since its TopMetal1 stripes are the supply pins. The first placement sees
0.27% less than the derivation, because the setup repair of the floorplan
step, chasing the test-port paths of section 5.1, removed 1,260 synthesis
buffers and inserted 939. In the trial of section 5.2 it changed nothing,
and the first placement saw 51.81%.

3. Floorplan
============

The SRAMs are placed by instance name and master as given in the following
table. Boxes are in um. Both rows lie flush with the core edge, and the
reference SRAMs lie flush with its west edge.

===================================  ===========  =====================================
Instance                             Orient.      Box (x0, y0, x1, y1)
===================================  ===========  =====================================
u_deskew_x.u_sram_even.u_macro       R0           349.920, 709.040, 946.400, 827.820
u_deskew_x.u_sram_odd.u_macro        R0           946.560, 709.040, 1543.040, 827.820
u_deskew_y.u_sram_even.u_macro       R0           1742.880, 709.040, 2339.360, 827.820
u_deskew_y.u_sram_odd.u_macro        R0           2339.520, 709.040, 2936.000, 827.820
u_history.u_sram_x_even.u_macro      MX           349.920, 11.340, 946.400, 130.120
u_history.u_sram_x_odd.u_macro       MX           946.560, 11.340, 1543.040, 130.120
u_history.u_sram_y_even.u_macro      MX           1742.880, 11.340, 2339.360, 130.120
u_history.u_sram_y_odd.u_macro       MX           2339.520, 11.340, 2936.000, 130.120
u_refs.u_sram_x.u_macro              R0           10.080, 457.380, 426.720, 576.160
u_refs.u_sram_y.u_macro              MX           10.080, 257.040, 426.720, 375.820
===================================  ===========  =====================================

The centre gap of both rows is 199.84 um wide, and the channel of the
reference stack is 81.56 um high. Rows are cut 40 um from every pin edge
and 10 um from the side edges, and pieces of row under 80 um are removed.

The pins are placed on fixed positions as given in the following table.

=====  ====  =======  ============  ==========================================
Edge   Pins  Layer    Pitch (um)    Centre
=====  ====  =======  ============  ==========================================
north  52    Metal4   2.88          x = 1643.04, over the north gap
south  42    Metal4   3.84          x = 1643.04, under the south gap
west   19    Metal3   3.36          y = 419.58, in the reference channel
east   37    Metal3   4.20          y = 419.58
=====  ====  =======  ============  ==========================================

The power grid has Metal1 rails, TopMetal1 stripes of 2.2 um at a 75.6 um
pitch, and Metal5 straps of 2 um every 12.5 um over each SRAM that cross
its Metal4 supply pins. Metal5 stripes over the cell rows were tried first
and failed, because they blocked the via stacks from the rails to
TopMetal1 and the grid could not connect the rails beneath them. Metal5 therefore carries supply only over the SRAMs.

4. Scan
=======

All 4,683 flops were replaced by their scan twins (4,613
``sg13g2_sdfrbpq_1`` and 70 ``sg13g2_sdfrbpq_2``) before the power grid.
The chains were stitched by place after the first placement, with the
lengths given in the following table. No chain ends on a synchronizer's
first stage, and the SRAM read registers are included.

=======  ========  ======
Chain    Clock     Flops
=======  ========  ======
0 to 7   core_clk  571 or 572 each (4,573)
8        ring_clk  110
=======  ========  ======

The design repair gave scan_en a tree of 1,249 buffers and inverters, 16
levels deep, to its 4,691 loads (4,683 scan enables and 8 clock gates).

5. Timing
=========

With ``constraints/flow.sdc`` as committed, the placed design misses
timing by the figures in the following table, by path group.

==================================  ==========  ==========  ===========
Group                               Worst (ns)  Endpoints   TNS (ns)
==================================  ==========  ==========  ===========
path delay (set_max_delay)          -4.148      4,582       -15,869.2
asynchronous (recovery)             -4.118      2           -8.2
core_clk                            -1.808      289         -236.7
ring_clk                            met         0           0
all                                 -4.148      4,873       -16,114.9
==================================  ==========  ==========  ===========

The worst paths are listed in the following table.

=========================  ==========================================  =======  ==================================
Start                      End                                         Slack    Logic
=========================  ==========================================  =======  ==================================
test_mode                  core_reset/D                                -4.148   reset bypass mux
test_mode                  u_out.dec_valid/RESET_B                     -4.118   reset bypass mux
test_mode                  u_intake.fe_ready/RESET_B                   -4.108   reset bypass mux
scan_en                    u_regs.wdata_q[21]/SCE                      -3.997   scan_en buffer tree
u_sched.slot_tick[21]      u_update.g_lane[0].u_lane.product_q[21]/D   -1.808   operand select, 12x12 multiply
u_sched.slot_tick[19]      u_update.g_lane[0].u_lane.product_i[17]/D   -1.793   operand select, 12x12 multiply
=========================  ==========================================  =======  ==================================

The core_clk paths start at a strobe of the scheduler, which selects the
operands of an update lane. The select gate (``sg13g2_a22oi_1``) takes
0.82 ns under its load, and the multiply that follows has about 35
levels.

5.1 Cause
---------

``constraints/flow.sdc`` gives scan_en and test_mode an input delay of
9 ns on ring_clk (lines 49 and 50, ``-add_delay``). The ring-to-core
``set_max_delay`` of 7.142 ns in ``constraints/async.tcl`` also covers
these port paths, and the input delay alone exceeds it. These 4,584 ends
cannot be met by any layout. The timing-driven placement and the setup
repair work on the worst ends first, so they spent their effort there. The
repair took the target as out of reach, ended early and left 289 core_clk
ends that it could have closed (its log lines are in
``tools/excerpts/place_lanes3.txt``).

5.2 Trial
---------

To show the effect, the same netlist was placed in ``build/flow_trial``
with a copy of flow.sdc that lacks only lines 49 and 50. The results of
both runs are given in the following table.

====================================  ==================  ==================
Figure                                flow.sdc            without lines
                                      as committed        49 and 50
====================================  ==================  ==================
Worst slack, slow corner (ns)         -4.148              +0.509
Total negative slack (ns)             -16,114.9           0
core_clk worst slack (ns)             -1.808              met (+0.509)
core_clk failing ends                 289                 0
Buffers removed / added by repair     3,380 / 2,527       1,571 / 883
scan_en tree (buffers, levels)        1,249, 16           834, 16
Global-route usage                    23.96%              24.83%
====================================  ==================  ==================

The fix belongs in the constraints (a ring_clk budget for the test inputs
that the ring-to-core bound does not cover, or a bound that starts at the
ring registers only). The flow itself was not changed for it.

6. Congestion
=============

A trial global route of the placed design (``make report``, not kept)
gives the usage by layer in the following table.

=======  ==========  ==========  =========
Layer    Capacity    Demand      Usage
=======  ==========  ==========  =========
Metal2   184,427     56,955      30.88%
Metal3   323,118     120,207     37.20%
Metal4   440,823     80,779      18.32%
Metal5   693,968     135,487     19.52%
Total    1,642,336   393,428     23.96%
=======  ==========  ==========  =========

One gcell edge on Metal4 exceeds its adjusted capacity by one track. The
tightest region, at (2390, 504) to (2419, 533) um, is filled to 96% of what
detailed routing can use, and no part of the die is over 100%. The wire
length is 3.83 m. The congestion picture (``runs/xpic_congestion.png``)
shows its hot spots along the pin edges of the SRAM rows and in the
middle band east of the centre. Both pictures, with the placed layout in
``runs/xpic_placed.png``, were made by ``make images`` from ``3_place.def``
of this run.

7. Run Time
===========

The run times of the steps, on 8 threads, are given in the following
table.

=========================================  ==========
Step                                       Time (s)
=========================================  ==========
Synthesis                                  11
Netlist to database                        0.2
Floorplan, outline and pins                2.1
Macro placement                            0.7
Rows                                       0.1
Scan replacement and power grid            0.3
First placement and scan stitching         0.9
Pin step (pins already fixed)              0.1
Timing-driven global placement             7.3
Design repair                              2.5
Detailed placement and setup repair        6.6
Floorplan target (make)                    5
Placement target (make)                    20
=========================================  ==========

8. Not Checked
==============

Hold was not repaired, and the clock tree, routing and IR drop were not
built or analysed. The setup repair also reported hold misses of up to
0.63 ns at SRAM data inputs under ideal clocks, which the clock tree stage
must address. Sign-off was not run on this layout, and its early check was
not run either, as it writes outside the build folders of this work. The
chains were checked only by their printed lengths and end flops, not by a
shift simulation, and no equivalence check was run on the scan netlist.
