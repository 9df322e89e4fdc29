.. ===========================================================================
.. closure_report.rst   Closure of both revisions
.. ===========================================================================

===============================
Sargodha-XPIC Closure Report
===============================

1. Block
========

Sargodha-XPIC is the cross-polar interference canceller of a DVB-S2X
receiver, one flat block in IHP SG13G2 at 140 MHz. This report covers
release 1.1.1: release 1.1, which added clock gating to release 1.0
(section 5), with the clock tree's leaf buffers placed inside their
registers' fences and each SRAM clock fed from a near tree net. The block
is summarized in the following table, with the figures of run S, the
closing run of release 1.1.1 (Sargodha-XPIC Clock Leaves, SRAM Clock Feeds
and Release 1.1.1, commit b7fb86c), for the base and the ECO revision.
Every figure of this report comes from that run unless a table names
another.

==============================  ==========================  ==========================
Item                            Base                        ECO
==============================  ==========================  ==========================
Die                             3,195.36 x 816.48 um        same
Core                            3,175.20 x 793.80 um        same
Synthesized standard cells      43,285                      43,591
Registers                       4,538                       4,547
Clock gates                     43                          43
SRAMs                           8 x 256x48, 2 x 256x32      same
Standard-cell area after route  702,893 um2                 705,832 um2
Lanes, slot                     LANES = 2, 12 cycles        same
Throughput                      11.67 Mbaud a polarization  same
Power on the workload, typical  25.8 mW (goal 31.0 mW)      25.9 mW
Sign-off verdict                SIGNOFF PASS (30 checks)    SIGNOFF PASS (31 checks)
==============================  ==========================  ==========================

The check counts include the lock check, which compares the project with
the specification's locked files and is not applicable in a checkout that
has no such files beside it.

The ECO revision holds the late change, which skips the coefficient update
for pilot symbols with a large error (block specification, section 14).

2. Closure by Class
===================

2.1 Timing
----------

Timing is signed off in modes func and shift at the slow, typical and fast
corners, with extracted parasitics, 5% OCV and the uncertainties of the
specification. The worst slack of each mode and corner is given in the
following table.

=====  =======  ==============  ==============  ==============  ==============
Mode   Corner   Setup, base     Setup, ECO      Hold, base      Hold, ECO
=====  =======  ==============  ==============  ==============  ==============
func   slow     +0.330 ns       +0.222 ns       +0.096 ns       +0.104 ns
func   typical  +2.306 ns       +2.309 ns       +0.046 ns       +0.051 ns
func   fast     +2.797 ns       +2.799 ns       +0.024 ns       +0.027 ns
shift  slow     +19.58 ns       +19.57 ns       +0.096 ns       +0.104 ns
shift  typical  +21.19 ns       +21.19 ns       +0.046 ns       +0.051 ns
shift  fast     +22.15 ns       +22.14 ns       +0.024 ns       +0.027 ns
=====  =======  ==============  ==============  ==============  ==============

The base's worst setup path runs from the slot strobe
u_sched.slot_tick[16] into u_update.turned_i[20], and the ECO revision's
from the same strobe into the late change's skip flag. The worst hold
path runs from the gated write data register u_history.x_write_data_q[2]
into a data pin of the SRAM u_history.u_sram_x_odd. The repair after the
tree left it 0.10 ns of hold on the placement's wire estimate, and the
routed wires took 0.076 ns of that; in release 1.1 the worst hold was
+0.056 ns. Every clock gate's enable is timed as a gate check, the worst
with 1.99 ns of setup at the slow corner and 0.32 ns of hold at the fast
corner (make clock-report). The course of the base's timing over the runs that
decided it is given in the following table.

==============================================  ===========  ==========
Run (record)                                    Setup (ns)   Hold (ns)
==============================================  ===========  ==========
Sign-off of the Routed Layout                   +0.139       +0.037
Whole Sign-off of the Base, run D               +0.180       +0.051
Closing Run (release 1.0)                       +0.275       +0.037
Power Recovery by Clock Gating, run P3          -0.035       +0.056
Closing Run of Release 1.1                      +0.218       +0.056
Release 1.1.1, run S                            +0.330       +0.024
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
Channel                     Before (plain route)      Release 1.1.1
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

==================================  ============  ============  ============  ============  ============
Figure                              First route   Release 1.0   Release 1.1   1.1.1, base   1.1.1, ECO
==================================  ============  ============  ============  ============  ============
Slew failures (electrical)          96 pins       0             0             0             0
Capacitance failures                2 pins        0             0             0             0
Clock-pin slew at typical           96.7 ps       95.6 ps       146.0 ps      93.6 ps       106.2 ps
Port skew, core_clk, slow           0.086 ns      0.084 ns      0.179 ns      0.060 ns      0.065 ns
Port registers over 250 um          362           0             0             0             0
==================================  ============  ============  ============  ============  ============

In release 1.1 the clock-pin slew was worst on the leaves of the reference
words' registers, behind their gate, 4 ps under the limit of 150 ps. The
fences of the placement are exclusive, and the tree's leaf buffers had
been legalized outside them, up to 146 um from their registers. Release
1.1.1 puts each leaf buffer whose registers all lie in one fence inside
that fence at their centre, which brought the worst to 23 um, and feeds
each SRAM's clock buffer from the nearest tree net two or three stages up,
which brought the longest feed from 3,067 um to 387 um (Sargodha-XPIC Clock
Leaves, SRAM Clock Feeds and Release 1.1.1, section 4.1). The worst clock
pin of the ECO revision is one of the late change's flip-flops on its
leaf. The repair after the tree had once removed the buffer of
core_rst_n, so the flow holds every port buffer from the tree on.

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
Figure                                     Before           Release 1.0      Release 1.1      Release 1.1.1
=========================================  ===============  ===============  ===============  ===============
Flow estimate, VDD / VSS                   6.79% / 7.30%    (not rerun)      (not rerun)      (not rerun)
Sign-off, VDD / VSS, base                  0.10% / 0.09%    0.067% / 0.049%  0.053% / 0.055%  0.040% / 0.041%
Sign-off, VDD / VSS, ECO                   (none)           0.067% / 0.049%  0.054% / 0.056%  0.040% / 0.041%
=========================================  ===============  ===============  ===============  ===============

