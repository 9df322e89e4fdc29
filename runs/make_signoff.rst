.. ===========================================================================
.. make_signoff.rst   One make signoff run of both revisions
.. ===========================================================================

=======================================
Sargodha-XPIC make signoff, Both Levels
=======================================

1. Run
======

``make signoff`` ran at commit 59c89d3 in a checkout whose build folder
held only the layouts of older commits, so it built the base from its
RTL, ran the own checks and the whole sign-off, applied the late change to
the new base and ran its checks, equivalence proof and sign-off. It took
26 minutes on 8 threads and ended with ``9 passed, 2 failed``. Its step
lines were as follows.

.. code-block:: text

   == layout passed in 66 s
   == targets FAILED in 7 s
   == scan-flush passed in 1 s
   == xcheck passed in 0 s
   == upset passed in 3 s
   == clock-report passed in 5 s
   SIGNOFF OPEN xpic (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, levels, faults
   == sign-off passed in 599 s
   == eco-layout passed in 26 s
   == eco-checks FAILED in 9 s
   == eco-equiv passed in 77 s
   SIGNOFF OPEN xpic_eco (not signed off): 30 passed; open: goals; not applicable: rebuilt, levels, faults
   == eco-sign-off passed in 754 s
   9 passed, 2 failed

2. Results
==========

Both failed steps are the port register check, with the one miss that
signoff/pending lists:

.. code-block:: text

   MISS  port fe_valid: register u_sched.slot_tick\[0\]$_SDFF_PP0_ lies 773.9 um from its pin

Every other own check passed on both layouts, and the scan flush passed
through chains of 548 and 549 flops (base) and 549 and 550 flops (late
change), with 127 on ring_clk. The sign-off figures equal those of run D
of Sargodha-XPIC Whole Sign-off of the Base and run D of Sargodha-XPIC
Late Change, ECO (setup +0.180 and +0.178 ns, hold +0.051 and +0.054 ns),
so the layouts were rebuilt the same. The record check of the base now
passes, since runs/signoff.csv holds the figures of run D. The mutation
scores are 28 of 30 and 19 of 20 on both levels, with the bench of
3fb784a.

3. Not Checked
==============

The kit's extra design rules and density rules are not part of ``make
signoff``.
