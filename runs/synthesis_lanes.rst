.. ===========================================================================
.. synthesis_lanes.rst   Trial synthesis of xpic at LANES 2, 3 and 4
.. ===========================================================================

===========================================
Sargodha-XPIC Trial Synthesis by Lane Count
===========================================

1. Run
======

The flat top ``xpic`` was synthesized once for each lane count with
``make synth LANES=N`` (run times from an empty ``build/xpic``), at the slow corner (1.08 V, 125 C) with the SRAM
views, against ``constraints/flow.sdc`` at 7.142 ns. Every register of the
RTL is kept under its own name, so the register counts follow the RTL and
not the optimizer. The RTL was that of commit 090b52c, whose
file hashes combine to ``3bb4b14b03bb`` (sha256 of the ``sha256sum rtl/*.sv``
listing); the hashes of every input are kept in
``build/xpic/synth/lanesN/inputs.sig``.

2. Results
==========

The counts and areas of each build are given in the following table.
Standard cells exclude the ten SRAM macros. Buffers are the
``sg13g2_buf_*`` cells, which the layout flow removes and rebuilds during
timing-driven placement, so the columns without them are the better
measure of the logic.

=====================================  ===========  ===========  ===========
Figure                                 LANES = 2    LANES = 3    LANES = 4
=====================================  ===========  ===========  ===========
Standard cells                         42,424       49,588       55,851
Buffers                                2,057        2,042        2,220
Standard cells without buffers         40,367       47,546       53,631
Registers                              4,499        4,683        4,872
Clock gates (sg13g2_slgcp_1)           8            8            8
Standard-cell area (um2)               575,083.9    647,599.4    714,453.7
Buffer area (um2)                      19,666.3     18,944.1     20,925.5
Standard-cell area without buffers     555,417.6    628,655.3    693,528.3
Macro area, ten SRAMs (um2)            665,776.1    665,776.1    665,776.1
Total area (um2)                       1,240,860.0  1,313,375.5  1,380,229.9
Run time (s, 8 threads)                7            11           11
=====================================  ===========  ===========  ===========

Each lane adds about 6,700 standard cells, 70,000 um2 of standard-cell
area and 190 registers. At LANES = 3 the scan twins add a further
67,975 um2 (4,683 flops), as derived in the placement record
(Sargodha-XPIC Placement at LANES 3, section 2).

The raw figures, one line for each cell type and lane count, are in
``runs/synthesis_lanes.csv`` (columns lanes, cell, count, area_um2).

3. Timing
=========

Every build reports the clock missed by 1.78 to 1.80 ns. That figure is
set by paths from the ``test_mode`` and ``scan_en`` ports, which the flow
constraints of that commit gave a 9 ns input delay on ring_clk while the
ring-to-core bound allows 7.142 ns. No netlist can meet those paths, and
the constraints were corrected after this run (commit ba9a268). The worst
register-to-register paths at synthesis run through the lane multipliers
and the update lanes.

4. Lane Count
=============

Both loop budgets hold at every lane count (block specification, sections
5.3 and 5.4): the carrier loop closes with S-6 cycles to spare, and the
update takes 2G+3 cycles (15, 11 and 9 at LANES 2, 3 and 4). The sizing
rule takes the lane count whose cell count comes nearest 31,000 among
those, which is LANES = 2 (42,424 cells, 11,424 over). LANES = 2 is
therefore the block's lane count, with a 12-cycle slot and 11.67 Mbaud.
The locked throughput goal of 8 cycles a symbol is the slot of LANES = 3,
so it misstates the requirement at the chosen lane count. It stands open
in the sign-off pending list with this reason.

The count is over the requirements' estimate at every lane count. The
arithmetic units alone (butterfly, carriers and update engine) take about
32,000 cells at LANES = 2 in unit synthesis, so no lane count comes near
31,000 without a change of architecture.

5. Not Checked
==============

The netlists were not proved equal to the RTL, and no gate-level
simulation was run on them.
