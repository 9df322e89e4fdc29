.. ===========================================================================
.. integration.rst   Notes for placing the block in the chip
.. ===========================================================================

===================================
Sargodha-XPIC Integration Notes
===================================

1. Block
========

The block is a hard macro with the outline of the block specification,
section 13.2. The die is 3,195.36 x 816.48 um (3.91:1) around a 4:1 core of
3,175.20 x 793.80 um, with the front end to the north and the decoder to the
south. Its pins lie on the edges of the interface specification (section
1), centred over the SRAM row gaps on the north and south edges.

Three revisions are handed over. The base revision is the frozen RTL with
the changes listed in section 13.4 of the block specification, and holds
746 spare cells for a metal-only change. The ECO revision adds the late
change (block specification, section 14) to the routed base as a scripted
ECO on every layer. The metal-only revision builds the same change on the
base's spare cells, on metal and via masks alone. All three have the same
outline, pins, power grid and clock tree, so any can be placed without a
change to the chip's floorplan.

These notes are for release 1.9, commit 20b89a0. The commits after commit
6cca060 change only documents and pictures. The figures of all six levels
come from run AF, ``make signoff`` from a clean checkout that stands for
commit 6cca060, with the metal-only layout of xpic built again in it
(Sargodha-XPIC Carrier Pull, Relock After a Loss and Release 1.9). Where the
revisions differ, each figure is given. Earlier releases had the same
outline, pins and supplies. Release 1.3 holds the block's lasting state in
voted copies against single upsets (section 11). Release 1.4 adds the speed
grade xpic_lanes3, a macro of its own in a larger outline (section 12),
which release 1.4.1 signs off. Release 1.5 adds the late change on the speed
grade, on all layers and on metal alone (section 13). Release 1.6 rounds the
carrier loop's integral term and withholds coefficient updates while an SOF
is missed (block specification, sections 7.4, 9.3 and 13.4). Release 1.7
restarts the coefficient bank at a frame loss (block specification, sections
9.3 and 13.4). Release 1.8 lets the carrier loops decide every symbol while
the tracker searches, so the tracker locks at any constant carrier phase
without software setting CONTROL.decision (block specification, section
7.3). Release 1.9 brings a carrier loop that locked half a turn out back to
the reference phase within the header and holds off the relock after a frame
loss until the SOF window follows the restart (block specification, sections
7.3 and 9.3). Every level was laid out again in both releases.

2. Supplies
===========

The block's supply pins are its TopMetal1 stripes of VDD and VSS, which run
north to south across the whole core. The stripes are 2.2 um wide, one VDD
and one VSS stripe 4.0 um apart every 37.8 um. Metal5 straps over the SRAMs
join their Metal4 supply pins to the TopMetal1 stripes. TopMetal2 is left
free for the chip.

The chip is expected to run TopMetal2 straps east to west over the block,
one strap of each net every 200 um, VDD and VSS alternating (VDD straps at
y = 50, 250, 450 and 650 um, VSS straps 100 um above them), and to join each
strap to every TopMetal1 stripe of its net that it crosses. The sign-off
drop analysis feeds the grid at exactly these crossings, 336 points for
each net, which scripts/power_sources.py writes from the routed layout.
The static drop at these feeds is given in the following table, against the
specification's limit of 3% per rail. The block's share of a chip-level
budget must also hold the drop in the chip's own straps above it. A chip
with fewer or narrower straps must repeat the analysis.

=========  ====================  ====================  ====================
Rail       Base                  ECO                   Metal-only
=========  ====================  ====================  ====================
VDD        0.045% (0.54 mV)      0.045% (0.54 mV)      0.045% (0.54 mV)
VSS        0.042% (0.51 mV)      0.042% (0.51 mV)      0.042% (0.51 mV)
=========  ====================  ====================  ====================

3. Clocks
=========

core_clk enters at the north centre and ring_clk at the west edge. The two
clocks are asynchronous to each other, and the block contains every
synchronizer that it needs. Each has one tree from its port, and the SRAM
clock pins hang on the core_clk tree. The core_clk tree holds 43 clock
gates (block specification, section 12.2), each ahead of its bank's
subtree. Behind them lie 3,939 of the 4,774 core_clk registers of the
base and metal-only revisions, and 3,939 of the 4,799 of the ECO revision,
whose 25 new flip-flops hang on ungated leaves. The counts include the 56
spare flops, which are ungated. Every gate passes the clock while scan_en
is high. The trees are the same in modes func and shift, so the figures
below hold for both.

