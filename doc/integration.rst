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
south. The outline is the same in both revisions. Its pins lie on the edges of the
interface specification (section 1), centred over the SRAM row gaps on the
north and south edges.

2. Supplies
===========

The block's supply pins are its TopMetal1 stripes of VDD and VSS, which run
north to south across the whole core. TopMetal2 is left free for the chip.
The chip is expected to run TopMetal2 straps east to west over the block,
one strap of each net every 200 um, VDD and VSS alternating (VDD straps at
y = 50, 250, 450 and 650 um, VSS straps 100 um above them), and to join each
strap to every TopMetal1 stripe of its net that it crosses. The sign-off
drop analysis feeds the grid at exactly these crossings
(the feed points are generated from the routed layout by the project's
power-sources script). A chip with fewer or narrower straps must repeat the
analysis.

3. Clocks and Resets
====================

core_clk enters at the north centre and ring_clk at the west edge. The two
clocks are asynchronous, and the block contains every synchronizer that it
needs. Each reset is asynchronous at its pin, with the minimum low time of
the interface specification (section 3), and both clocks must run while a
reset is low.

4. Timing
=========

The port budgets are those of the constraints (Sargodha-XPIC Timing
Constraints),
counted from the mean clock arrival at the block's registers. The Liberty
views of the hand-off include the block's own clock insertion delay. The
test ports scan_en, test_mode, scan_in and scan_out are timed in mode func
as well as in mode shift.

5. Hand-off Views
=================

``make views`` writes the views of the routed block to build/xpic/views,
as given in the following table.

==========================  ==================================================
File                        Contents
==========================  ==================================================
xpic.gds                    layout, with the SRAMs and cells merged
xpic.lef                    abstract, every used layer blocked over the core
xpic_CORNER.lib             timing model at slow, typical and fast
xpic.v                      routed netlist
xpic.spef                   parasitics of the final route
xpic_func.sdc, _shift.sdc   constraints of each mode as read by the timer
==========================  ==================================================
