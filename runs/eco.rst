.. ===========================================================================
.. eco.rst   The late change as an ECO on the routed base
.. ===========================================================================

=================================
Sargodha-XPIC Late Change, ECO
=================================

1. Runs
=======

The late change (Sargodha-XPIC Late Change) was applied by ``make
eco-layout`` to the routed base of run D of Sargodha-XPIC Whole Sign-off
of the Base (flow of 358e638), and judged with ``signoff run
signoff/xpic_eco.toml -j 8``, ``make eco-equiv`` and ``make eco-checks``.
Three layouts were judged before the script reached its present form.

======  ===========================================  ===========================
Run     Script                                       Result
======  ===========================================  ===========================
A       cones copied, no repair; synthesized         equiv: 30 registers
        netlist of the patched RTL as files.synth    undecided after 21 minutes
B       cones copied, no repair; base netlist with   setup -0.90 ns, 3 capacitance
        the cones as files.synth                     and 4 fanout misses
C       repair with 0.1 ns setup margin              setup -0.42 ns, 2 base cells
                                                     moved one site
D       repair with 0.6 ns setup margin, placement   29 checks pass, throughput
        no longer frozen (200 moves allowed)         goal open
======  ===========================================  ===========================

In run A the sign-off's register-by-register comparison of the ECO layout
with a new synthesis of the whole patched RTL left 30 registers of the
update engine undecided (u_update.turned_i and turned_q), because that
synthesis built the multipliers differently from the base. From run B on,
the netlist that sign-off compares with is the base netlist with the same
cones, which ``make eco-equiv`` proves equal to the patched RTL.

In run B the skip flag missed setup by 0.90 ns at slow, through the error
select, absolute values, sum and compare, all at the smallest drive and
hung on base nets that had been buffered for their old loads
(u_sched.slot_tick[16], u_regs.wdata_q[6] at 342 fF against 300). The
script now repairs the change's nets as the flow does, with every other
base cell and net held. With a setup margin of 0.1 ns the placement
estimate met the path and sign-off did not (run C, -0.42 ns). The margin
is now 0.6 ns.

2. Sign-off of Run D
====================

The run took 13 minutes. Its last lines were as follows.

.. code-block:: text

   PASS  frozen       ...
   PASS  lvs          11 of 11 items passed, 716 s
   PASS  drc          3 of 3 items passed, 765 s
   PASS  mutants      2 of 2 items passed, 781 s
   FAIL  goals        1 of 2 items passed, 0 s
           fail bench_cycles_per_symbol: 12 (at most 8)
   SIGNOFF FAIL xpic_eco (not signed off): 29 passed; failed: goals; not applicable: rebuilt, levels, faults, record

The throughput goal failed because its pending row for xpic_eco was added
while the run was going. A run of bench and goals afterwards showed it
open, as for the base. The frozen table and the goal on moved cells gave
the following items.

.. code-block:: text

   ports 0 changes
   pins 0 changes
   pin_order 0 changes
   outline 0 changes
   clock_tree 0 changes
   cells_moved 0 (at most 200)

3. Results
==========

The figures of the base (run D of the base record) and of the ECO layout
are given in the following table.

===========================================  =============  =============
Figure                                       Base           ECO
===========================================  =============  =============
Setup slack, func, slow (ns)                 +0.180         +0.178
Hold slack, fast (ns)                        +0.051         +0.054
Clock-pin slew at typical (ps)               87.0           103.9
Power on the workload (mW)                   36.87          37.02
IR drop, VDD (%)                             0.06           0.06
Registers                                    4,513          4,522
Standard-cell area after layout (um2)        689,920        692,723
Cells added, removed, moved (sign-off)       -              269, 5, 0
Nets routed again (sign-off)                 -              466
Mutants caught (of 30, of 20 control)        27, 19         28, 19
===========================================  =============  =============

The script's own log gave 312 cone cells with 9 flip-flops, 5 dead cells
removed, 25 buffers from the design repair and 14 from the setup repair,
49 cells resized, no base cell moved, and 52 nets unrouted and routed
again with no router marker. Each new flip-flop joined an ungated core_clk
leaf, which then had 7 or 8 sinks. The scan chains are 550, 550, 549, 549,
550, 549, 549, 549 and 127 flops long, and the scan flush passes through
all nine on the ECO netlist.

``make eco-equiv`` proved the patched RTL equal to the patched netlist
(mode replace, stages of the base synthesis as hints), and that netlist
equal to the ECO layout (mode strict, register by register). It was seen
to fail: with the A1 and B1 inputs of one cone gate swapped in the patched
netlist, the first proof ended NOT-EQUIVALENT (exit 1).

The ECO bench (design_eco.json, 12 runs) passes, including the threshold
run with the same impulses at carrier phases near 0 and 45 degrees (review
finding R5) and threshold_never.

4. Not Checked
==============

The kit's density rules were not run on the ECO layout. Its extra rules
passed on it in 109 minutes (the settings of
signoff/xpic_eco_extra_rules.toml from a copy made before that file was
committed, ``--only drc``, ``PASS drc 3 of 3 items passed, 6520 s``). The port register miss of the base
(u_sched.slot_tick[0]) stands in the ECO layout too.

5. Picture
==========

The picture (xpic_eco_cells.png) shows the placed cells of the middle of
the die, with the 269 cells that the base does not have in red. Most lie
beside the coefficient write fence above the south-east regressor SRAMs.
The scattered ones are buffers that repair put at base drivers far away,
such as the core register bus.

.. image:: xpic_eco_cells.png