The insertion delay from the clock port to every clock pin, SRAMs included,
is given in the following table for the base revision, as make clock-report
reads it at each corner with the final parasitics and the sign-off
constraints (rising edges). The other revisions' arrivals are later, by 7
ps at most in the ECO revision, in core_clk's latest arrival at the fast
corner (0.636 ns), and by 28 ps at most in the metal-only revision, in
core_clk's latest arrival at the slow corner (1.479 ns). The metal-only
revision's new wires run the length of the core beside the clock trunks and
couple onto them. The gates add a stage ahead of their subtrees, so
core_clk's latest arrival at the slow corner grew from 1.371 ns in release
1.0 to 1.654 ns in release 1.1 and 1.753 ns in release 1.2. In release 1.9
it is 1.451 ns, at the deskew memory's write register
u_deskew_x.pair_q[14].

==========  ===========  ==============  ==============  ==========
Clock       Corner       Earliest (ns)   Latest (ns)     Skew (ns)
==========  ===========  ==============  ==============  ==========
core_clk    slow         0.713           1.451           0.738
core_clk    typical      0.463           0.937           0.474
core_clk    fast         0.319           0.629           0.310
ring_clk    slow         0.834           0.952           0.119
ring_clk    typical      0.560           0.642           0.082
ring_clk    fast         0.397           0.455           0.058
==========  ===========  ==============  ==============  ==========

The clock gates' own clock pins are not in this table. They are clocked
ahead of their registers by the gate and its subtree's buffers, and each gate's
enable comes from a register beside it or from a short path. In mode
func the worst enable has 1.655 ns of setup at the slow corner and
0.302 ns of hold at the fast corner in the base revision, 1.487 and
0.304 ns in the ECO revision and 1.664 and 0.311 ns in the metal-only
revision.

The earliest core_clk pins are the SRAMs' A_CLK. Each SRAM has a clock
buffer of its own beside its pin, fed from a tree net two to four stages
above the leaves, chosen by the hold of the SRAM's inputs and by distance,
so it is clocked ahead of the registers. This eases the hold of the SRAM
inputs and gives the read more time. The port budgets count from the mean
arrival at the registers, which the sign-off clock check reads in mode func
as given in the following table for the base revision. Port registers lie
within the skew given of that mean.

==========  ===========  ==================  ==================
Clock       Corner       Mean arrival (ns)   Port skew (ns)
==========  ===========  ==================  ==================
core_clk    slow         1.349               0.084
core_clk    typical      0.859               0.050
core_clk    fast         0.575               0.031
ring_clk    slow         1.050               0.064
ring_clk    typical      0.725               0.061
ring_clk    fast         0.527               0.056
==========  ===========  ==================  ==================

The means of the ECO revision are up to 8 ps later than these and those
of the metal-only revision up to 18 ps later. Their port skews differ from
the base's by 2 ps at most in the ECO revision and by 11 ps at most in the
metal-only revision.

4. Resets
=========

Each reset is active low, asserted asynchronously at its pin and released
on its own clock through a two-stage synchronizer. Both clocks must run
while either reset is low. The minimum low time of each is 80 ns, four
ring_clk cycles (interface specification, section 3). The two resets may be
asserted and released in either order, since a core reset does not disturb
the ring node and a ring reset does not disturb the core. The outcome of a
ring access around a core reset is given in the same section of the
interface specification. After core_rst_n is released, fe_ready rises
within 8 core_clk cycles, and the front end must restart on a symbol
boundary. After ring_rst_n is released, a flit is taken from the fourth
ring_clk edge. In test_mode both synchronizers are bypassed.

5. Port Budgets
===============

The port delays that the block was signed off with are given in the
following table (Sargodha-XPIC Timing Constraints, section 3). They count
from the mean clock arrival at the block's registers, with a minimum delay
of 0 on every port. Every input, the clocks included, was driven by
sg13g2_buf_4, and every output had a load of 10 fF. The Liberty views leave
the driver out of their arcs, so the chip's own drivers count once.

