.. ===========================================================================
.. closing_run_1_1_1.rst   clock leaves and SRAM clock feeds, and the
..                         closing run of release 1.1.1
.. ===========================================================================

=================================================================
Sargodha-XPIC Clock Leaves, SRAM Clock Feeds and Release 1.1.1
=================================================================

1. What the Layouts of Release 1.1 Showed
=========================================

Release 1.1 passed its clock-pin slew limit at typical by 4 ps (146.0 ps
against 150 ps, sign-off clocks check of run R in Sargodha-XPIC Closing
Run of Release 1.1). The final database of run R was read with the
timer at the typical corner, on the flow's SPEF, for the slew at every
register and gate clock pin, and with the database itself for the place
of each clock buffer against its loads.

- Only 9 of 4,548 clock pins had more than 100 ps of slew. Eight were the
  reference words' registers u_refs.track_data_y behind the gate
  u_refs.u_gate_y_read, on two leaves, clknet_leaf_3__00457_ and
  clknet_leaf_4__00457_ (137 and 152 ps on the flow's SPEF). The ninth
  was the clock pin of the gate u_butterfly.u_gate_sum (130 ps).
- The two leaves' buffers were sg13g2_buf_1 cells 124 and 146 um from
  the centre of their four registers. Those registers stand in the
  exclusive fence of the reference channel, in which the tree's buffers
  have no place, and the legalizer had put the buffers in the row below
  the fence, where the nearest free sites were that far along the row.
  The same held, less, for every fence: 153 leaf buffers drive only
  fenced registers, and they stood a median 27 um from their registers'
  centre.
- The net that drove the gate u_butterfly.u_gate_sum also fed the clock
  buffer of the SRAM u_refs.u_sram_y, 3,067 um away at the other end of
  the block. Each SRAM's clock buffer is fed from the nearest tree net two
  stages above the leaves that has fewer than 8 loads. With the 43 gates
  in the tree, few such nets were left free near the west end, and the
  feeds of release 1.1 were 194 to 3,067 um long (release 1.0: 86 to
  595 um).

2. Change
=========

Commit b7fb86c changes the hook after the clock tree (flow/cts.tcl)
in two ways.

- A tree buffer whose loads all lie in one fence joins that fence's group
  and is set at its loads' centre, before the detailed placement that
  follows the SRAM ties. The legalizer then places it inside the fence,
  whose fill at placement was 16 to 80%.
- Each SRAM's clock buffer takes the nearest tree net two or three stages
  above the leaves with fewer than 8 loads. A net three stages up clocks
  the pin about 0.1 ns sooner, which the SRAM inputs' hold and the read
  both allow, since the pin is to be clocked ahead of the registers
  (Sargodha-XPIC Integration Notes, section 3).

The RTL, the constraints and the late change are unchanged.

3. Trial Run
============

Run T was ``make signoff`` of the change in a scratch clone of commit
71b18af, at 8 threads, before the commit. It passed on both levels with
the figures of run S below: the two layouts of run T and run S have the
same DEF and netlists, byte for byte. Run T's layouts then served for the
extra rules (section 6) and the pictures.

4. Closing Run
==============

Run S is ``make signoff`` of commit b7fb86c in a fresh clone whose
``build/`` was an empty folder, at 8 threads, beside the two runs of the
extra rules. It took 32 minutes and ended with the line ``signed off:
SIGNOFF PASS on xpic and xpic_eco, and every own check passed``. The step
lines were as follows.

.. code-block:: text

   == layout passed in 62 s
   == targets passed in 7 s
   == scan-flush passed in 1 s
   == xcheck passed in 0 s
   == upset passed in 3 s
   == clock-report passed in 5 s
   SIGNOFF PASS xpic: 30 passed; not applicable: frozen, rebuilt, levels, faults
   == sign-off passed in 738 s
   eco repair: 1 cells added or resized, 0 base cells moved
   eco repair: 2 nets routed again
   == eco-layout passed in 133 s
   == eco-checks passed in 15 s
   == eco-equiv passed in 39 s
   SIGNOFF PASS xpic_eco: 31 passed; not applicable: rebuilt, levels, faults
   == eco-sign-off passed in 871 s
   11 passed, 0 failed
   signed off: SIGNOFF PASS on xpic and xpic_eco, and every own check passed

The check counts include the lock check. The record check compared the
figures with runs/signoff.csv as recorded for release 1.1 and passed, all
within its 2%; the record was then written again from the layouts of run
S (section 7). The synthesized netlists are those of release 1.1 (43,285
and 43,591 cells), since the RTL did not change.

4.1 Clock Trees
---------------

The place of the leaf buffers of fenced registers, read on the final
databases, and the sign-off's clock figures are given in the following
table, with those of run R of release 1.1.

==============================================  ================  ================
Figure                                          Release 1.1       Run S
==============================================  ================  ================
Leaves that clock fenced registers only         153               153
Leaf buffer to its registers' centre, median    27 um             12 um
Leaf buffer to its registers' centre, worst     146 um            23 um
Clock-pin slew at typical, base                 146.0 ps          93.6 ps
Clock-pin slew at typical, ECO                  146.0 ps          106.2 ps
Longest SRAM clock feed                         3,067 um          387 um
Clock skew (sign-off figure), base              0.380 ns          0.209 ns
Port skew, core_clk, slow, base                 0.179 ns          0.060 ns
Mean core_clk register arrival, slow, base      1.505 ns          1.492 ns
==============================================  ================  ================

The worst clock pin of the base is now u_taps.tap_y[119] on an ungated
leaf. That of the ECO revision is u_update.u_coeff_write.threshold[5], one
of the late change's flip-flops on its leaf. The feed of each SRAM's clock
buffer is given in the following table, from the tree step's log.

================================  ==========================  ==========================
SRAM                              Release 1.1                 Run S
================================  ==========================  ==========================
u_deskew_x.u_sram_even            194 um                      104 um
u_deskew_x.u_sram_odd             271 um                      271 um
u_deskew_y.u_sram_even            406 um                      87 um
u_deskew_y.u_sram_odd             245 um                      66 um
u_history.u_sram_x_even           304 um                      284 um
u_history.u_sram_x_odd            272 um                      161 um
u_history.u_sram_y_even           646 um                      136 um
u_history.u_sram_y_odd            644 um                      83 um
u_refs.u_sram_x                   487 um                      387 um
u_refs.u_sram_y                   3,067 um                    86 um
================================  ==========================  ==========================

4.2 Sign-off Figures
--------------------

The main figures of both revisions are given in the following table, with
those of run R of release 1.1.

======================================  ==================  ==================  ==================  ==================
Figure                                  1.1, base           Run S, base         1.1, ECO            Run S, ECO
======================================  ==================  ==================  ==================  ==================
Power on the workload (goal 31.0 mW)    25.636 mW           25.754 mW           25.785 mW           25.897 mW
Sequential                              9.63 mW             9.67 mW             9.69 mW             9.72 mW
Clock tree                              4.18 mW             4.05 mW             4.21 mW             4.07 mW
Combinational                           10.80 mW            11.02 mW            10.86 mW            11.08 mW
Setup slack, func, slow                 +0.218 ns           +0.330 ns           +0.132 ns           +0.222 ns
Hold slack, slow                        +0.188 ns           +0.096 ns           +0.184 ns           +0.104 ns
Hold slack, fast                        +0.056 ns           +0.024 ns           +0.056 ns           +0.027 ns
Worst gate enable, setup at slow        +1.193 ns           +1.985 ns           +1.245 ns           +2.091 ns
Worst gate enable, hold at fast         +0.286 ns           +0.320 ns           +0.286 ns           +0.321 ns
IR drop, worst rail                     0.055%              0.041%              0.056%              0.041%
Hold buffers, share of cell area        1.16%               0.50%               1.16%               0.49%
Standard-cell area after route          705,067 um2         702,893 um2         707,872 um2         705,832 um2
Late change: added, removed, moved      (none)              (none)              270, 7, 1           289, 7, 1
======================================  ==================  ==================  ==================  ==================

The worst hold path at the fast corner now runs from the gated write data
register u_history.x_write_data_q[2] into the data pin of the SRAM
u_history.u_sram_x_odd, whose clock buffer is now fed from a net three
stages up. The repair after the tree left that path 0.10 ns of hold on the
placement's wire estimate, and the routed wires took 0.076 ns of it. The
setup path of the base runs from the slot strobe u_sched.slot_tick[16]
into u_update.turned_i[20], and that of the ECO revision from the same
strobe into the late change's skip flag. Farthest
port register, channel overflow, pins, layers and the scan flush through
the nine chains are as in release 1.1 (202.7 um, none, met).

5. Pictures
===========

The routed layout of run S is runs/xpic_routed.png, and the cells of the
late change are in runs/xpic_eco_cells.png, both made by ``make
routed_image runs/xpic_eco_cells.png`` from the DEFs of run T, which are
those of run S.

6. Extra Design Rules
=====================

The kit's extra rules ran on the final layouts of run T, whose DEFs are
those of run S byte for byte (the GDS files differ only in the time stamps
of their library and cell headers, record by record), side by side and
each with an --out of its own (signoff/xpic_extra_rules.toml and
signoff/xpic_eco_extra_rules.toml, ``--only drc``), beside run S and the
runs of section 7. Both passed, 862 rules each, with no marker: the base
in 6,189 s and the ECO revision in 6,441 s. The density rules were not
run, since the block has no fill of its own.

7. Record and Release Runs
==========================

On the layouts of run S, ``signoff run signoff/xpic.toml --record`` and
``signoff run signoff/xpic_eco.toml --record`` wrote the figures of both
levels to runs/signoff.csv (commit 713306b), each from a clone of its own
on the same build folder, at 6 threads. A first try had asked for
``--record`` and ``--release`` in one run, which the sign-off refuses
(``SIGNOFF ERROR: CI and releases compare figures with the record; write
it in a run of your own``). Then ``signoff run signoff/xpic.toml
--release`` and ``signoff run signoff/xpic_eco.toml --release`` ran side
by side on the same layouts, with the new record, at 6 threads. Both
gave SIGNOFF PASS with the release bars, 30 and 31 checks passing. The
last lines were as follows.

.. code-block:: text

   SIGNOFF PASS xpic: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS xpic_eco: 31 passed; not applicable: rebuilt, levels, faults

8. CI
=====

A fresh clone of commit 713306b, whose code is that of b7fb86c, ran ``bash
.ci/run`` with an empty HOME in 5 minutes and ended ``8 passed, 0
failed``.

9. Not Checked
==============

Glitch power is left out of the power figures, since the workload runs
without cell delays. The density rules were not run. The per-unit power
table of Sargodha-XPIC Power Recovery by Clock Gating was not made again
for run S; the change moves clock buffers only, and the sign-off's power by
component is given in section 4.2.
