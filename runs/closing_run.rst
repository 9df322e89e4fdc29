.. ===========================================================================
.. closing_run.rst   make signoff of both revisions from a clean checkout
.. ===========================================================================

============================
Sargodha-XPIC Closing Run
============================

1. Runs
=======

Each run is ``make signoff`` in a fresh clone whose ``build/`` was an empty
folder, so both revisions were built from the RTL: synthesis, layout and
views of the base, the own checks and the whole sign-off, then the late
change on the routed base with its own checks, equivalence proof, views and
sign-off. Both runs used 8 threads. Their results are given in the
following table.

=====  ==========  ===============================  ===============================
Run    Commit      Verdicts                         Steps
=====  ==========  ===============================  ===============================
A      db20c1a     xpic PASS, xpic_eco PASS         10 passed, 1 failed (eco-equiv)
B      92e09d3     xpic PASS, xpic_eco PASS         11 passed, 0 failed
=====  ==========  ===============================  ===============================

Run B differs from run A only in the proof of the late change (section 3).
Both rebuilt the same layouts: the final DEF of each revision and the
synthesized netlist of run B are byte for byte those of run A, and the GDS
files differ only in their time stamps. Run B took 27 minutes and ended
with the line ``signed off: SIGNOFF PASS on xpic and xpic_eco, and every
own check passed``.

The step lines of run B were as follows.

.. code-block:: text

   == layout passed in 73 s
   == targets passed in 8 s
   == scan-flush passed in 1 s
   == xcheck passed in 0 s
   == upset passed in 3 s
   == clock-report passed in 5 s
   SIGNOFF PASS xpic: 30 passed; not applicable: frozen, rebuilt, levels, faults
   == sign-off passed in 734 s
   == eco-layout passed in 37 s
   == eco-checks passed in 9 s
   == eco-equiv passed in 35 s
   SIGNOFF PASS xpic_eco: 31 passed; not applicable: rebuilt, levels, faults
   == eco-sign-off passed in 664 s
   11 passed, 0 failed
   signed off: SIGNOFF PASS on xpic and xpic_eco, and every own check passed

2. Changes Before These Runs
============================

The changes that these runs judged first are the following.

* The slot start acts on the registered intake count and on credits
  without the current transfer (0cbbce8), the reason being the port
  register report: u_sched.slot_tick[0] took fe_valid and dec_ready in the
  same cycle and lay 774 um from fe_valid. The bench, model and cases
  follow it (8050cf8), and every bench run passes on both revisions.
* The frozen outline is set as values in the floorplan script, and the
  floorplan check holds the first placement within half a point of 52%.
  The LANES = 3 netlist, placed in the frozen core, gave 54.94% and failed
  the check (``MISS utilization at the first placement 54.94%``).
* ``make signoff`` passes a sign-off step only on SIGNOFF PASS, and builds
  the hand-off views of both revisions. The Liberty views are written
  without the SDC's driving cell, which an input transition of zero had
  not removed (35 ps on the arcs of fe_valid, 0.18 ns on the clock
  latency at slow).
* runs/signoff.csv was recorded on the same layouts before run A (base and
  ECO both SIGNOFF PASS), so the record check compares against them.

The figures before and after are given in the following table. "Before" is
make signoff, Both Levels (59c89d3).

======================================  ==================  ==================
Figure                                  Before              Run B
======================================  ==================  ==================
Verdict, base / ECO                     OPEN / OPEN         PASS / PASS
Checks passed, base / ECO               29 / 30             30 / 31
Setup slack, base / ECO (ns)            +0.180 / +0.178     +0.275 / +0.252
Hold slack, base / ECO (ns)             +0.051 / +0.054     +0.037 / +0.037
Port registers over 250 um              1 / 1               0 / 0
Farthest port register (um)             773.9               223.9
Throughput goal (cycles a symbol)       12, open (goal 8)   12 (goal 12)
Synthesized cells, base / ECO           42,894 / 43,206     43,162 / 43,461
Standard-cell area, base (um2)          689,920             693,244
Power on the workload, base (mW)        36.9                36.5
Clock-pin slew at typical, base (ps)    87.0                95.6
Own steps failed                        2                   0
======================================  ==================  ==================

Hold at the fast corner lost 14 ps. Its worst path is unchanged in kind
(the deskew pair register into an SRAM data pin).

3. Run A: the Proof of the Late Change
======================================

In run A every step passed but the proof of the late change. The job that
proves the patched RTL equal to the base netlist with the cones ended
undecided at its 20-minute budget, with 80 compare points of the update
lanes' products open (``_2991_[5]`` to ``_2994_[12]``, up to 2,568 gates
over 157 inputs each). The base synthesis's stages, which guide that
search, no longer fitted the patched RTL's multipliers. The same job with
an hour's budget, and another with the stages of a synthesis of the
patched RTL added as hints, were both still open after 30 and 45 minutes
and were stopped.

The proof now runs in three jobs. The patched RTL is synthesized again
with the operator choices of the base synthesis (72 of 77 operators are
built alike), and proved equal to that netlist with its own stages. That
netlist is proved equal to the base netlist with the cones, and that one
to the ECO layout, register by register. The three jobs take 38 s. The
second job refused a copy of the patched netlist with one NAND turned into
a NOR, and named that gate (tools/excerpts/eco_equiv_chain.txt).

4. Extra Design Rules
=====================

The kit's extra rules ran on both final layouts of run A, side by side and
each with an --out of its own (signoff/xpic_extra_rules.toml and
signoff/xpic_eco_extra_rules.toml, ``--only drc``). Both passed: the base
in 5,616 s and the ECO revision in 5,218 s. Run B's layouts are the same
files. The density rules were not run, since the block has no fill of its
own.

5. Release Runs
===============

On the layouts of run B, ``signoff run signoff/xpic.toml --release`` and
``signoff run signoff/xpic_eco.toml --release`` ran one after the other,
each with an --out of its own, at 7 threads. Both gave SIGNOFF PASS with
the release bars, 30 and 31 checks passing. The last lines were as
follows.

.. code-block:: text

   SIGNOFF PASS xpic: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS xpic_eco: 31 passed; not applicable: rebuilt, levels, faults

Both note that the kit's extra rules are left out of a release of over
10,000 cells. They passed in their own runs (section 4).

A fresh clone of 92e09d3 ran ``bash .ci/run`` with an empty HOME and
ended with ``8 passed, 0 failed`` in about 4 minutes (bench with mutants
and coverage 131 s, placement 29 s, equivalence 24 s, early sign-off
27 s).

6. Not Checked
==============

The density rules were not run. The rtl check of sign-off leaves 284
registers of the base to random simulation, where the own proof of
``make equiv`` covers them.