The "before" sign-off figures fed each rail at its pin shapes. The closing
figures feed it only at the 336 strap crossings of each net.

2.5 DRC and LVS
---------------

DRC runs the kit's deck on the merged GDS, and LVS compares it with the
routed netlist, the SRAMs as black boxes. The figures are given in the
following table.

==========================================  =================  =============
Figure                                      Before             Release 1.1.1
==========================================  =================  =============
Router markers                              16                 0
Main deck markers                           40 (SRAM pairs)    0
Kit's extra rules, base / ECO               (not run)          pass, pass
LVS                                         clean              clean
Antenna nets                                0                  0
==========================================  =================  =============

The 40 well markers (NBL.c, NBL.d, NW.b1) lay in the 0.64 um gaps between
paired SRAMs, which now stand 3.52 um apart (Whole Sign-off of the Base,
run A).

2.6 Scan
--------

Every register is in one of nine chains: eight of 551 or 552 core_clk
registers (552 or 553 in the ECO revision) and one of 127 ring_clk
registers. Every clock gate passes the clock while scan_en is high, so the
gated registers shift too. The own scan flush shifts a pattern through every chain of the
routed netlist and reads it back, and passes on both revisions. Shift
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

==================================  ==============  ==============  ==============  ==============
Figure                              Release 1.0     Release 1.1     1.1.1, base     1.1.1, ECO
==================================  ==============  ==============  ==============  ==============
Power on the workload               36.54 mW        25.64 mW        25.75 mW        25.90 mW
Sequential                          18.19 mW        9.63 mW         9.67 mW         9.72 mW
Clock tree                          6.40 mW         4.18 mW         4.05 mW         4.07 mW
Combinational                       10.93 mW        10.80 mW        11.02 mW        11.08 mW
SRAMs                               1.02 mW         1.02 mW         1.02 mW         1.02 mW
Registers behind a gate             1,772           3,696           3,696           3,696
core_clk insertion at slow          0.827-1.371 ns  0.989-1.654 ns  0.878-1.569 ns  0.881-1.574 ns
Worst gate enable, slow, setup      (not read)      +1.193 ns       +1.985 ns       +2.091 ns
==================================  ==============  ==============  ==============  ==============

The Release 1.1 column is its base. The butterfly and update lanes stay
on the free clock, since they load in every cycle of a slot. In release
1.1 they and the late change's module, whose leaves the change needs
free, took 11.1 mW of the 25.6 mW.

3. Late Change
==============

The late change was applied as a script on the routed base, again on the
base of release 1.1.1. The changed registers' fan-in cones were taken from
a synthesis of the patched RTL and copied into the routed database, and
only the changed nets were routed again. A second round then repaired the
change's cells on the sign-off's extraction of the routed change; in
release 1.1 it took the skip flag's path from -0.31 ns to +0.13 ns. The
figures are given in the following table.

==================================  =======================================
Figure                              Release 1.1.1
==================================  =======================================
Cells added                         289, 9 of them flip-flops
Cells removed                       7
Cells added or resized by the       1, of the change
second round
Base cells moved                    0 by the script, 1 counted by sign-off
                                    (goal at most 200)
Frozen items                        ports, pins, pin order, outline and
                                    clock tree unchanged
New flip-flops                      on ungated leaves that clock registers
                                    alone, of 5 to 8 sinks, in chains 0 to 6
Equivalence                         patched RTL equal to the base netlist
                                    with the cones, and that netlist equal
                                    to the ECO layout (make eco-equiv)
Sign-off                            SIGNOFF PASS, 31 checks
==================================  =======================================

4. Open and Not Checked
=======================

The items that are open or were not checked are given in the following
table, with their reasons.

==================================  ====================================================
Item                                Reason
==================================  ====================================================
Upset protection beyond the         review finding S4 is closed for the output credits
output credits                      only; the state that traffic never refreshes is
                                    listed in the design review table, section 2
Cell count                          43,285 standard cells against the estimate of
                                    31,000; the specification, section 13.5, gives the
                                    corrected planned size by unit
Hold margin at fast                 +0.024 ns (base) and +0.027 ns (ECO), on a gated
                                    write data register into an SRAM data pin, with
                                    the 0.05 ns hold uncertainty counted; release 1.1
                                    had +0.056 ns
Density rules                       not run, since the block has no fill of its own;
                                    the chip's fill must cover it
Full proof to the RTL               283 compare points of the multipliers (283 on the
                                    ECO revision) of the sign-off rtl check rest on
                                    20,000 random cycles, not a proof; the
                                    equivalence to the synthesized netlist is proved
Surviving mutants                   4 (u_regs.request_before_q stuck at 0) survives as
                                    in release 1.0. 28 (a bit of the error's
                                    saturation compare in xpic_carrier) survives,
                                    since no case drives an error below the
                                    saturation limit. The testbench is locked for
                                    release 1.1, so no test was added for it. Both
                                    lie within the mutation limits (28 of 30)
Coverage                            99.6% of lines and 98.5% of branches; the else
                                    branches of the load conditions kept inside gated
                                    banks are reached only in scan shift
Power                               from a run without cell delays, so glitch power
                                    is left out
==================================  ====================================================

5. Earlier Releases
===================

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
