.. ===========================================================================
.. runs.rst   Table of the runs that decided something
.. ===========================================================================

=======================
Sargodha-XPIC Run Table
=======================

Each run that decided something has a record in this folder, named by
its title below. The main
figures of each are given in the following table. Timing is at the slow
corner (setup) and at the fast corner (hold) unless a note says otherwise.
A dash marks a figure that the run did not reach.

.. list-table::
   :header-rows: 1
   :widths: 16 10 9 8 9 8 10 8 12 10

   * - Run (record)
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
     - Decided
   * - Trial Synthesis by Lane Count
     - 090b52c
     - synthesis
     - -1.78 (constraint fault)
     - -
     - -
     - -
     - -
     - 1,240,860 at LANES 2
     - LANES = 2
   * - Placement at LANES 3
     - 090b52c
     - placement
     - -4.148, +0.509 without the faulty lines
     - -16,114.9, 0
     - -
     - 1 track (trial global route)
     - -
     - 1,419,122
     - flow constraints fixed in ba9a268
   * - Placement at LANES 2 (no record of its own)
     - 0ff030d
     - placement
     - +0.49
     - 0
     - -
     - 1 track (trial global route, settled in the final iteration)
     - -
     - -
     - placed setup within 5% of the period
   * - Clock Trees, Routing and GDS at LANES 2, run A
     - a6bcda0 with uncommitted flow
     - GDS
     - +0.196
     - 0
     - +0.043
     - 0
     - 16 router markers
     - 1,357,503
     - SRAM tie cells needed
   * - Clock Trees, Routing and GDS at LANES 2, run B
     - flow of 991aff4
     - GDS
     - +0.268
     - 0
     - +0.029
     - 0
     - 16 router markers
     - 1,360,735
     - reference SRAM outputs and IR drop open
   * - Layout Fixes at LANES 2
     - flow of 93f8df4
     - GDS
     - +0.139 (sign-off)
     - 0
     - +0.037 (sign-off)
     - 0 after repair; 15 tracks in a plain global route of the north gap
     - 0 router markers; kit deck not run
     - 1,356,090
     - grid pitch, SRAM read registers, late-change area
   * - Sign-off of the Routed Layout
     - flow of 93f8df4
     - sign-off
     - +0.139
     - 0
     - +0.037
     - 0 (routed)
     - LVS clean; DRC not run
     - 690,314 cells, 665,776 SRAMs
     - goal open, DRC open
   * - Whole Sign-off of the Base, run A
     - flow of 93f8df4
     - sign-off
     - +0.139
     - 0
     - +0.037
     - 16 tracks (plain global route of the north gap)
     - 40 well markers in the SRAM pair gaps
     - 690,314 cells, 665,776 SRAMs
     - SRAM pairs 3.52 um apart, ring input register, intake fence
   * - Whole Sign-off of the Base, run B
     - flow of a59b3c1
     - sign-off
     - +0.424
     - 0
     - +0.021
     - 0
     - 0 (main rules)
     - 698,232 cells, 665,776 SRAMs
     - SIGNOFF OPEN, only the throughput goal open
   * - Whole Sign-off of the Base, run D
     - flow of 358e638
     - sign-off
     - +0.180
     - 0
     - +0.051
     - 0
     - 0 (main rules)
     - 689,920 cells, 665,776 SRAMs
     - SIGNOFF OPEN, only the throughput goal open; mutant 9 needed a bench check
   * - Late Change, ECO, runs A to C
     - eco scripts before 0b012fe
     - sign-off
     - -0.896, then -0.423
     - -1.879, then -0.423
     - -
     - 0
     - 0 router markers
     - -
     - base netlist with cones as the reference; repair of the change's nets
   * - Late Change, ECO, run D
     - eco scripts of 0b012fe on the base of 358e638
     - sign-off
     - +0.178
     - 0
     - +0.054
     - 0
     - 0 (main rules)
     - 692,723 cells, 665,776 SRAMs
     - 29 checks pass, throughput goal open, 0 cells moved
   * - make signoff, Both Levels
     - 59c89d3
     - sign-off of both levels
     - +0.180, +0.178
     - 0
     - +0.051, +0.054
     - 0 in the channels
     - 0 (main rules)
     - 689,920 and 692,723 cells
     - both OPEN on the throughput goal; own checks miss only one port register
   * - Closing Run, run A
     - db20c1a
     - sign-off of both levels
     - +0.275, +0.252
     - 0
     - +0.037, +0.037
     - 0 in the channels
     - 0 (main and extra rules)
     - 693,244 and 696,050 cells
     - both PASS; the ECO proof ended undecided, so it runs through a second synthesis
   * - Closing Run, run B
     - 92e09d3
     - sign-off of both levels, release runs
     - +0.275, +0.252
     - 0
     - +0.037, +0.037
     - 0 in the channels
     - 0 (main and extra rules)
     - 693,244 and 696,050 cells
     - both PASS and every own check passes; release runs PASS
   * - Power Recovery by Clock Gating, run P0
     - 3ae6609
     - sign-off of both levels (release 1.0 RTL)
     - +0.275, +0.252
     - 0
     - +0.037, +0.037
     - 0 in the channels
     - 0 (main rules)
     - 693,244 and 696,049 cells
     - 36.54 mW on the workload, the starting point of the gating
   * - Power Recovery by Clock Gating, run P1
     - b5c2c61
     - sign-off of power, slack, clocks, electrical
     - +0.295
     - 0
     - +0.043
     - 0 in the channels
     - -
     - -
     - 25.64 mW with 35 more clock gates
   * - Power Recovery by Clock Gating, runs P2 to P5
     - b5c2c61 to ec8fae1
     - sign-off of both levels
     - -0.035 to +0.218, -0.537 to -0.006 (ECO)
     - -
     - +0.043 to +0.056
     - 0 in the channels
     - 0 (main rules)
     - -
     - packed intake array, registered gate enables, port buffers held, second ECO round
   * - Power Recovery by Clock Gating, run P6
     - 785421f
     - sign-off of both levels, recorded
     - +0.218, +0.132
     - 0
     - +0.056, +0.056
     - 0 in the channels
     - 0 (main rules)
     - 705,067 and 707,872
     - both PASS at 25.64 and 25.79 mW
   * - Closing Run of Release 1.1, run R
     - 785421f
     - ``make signoff`` of both levels from a clean checkout, release runs
     - +0.218, +0.132
     - 0
     - +0.056, +0.056
     - 0 in the channels
     - 0 (main and extra rules)
     - 705,067 and 707,872
     - both PASS at 25.64 and 25.79 mW, every own check passes; release 1.1
   * - Clock Leaves, SRAM Clock Feeds and Release 1.1.1, run T
     - 71b18af with the change of b7fb86c
     - ``make signoff`` of both levels in a scratch clone
     - +0.330, +0.222
     - 0
     - +0.024, +0.027
     - 0 in the channels
     - 0 (main and extra rules)
     - 702,893 and 705,832
     - clock-pin slew 93.6 and 106.2 ps (146.0 before); change committed
   * - Clock Leaves, SRAM Clock Feeds and Release 1.1.1, run S
     - b7fb86c
     - ``make signoff`` of both levels from a clean checkout, recorded, release runs
     - +0.330, +0.222
     - 0
     - +0.024, +0.027
     - 0 in the channels
     - 0 (main and extra rules)
     - 702,893 and 705,832
     - both PASS at 25.75 and 25.90 mW, every own check passes; release 1.1.1
   * - Spare Cells, Metal-Only Revision and Release 1.2, trial metal-only builds 1 to 8
     - trial bases between c52cefc and 4bfacaf
     - metal-only layout, sign-off slack and electrical
     - -1.657 (trial 1) to +0.201 (trial 8)
     - -
     - +0.041 (trial 8)
     - -
     - -
     - -
     - the kit and the change's mapping, strobe and bus buffers
   * - Spare Cells, Metal-Only Revision and Release 1.2, record runs
     - 4bfacaf (base, metal-only), 536fb7c (ECO)
     - whole sign-off of each level, recorded
     - +0.366, +0.257, +0.201
     - 0
     - +0.039, +0.035, +0.041
     - 0 in the channels
     - 0 (main rules)
     - 731,924, 734,790 and 731,924
     - the three PASS at 27.07, 27.22 and 27.16 mW
   * - Spare Cells, Metal-Only Revision and Release 1.2, run U
     - 9cff15e
     - ``make signoff`` of the three levels from a clean checkout, release runs
     - +0.366, +0.257, +0.201
     - 0
     - +0.039, +0.035, +0.041
     - 0 in the channels
     - 0 (main and extra rules)
     - 731,924, 734,790 and 731,924
     - the three PASS at 27.07, 27.22 and 27.16 mW, every own check passes; release 1.2
   * - Threshold Copies in the Late Change Builds, trials
     - working tree ahead of 7e09253
     - ECO and metal-only layouts, slack and electrical
     - +0.232, +0.251
     - 0
     - +0.041, +0.046
     - -
     - -
     - -
     - the threshold's copies 107 and 62 um apart; the strobe source of the metal-only build
   * - Upset Protection and Release 1.3, area trials
     - 63d72d9 and working trees ahead of 7e09253
     - base layouts, slack, electrical and power
     - +0.387 (1.2 without the repair), +0.281 (high synthesis effort)
     - 0
     - +0.028, +0.096
     - -
     - -
     - 714,600 (1.2 without the repair)
     - the setup repair after global routing left out; synthesis effort kept
   * - Upset Protection and Release 1.3, record runs
     - 2ef638b
     - whole sign-off of the base, recorded; the ECO and metal-only figures from the checks that measure them
     - +0.439, +0.210, +0.309
     - 0
     - +0.084, +0.080, +0.086
     - -
     - 0 (main rules, base)
     - 761,228, 766,370 and 761,228
     - base PASS at 27.97 mW; 28.24 and 28.06 mW recorded
   * - Upset Protection and Release 1.3, run V
     - 2ef638b
     - ``make signoff`` of the three levels from a clean checkout; extra rules on the base and metal-only layouts
     - +0.439, +0.210, +0.309
     - 0
     - +0.084, +0.080, +0.086
     - -
     - 0 (main and extra rules, base and metal-only)
     - 761,228, 766,370 and 761,228
     - base and metal-only PASS; ECO FAIL on clock-pin slew (8 pins, 174 ps)
   * - Upset Protection and Release 1.3, ECO release run
     - 2ef638b
     - sign-off of the ECO revision with the release bars, stopped after its clock check
     - +0.210
     - 0
     - +0.080
     - -
     - -
     - 766,370
     - clock-pin slew fails on 8 pins at 174 ps (limit 150 ps); the ECO's clock leaves are open
   * - Upset Protection and Release 1.3, leaf trial 6
     - a8ed55a
     - ECO layout and its clock, slack, electrical, frozen and antenna checks
     - +0.168
     - 0
     - +0.086
     - -
     - -
     - 766,366
     - new flip-flops join no leaf of the smallest buffer; clock-pin slew 109.9 ps, committed
   * - Upset Protection and Release 1.3, run W
     - a8ed55a
     - ``make signoff`` of the three levels from a clean checkout; release runs; extra rules on the ECO layout
     - +0.439, +0.168, +0.309
     - 0
     - +0.084, +0.086, +0.086
     - -
     - 0 (main rules; extra rules on the ECO layout)
     - 761,228, 766,366 and 761,228
     - SIGNOFF PASS on the three levels, 20 own steps passed; release 1.3
   * - Speed Grade and Release 1.4, first layout
     - 299aa57
     - xpic_lanes3 placed, routed and signed off (whole run, before the open rows)
     - +0.344
     - 0
     - +0.080
     - 0 (placed, global route)
     - 0 (main rules)
     - 837,634
     - outline fixed at 51.80%; every layout check passes; bench fails on the testbench's pulses run
   * - Speed Grade and Release 1.4, area trials
     - 68139c1 and 4277cf5
     - release 1.2 rebuilt without the setup repair after global routing; release 1.3 with hold repair alone after the tree
     - +0.220 (trial)
     - 0
     - +0.066 (trial)
     - -
     - -
     - 714,600 (1.2); 747,919 (trial)
     - the setup repair after the tree stays (half the setup margin for 1.7% of the area)
   * - Speed Grade and Release 1.4, metal-only trial
     - d103b85
     - late change on xpic_lanes3's spares, slack, electrical and clocks
     - +0.202
     - 0
     - +0.093
     - -
     - -
     - -
     - skip flag +0.548 ns; 301 spares; Via1 to Metal5 alone; the kit suffices
   * - Speed Grade and Release 1.4, record run
     - 3ee6e13
     - whole sign-off of xpic_lanes3, recorded
     - +0.344
     - 0
     - +0.080
     - -
     - 0 (main rules)
     - 837,634
     - SIGNOFF OPEN on the listed rows of the pulses run alone; 37.97 mW
   * - Speed Grade and Release 1.4, run X
     - 31e54f5
     - ``make signoff`` of the four levels from a clean checkout; release runs; extra rules on the speed grade's layout
     - +0.439, +0.168, +0.309, +0.344
     - 0
     - +0.084, +0.086, +0.086, +0.080
     - -
     - 0 (main rules; extra rules on the speed grade)
     - 761,228, 766,366, 761,228 and 837,634
     - SIGNOFF PASS on the three LANES = 2 levels (layouts equal to run W's), SIGNOFF OPEN on xpic_lanes3; 29 own steps passed, 1 failed; release 1.4
   * - Speed Grade Sign-off and Release 1.4.1, run Y
     - 3cfa949
     - ``make signoff`` of the four levels from a clean checkout
     - +0.439, +0.168, +0.309, +0.344
     - 0
     - +0.084, +0.086, +0.086, +0.080
     - -
     - 0 (main rules)
     - 761,228, 766,366, 761,228 and 837,634
     - SIGNOFF PASS on all four levels, layouts equal to run X's; 26 own steps passed, 3 failed (floorplan check, open list emptied)
   * - Speed Grade Sign-off and Release 1.4.1, run Z
     - ea03fe6
     - ``make signoff`` of the four levels from a clean checkout; release runs
     - +0.439, +0.168, +0.309, +0.344
     - 0
     - +0.084, +0.086, +0.086, +0.080
     - -
     - 0 (main rules; extra rules of release 1.4 on the same speed-grade layout)
     - 761,228, 766,366, 761,228 and 837,634
     - SIGNOFF PASS on all four levels, layouts equal to run X's; 29 own steps passed; release runs PASS; release 1.4.1

   * - Late Change on the Speed Grade and Release 1.5, metal-only attempts 0 to 3
     - e8de5ed and the working tree of f873756
     - metal-only layout of xpic_lanes3 with slack, electrical and clocks on the sign-off's extraction
     - +0.202, +0.271, -0.007, +0.332
     - 0 in attempts 0, 1 and 3
     - +0.093, +0.092, (not read), +0.083
     - -
     - -
     - 837,634
     - attempt 3 (strobe taps on the trees, track gap beside the clock trunks) released
   * - Late Change on the Speed Grade and Release 1.5, record runs
     - f873756 (layouts of 33d0671)
     - whole sign-off of xpic_lanes3_eco and xpic_lanes3_meco, recorded
     - +0.172, +0.332
     - 0
     - +0.099, +0.083
     - -
     - 0 (main rules)
     - 842,782 and 837,634
     - SIGNOFF PASS on both; 38.29 and 38.07 mW
   * - Late Change on the Speed Grade and Release 1.5, run AA
     - 33d0671
     - ``make signoff`` of the six levels from a clean checkout; release runs; extra rules on both new layouts
     - +0.439, +0.168, +0.309, +0.344, +0.172, +0.332
     - 0
     - +0.084, +0.086, +0.086, +0.080, +0.099, +0.083
     - -
     - 0 (main rules; extra rules on the two new layouts)
     - 761,228, 766,366, 761,228, 837,634, 842,782 and 837,634
     - SIGNOFF PASS on all six levels, four layouts equal to run Z's; 42 own steps passed; release runs PASS; release 1.5
   * - Carrier Loop Rounding, Frame Recovery and Release 1.6, record runs of the first layouts
     - 4c5cf48
     - whole sign-off of the six levels, recorded
     - +0.020, -0.041, -0.045, +0.223, +0.083, +0.184
     - -0.041 (xpic_eco), -0.045 (xpic_meco), else 0
     - +0.080, +0.087, +0.071, +0.080, +0.077, +0.087
     - none in any channel
     - 0 (main rules)
     - 747,212, 752,412, 747,212, 831,503, 836,683 and 831,503
     - xpic_eco and xpic_meco FAIL on u_carrier_x.theta[22] to phasor[13]; the repair round on the sign-off's extraction followed
   * - Carrier Loop Rounding, Frame Recovery and Release 1.6, record runs after the repair round
     - 10d31d1 (layouts of a1c042d)
     - whole sign-off of xpic, xpic_eco and xpic_meco, recorded
     - +0.247, +0.184, +0.178
     - 0
     - +0.080, +0.075, +0.073
     - none in any channel
     - 0 (main rules)
     - 747,213, 752,414 and 747,213
     - SIGNOFF PASS on all three; runs/signoff.csv of a1c042d
   * - Carrier Loop Rounding, Frame Recovery and Release 1.6, run AB
     - a1c042d
     - ``make signoff`` of the six levels from a clean checkout; release runs; extra rules on xpic and xpic_lanes3
     - +0.247, +0.184, +0.178, +0.223, +0.083, +0.184
     - 0
     - +0.080, +0.075, +0.073, +0.080, +0.077, +0.087
     - none in any channel
     - 0 (main rules)
     - 747,213, 752,414, 747,213, 831,503, 836,683 and 831,503
     - SIGNOFF PASS on all six levels, layouts equal to the record runs'; every own step passed; release runs PASS; extra rules PASS on both bases; release 1.6
   * - Frame Recovery After a Burst and Release 1.7, first layouts
     - bff9a61
     - ``signoff run --only parasitics,slack`` of the six levels
     - +0.377, +0.312, +0.038, +0.369, +0.194, -0.508
     - -0.508 (xpic_lanes3_meco), else 0
     - +0.091, +0.091, +0.095, +0.063, +0.073, +0.058
     - -
     - -
     - -
     - xpic_lanes3_meco FAIL on u_sched.slot_tick[14] to the skip flag through a deep tap of the strobe tree; the tap rule followed
   * - Frame Recovery After a Burst and Release 1.7, record runs
     - 62ee6c7 (figures in 8edee5f and c842fa0)
     - whole sign-off of the six levels, recorded
     - +0.377, +0.312, +0.038, +0.369, +0.194, +0.185
     - 0
     - +0.091, +0.091, +0.095, +0.063, +0.073, +0.058
     - none in any channel but 1 track in xpic_meco's north gap (own check)
     - 0 (main rules)
     - 758,789, 763,815, 758,789, 842,078, 847,111 and 842,078
     - SIGNOFF PASS on all six; runs/signoff.csv of 8edee5f and c842fa0; own checks miss port registers at LANES = 3 (257.6 um) and xpic_meco's channel
   * - Frame Recovery After a Burst and Release 1.7, run AC
     - 5f2d675
     - ``make signoff`` of the six levels from a clean checkout; release runs on the record runs' layouts
     - +0.377, +0.312, +0.038, +0.369, +0.194, +0.185
     - 0
     - +0.091, +0.091, +0.095, +0.063, +0.073, +0.058
     - 1 track in one gcell of xpic_meco's north gap, none in the other channels
     - 0 (main rules)
     - 758,789, 763,815, 758,789, 842,078, 847,111 and 842,078
     - SIGNOFF PASS on all six levels, layouts equal to the record runs'; 38 of 42 own steps passed, 4 failed on the two listed misses; release runs PASS; release 1.7
   * - Carrier Search, Layout Repairs and Release 1.8, trial layouts
     - 67dd8b9 with synthesis at high effort
     - layouts of all six levels in a scratch folder; ``signoff run --only parasitics,slack`` of xpic
     - +0.453 (xpic)
     - 0
     - +0.090 (xpic)
     - none in any channel of xpic_meco (own check)
     - -
     - -
     - xpic_eco's repair round stopped on one antenna fault (spare diode rule followed); xpic_lanes3 at high effort 51.41% at the first placement, under the window (default effort kept for LANES = 3)
   * - Carrier Search, Layout Repairs and Release 1.8, first record run of xpic_lanes3
     - 3391ba8
     - whole sign-off of xpic_lanes3
     - -
     - -
     - -
     - -
     - -
     - -
     - antenna FAIL on u_history.y_write_data_q[15] and [31], and xpic_lanes3_eco's repair round stopped on them; the diode step after routing followed
   * - Carrier Search, Layout Repairs and Release 1.8, record runs
     - ac97b55 (figures in b820bfb to 8be6ea7)
     - whole sign-off of the six levels, recorded
     - +0.241, +0.042, +0.197, +0.396, +0.219, +0.396
     - 0
     - +0.085, +0.087, +0.090, +0.074, +0.084, +0.074
     - none in any channel (own check)
     - 0 (main rules)
     - 757,272, 762,580, 757,272, 827,464, 832,648 and 827,464
     - SIGNOFF PASS on all six; port registers 200.7 and 204.3 um; first placement of xpic 53.46%
   * - Carrier Search, Layout Repairs and Release 1.8, run AD
     - d08e157 (with the record rows of 6914ad5 to 8be6ea7 pulled in)
     - ``make signoff`` of the six levels from a clean checkout
     - +0.241, +0.042, +0.197, +0.396, +0.219, +0.396
     - 0
     - +0.085, +0.087, +0.090, +0.074, +0.084, +0.074
     - none in any channel (own check)
     - 0 (main rules)
     - 757,272, 762,580, 757,272, 827,464, 832,648 and 827,464
     - SIGNOFF PASS on all six levels, layouts equal to the record runs'; all 42 own steps passed; first placement of xpic a listed miss; release 1.8
   * - Carrier Pull, Relock After a Loss and Release 1.9, run AE
     - 895ac2d
     - floorplan check of xpic
     - -
     - -
     - -
     - -
     - -
     - first placement 53.83% with spares (1,276,061 um2 synthesized)
     - FAIL over the listed 53.70%: the effort-3 build rated 6.2% worse and the medium one stood; LANES = 2 at max effort followed
   * - Carrier Pull, Relock After a Loss and Release 1.9, record runs
     - 9ad378e (xpic), 5992e4d and 5c7d28f (the rest); figures in 219430e to 6cca060
     - whole sign-off of the six levels, recorded
     - +0.520, +0.486, +0.371, +0.371, +0.340, +0.322
     - 0
     - +0.069, +0.069, +0.071, +0.077, +0.078, +0.076
     - none in any channel (own check)
     - 0 (main rules)
     - 746,239, 751,314, 746,239, 835,936, 841,152 and 835,936
     - SIGNOFF PASS on all six; the first record run of xpic_meco failed the fanout check (u_regs.address_q[8], 9 of at most 8), and the metal-only script's split followed; first placement of xpic 53.41%
   * - Carrier Pull, Relock After a Loss and Release 1.9, run AF
     - 6402b64, brought to 6cca060 (record rows, 5992e4d and 5c7d28f pulled in)
     - ``make signoff`` of the six levels from a clean checkout
     - +0.520, +0.486, +0.371, +0.371, +0.340, +0.322
     - 0
     - +0.069, +0.069, +0.071, +0.077, +0.078, +0.076
     - none in any channel (own check)
     - 0 (main rules)
     - 746,239, 751,314, 746,239, 835,936, 841,152 and 835,936
     - SIGNOFF PASS on five levels; xpic_meco FAIL on fanout, then laid out again with 5c7d28f in the same checkout, its own steps passed and SIGNOFF PASS; 41 of 42 own steps passed; layouts equal to the record runs'; first placement of xpic a listed miss; release 1.9
