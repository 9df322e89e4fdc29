.. ===========================================================================
.. closure_report.rst   Closure of the revisions and the speed grade
.. ===========================================================================

===============================
Sargodha-XPIC Closure Report
===============================

1. Block
========

Sargodha-XPIC is the cross-polar interference canceller of a DVB-S2X
receiver, one flat block in IHP SG13G2 at 140 MHz. This report covers
release 1.9 (commit 20b89a0, after commits since commit 6cca060 that change
only documents and pictures), which mends the carrier pull after a lock half
a turn out and the relock after a frame loss, and lays out all six levels
again (section 12). The levels are the base with its lasting state held in
three voted copies against single upsets (block specification, section 16),
the ECO revision with the late change on every layer, the metal-only
revision with the same change rewired onto the spares, and the speed grade
xpic_lanes3 at LANES = 3 in an outline of its own with its two revisions
(sections 7 and 8). Run AF, ``make signoff`` from a clean checkout that
stands for commit 6cca060 (Sargodha-XPIC Carrier Pull, Relock After a Loss
and Release 1.9), gives SIGNOFF PASS on five levels, and on xpic_meco after
its metal-only layout was built again with the script's fanout split; 41 of
its 42 own steps pass, the failed one being that first sign-off of
xpic_meco. The first placement of xpic stays a listed miss (section 4), so
the block is not signed off. The LANES = 2 revisions are summarized in the
following table, from run AF. Sections 2 to 11 describe the closure of
earlier releases, and each of their tables names its run.

==============================  ==========================  ==========================  ==========================
Item                            Base                        ECO                         Metal-only
==============================  ==========================  ==========================  ==========================
Die                             3,195.36 x 816.48 um        same                        same
Core                            3,175.20 x 793.80 um        same                        same
Synthesized standard cells      43,075                      43,529                      43,529 (patched netlist)
Registers                       4,845                       4,870                       4,870, 25 on spare flops
Protected bits (flip-flops)     133 (399)                   141 (423)                   141 (423)
Spare cells                     746 (10,291 um2)            746, none used              302 used, 444 left
First placement, with spares    53.41% (listed miss)        same                        same
Standard-cell area after route  746,239 um2                 751,314 um2                 746,239 um2
Power on the workload, typical  27.5 mW (goal 31.0 mW)      27.7 mW                     27.6 mW
Setup, slow; hold, fast         +0.520 ns; +0.069 ns        +0.486 ns; +0.069 ns        +0.371 ns; +0.071 ns
Clock-pin slew at typical       96.6 ps                     115.4 ps                    98.0 ps
Sign-off verdict (run AF)       SIGNOFF PASS (30 checks)    SIGNOFF PASS (31 checks)    SIGNOFF PASS (31 checks),
                                                                                        laid out again
==============================  ==========================  ==========================  ==========================

The check counts include the lock check, which compares the project with
the specification's locked files and is not applicable in a checkout that
has no such files beside it.

The ECO and metal-only revisions hold the late change, which skips the
coefficient update for pilot symbols with a large error (block
specification, section 14).

2. Closure by Class
===================

2.1 Timing
----------

Timing is signed off in modes func and shift at the slow, typical and fast
corners, with extracted parasitics, 5% OCV and the uncertainties of the
specification. The worst slack of each mode and corner is given in the
following table.

=====  =======  ============  ============  ============  ============  ============  ============
Mode   Corner   Setup, base   Setup, ECO    Setup, metal  Hold, base    Hold, ECO     Hold, metal
=====  =======  ============  ============  ============  ============  ============  ============
func   slow     +0.366 ns     +0.257 ns     +0.201 ns     +0.163 ns     +0.156 ns     +0.160 ns
func   typical  +2.412 ns     +2.413 ns     +2.407 ns     +0.092 ns     +0.085 ns     +0.092 ns
func   fast     +2.884 ns     +2.884 ns     +2.882 ns     +0.039 ns     +0.035 ns     +0.041 ns
shift  slow     +19.19 ns     +19.19 ns     +19.16 ns     +0.163 ns     +0.156 ns     +0.160 ns
shift  typical  +20.91 ns     +20.90 ns     +20.89 ns     +0.092 ns     +0.085 ns     +0.092 ns
shift  fast     +21.92 ns     +21.92 ns     +21.91 ns     +0.039 ns     +0.035 ns     +0.041 ns
=====  =======  ============  ============  ============  ============  ============  ============

The base's worst setup path runs from the slot strobe u_sched.slot_tick[16]
into the update lanes. The worst hold path of the base is the scan input
port scan_in[1] into the first flop of its chain, which the functional mode
times with the port's input delay. The SRAM inputs, the limit of release
1.1.1 at +0.024 ns, now keep at least +0.056 ns. The flow had estimated
every corner with the platform's one wire RC, heavier than sign-off's fast
extraction, so its hold repair had stopped about 0.09 ns short at those
pins; it now reads each corner's RC as sign-off extracts it, and each SRAM's
clock feed is chosen by its inputs' hold as well as by distance. Every
clock gate's enable is timed as a gate check, the worst with 2.50 ns of
setup at the slow corner and 0.34 ns of hold at the fast corner (make
clock-report). The course of the base's timing over the runs that decided
it is given in the following table.

