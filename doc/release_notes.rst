.. ===========================================================================
.. release_notes.rst   Contents and limits of each release
.. ===========================================================================

==============================
Sargodha-XPIC Release Notes
==============================

1. Release 1.0
==============

Release 1.0 hands both revisions of the block to chip integration: the base
revision, and the ECO revision with the late change. It is commit 65dfc34
(tag v1.0). Its RTL, constraints and scripts are those of commit 92e09d3,
which run B of Sargodha-XPIC Closing Run signed off; the commits between
change only documents and run records.

1.1 Contents
------------

The release contains the items in the following table. Databases, GDS,
SPEF and views are not committed. They are rebuilt from the checkout by
make, as the integration notes (section 9) describe.

=============================  ====================================================
Item                           Where
=============================  ====================================================
RTL, LANES = 2                 rtl/, with the late change as eco/late_change.patch
Testbench, model, cases        tb/, model/, tests/
Constraints by mode            constraints/ (func, shift, and the flow's own)
Synthesis, floorplan, grid,    tools/, flow/, scripts/
placement, tree, routing
ECO scripts                    eco/
Sign-off configuration         signoff/
Hand-off views of each         make views, make eco-views (GDS, LEF, Liberty per
revision                       corner, netlist, SPEF, SDC per mode, scan chains)
Documents                      doc/ (specification, interface, design review,
                               integration notes, closure report)
Run records                    runs/
=============================  ====================================================

1.2 RTL changes after freeze
----------------------------

The RTL was frozen at commit 0ff030d. The changes made after it are given
in the following table, each with its reason (block specification, section
13.4).

=======  ==============================================  ==============================
Commit   Reason                                          Change
=======  ==============================================  ==============================
c9781ca  port register check: 68 ring registers over     ring inputs registered at the
         250 um from their pins                          west pins
00b5dd0  review finding S4: one upset in the credit      output credits counted in
         register stopped every slot start               every cycle, no register
0cbbce8  port register check: u_sched.slot_tick[0] took  slot start decided on the
         fe_valid and dec_ready in one cycle, 774 um     registered intake count and
         from fe_valid                                   credits
=======  ==============================================  ==============================

1.3 Known limitations
---------------------

The limitations of release 1.0 are the open items of the closure report
(section 4). In short:

* Control state that traffic never refreshes, other than the output
  credits, has no upset protection (design review table, section 2).
* The block holds 43,162 standard cells against the requirement's estimate
  of 31,000.
* The kit's density rules were not run, and the block has no fill of its
  own.
* The sign-off proof to the RTL leaves 284 registers to random simulation.
  Equivalence to the synthesized netlist is proved in full.
* Power is estimated from a simulation without cell delays.
