.. ===========================================================================
.. signoff_whole.rst   Whole sign-off runs and the fixes between them
.. ===========================================================================

========================================
Sargodha-XPIC Whole Sign-off of the Base
========================================

1. Runs
=======

Two whole runs of ``signoff run signoff/xpic.toml -j 8`` were made, in
modes func and shift at the slow, typical and fast corners. The kit's
extra design rules are left out of both, as at a release of a block over
10,000 cells, and run on their own (section 5).

======  ===========================================  ==========================
Run     Layout                                       Verdict
======  ===========================================  ==========================
A       flow of 93f8df4, RTL of 0ff030d              SIGNOFF FAIL: DRC, record
B       flow of a59b3c1, RTL of c9781ca              SIGNOFF OPEN: goal only
======  ===========================================  ==========================

Run B took 11 minutes and ran with ``--record``. Its last lines were as
follows.

.. code-block:: text

   PASS  lvs          11 of 11 items passed, 561 s
   PASS  mutants      2 of 2 items passed, 600 s
   PASS  drc          3 of 3 items passed, 657 s
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
           note: density was not checked
   N/A   levels       no macro is a hardened block with a gds and no netlist
   OPEN  goals        0 of 1 items passed, 0 s
           fail bench_cycles_per_symbol: 12 (at most 8) [open: ...]
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN xpic (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record

2. Run A
========

Run A judged the layout of Sargodha-XPIC Sign-off of the Routed Layout
with DRC for the first time on that layout. Twenty-seven checks passed.
DRC failed on three well rules, every marker in the 0.64 um gap between
the two SRAMs of a pair (x = 901.12 um in the west pairs and 2,294.56 um in
the east pairs):

.. code-block:: text

   fail rule/NBL.c: 16 of '5.3.NBL.c : Min. PWell width between nBuLay regions (different net) is 3.2 um' at (901.12, 94.87) ...
   fail rule/NBL.d: 16 of '5.3.NBL.d : Min. PWell width between nBuLay and NWell (different net) is 2.2 um' at (901.12, 721.61) ...
   fail rule/NW.b1: 8 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net) is 1.8 um' at (901.12, 768.47) ...

The record check failed because six of the run's figures were not yet in
runs/signoff.csv, which only a run with ``--record`` writes.

3. Fixes
========

The following changes were made between the runs.

* The odd SRAM of each pair stands seven sites further east, so the pairs
  are 3.52 um apart, over the 3.2 um that the well rules want.
* The ring node registers its inputs at the west pins (an RTL change after
  the freeze, listed in the block specification, section 13.4). The own
  port-register check had found 20 ring registers 3.2 mm from their inputs,
  because the node forwarded ring_in_data straight into the ring output
  register at the east edge, and 48 node registers 252 to 358 um from the
  ring inputs. The input registers get a fence of their own at the west end
  of the reference channel.
* The front-end fence now holds the intake's enable and read logic with its
  registers (824 cells in a fence 160 um wide, 74.5% full). With the
  registers alone in the fence, every entry output and every enable loop
  crossed its south edge, and a global route of the clock-tree database
  overflowed the north centre gap by 15 tracks.

4. Results
==========

The figures of both layouts are given in the following table. Sign-off
figures come from runs A and B, the others from ``make targets`` on the
same layouts.

=========================================  ===============  ===============
Figure                                     Run A            Run B
=========================================  ===============  ===============
Checks passed                              27               28
DRC markers (main rules)                   40               0
Setup slack, func, slow (ns)               +0.139           +0.424
Hold slack, fast (ns)                      +0.037           +0.021
Hold slack, slow (ns)                      +0.179           +0.183
Setup slack, shift, slow (ns)              +19.5            +19.5
Clock-pin slew at typical (ps)             95.9             87.4
IR drop, VDD (%)                           0.06             0.05
Power on the workload (mW)                 36.66            37.04
Synthesized cells                          42,823           42,756
Standard-cell area after layout (um2)      690,314          698,232
Channel overflow, plain global route       16 tracks        0
Port registers over 250 um                 69               1
Hold-buffer area (% of cell area)          0.66             0.69
=========================================  ===============  ===============

The setup path of run B runs from u_butterfly.branch_sum[45] to
u_carrier_y.rotated_i[26], and the hold path at fast from
u_history.x_write_data_q[3] to the A_DIN[3] pin of u_history.u_sram_x_odd.
The one port register left is u_sched.slot_tick[0]. The slot start takes
fe_valid from the north edge and dec_ready from the south edge in the same
cycle, so that register cannot lie within 250 um of both pins on a die
816 um high. It stands in signoff/pending.

The own checks of ``make signoff`` also ran on the layout of run B: the
target checks (hold buffers, channel overflow, routing layers, pin edges,
macros and chains pass, port registers miss as above), the scan flush
through all nine chains on the routed netlist (chains of 548 and 549
flops, and 127 on ring_clk), the four-state check, and the clock report
for each clock, mode and corner.

5. Not Checked
==============

The kit's extra design rules were started on the layout of run A, on one
core, in a configuration of their own (signoff/xpic_extra_rules.toml). They
were not run on the layout of run B. The kit's density rules were not
checked, since the block has no metal fill of its own. The hold slack at
the fast corner is 21 ps, and was not raised.