=================================  ========  ==========  ==========
Ports                              Clock     func        shift
=================================  ========  ==========  ==========
fe_valid, fe_data_x, fe_data_y     core_clk  2.9 ns      2.9 ns
fe_ready                           core_clk  2.9 ns      2.9 ns
dec_ready                          core_clk  3.2 ns      3.2 ns
dec_valid, dec_data_x, dec_data_y  core_clk  3.2 ns      3.2 ns
ring_in_valid, ring_in_data        ring_clk  9.0 ns      9.0 ns
ring_out_valid, ring_out_data      ring_clk  9.0 ns      9.0 ns
scan_in[7:0], scan_out[7:0]        core_clk  2.9 ns      16 ns
scan_in[8], scan_out[8]            ring_clk  9.0 ns      16 ns
scan_en                            both      held at 0   16 ns
=================================  ========  ==========  ==========

fe_valid and dec_ready are the load enables of the intake and output
registers in the cycle of the transfer, so the neighbours must meet these
budgets with the delays of their own registers and wires.

6. Scan
=======

The block has nine scan chains, shifted at 25 MHz in mode shift with
test_mode and scan_en at 1. core_rst_n and ring_rst_n are held high while
the chains shift, because test_mode bypasses the reset synchronizers and a
low pin would clear the asynchronously reset registers of its domain in
mid-shift. Chain i runs from scan_in[i] to scan_out[i]. Chains 0 to 7 hold
core_clk registers and chain 8 the ring_clk registers, so no chain crosses
a clock. Every register is in exactly one chain, and no chain ends on a
synchronizer's first stage. The lengths are given in the following table,
and the order of the registers in each chain is the view
xpic_scan_chains.txt of each revision.

===============  ==========  =================  =================
Chains           Clock       Base (registers)   ECO (registers)
===============  ==========  =================  =================
0, 4             core_clk    596 each           600 each
1, 2, 3, 5, 6    core_clk    597 each           600 each
7                core_clk    597                599
8                ring_clk    127                127
===============  ==========  =================  =================

The ECO revision's 25 new registers, the threshold's 24 copies and the
skip flag of the coefficient write, join chains 0 to 7 beside their
nearest neighbours, two to four in each. The metal-only revision keeps
the base's chains, since its flops are spares that are already in them.
Every clock gate takes scan_en on its test enable, so the gated registers
shift too. A scan flush through every chain passes on the routed netlist
of each revision (make scan-flush).

7. Late-Change Register
=======================

In the ECO revision the register ERROR_THRESHOLD at ring address 0x231 is
read-write, with reset value 0x00FF and field [7:0]. Its value t is in units
of 16 error LSBs. The update engine skips a branch's row for a known symbol
when t is not 255 and ``(|e.i| + |e.q|) >> 4 > t``, with the unrotated error of
that branch (block specification, section 14). The reset value 255 never
skips, so software written for the base revision sees no change. In the
base revision the address reads 0 and ignores writes.

8. Metal Fill
=============

The block has no density fill of its own. Its only fill shapes are the
short Metal5 patches that the power grid places for via enclosure. The
chip's fill must therefore cover the whole block on Activ, GatPoly, Metal1
to Metal5 and TopMetal1 to meet the kit's density rules. The block's density was not checked, and the density rules were not
run on it.

9. Spare Cells and the Metal-Only Revision
==========================================

The base holds 746 spare cells, 10,291 um2, named spare_CLUSTER_N (block
specification, section 14.2). Their inputs are tied through the tie cells
of their cluster and their outputs are open. The 56 spare flops are scan
flops on ungated leaves of core_clk, stitched into the chains, so the
chip's scan patterns shift through them. A spare gate's output pin has a
short Metal2 obstruction over it in the base database, which keeps a
landing free for the metal-only change, and which that change removes.
The chip must not remove the spares or their ties, since a sweep of
unloaded cells would take them.

