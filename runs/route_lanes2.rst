.. ===========================================================================
.. route_lanes2.rst   Clock trees, routing and GDS of xpic at LANES 2
.. ===========================================================================

=====================================================
Sargodha-XPIC Clock Trees, Routing and GDS at LANES 2
=====================================================

1. Run
======

The LANES = 2 placement in ``build/xpic`` (worst setup slack +0.49 ns at
placement) was taken through the clock trees, global and detailed routing,
antenna repair, fill cells, extraction and the GDS merge with
``make cts grt route fill final gds routed_image``. The flow was run twice
on the same placement. Run A had the clock trees and routing alone. Run B
added the tie cells of section 4.1 and is the layout now in
``build/xpic/flow/results/ihp-sg13g2/xpic/base`` (``6_final.def``,
``6_final.gds``). Run B was made from commit ``a6bcda0`` with the flow
files of this record not yet committed. Both runs are deterministic, and
the trial copies in ``build/route_trial`` gave the same figures. The lines
of the layout logs quoted here are in ``tools/excerpts/route_lanes2.txt``.

Every stage takes a few seconds on 8 threads, as given in the following
table for the last make call of run B.

================================================  ==========
Stage (make target)                               Time (s)
================================================  ==========
Clock trees, SRAM clocks and ties (``cts``)       17
Global route and repair (``grt``)                 8
Detailed route and antenna repair (``route``)     7
Fill cells (``fill``)                             2
Extraction and final report (``final``)           5
GDS merge (``gds``)                               15
================================================  ==========

2. Clock Trees
==============

The trees are built with leaves of at most 6 sinks, a slew aim of 150 ps
and a skew bound of 150 ps. Their figures at the slow corner, from the
tree step, are given in the following table.

==========  =====  =======  =====  ================  ========  =========
Clock       Sinks  Buffers  Depth  Latency (ps)      Skew      Worst slew
==========  =====  =======  =====  ================  ========  =========
core_clk    4,389  902      6-7    1,259 to 1,338    78.5 ps   153 ps
ring_clk    110    23       3      565 to 574        9.4 ps    97 ps
==========  =====  =======  =====  ================  ========  =========

The ten SRAM clock pins are taken off core_clk before the tree is built.
Each is then given an ``sg13g2_buf_4`` of its own in the rows in front of
its pin, fed from the nearest tree net two buffer stages above the leaves
that still has fewer than 8 loads. The reference SRAMs face a channel
without rows, so their buffers stand at its east mouth. At the slow corner,
with placement parasitics after the tree step of run B, the SRAM clock pins
are reached at 1.12 to 1.23 ns (midway between early and late), against a
mean register arrival of 1.31 ns.

Joining the pins to tree nets without a buffer was tried first. The pins
one stage above the leaves were then clocked only about 0.17 ns early, and
the long wires gave edges of up to 0.46 ns at the typical corner, over the
150 ps that sign-off allows.

3. Repair and Routing
=====================

After the tree the flow SDC is read again with ``::clock_tree_built`` set,
and setup and hold are repaired with a hold margin of 0.1 ns. Hold failed
by up to 0.64 ns before repair (at the SRAM data inputs), and 454 hold
buffers brought every end to +0.10 ns. Setup repair found nothing to do.

Global routing used the adjustments of 0.65, 0.50, 0.15 and 0.15 on Metal2
to Metal5. The usage by layer in run B is given in the following table.

=======  ==========  ==========  =========
Layer    Capacity    Demand      Usage
=======  ==========  ==========  =========
Metal2   174,859     49,018      28.03%
Metal3   299,856     98,790      32.95%
Metal4   418,613     81,191      19.40%
Metal5   654,769     161,706     24.70%
Total    1,548,097   390,705     25.24%
=======  ==========  ==========  =========

The first route ended without overflow. After the repairs one gcell edge
was left one track over, at (1454.4, 446.4) um in the middle band, away
from the macro channels. Run A had none. Detailed routing closed that
edge. It found 89 antenna violations, which were cured with 123 metal
jumpers and 6 diodes, and the final antenna check found none. The signal
wire is 2.854 m long with 380,403 vias.

Detailed routing leaves 16 spacing markers on Metal1 to Metal4, four along
each shared edge of an even and an odd SRAM (x = 901.28 um and
2294.24 um, both rows). The floorplan places the odd SRAM 0.16 um east of
the even one, because the SRAM width (596.48 um) is not a whole number of
0.48 um sites. The signoff routing check passed in run A, but the router
reports the markers. In a trial with the odd SRAMs one site further east
(a gap of 0.64 um) the route closed with no marker, and the final worst
slack was +0.36 ns. The floorplan itself was not changed.

4. Sign-off Findings
====================

4.1 SRAM constant pins
----------------------

Run A failed the electrical check on 96 SRAM pins at every corner. Its
lines at the slow corner were as follows.

.. code-block:: text

   FAIL  electrical   9 of 19 items passed, 85 s
     fail slew/func/slow_1p08V_125C: 96 pins over; worst
       u_history.u_sram_y_odd.u_macro/A_BM[0] 1.14 ns (at most 0.5952),
       u_refs.u_sram_x.u_macro/A_BIST_DIN[0] 0.9898 ns (at most 0.5952)

