.. ===========================================================================
.. closing_run_1_1.rst   make signoff of release 1.1 from a clean checkout
.. ===========================================================================

==============================================
Sargodha-XPIC Closing Run of Release 1.1
==============================================

1. Run
======

Run R is ``make signoff`` of commit 785421f in a fresh clone whose
``build/`` was an empty folder, at 8 threads. It built both revisions from
the RTL: synthesis, layout and views of the base, the own checks and the
whole sign-off, then the late change on the routed base with its two
repair rounds, own checks, equivalence proof, views and sign-off. It took
38 minutes, beside the two runs of the extra rules (section 3), and ended
with the line ``signed off: SIGNOFF PASS on xpic and xpic_eco, and every
own check passed``. The step lines were as follows.

.. code-block:: text

   == layout passed in 98 s
   == targets passed in 10 s
   == scan-flush passed in 1 s
   == xcheck passed in 1 s
   == upset passed in 3 s
   == clock-report passed in 8 s
   SIGNOFF PASS xpic: 30 passed; not applicable: frozen, rebuilt, levels, faults
   == sign-off passed in 970 s
   eco repair: 6 cells added or resized, 0 base cells moved
   eco repair: 12 nets routed again
   == eco-layout passed in 167 s
   eco checks: 0 of 3 failed
   == eco-checks passed in 17 s
   == eco-equiv passed in 56 s
   SIGNOFF PASS xpic_eco: 31 passed; not applicable: rebuilt, levels, faults
   == eco-sign-off passed in 926 s
   11 passed, 0 failed
   signed off: SIGNOFF PASS on xpic and xpic_eco, and every own check passed

The check counts include the lock check, which compares the project with
the specification's locked files beside the checkout. The final DEF and
the synthesized netlist of each revision are byte for byte those of run P6
of Sargodha-XPIC Power Recovery by Clock Gating, so the figures of its
section 4 hold for this run. The main ones are given in the following
table.

======================================  ====================  ====================
Figure                                  Base                  ECO
======================================  ====================  ====================
Power on the workload (goal 31.0 mW)    25.636 mW             25.785 mW
Setup slack, func, slow                 +0.218 ns             +0.132 ns
Hold slack, fast                        +0.056 ns             +0.056 ns
Clock-pin slew at typical               146.0 ps              146.0 ps
IR drop, worst rail                     0.055%                0.056%
Mutants, all / control                  28 of 30 / 20 of 20   28 of 30 / 20 of 20
Late change: added, removed, moved      (none)                270, 7, 1
======================================  ====================  ====================

The own steps read as follows. The scan flush shifted 64 bits out of every
chain of both routed netlists (chains of 551 and 552 core_clk registers on
the base, 552 and 553 on the ECO revision, and 127 ring_clk registers). The
clock report timed all 43 gate enables at every corner and mode of both
revisions, the worst with +1.193 ns of setup at the slow corner and
+0.286 ns of hold at the fast corner on the base. The hold buffers took
1.16% of the cell area, the farthest port register lay 202.7 um from its
pin, and no channel overflowed.

2. Changes Before This Run
==========================

The changes that this run judged first are recorded in Sargodha-XPIC Power
Recovery by Clock Gating: the clock gates of the specification's section
12.2 with the copies of the slot strobes beside them, the port buffers held
through the repair after the tree, and the late change's leaf choice and
second repair round. runs/signoff.csv was recorded on the layouts of run
P6 before this run, so the record check compared against them and passed.

3. Extra Design Rules
=====================

The kit's extra rules ran on the final layouts of run P6, which are the
files of run R, side by side and each with an --out of its own
(signoff/xpic_extra_rules.toml and signoff/xpic_eco_extra_rules.toml,
``--only drc``). Both passed, 862 rules each: the base in 7,339 s and the
ECO revision in 6,288 s, longer than release 1.0's 5,616 s and 5,218 s
because they shared the machine with run R. The density rules were not
run, since the block has no fill of its own.

4. Release Runs
===============

On the layouts of run R, ``signoff run signoff/xpic.toml --release`` and
``signoff run signoff/xpic_eco.toml --release`` ran side by side, each
with an --out of its own, at 6 threads. Both gave SIGNOFF PASS with the
release bars, 30 and 31 checks passing. The last lines were as follows.

.. code-block:: text

   SIGNOFF PASS xpic: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS xpic_eco: 31 passed; not applicable: rebuilt, levels, faults

5. CI
=====

A fresh clone of commit e39f528, whose code is that of 785421f, ran ``bash
.ci/run`` with an empty HOME in 5 minutes and ended ``8 passed, 0
failed``.

6. Not Checked
==============

Glitch power is left out of the power figures, since the workload runs
without cell delays. The density rules were not run.