If the late change is approved after the base's masks are made, the
metal-only revision replaces Via1, Metal2, Via2, Metal3, Via3, Metal4,
Via4 and Metal5. Every other mask, Metal1, TopVia1 and TopMetal1 included,
is the base's, and so are the pins, the power grid and the clock tree. It
is built from the base's final database, the mapping of the change
(eco/spare_logic.sv, eco/spare_bus.sv) and the scripts under eco/, and
writes the same views as the other revisions.

10. Hand-off Views and Databases
================================

The views of each revision are written by the targets in the following
table, from the routed database of that revision.

===========================  ==================================================
File                         Contents
===========================  ==================================================
xpic.gds                     layout, with the SRAMs and cells merged
xpic.lef                     abstract, every used layer blocked over the core
xpic_CORNER.lib              timing model at slow, typical and fast, one
                             session a corner, without the input driver
xpic.v                       routed netlist
xpic.spef                    parasitics of the final route
xpic_func.sdc, _shift.sdc    constraints of each mode as read by the timer
xpic_scan_chains.txt         scan chains with their registers in shift order
===========================  ==================================================

The databases are rebuilt from a checkout with the commands in the
following table. The flow is deterministic at its pinned thread count, so a
rebuild gives the same layout. make signoff runs all of them and fails on a
missing or empty view.

==========  ===========================  =============================================
Revision    Command                      Routed database and views
==========  ===========================  =============================================
base        make gds views               build/xpic/flow/results/ihp-sg13g2/xpic/base,
                                         build/xpic/views
ECO         make eco-layout eco-views    build/eco/flow/results/ihp-sg13g2/xpic/eco,
                                         build/eco/views
metal-only  make meco-layout meco-views  build/meco/flow/results/ihp-sg13g2/xpic/meco,
                                         build/meco/views
==========  ===========================  =============================================

The ECO and metal-only revisions are built on the routed base, so their
targets build the base first. The metal-only revision takes the ECO
revision's patched netlist as the netlist that sign-off compares it with,
so make meco-layout builds the ECO revision too. The base's make gds
repairs the paths within 0.15 ns of failing on the sign-off command's
extraction of its first GDS, and the ECO revision's second repair round
reads that command's extraction of the first round's layout, so the
command must be installed to rebuild any database.

11. Upset Protection
====================

Every setting, the register bus controller's state, the intake's and
output buffer's pointers and the carrier frequencies are held in three
voted copies, 399 flip-flops in the base and 423 in the late-change
revisions (block specification, section 16). One upset is outvoted at
once and mended within 256 core cycles, with no effect at the ports. The
copies of one bit lie at least 20 um apart, outline to outline, in every
revision, so a chip-level fill or ECO must not move them. They are scan
flip-flops in the chains like any other register.

Software has three duties, which the interface specification gives in
section 4.1. One reader owns UPSET_COUNT, whose read clears it. Only test
software writes UPSET_INJECT. Both reference memories are loaded in full,
unused words with zero, and read back and loaded again where they differ
at least once a second and after every frame loss, since they have no
protection of their own.

12. Speed Grade xpic_lanes3
===========================

xpic_lanes3 is the block at LANES = 3, one symbol of each polarization
every 8 cycles, 17.5 Mbaud (block specification, section 17). Its ports,
port names, clocks, resets, modes, register map and SRAMs are those of
xpic, and so are its port budgets (section 5), supply stripes, pin edges
and layers. Its outline is larger, so it is a macro of its own and not a
drop-in for the LANES = 2 revisions. The figures below come from run AF
of release 1.9 (Sargodha-XPIC Carrier Pull, Relock After a Loss and
Release 1.9).

The die is 3,346.56 x 854.28 um (3.92:1) around a 4:1 core of
3,326.40 x 831.60 um. The pins lie on the same edges and layers as in
xpic, centred over the SRAM row gaps, which lie 75.36 um further east than
in xpic. The chip's TopMetal2 straps at the pitch of section 2 meet 352
stripes of each net. The static drop at these feed points is 0.049% on
VDD (0.58 mV) and 0.042% on VSS (0.51 mV).

core_clk clocks 4,958 registers, 3,939 of them behind the 43 clock gates,
and the ten SRAMs. The insertion delay of each clock at each corner, read
as in section 3, is given in the following table.

