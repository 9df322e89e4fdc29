.. ===========================================================================
.. threshold_copies.rst   Threshold copies in the ECO and metal-only revisions
.. ===========================================================================

==========================================================
Sargodha-XPIC Threshold Copies in the Late Change Builds
==========================================================

1. Change
=========

These are trial builds of the working tree ahead of commit 7e09253, on a
base without the port fences of the copies and with the setup repair after
global routing. The final figures of the three revisions are in the record
of release 1.3 (Sargodha-XPIC Upset Protection and Release 1.3).

In release 1.3 the late change holds ERROR_THRESHOLD in three voted copies
(u_update.u_coeff_write.u_threshold), and copies that differ set the update
engine's upset flag u_update.upset. The change now adds 25 flip-flops
instead of nine, and u_update.upset is a changed register of both
revisions. The runs below were made on the base of the release 1.3 RTL,
with the copy fences of the base flow, at LANES = 2.

2. Spare Kit
============

The kit was mapped again in four parts (specification, section 14.2). The
register strobes and the copy select of UPSET_INJECT are gates in the new
base, so the bus part decodes them from the votes of their copies and sends
three copy loads across the die in place of one write select. The
majority gates stay in the coefficient write part, and each copy cluster
holds only its copy's next-state gates and eight flops. An earlier mapping
with a vote in every copy cluster took 468 um2 more for each local copy.
The OR gate of the upset flag has a cluster of its own beside its register,
some 1 mm west of the fence. The kit of release 1.2 and the new kit are
given in the following table.

=============================  ===================  ===================
Figure                         Release 1.2 kit      Release 1.3 kit
=============================  ===================  ===================
Spare cells                    532                  746
Spare area                     6,474 um2 (0.257%)   10,291 um2 (0.408%)
Local copy, coefficient write  2 x 2,241 um2        2 x 2,054 um2
Copy clusters                  -                    6 x 626 um2
Bus cluster                    312 um2              715 um2
Spare flip-flops               24                   56
=============================  ===================  ===================

On the first base of the release 1.3 RTL the first placement held 53.19%
without spares, 53.45% with the kit of release 1.2 and 53.60% with the new
kit. On the final base it holds 53.29% and 53.70%. Both are over the window
of 51.5 to 52.5% without the spares already. The flops of two copies stand
43.2 um apart at least, as flow/spares.tcl reports.

::

    Spare copies: smallest gap between the flops of two copies 43.20 um
    Spare cells: 746 in 3 local, 6 copy, 1 bus, 1 upset, 4 strobe and 6 background clusters, 10291 um2 (0.408% of the core)

3. All-Layer Revision
=====================

eco.tcl seats each copy with its voter on free sites outside every fence,
in the square nearest the coefficient write fence that holds it, 26 um from
the others, before the rest of the change is legalized. The first build
stopped in the second repair round, since sizing up a cell of the change
shifted a base cell by 0.96 um, which the round's own check refused. The
base cells are now locked ahead of that repair as well. The final build
seated copy A north of the fence and copies B and C west and east of it.

::

    eco: copy a seated about 1927.8 273.4 um
    eco: copy b seated about 1797.8 212.9 um
    eco: copy c seated about 2097.8 205.3 um
    eco repair: threshold copies at least 101.35 um apart

4. Metal-Only Revision
======================

The first builds missed setup on the skip flag's path. The strobe register
of judge_x_tick had moved some 560 um east of its strobe cluster during the
timed placement. The nearest buffer lay in a background cluster, and a
preference for cluster 0 of a group sent the strobe to the background
cluster at the west end instead, 2.2 mm away. The strobe is now taken from
the register or from a copy in its tree with a strong driver, the pair of
copy and buffer with the shortest way to the fence. The trials are given in
the following table, all on the first base of the release 1.3 RTL.

=====  =====================================================  ==========  =========
Trial  Strobe source                                          Setup (ns)  Endpoints
=====  =====================================================  ==========  =========
1      register output, nearest buffer, cluster 0 preferred   -2.312      26
2      nearest copy in the tree through any buffer            -1.490      1
3      copies with a drive of 4 or more only                  -0.043      1
4      as 3, 50 um counted for each stage of the tree         +0.279      0
=====  =====================================================  ==========  =========

On the final base the first round changed Metal1 by 0.011 um2, where a
via on the output of spare_local_0_193, left open in the base, reached
0.05 um beyond the cell's Metal1. The round now compares Metal1 with the
base's GDS (eco/metal1_spares.py) and passes such a spare over.

::

    Metal1 differs at (1971.215,243.16;1971.44,243.21): spare_local_0_193
    round 1: Metal1 changed at spare_local_0_193
    Metal1: 0 spares to pass over

The change uses 259 gates, 25 flops and 17 repeaters of the kit (301 of
746 spares) and touches 416 nets. The masks that differ are given in the
following table.

=========  =========  ================
Layer      GDS        XOR area (um2)
=========  =========  ================
Via1       19/0       26.8
Metal2     10/0       1,550.6
Via2       29/0       95.5
Metal3     30/0       4,401.1
Via3       49/0       40.9
Metal4     50/0       2,421.3
Via4       66/0       26.8
Metal5     67/0       6,166.3
=========  =========  ================

5. Results
==========

The figures of the final builds are given in the following table. Timing
is from ``signoff run --only slack,electrical``, and the cell counts from
``signoff run --only antenna,frozen``. The copy gaps are outline to
outline, between the copies of one bit.

==============================  ==================  ==================
Figure                          xpic_eco            xpic_meco
==============================  ==================  ==================
Setup, slow                     +0.232 ns           +0.251 ns
Hold, fast                      +0.041 ns           +0.046 ns
Electrical                      19 of 19            19 of 19
Antenna, frozen                 pass, pass          pass, pass
Cells added, removed, moved     443, 15, 0          0, 0, 0
Nets routed again or new        792                 416
Equivalence                     3 proofs            1 proof
Smallest threshold copy gap     107.35 um           61.92 um
==============================  ==================  ==================

6. Changes After These Trials
=============================

Two faults showed on the base of the final flow, which no longer repairs
setup after global routing. The register of judge_x_tick drove 330 um to
another strobe's cluster, so its base path to u_update.turned_q[23] fell
to +0.015 ns. A micron of wire on the base's side of the strobe buffer now
counts four times, and the strobe takes its own cluster's buffer (+0.259
ns on that base). The all-layer revision left one rerouted base net of the
history at an antenna ratio of 201.6. Its antenna repair now runs up to
three rounds, layer hops first and diodes after, and a violation left
stops the build.

7. Not Checked
==============

- Power, IR drop, DRC, LVS and the other sign-off checks were not run on
  these builds, and the spares' share of the workload's power is not
  measured.
- The copy count and spacing of these trials read a list of protected
  registers that the final RTL no longer matches. Only the threshold's
  lines were read here.
- ``make meco-checks`` and ``make eco-checks`` were not run.