==============================================  ===========  ==========
Run (record)                                    Setup (ns)   Hold (ns)
==============================================  ===========  ==========
Sign-off of the Routed Layout                   +0.139       +0.037
Whole Sign-off of the Base, run D               +0.180       +0.051
Closing Run (release 1.0)                       +0.275       +0.037
Power Recovery by Clock Gating, run P3          -0.035       +0.056
Closing Run of Release 1.1                      +0.218       +0.056
Release 1.1.1, run S                            +0.330       +0.024
Release 1.2, run U                              +0.366       +0.039
==============================================  ===========  ==========

2.2 Congestion in the macro channels
------------------------------------

The own channel check reads the global route of the routed layout in the
north and south row gaps, their pin strips and the reference channel.
The intake logic was fenced with its registers under the north gap, which
removed the last overflow there (Layout Fixes at LANES 2, Whole Sign-off of
the Base). The overflow is given in the following table, before from the
own check on the layout of Layout Fixes at LANES 2.

==========================  ========================  ===============
Channel                     Before (plain route)      Release 1.2
==========================  ========================  ===============
North gap                   15 tracks                 0
North pin strips            1 track                   0
South gap and pin strips    (not in that report)      0
Reference channel           0                         0
==========================  ========================  ===============

2.3 Electrical and clock trees
------------------------------

Slew, capacitance and fanout pass at every corner in both modes, and every
port has a buffer. Each SRAM is clocked by a buffer of its own, ahead of
the registers. The figures are given in the following table.

==================================  ============  ============  ============  ============  ============  ============
Figure                              First route   Release 1.0   1.1.1, base   1.2, base     1.2, ECO      1.2, metal
==================================  ============  ============  ============  ============  ============  ============
Slew failures (electrical)          96 pins       0             0             0             0             0
Capacitance failures                2 pins        0             0             0             0             0
Clock-pin slew at typical           96.7 ps       95.6 ps       93.6 ps       91.3 ps       105.7 ps      92.5 ps
Port skew, core_clk, slow           0.086 ns      0.084 ns      0.060 ns      0.105 ns      0.118 ns      0.100 ns
Port registers over 250 um          362           0             0             0             0             0
==================================  ============  ============  ============  ============  ============  ============

In release 1.1 the clock-pin slew was worst on the leaves of the reference
words' registers, behind their gate, 4 ps under the limit of 150 ps. Release
1.1.1 put each leaf buffer whose registers all lie in one fence inside that
fence, and release 1.2 keeps it. Release 1.2 chooses each SRAM's clock feed
among the tree nets two to four stages above the leaves and within 300 um
by the hold of its input pins and by distance (Sargodha-XPIC Spare Cells,
Metal-Only Revision and Release 1.2, section 2). The worst clock pin of the
ECO revision is one of the late change's flip-flops on its leaf. The 24
spare flops are sinks of ungated leaves, so the metal-only revision changes
no clock pin. The repair after the tree had once removed the buffer of
core_rst_n, so the flow holds every port buffer from the tree on. The port
skew at the slow corner is that of u_carrier_y.phasor[4], the first flop of
scan chain 1.

The port registers went from 362 to 69 with fences at the pins, to 1 with
the ring input register (c9781ca), and to none with the registered slot
start (0cbbce8), which took the last one, u_sched.slot_tick[0], from 774 um
to within 250 um of its pins.

2.4 IR drop
-----------

The static drop is analyzed with the grid fed where the chip's TopMetal2
straps cross the block's TopMetal1 stripes (integration notes, section 2).
The limit is 3% per rail. The grid pitch and the Metal5 straps over the
SRAMs were set in the layout fixes. The figures are given in the following
table.

=========================================  ===============  ===============  ===============  ===============
Figure                                     Before           Release 1.0      Release 1.1.1    Release 1.2
=========================================  ===============  ===============  ===============  ===============
Flow estimate, VDD / VSS                   6.79% / 7.30%    (not rerun)      (not rerun)      (not rerun)
Sign-off, VDD / VSS, base                  0.10% / 0.09%    0.067% / 0.049%  0.040% / 0.041%  0.044% / 0.040%
Sign-off, VDD / VSS, ECO                   (none)           0.067% / 0.049%  0.040% / 0.041%  0.045% / 0.040%
Sign-off, VDD / VSS, metal-only            (none)           (none)           (none)           0.045% / 0.040%
=========================================  ===============  ===============  ===============  ===============

The "before" sign-off figures fed each rail at its pin shapes. The closing
figures feed it only at the 336 strap crossings of each net.

2.5 DRC and LVS
---------------

DRC runs the kit's deck on the merged GDS, and LVS compares it with the
routed netlist, the SRAMs as black boxes. The figures are given in the
following table.