==========  ===========  ==============  ==============  ==========  ==================
Clock       Corner       Earliest (ns)   Latest (ns)     Skew (ns)   Mean arrival (ns)
==========  ===========  ==============  ==============  ==========  ==================
core_clk    slow         1.040           1.896           0.855       1.787
core_clk    typical      0.671           1.220           0.548       1.123
core_clk    fast         0.447           0.813           0.366       0.737
ring_clk    slow         1.133           1.275           0.142       1.369
ring_clk    typical      0.755           0.856           0.101       0.939
ring_clk    fast         0.539           0.624           0.085       0.681
==========  ===========  ==============  ==============  ==========  ==================

The earliest core_clk pins are again the SRAMs' A_CLK. The port registers
lie within 0.147 ns of the mean arrival. The worst clock-gate enable has
2.461 ns of setup at the slow corner and 0.332 ns of hold at the fast
corner.

The nine scan chains hold 619 or 620 registers each in chains 0 to 7 and 127
ring_clk registers in chain 8. The spare kit of section 9 is the same, 746
cells and 10,291 um2, with the strobe buffers beside slot strobes 14, 15,
18 and 19. The late change on these spares, and on all layers, is given in
section 13.

The workload draws 38.51 mW at 17.5 Mbaud (typical corner, 1.2 V).

The databases and views are rebuilt with make gds views LEVEL=xpic_lanes3
into build/xpic_lanes3/flow/results/ihp-sg13g2/xpic/base and
build/xpic_lanes3/views, with the file names of section 10.

13. Late Change on the Speed Grade
==================================

xpic_lanes3_eco and xpic_lanes3_meco hold the late change on the speed
grade (block specification, section 17.6), on all layers and on metal
alone. Both keep the ports, pins, pin order, outline, supply stripes and
clock tree of xpic_lanes3, so either drops into the place of xpic_lanes3.
ERROR_THRESHOLD (section 7) is present in both, with its reset value of
0x00FF. The figures below come from run AF of release 1.9, as in
section 12.

The mean clock arrival at the registers of each revision, read by the
sign-off as in section 3, is given in the following table, with the port
skew.

==========  ===========  ==============  ===============  ================
Clock       Corner       xpic_lanes3     xpic_lanes3_eco  xpic_lanes3_meco
==========  ===========  ==============  ===============  ================
core_clk    slow         1.787 ns        1.794 ns         1.794 ns
core_clk    typical      1.123 ns        1.128 ns         1.128 ns
core_clk    fast         0.737 ns        0.740 ns         0.740 ns
ring_clk    slow         1.369 ns        1.371 ns         1.369 ns
Port skew   slow         0.147 ns        0.149 ns         0.148 ns
==========  ===========  ==============  ===============  ================

The all-layer revision's 25 new flip-flops join ungated leaves of
core_clk and the core chains, which then hold 622 or 623 registers each in
chains 0 to 7 (127 in chain 8). The metal-only revision uses spare flops
that already stand in the chains, which keep the lengths of xpic_lanes3.
The metal-only revision uses 301 of the 704 spare cells (746 with tie
cells), so 403 remain for a later change.

The static drop on the worst rail, VDD, is 0.049% (0.58 mV) in both
revisions, as in xpic_lanes3. The workload draws 38.79 mW (all layers) and
38.60 mW (metal alone) at 17.5 Mbaud.

The databases and views are rebuilt with the targets of section 10 and
LEVEL=xpic_lanes3, as given in the following table.

================  ===========================================  ==========================================================
Revision          Command                                      Routed database and views
================  ===========================================  ==========================================================
xpic_lanes3_eco   make eco-layout eco-views LEVEL=xpic_lanes3  build/xpic_lanes3/eco/flow/results/ihp-sg13g2/xpic/eco,
                                                               build/xpic_lanes3/eco/views
xpic_lanes3_meco  make meco-layout meco-views                  build/xpic_lanes3/meco/flow/results/ihp-sg13g2/xpic/meco,
                  LEVEL=xpic_lanes3                            build/xpic_lanes3/meco/views
================  ===========================================  ==========================================================

The metal-only revision differs from xpic_lanes3 in the masks Via1 to Via4
and Metal2 to Metal5 alone.
