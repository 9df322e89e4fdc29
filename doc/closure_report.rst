.. ===========================================================================
.. closure_report.rst   Closure of both revisions
.. ===========================================================================

===============================
Sargodha-XPIC Closure Report
===============================

1. Block
========

Sargodha-XPIC is the cross-polar interference canceller of a DVB-S2X
receiver, one flat block in IHP SG13G2 at 140 MHz. The block is summarized
in the following table, with the figures of run B of Sargodha-XPIC Closing
Run (commit 92e09d3) for the base and the ECO revision. Every figure of this
report comes from that run unless a table names another.

==============================  ==========================  ==========================
Item                            Base                        ECO
==============================  ==========================  ==========================
Die                             3,195.36 x 816.48 um        same
Core                            3,175.20 x 793.80 um        same
Synthesized standard cells      43,162                      43,461
Registers                       4,513                       4,522
SRAMs                           8 x 256x48, 2 x 256x32      same
Standard-cell area after route  693,244 um2                 696,050 um2
Lanes, slot                     LANES = 2, 12 cycles        same
Throughput                      11.67 Mbaud a polarization  same
Power on the workload, typical  36.5 mW                     36.7 mW
Sign-off verdict                SIGNOFF PASS (30 checks)    SIGNOFF PASS (31 checks)
==============================  ==========================  ==========================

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
func   slow     +0.275 ns       +0.252 ns       +0.231 ns       +0.231 ns
func   typical  +2.402 ns       +2.401 ns       +0.102 ns       +0.102 ns
func   fast     +2.858 ns       +2.857 ns       +0.037 ns       +0.037 ns
shift  slow     +19.42 ns       +19.40 ns       +0.231 ns       +0.231 ns
shift  typical  +21.15 ns       +21.14 ns       +0.102 ns       +0.102 ns
shift  fast     +22.16 ns       +22.16 ns       +0.037 ns       +0.037 ns
=====  =======  ==============  ==============  ==============  ==============

The worst setup path runs from the slot strobe u_sched.slot_tick[16] into
the update engine, and the worst hold path from the deskew pair register
into an SRAM data pin. The course of the base's timing over the runs that
decided it is given in the following table.

==============================================  ===========  ==========
Run (record)                                    Setup (ns)   Hold (ns)
==============================================  ===========  ==========
Sign-off of the Routed Layout                   +0.139       +0.037
Whole Sign-off of the Base, run D               +0.180       +0.051
Closing Run                                     +0.275       +0.037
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
Channel                     Before (plain route)      Closing run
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

==================================  ================  ==============  ==============
Figure                              First route       Closing, base   Closing, ECO
==================================  ================  ==============  ==============
Slew failures (electrical)          96 pins           0               0
Capacitance failures                2 pins            0               0
Clock-pin slew at typical           96.7 ps           95.6 ps         103.9 ps
Port skew, core_clk, slow           0.086 ns          0.084 ns        0.092 ns
Port registers over 250 um          362               0               0
==================================  ================  ==============  ==============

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

=========================================  ===============  ===============
Figure                                     Before           Closing run
=========================================  ===============  ===============
Flow estimate, VDD / VSS                   6.79% / 7.30%    (not rerun)
Sign-off, VDD / VSS, base                  0.10% / 0.09%    0.067% / 0.049%
Sign-off, VDD / VSS, ECO                   (none)           0.067% / 0.049%
=========================================  ===============  ===============

The "before" sign-off figures fed each rail at its pin shapes. The closing
figures feed it only at the 336 strap crossings of each net.

2.5 DRC and LVS
---------------

DRC runs the kit's deck on the merged GDS, and LVS compares it with the
routed netlist, the SRAMs as black boxes. The figures are given in the
following table.

==========================================  =================  =============
Figure                                      Before             Closing run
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

Every register is in one of nine chains: eight of 548 or 549 core_clk
registers (549 or 550 in the ECO revision) and one of 127 ring_clk
registers. The own scan flush shifts a pattern through every chain of the
routed netlist and reads it back, and passes on both revisions. Shift
timing has over 19 ns of setup slack at 25 MHz, and hold in shift is met
at every corner (section 2.1).

3. Late Change
==============

The late change was applied as a script on the routed base. The changed
registers' fan-in cones were taken from a synthesis of the patched RTL and
copied into the routed database, and only the changed nets were routed
again. The figures are given in the following table.

==================================  =======================================
Figure                              Closing run
==================================  =======================================
Cells added                         299, 9 of them flip-flops
Cells removed                       5
Base cells moved                    0 by the script, 1 counted by sign-off
                                    (goal at most 200)
Frozen items                        ports, pins, pin order, outline and
                                    clock tree unchanged
New flip-flops                      on ungated leaves of 6 to 8 sinks,
                                    in chains 0 to 7
Equivalence                         patched RTL equal to the base netlist
                                    with the cones, and that netlist equal
                                    to the ECO layout (make eco-equiv)
Sign-off                            SIGNOFF PASS, 30 checks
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
Cell count                          43,162 standard cells against the estimate of
                                    31,000; the specification, section 13.5, gives the
                                    corrected planned size by unit
Density rules                       not run, since the block has no fill of its own;
                                    the chip's fill must cover it
Full proof to the RTL               284 of 4,513 registers of the sign-off rtl check
                                    rest on 20,000 random cycles, not a proof; the
                                    equivalence to the synthesized netlist is proved
Surviving mutants                   5 (u_regs.request_before_q) and control mutant
                                    111 (u_ring.u_sync_ack.stage2_q) survive the
                                    bench within the mutation limits; 29 is
                                    equivalent by evaluating all its values; each is
                                    explained in the testbench description
Coverage                            5 lines and 5 branches of the frame tracker and
                                    the ring node are not reached (99.5% and 99.3%)
Power                               from a run without cell delays, so glitch power
                                    is left out
==================================  ====================================================
