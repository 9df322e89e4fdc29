.. ===========================================================================
.. signoff_lanes2.rst   Sign-off of the routed layout at LANES 2
.. ===========================================================================

===========================================
Sargodha-XPIC Sign-off of the Routed Layout
===========================================

1. Run
======

The layout of Sargodha-XPIC Layout Fixes at LANES 2 (flow of commit
93f8df4, RTL frozen at 0ff030d) was judged with

.. code-block:: text

   signoff run signoff/xpic.toml -j 8 --only lock,design,bench,gatesim,size,equiv,rtl,
       structure,crossings,placement,macros,grid,routing,antenna,power,ir,lvs,corners,
       parasitics,slack,clocks,electrical,sdc,constrained,exceptions,goals

which is the whole sign-off less coverage and mutants (run on the same RTL
in a run of their own, both passing), DRC, and the checks that the base
revision has nothing for (frozen, rebuilt, levels, faults). It ran 8.5
minutes. Its lines were as follows.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 9 s
   PASS  structure    6 of 6 items passed, 24 s
   PASS  placement    3 of 3 items passed, 28 s
   PASS  antenna      1 of 1 items passed, 58 s
   PASS  bench        14 of 14 items passed, 63 s
   PASS  crossings    9 of 9 items passed, 64 s
   PASS  grid         7 of 7 items passed, 85 s
   PASS  parasitics   3 of 3 items passed, 94 s
   PASS  equiv        6 of 6 items passed, 97 s
   PASS  electrical   19 of 19 items passed, 98 s
   PASS  slack        39 of 39 items passed, 100 s
   PASS  corners      12 of 12 items passed, 102 s
   PASS  macros       11 of 11 items passed, 160 s
   PASS  constrained  19 of 19 items passed, 162 s
   PASS  exceptions   3 of 3 items passed, 162 s
   PASS  clocks       16 of 16 items passed, 162 s
   PASS  sdc          21 of 21 items passed, 163 s
   PASS  routing      6 of 6 items passed, 283 s
   PASS  power        4 of 4 items passed, 294 s
   PASS  gatesim      20 of 20 items passed, 297 s
   PASS  ir           2 of 2 items passed, 425 s
   PASS  rtl          7 of 7 items passed, 492 s
   PASS  lvs          11 of 11 items passed, 496 s
   OPEN  goals        0 of 1 items passed, 0 s
           fail bench_cycles_per_symbol: 12 (at most 8) [open: see signoff/pending]
   SIGNOFF PARTIAL xpic (not signed off): 25 passed; open: goals; not run: coverage, mutants, frozen, drc, rebuilt, levels, faults, record

2. Findings
===========

Every judged check passes but the throughput goal, which stands open in
signoff/pending, because the locked goal of 8 cycles a symbol is the slot
of LANES = 3 and the sizing rule chose LANES = 2. The main figures are
given in the following table.

=====================================  ==================
Figure                                 Value
=====================================  ==================
Setup slack, func, slow (ns)           +0.139
Hold slack, fast (ns)                  +0.037
Clock latency, core_clk (ns)           1.390
Clock skew (ns)                        0.146
Port skew (ns)                         0.074
Clock-pin slew, typical (ps)           95.9
Power on the workload (mW)             36.66
Static IR drop (%)                     0.058
Placed cells                           49,022
Cell area (um2)                        690,314
Utilization (%)                        53.8
Signal wire (m), vias                  2.83, 387,790
=====================================  ==================

3. Not Run
==========

DRC was not run on this layout. An earlier whole run on the layout of
route_lanes2 run A was stopped after the kit deck's extra rules had run
over two hours on one core. Its finished decks had found 528 Metal3
spacing markers and 48 well markers, all in the 0.16 um gap between paired
SRAMs, which this layout widens to 0.64 um, with no router marker left.

4. Rebuild
==========

From a fresh clone of commit 5ed9651, ``bash .ci/run``
passed its 8 steps, and ``make gds`` then rebuilt the layout. Its
6_final.def was equal byte for byte to the one judged here. The main
figures of this layout are kept in runs/signoff.csv (written by a sign-off
run with --record on size, placement, slack, clocks, power and ir).

5. Own Clock and Scan Checks
============================

``make clock-report`` timed every clock sink, SRAM clock pins included,
in one session for each mode and corner, with the flow's final SPEF for
every corner. Its figures in mode func are given in the following table.
The SRAM clock pins are taken early on purpose, so they set the low end of
the core_clk latency and most of its spread. Mode shift gives the same
latencies.

==========  ===============  ===========================  ==================
Clock       Corner           Latency, low to high (ns)    Spread (ns)
==========  ===============  ===========================  ==================
core_clk    slow             0.977 to 1.439               0.463
core_clk    typical          0.637 to 0.925               0.287
core_clk    fast             0.443 to 0.633               0.190
ring_clk    slow             0.880 to 1.019               0.139
ring_clk    typical          0.588 to 0.691               0.103
ring_clk    fast             0.422 to 0.508               0.086
==========  ===============  ===========================  ==================

``make scan-flush FLUSH_ODB=.../6_final.odb`` shifted 64 bits through each
of the nine chains of the routed netlist (548 or 549 flops on core_clk,
110 on ring_clk) and read them back in order, and ``make netlist-skew``
passed the maximum-skew run in four states on the routed netlist.