==========================================  =================  ==================
Figure                                      Before             Release 1.2
==========================================  =================  ==================
Router markers                              16                 0
Main deck markers                           40 (SRAM pairs)    0, on all three
Kit's extra rules, base / ECO / metal-only  (not run)          pass, pass, pass
LVS                                         clean              clean, on all three
Antenna nets                                0                  0, on all three
==========================================  =================  ==================

The 40 well markers (NBL.c, NBL.d, NW.b1) lay in the 0.64 um gaps between
paired SRAMs, which now stand 3.52 um apart (Whole Sign-off of the Base,
run A).

2.6 Scan
--------

Every register is in one of nine chains: eight of 554 to 556 core_clk
registers with the 24 spare flops among them (555 or 556 in the ECO
revision) and one of 127 ring_clk registers. Every clock gate passes the clock while scan_en is high, so the
gated registers shift too. The own scan flush shifts a pattern through every chain of the
routed netlist and reads it back, and passes on the three revisions. Shift
timing has over 19 ns of setup slack at 25 MHz, and hold in shift is met
at every corner (section 2.1).

2.7 Clock gating and power
--------------------------

The power goal of release 1.1 is at most 31.0 mW on the workload, 15%
under release 1.0. The register banks that load at the symbol rate or only
on a register access are clocked through 43 gates (block specification,
section 12.2), and 3,696 of the 4,411 core_clk registers lie behind them.
The figures are given in the following table (Power Recovery by Clock
Gating, section 4, has them by unit).

==================================  ==============  ==============  ==============  ==============  ==============
Figure                              Release 1.0     1.1.1, base     1.2, base       1.2, ECO        1.2, metal
==================================  ==============  ==============  ==============  ==============  ==============
Power on the workload               36.54 mW        25.75 mW        27.07 mW        27.22 mW        27.16 mW
Sequential                          18.19 mW        9.67 mW         9.87 mW         9.93 mW         9.88 mW
Clock tree                          6.40 mW         4.05 mW         4.20 mW         4.22 mW         4.24 mW
Combinational                       10.93 mW        11.02 mW        11.98 mW        12.04 mW        12.03 mW
SRAMs                               1.02 mW         1.02 mW         1.02 mW         1.02 mW         1.02 mW
Registers behind a gate             1,772           3,696           3,696           3,696           3,696
Worst gate enable, slow, setup      (not read)      +1.985 ns       +2.505 ns       +2.500 ns       +2.498 ns
==================================  ==============  ==============  ==============  ==============  ==============

The butterfly and update lanes stay on the free clock, since they load in
every cycle of a slot. The combinational power of release 1.2 is 0.96 mW
above release 1.1.1's, from the buffers and larger gates that the repairs
add now that they see the slow corner's wires as sign-off does, and the
spare cells take 0.16 mW, nearly all in the spare flops' clock pins. The
power by unit of release 1.2 is in section 7 of its record.

3. Late Change
==============

The late change was applied two ways on the base of release 1.2. The
all-layer revision copies the changed registers' fan-in cones from a
synthesis of the patched RTL into the routed database, routes the changed
nets again and repairs the change's cells on the sign-off's extraction. The
metal-only revision maps the change onto the base's spare cells and
reroutes only the touched nets, with every other net held as fixed metal
(block specification, sections 14.2 and 14.3). The figures are given in the
following table.

==================================  ==========================  ==========================
Figure                              All-layer (xpic_eco)        Metal-only (xpic_meco)
==================================  ==========================  ==========================
Cells added                         277, 9 of them flip-flops   0
Cells removed                       6                           0
Cells moved or resized              0 (goal at most 200)        0
Spare cells used                    none, none removed          199 of 532
Nets routed again or new            558                         290 (100 base, 190 new)
Masks that differ from the base     all                         Via1 to Metal5 (8)
Frozen items                        ports, pins, pin order,     base layers, pins,
                                    outline, clock tree         outline, clock tree,
                                                                TopVia1, TopMetal1
Setup at slow, hold at fast         +0.257 ns, +0.035 ns        +0.201 ns, +0.041 ns
Power on the workload               27.22 mW                    27.16 mW
Equivalence                         patched RTL to the base     patched netlist to the
                                    netlist with the cones,     metal-only layout (make
                                    and that to the layout      meco-equiv), and the
                                    (make eco-equiv)            sign-off equiv and rtl
Sign-off                            SIGNOFF PASS, 31 checks     SIGNOFF PASS, 31 checks
==================================  ==========================  ==========================

The skip flag's path is the critical path of the metal-only change. The
first trial build on the base with spares missed it by 1.66 ns, with the
mapped gates spread over six clusters. The released kit keeps the mapping
in one compact copy, upsizes high-fanout gates to drive-2 and buf_4
spares, takes the strobes through buffers beside their registers and the
register bus through buffers of a cluster beside it, and meets it by
0.201 ns.

4. Open and Not Checked
=======================

The items that are open or were not checked are given in the following
table, with their reasons.

==================================  ====================================================
Item                                Reason
==================================  ====================================================
Upset protection                    single upsets of the lasting state are outvoted
                                    (section 6); two upsets in the copies of one bit
                                    within a scrub period, the bus controller's address
                                    and data in flight, the ring node and transients
                                    on the clock, reset and scan trees are not
                                    protected (design review table, section 2)