The constant SRAM pins (the BIST inputs and A_BM) share a few tie cells in
the netlist, and the placement repair had buffered those nets into trees
of up to six levels, one inverter driving 96 pins of both reference SRAMs.
The clock tree step now gives every run of up to 8 neighbouring constant
pins of one value a tie cell of its own (``flow/sram_ties.tcl``) and
removes the trees left without loads. In run B that made 187 tie cells for
1,394 pins and removed 358 cells of the old trees, and no slew failure
remained.

4.2 Reference SRAM outputs
--------------------------

Two reference SRAM outputs still drive more than their 64 fF limit in
run B, as in the following lines.

.. code-block:: text

   FAIL  electrical   13 of 19 items passed, 110 s
     fail capacitance/func/slow_1p08V_125C: 2 pins over; worst
       u_refs.u_sram_x.u_macro/A_DOUT[5] 120.2 fF (at most 64),
       u_refs.u_sram_y.u_macro/A_DOUT[10] 73.72 fF (at most 64)

The channel between the reference SRAMs is 81.56 um high, and the rows are
cut 40 um from each pin edge, so no row is left in it. Every pin of these
SRAMs is wired out of the channel to its east mouth, up to 420 um away,
and repair has no place for a buffer near the outputs. Run A failed on
one such output (A_DOUT[14], 74.48 fF). The cure lies in the floorplan,
for example rows in the middle of the channel, and was not tried.

4.3 Timing
----------

Timing is met at every stage. The figures of both runs are given in the
following table. The flow figures come from its own reports, the sign-off
figures from extracted parasitics in mode func.

==========================================  ==========  ==========
Figure                                      Run A       Run B
==========================================  ==========  ==========
Setup after the tree and repair (ns)        +0.40       +0.44
Hold after the tree and repair (ns)         +0.10       +0.10
Hold buffers                                441         454
Setup at global route (ns)                  +0.29       +0.39
Setup at the final report (ns)              +0.27       +0.39
Sign-off setup, slow (ns)                   +0.196      +0.268
Sign-off hold, slow (ns)                    +0.222      +0.177
Sign-off hold, fast (ns)                    +0.043      +0.029
Sign-off clock slew, typical (ps)           96.7        96.8
Sign-off clock skew (ns)                    0.170       0.181
Sign-off port skew (ns)                     0.086       0.102
Slew failures (electrical)                  96 pins     0
Capacitance failures (electrical)           1 pin       2 pins
Router markers                              16          16
Design area (cells and SRAMs, um2)          1,357,503   1,360,735
Utilization                                 54%         54%
==========================================  ==========  ==========

The worst setup path of run B starts at the read of
``u_history.u_sram_x_odd.u_macro`` and ends at
``u_history.x_odd_read_q[4]``, with no logic between them. In run A it ran
from ``u_carrier_y.phasor[13]`` to ``u_carrier_y.rotated_q[26]``, through
the derotation multiply of the carrier loop (about 30 cells). The worst
hold end at the fast corner is an SRAM data input
(``u_history.u_sram_x_odd.u_macro``, from ``u_history.x_write_data_q[11]``).
No path misses timing, so no RTL change is asked for.

5. Sign-off
===========

``signoff run signoff/xpic.toml --only slack,clocks,electrical,sdc,constrained,exceptions``
on run B passed slack, clocks, sdc, constrained and exceptions, and failed
electrical on the two pins of section 4.2. Its verdict line was as follows.

.. code-block:: text

   SIGNOFF FAIL xpic (not signed off): 5 passed; failed: electrical

The whole sign-off was started on run A at 23:01, from an earlier commit
than ``a6bcda0``. Its results are given in the following table. The checks that need the bench stopped on an error,
because design.json then named no bench files.

====================================================  ===========================================
Checks                                                Result on run A
====================================================  ===========================================
lock, size, structure, placement, grid, parasitics    passed
corners, macros, antenna, routing, lvs                passed
slack, clocks, constrained, exceptions, sdc           passed
electrical                                            failed (section 4.1 and 4.2)
equiv, rtl                                            failed: 9 scan outputs and about 4,490
                                                      registers differ, since the run read a
                                                      configuration without the scan inserted
                                                      at layout (declared in ``386de78``)
crossings                                             failed: 89 (func) and 153 (shift) crossings
                                                      without a [[crossing]] entry (listed in
                                                      ``152f53e``, after the run had started)
bench, gatesim, mutants, coverage, design,            error: the design's bench needs "top"
power, ir                                             and "files"
drc                                                   still running after 85 minutes, at the
                                                      time of writing
====================================================  ===========================================

6. Not Checked
==============

The whole sign-off was not run on run B, and the kit's DRC had not ended
on run A when this record was written. IR drop was only read from the
flow's own analysis, fed over the whole grid, which gave 7.3% on VDD and
6.8% on VSS against the 3% limit. It was not judged by sign-off. The trial
that moved the odd SRAMs was taken through the final report only, and
sign-off was not run on it. The SRAM clock buffer placement was only seen
to work on this floorplan. The check in the tree step that refuses an SRAM
clock pin off core_clk was seen to fail on a layout that already had a
tree. The error for an SRAM without a free tree net was not seen to fail.
