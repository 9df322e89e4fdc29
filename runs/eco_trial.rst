.. ===========================================================================
.. eco_trial.rst   Placement trial of the late change
.. ===========================================================================

================================
Late Change, Placement Trial
================================

1. Run
======

The late change (eco/late_change.patch) was applied to a copy of the frozen
RTL, linted with Verilator and synthesized at LANES = 2 with the committed
constraints. The changed registers of xpic_coeff_write were threshold[7:0]
and skip (new) and update_x, update_y and reg_rdata[7:0] (new data input).
Their fan-in cones were traced in the new netlist back to registers, and
the cells were added to a copy of the routed LANES = 2 database of the
clock test (6_final.odb). The old cone cells left without loads were
removed. The new cells were placed at the mean position of the cells they
connect to, kept within 60 um of the changed registers, and legalized with
every other cell LOCKED after the fillers were taken out. The new flip-flops
were clocked from the nearest ungated leaf of core_clk that had fewer than
eight loads, and the fillers were put back.

2. Results
==========

The counts are given in the following table (log lines in
tools/excerpts/eco_trial.txt).

==============================================  ========================
Figure                                          Value
==============================================  ========================
Registers after synthesis, base / patched       4,499 / 4,508
Cells added to the layout                       313 (9 flip-flops, 1 tie)
Dead cells removed                              5
Existing cells moved by legalization            0
Largest distance of an added cell from anchor   163 um
Ungated core_clk leaves                         459
Leaves given a new flip-flop                    5
Largest ungated leaf fanout after the change    8
==============================================  ========================

The cone holds far more gates than the abs, add and compare alone, because
it includes the 24-bit error select, the address decode of 0x231, the read
data and the buffers and inverters that synthesis put on shared nets. The
legalizer reported:

.. code-block:: text

   [WARNING DPL-9537] On the routed layout 3 cell(s) moved over 12 rows,
   eco_39048_ by 47.4 um, since no place was free nearer.

3. Testbench
============

The testbench was built with Verilator on the patched RTL and all ten runs
of the design's bench were made. Nine passed. resets_core failed at its
register map check with ``register 231 reads 00ff, expected 0000``, because
the bench still holds the base map, where ERROR_THRESHOLD resets to zero and
takes no write. The map entry must become reset 0x00FF, writable 0x00FF,
before the change can pass, and the bench then puts back 0xFF after its
write patterns. No run writes a threshold below 255, so skipping is not
exercised.

4. Not Done
===========

The trial layout was not routed, and neither timing, equivalence nor
sign-off was run on it. The new flip-flops are not on a scan chain. The
cone was copied whole, so gates that duplicate existing logic (address
decode, buffers on slot_tick and core_reset) were not shared. The cells
were placed on free sites only, so no neighbour was moved, and the router
would have to fit their wires into the routed layout.