First placement                     53.41% with spares against the window of 51.5 to
                                    52.5%, a listed miss; synthesis at the highest
                                    effort holds it there (section 12)
Cell count                          43,075 standard cells against the estimate of
                                    31,000; the specification, section 13.5, gives the
                                    corrected planned size by unit
Density rules                       not run, since the block has no fill of its own;
                                    the chip's fill must cover it
Kit's extra rules                   not run on the layouts of release 1.9
Release runs                        ``signoff run --release`` not run on release 1.9
Full proof to the RTL               287 of 16,646 compare points of xpic and 287 of
                                    16,721 of xpic_eco, multiplier products mostly,
                                    of the sign-off rtl check of run AF rest on 20,000
                                    random cycles, not a proof; the equivalence to the
                                    synthesized netlist is proved
Surviving mutants                   28, 27 at LANES = 3 (27 and 26 in release 1.5;
                                    bit 11 of 'difference + 2'
                                    stuck at 0 in the
                                    carrier error's saturation compare) is equivalent
                                    to the RTL: the bit is bit 9 of the 15-bit value
                                    compared with -2048, and clearing it can only
                                    lower a value by 512, which crosses -2048 only
                                    from -2048 to -1537, where the bit is already 0.
                                    An exhaustive run over every input of the
                                    function and a proof of the mutated module
                                    against the original both found no difference.
                                    3 (4 in release 1.2; u_regs.request_before_q stuck
                                    at 0) differs
                                    only in the first cycle after a core reset, if
                                    the ring's request is still seen then. The node
                                    drops it within 9.4 core cycles of the reset's
                                    first edge, and a reset of the interface's
                                    minimum length of 80 ns first acts after 12 core
                                    cycles in test mode and 14 in normal mode, so no
                                    input sequence within the interface tells the
                                    mutant apart; a 64 ns reset does, and a core
                                    clock of 137.5 MHz or slower in test mode would.
                                    The bars hold (28 of 30). Control mutant 103 of
                                    release 1.3 is caught by the injection run since
                                    commit de25aca
Coverage                            99.83% of lines and 98.84% of branches; the else
                                    branches of the load conditions kept inside gated
                                    banks are reached only in scan shift
Power                               from a run without cell delays, so glitch power
                                    is left out
Metal-only flow                     the change is mapped once, by its own synthesis;
                                    a different change would need the kit's types
                                    and counts checked again (make spare-kit)
Speed grade's proof to the RTL      371 of 17,198 compare points of the sign-off rtl
                                    check of xpic_lanes3, 370 of 17,273 of
                                    xpic_lanes3_eco and 370 of 17,273 of xpic_lanes3_meco
                                    rest on random cycles in run AF; the own proofs
                                    cover them
Stale SOF hit                       the bench shows the relock's hold after a loss on
                                    one noise draw at FRAME_SLOTS 4 (stale_hit); no
                                    draw at the reset geometry left a bank that
                                    echoes the SOF above SOF_THRESHOLD
Upset bench                         compares no dut symbol in paced traffic after a
                                    credit upset, only recovery and the burst after
                                    a stall; an upset of all three copies of the
                                    queue count to 3 in a wait lets the credit count
                                    wrap; the paced files of the two lane counts were
                                    compared once, outside make
==================================  ====================================================

5. Earlier Releases
===================

Release 1.4.1 is commit 79752d1. Its testbench, upset bench, constraints
and scripts are those of commit ea03fe6, which run Z of Sargodha-XPIC
Speed Grade Sign-off and Release 1.4.1 signed off on the four levels, on
the layouts that run AA builds again.

Release 1.4 is commit a64f9b9. Its RTL, constraints and scripts are those
of commit 31e54f5, which run X of Sargodha-XPIC Speed Grade and Release
1.4 signed off on the three LANES = 2 levels. The speed grade was SIGNOFF
OPEN on the testbench's pulses run alone. Its figures are those of
sections 1 and 7.

Release 1.3 is commit 4277cf5. Its RTL, constraints and scripts are those
of commit a8ed55a, which run W of Sargodha-XPIC Upset Protection and
Release 1.3 signed off on the three levels. Its figures are those of the
table of section 1.

Release 1.2 is commit 68139c1. Its RTL, constraints and scripts are those
of commit 9cff15e, which run U of Sargodha-XPIC Spare Cells, Metal-Only
Revision and Release 1.2 signed off on the three levels. Its main figures
were 27.07 mW, 27.22 mW and 27.16 mW on the workload (base, ECO and
metal-only), setup +0.366 ns, +0.257 ns and +0.201 ns, hold +0.039 ns,
+0.035 ns and +0.041 ns at fast, and clock-pin slew 91.3 ps, 105.7 ps and
92.5 ps.

Release 1.1.1 is commit 286560b. Its RTL, constraints and scripts are
those of commit b7fb86c, which run S of Sargodha-XPIC Clock Leaves, SRAM
Clock Feeds and Release 1.1.1 signed off on both levels. Its main figures
were 25.75 mW and 25.90 mW on the workload, setup +0.330 ns (base) and
+0.222 ns (ECO), hold +0.024 ns and +0.027 ns at fast, clock-pin slew
93.6 ps and 106.2 ps, and IR drop 0.041%.


Release 1.1 is commit 679d11e. Its RTL, constraints and scripts are those
of commit 785421f, which run R of Sargodha-XPIC Closing Run of Release 1.1
signed off on both levels, under the power goal of 31.0 mW. Its main
figures were 25.6 mW and 25.8 mW on the workload, setup +0.218 ns (base)
and +0.132 ns (ECO), hold +0.056 ns, clock-pin slew 146.0 ps on both, and
IR drop 0.055% and 0.056%.


Release 1.0 is commit 65dfc34. Its RTL, constraints and scripts are those
of commit 92e09d3, which run B of Sargodha-XPIC Closing Run signed off on
both levels (30 and 31 checks, the lock check included). It was signed off
under the specification's limits of that time, which had no power goal.
Its main figures were setup +0.275 ns (base) and +0.252 ns (ECO), hold
+0.037 ns, clock-pin slew 95.6 ps and 103.9 ps, IR drop 0.067%, and
36.5 mW and 36.7 mW on the workload. The late change then added 299
cells, removed 5 and counted 1 base cell as moved.

6. Upset Protection
===================

The protection was closed by the runs in the following table (review
findings U1 to U5, Sargodha-XPIC Upset Protection and Release 1.3).

==================================  =================================================
Item                                Result
==================================  =================================================
Copies counted in every netlist     399 of 399 (base), 423 of 423 (ECO, metal-only)
Smallest gap between two copies     24.48 um in each revision (limit 20 um)
Injection run (bench, gatesim)      bit-exact, UPSET_COUNT as implied
Own upset bench                     pass; fails with a swapped voter input and with
                                    a scrub term removed
First placement                     53.70% with spares, listed miss after three
                                    attempts at room
Power                               +0.90 mW over release 1.2
==================================  =================================================

The standard-cell area of release 1.3 is 46,628 um2 above that of the
release 1.2 base without the setup repair after global routing (761,228
against 714,600 um2). Its area after each stage of the flow is given in the
following table, from run W and from a rebuild of release 1.2 without that
repair (Sargodha-XPIC Speed Grade and Release 1.4, section 5).

==========================================  ===========  ===========  ==========
Stage                                       1.2 (um2)    1.3 (um2)    Growth
==========================================  ===========  ===========  ==========
First placement, with spares                656,844      687,698      +30,854
Timed global placement and its repairs      693,137      728,418      +35,281
Clock tree, before its repair               707,095      744,066      +36,971
Repair after the clock tree                 707,172      756,794      +49,622
Global route and its repairs                714,578      761,223      +46,645
Final                                       714,600      761,228      +46,628
==========================================  ===========  ===========  ==========

The first placement takes 30,854 um2 of the growth, for the copies, their
voters and the larger spare kit. The setup part of the repair after the
clock tree takes another 11,100 um2. In release 1.3 this repair starts
with no failing endpoint (+0.008 ns by the flow's estimate), yet it
rebuilds 1,919 cones and resizes 6,226 cells, because it sizes all cells
together for slack and area. Of its area, 7,400 um2 went to the products
of the update lanes and the rest to the coefficient banks and the carrier
rotators. In release 1.2 the same step mended three failing endpoints and
left the area almost unchanged. The remaining 4,700 um2 are the timed
placement's buffers, 103 more clock-tree buffers and 152 more hold cells,
less what the repairs after global routing saved.

Sign-off does not need that step. A trial of commit 4277cf5 with hold
repair alone after the clock tree ended at 747,919 um2 and passed the
sign-off slack, electrical, routing and antenna checks, at +0.220 ns of
setup in place of +0.439 ns and +0.066 ns of hold at fast in place of
+0.084 ns. Its clocks, DRC, LVS and power were not run. The step stays in
the flow, since it holds half the setup margin of the update lanes for
13,300 um2, 1.7% of the cell area.

7. Speed Grade
==============

xpic_lanes3 is the release 1.3 base at LANES = 3, 8 cycles a symbol and
17.5 Mbaud, in a die of 3,346.56 x 854.28 um derived from its first
synthesis (block specification, section 17). Its first layout met every
limit of xpic with the flow's settings unchanged. Its figures are given in
the following table, from run X (Sargodha-XPIC Speed Grade and Release
1.4), which run Z repeated on the same layout.

==============================  ==========================
Item                            xpic_lanes3
==============================  ==========================
Core                            3,326.40 x 831.60 um
Synthesized standard cells      51,998
Registers                       5,008
First placement, with spares    51.80%
Standard-cell area after route  837,634 um2
Power on the workload, typical  37.97 mW (goal 41.9 mW)
Setup, slow; hold, fast         +0.344 ns; +0.080 ns
Hold into the SRAM inputs       +0.098 ns
Clock-pin slew at typical       99.5 ps
IR drop, worst rail             0.041%
Sign-off verdict (run Z)        SIGNOFF PASS (30 checks)
==============================  ==========================

Run X of release 1.4 left the speed grade SIGNOFF OPEN on the testbench's
pulses run, whose credit stall stopped the front end after its schedule
model had counted the last cycle's sample. At S = 8 fe_ready is high in
that cycle, so the model's intake count stayed one too high. The stall
now stops the front end after the rising edge that closes that cycle, and
run Z signs the speed grade off with all twelve runs on the RTL and both
netlists, 99.55% of lines, 98.52% of branches, and 28 of 30 and 20 of 20
mutants, with the base's two survivors.

8. Late Change on the Speed Grade
=================================

Release 1.5 applies the late change to xpic_lanes3 on all layers
(xpic_lanes3_eco) and on metal and via masks alone over its spares
(xpic_lanes3_meco), both from its final layout, which does not change.
Their figures are given in the following table, from their record runs
on the layouts that run AA rebuilt (Sargodha-XPIC Late Change on the
Speed Grade and Release 1.5).

==============================  ==========================  ==========================
Item                            xpic_lanes3_eco             xpic_lanes3_meco
==============================  ==========================  ==========================
Registers                       5,033                       5,033, 25 on spare flops
Cells added, removed, moved     435, 16, 1                  0, 0, 0
Spare cells                     746, none used              301 used of 704, 42 ties
Nets routed again               827                         416
Masks changed                   all layers                  Via1 to Via4, Metal2 to
                                                            Metal5
Standard-cell area after route  842,782 um2                 837,634 um2
Power on the workload, typical  38.29 mW (goal 41.9 mW)     38.07 mW
Setup, slow; hold, fast         +0.172 ns; +0.099 ns        +0.332 ns; +0.083 ns
Clock-pin slew at typical       107.6 ps                    99.5 ps
IR drop, worst rail             0.041%                      0.041%
DRC                             clean, extra rules too      clean, extra rules too
Sign-off verdict (run AA)       SIGNOFF PASS (31 checks)    SIGNOFF PASS (31 checks)
==============================  ==========================  ==========================

The all-layer revision's worst path is the skip flag's, through the
change's cells, as in xpic_eco. Its added logic cells lie a median of
41.7 um from the nearest changed register, 90% of them within 247 um.

The metal-only script of release 1.4 gave the block +0.202 ns on the
speed grade, because the clear strobe's new wire loaded slot_tick[19]'s
own output with 49 fF more, and no spare lies within 230 um of that
register. The released revision takes the strobe from a net of the
register's buffer tree that already runs beside the strobe buffer, and
keeps the change's wires a track away from the clock trunks, which the
long strobe wires had loaded by up to 41 fF. Both rules apply to the
speed grade alone, and xpic_meco's layout is unchanged. The block's setup
after the change is +0.332 ns against +0.344 ns before it.


9. Carrier Loop and Frame Recovery
==================================

Release 1.6 rounds the loop filter's integral term (block specification,
section 7.4) and withholds coefficient updates while the tracker's miss
count is not zero (section 9.3). The bench runs carrier_drift and relock
fail on the RTL before the change and pass after it (testbench, section 2).
The new RTL moved the placement of every level. On the first layout of
xpic the worst setup path at sign-off was u_carrier_x.theta[22] to
u_carrier_x.phasor[13] at +0.020 ns, where the flow's own timing read
+0.43 ns. The carrier's theta registers stand in its copy bank, 1.7 mm
from the sine tables, and two small inverters drove about 210 fF each
across that gap. The late-change revisions took 61 to 65 ps more from the
same path and failed. A repair round on the sign-off's own extraction of
the first GDS now frees the logic cells of paths within 0.15 ns of
failing. It resized one cell on xpic and found no such path on
xpic_lanes3, whose layout is unchanged by it. The ECO script's repair
round frees base paths within 0.05 ns in the same way.

The speed grade's levels are summarized in the following table, from run
AB.

==============================  ==========================  ==========================  ==========================
Item                            xpic_lanes3                 xpic_lanes3_eco             xpic_lanes3_meco
==============================  ==========================  ==========================  ==========================
Synthesized standard cells      51,735                      52,188                      52,188 (patched netlist)
Registers                       5,011                       5,036                       5,036, 25 on spare flops
First placement, with spares    51.69%                      same                        same
Cells added, removed, moved     -                           447, 16, 0                  0, 0, 0
Standard-cell area after route  831,503 um2                 836,683 um2                 831,503 um2
Power on the workload, typical  37.7 mW (goal 41.9 mW)      38.0 mW                     37.8 mW
Setup, slow; hold, fast         +0.223 ns; +0.080 ns        +0.083 ns; +0.077 ns        +0.184 ns; +0.087 ns
Clock-pin slew at typical       93.0 ps                     138.1 ps                    93.0 ps
Sign-off verdict (run AB)       SIGNOFF PASS                SIGNOFF PASS                SIGNOFF PASS
==============================  ==========================  ==========================  ==========================

The macro channels of every level were routed again by the own channel
check on the level's own database, the base's clock-tree database for the
bases and the final database for the revisions. No channel overflows at
any level. The congested gcell edges outside the channels are given in the
following table.

==================  =====================================================
Level               Congested gcell edges outside the channels (tracks)
==================  =====================================================
xpic                8 (9 tracks)
xpic_eco            11 (6 tracks)
xpic_meco           8 (9 tracks)
xpic_lanes3         0
xpic_lanes3_eco     0
xpic_lanes3_meco    0
==================  =====================================================

10. Frame Recovery After a Burst
================================

Release 1.7 restarts the coefficient bank at the symbol at which the
tracker unlocks: every entry takes its reset value, and the main taps the
values kept at the last SOF hit (block specification, section 9.3). The
bench run burst, a noise burst that begins after an SOF check, fails on
the RTL before the change and passes after it (testbench, section 2). The
new RTL adds 390 cells at LANES = 2 and moved the placement of every
level, which was laid out again with the scripts of release 1.6. On the
first layouts every level met setup at sign-off but xpic_lanes3_meco,
whose metal-only script took the judge strobe of X from deep in
slot_tick[14]'s tree (-0.508 ns). The script now counts 150 um for each
stage of a tapped tree, takes the register's own output, and the path has
+0.185 ns. xpic_meco keeps +0.038 ns on the same kind of path, since the
timed placement left slot_tick[16] 429 um from its strobe buffers, and a
metal-only change cannot resize a spare.

The speed grade's levels are summarized in the following table, from run
AC.

==============================  ==========================  ==========================  ==========================
Item                            xpic_lanes3                 xpic_lanes3_eco             xpic_lanes3_meco
==============================  ==========================  ==========================  ==========================
Synthesized standard cells      51,987                      52,440                      52,440 (patched netlist)
Registers                       5,095                       5,120                       5,120, 25 on spare flops
First placement, with spares    51.97%                      same                        same
Cells added, removed, moved     -                           427, 16, 1                  0, 0, 0
Standard-cell area after route  842,078 um2                 847,111 um2                 842,078 um2
Power on the workload, typical  38.1 mW (goal 41.9 mW)      38.4 mW                     38.2 mW
Setup, slow; hold, fast         +0.369 ns; +0.063 ns        +0.194 ns; +0.073 ns        +0.185 ns; +0.058 ns
Clock-pin slew at typical       95.7 ps                     103.1 ps                    95.7 ps
Sign-off verdict (run AC)       SIGNOFF PASS                SIGNOFF PASS                SIGNOFF PASS
==============================  ==========================  ==========================  ==========================

Two own targets are missed and stand in signoff/pending. In xpic_lanes3
and its revisions the register of fe_data_y[13] lies 257.6 um from its
pin, against 250 um (235.3 um at most in release 1.6). The front-end fence
is 160 um square and 70% full under pins that span 200 um, so parts of it
lie more than 250 um from some pins, and the timed placement put that
register there. In xpic_meco the channel check's global route of the
final database, with every wire cleared, finds one gcell of the north gap
one track over its adjusted capacity, on base nets of the intake, where
the base's own route has none and the router reports free tracks. No
mend was found in this release: one trial of a front-end fence 10 um
from the SRAMs' sides and 145 um tall did not place, since the rows beside
the SRAMs end at their halos. The congested gcell
edges outside the channels are given in the following table.

==================  =====================================================
Level               Congested gcell edges outside the channels (tracks)
==================  =====================================================
xpic                0
xpic_eco            5 (3 tracks)
xpic_meco           6 (6 tracks)
xpic_lanes3         0
xpic_lanes3_eco     1 (1 track)
xpic_lanes3_meco    2 (2 tracks)
==================  =====================================================

11. Carrier Search and Layout Repairs
=====================================

Release 1.8 lets the phase detector decide every symbol while the tracker
searches and pull a known symbol that lies opposite its reference point
(block specification, section 7.3), so the tracker locks at any constant
carrier phase at the reset settings (finding C5). Release 1.9 widens that
pull in the header of the lock (section 12). The coefficient bank's
restart at a frame loss writes plain reset values, since the kept main
taps of release 1.7 only stood in for this fault. The bench run phase_45
fails on the RTL before the change and passes after it (testbench, section
2). The netlist of xpic holds 1,529 cells fewer than release 1.7's, and
every level was laid out again.

Three layout misses of release 1.7 were mended at their cause. xpic is
synthesized at high effort, and its first placement reads 53.46% against
54.04%. Its final cell area fell by 1,517 um2 only, since the placement's
repair of the tighter netlist takes back most of what synthesis saved, and
setup fell from +0.377 ns to +0.241 ns. The speed grade keeps the default
effort, at which its own outline holds 51.71%. After global placement a
fenced port register more than 200 um from its pin is set at the fence's
point nearest it. This moved 7 intake entries of xpic_lanes3, whose
farthest register lies 204.3 um from its pin, against 257.6 um. The
channel check of xpic_meco finds no overflow in any channel. Two repairs
were added when the first layouts failed: a diode for each gate that the
router's antenna repair leaves (two nets of xpic_lanes3, whose sign-off
antenna check failed), and in the ECO repair a free diode of the spare kit
for a net that layer hops and diodes leave (a trial layout of xpic_eco).

The speed grade's levels are summarized in the following table, from run
AD.

==============================  ==========================  ==========================  ==========================
Item                            xpic_lanes3                 xpic_lanes3_eco             xpic_lanes3_meco
==============================  ==========================  ==========================  ==========================
Synthesized standard cells      51,751                      52,223                      52,223 (patched netlist)
Registers                       5,019                       5,044                       5,044, 25 on spare flops
First placement, with spares    51.71%                      same                        same
Cells added, removed, moved     -                           451, 15, 1                  0, 0, 0
Standard-cell area after route  827,464 um2                 832,648 um2                 827,464 um2
Power on the workload, typical  37.7 mW (goal 41.9 mW)      38.0 mW                     37.8 mW
Setup, slow; hold, fast         +0.396 ns; +0.074 ns        +0.219 ns; +0.084 ns        +0.396 ns; +0.074 ns
Clock-pin slew at typical       91.8 ps                     102.7 ps                    91.8 ps
Sign-off verdict (run AD)       SIGNOFF PASS (30 checks)    SIGNOFF PASS (31 checks)    SIGNOFF PASS (31 checks)
==============================  ==========================  ==========================  ==========================

The congested gcell edges outside the channels are given in the following
table, from the own channel check of each level's final database.

==================  =====================================================
Level               Congested gcell edges outside the channels (tracks)
==================  =====================================================
xpic                4 (2 tracks)
xpic_eco            25 (15 tracks)
xpic_meco           14 (7 tracks)
xpic_lanes3         0
xpic_lanes3_eco     1 (1 track)
xpic_lanes3_meco    2 (2 tracks)
==================  =====================================================

12. Carrier Pull and Relock After a Loss
========================================

Release 1.9 mends two faults of the carrier and frame recovery (findings
C6 and C7). In the header in which the tracker locked, a known symbol in a
neighbouring quadrant of its reference point pulls the loop with the fixed
figure, as one in the opposite quadrant does at any time, and a pulled
symbol leaves the loop's frequency as it is (block specification, sections
7.3 and 7.4). A loop that locked half a turn out is then at the reference
phase by the end of the header. After a frame loss the tracker takes no
SOF hit until the hit's window of 26 symbols follows the restart of the
bank and loops, 29 symbols at LANES = 2 and 3 (section 9.3). The bench runs
phase_180 and stale_hit fail on the RTL of release 1.8 and pass after the
change (testbench, section 2).

The RTL adds 10 registers, but at high effort the synthesis of LANES = 2
kept its medium build, and the first placement of xpic read 53.83%, over
the 53.70% listed in signoff/pending. At the highest effort, which builds
at efforts 4, 3 and 2 and keeps the best, xpic holds 43,075 cells, reads
53.41% at the first placement, and ends with 11,033 um2 less cell area
than release 1.8, +0.520 ns of setup and 27.47 mW. Two scripts of the late
change were mended when the new base first failed them. The ECO's base
lookup now keeps a register against the tie cell that the flow names after
it, and the metal-only script splits a base net that the change would take
over the fanout limit of 8 on a spare buffer (u_regs.address_q[8] of
xpic_meco, 302 spares used). The speed grade's levels are summarized in
the following table, from run AF.

==============================  ==========================  ==========================  ==========================
Item                            xpic_lanes3                 xpic_lanes3_eco             xpic_lanes3_meco
==============================  ==========================  ==========================  ==========================
Synthesized standard cells      51,754                      52,233                      52,233 (patched netlist)
Registers                       5,029                       5,054                       5,054, 25 on spare flops
First placement, with spares    51.76%                      same                        same
Cells added, removed, moved     -                           461, 15, 0                  0, 0, 0
Standard-cell area after route  835,936 um2                 841,152 um2                 835,936 um2
Power on the workload, typical  38.5 mW (goal 41.9 mW)      38.8 mW                     38.6 mW
Setup, slow; hold, fast         +0.371 ns; +0.077 ns        +0.340 ns; +0.078 ns        +0.322 ns; +0.076 ns
Clock-pin slew at typical       97.1 ps                     108.3 ps                    99.7 ps
Sign-off verdict (run AF)       SIGNOFF PASS (30 checks)    SIGNOFF PASS (31 checks)    SIGNOFF PASS (31 checks)
==============================  ==========================  ==========================  ==========================

The congested gcell edges outside the channels are given in the following
table, from the own channel check of each level's final database.

==================  =====================================================
Level               Congested gcell edges outside the channels (tracks)
==================  =====================================================
xpic                2 (2 tracks)
xpic_eco            4 (3 tracks)
xpic_meco           3 (3 tracks)
xpic_lanes3         2 (2 tracks)
xpic_lanes3_eco     1 (1 track)
xpic_lanes3_meco    4 (4 tracks)
==================  =====================================================
