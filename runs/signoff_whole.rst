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
D       flow of 358e638, RTL of 00b5dd0              SIGNOFF OPEN: goal only
======  ===========================================  ==========================

Run C, on a first version of the credit change, was stopped when the upset
bench showed that version to be wrong. Runs B and D took 11 to 12 minutes
and ran with ``--record``. The last lines of run D were as follows.

.. code-block:: text

   PASS  lvs          11 of 11 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
           note: density was not checked
   PASS  mutants      2 of 2 items passed
           note: survivor 9 (all): rtl/xpic_output_buffer.sv:131: bit 0 of 'in_flight + {2'd0, slot_tick[tick]}' inverted, in the logic of u_out.in_flight (Yosys's $add, pin Y, bit 0 of 3)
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

Between runs B and D the output credits lost their register (review
finding S4, listed in the block specification, section 13.4), and the
clock, reset and handshake pins moved to the middle of the north and south
pin groups, after the credit change had left u_intake.count_q[1] 256 um
from fe_valid.

4. Results
==========

The figures of the three layouts are given in the following table.
Sign-off figures come from the runs, the others from ``make targets`` on
the same layouts.

=========================================  ==========  ==========  ==========
Figure                                     Run A       Run B       Run D
=========================================  ==========  ==========  ==========
Checks passed                              27          28          28
DRC markers (main rules)                   40          0           0
Setup slack, func, slow (ns)               +0.139      +0.424      +0.180
Hold slack, fast (ns)                      +0.037      +0.021      +0.051
Hold slack, slow (ns)                      +0.179      +0.183      +0.189
Setup slack, shift, slow (ns)              +19.5       +19.5       +19.7
Clock-pin slew at typical (ps)             95.9        87.4        87.0
IR drop, VDD (%)                           0.06        0.05        0.06
Power on the workload (mW)                 36.66       37.04       36.87
Synthesized cells                          42,823      42,756      42,894
Standard-cell area after layout (um2)      690,314     698,232     689,920
Channel overflow, plain global route       16 tracks   0           0
Port registers over 250 um                 69          1           1
Hold-buffer area (% of cell area)          0.66        0.69        0.70
Mutants caught (of 30, of 20 control)      28, 19      28, 19      27, 19
=========================================  ==========  ==========  ==========

The setup path of run D runs from u_sched.slot_tick[14] to
u_sched.slot_tick[0], through the count of slots in flight that the
credit change added, and the hold path at fast from u_deskew_y.pair_q[29]
to the A_DIN[29] pin of u_deskew_y.u_sram_even. The one port register
left is u_sched.slot_tick[0]. The slot start takes fe_valid from the north
edge and dec_ready from the south edge in the same cycle, so that register
cannot lie within 250 um of both pins on a die 816 um high. It stands in
signoff/pending. Mutant 9 of run D, which inverts bit 0 of the in-flight
count, survived, because no run ever held a slot start for want of a
credit. The bench of commit 3fb784a checks the slot schedule at the ports
and ends the pulses run with a credit stall, and a mutants run on it
(``--only mutants``) caught mutant 9: 28 of 30, and 19 of 20 in control.

The own checks of ``make signoff`` also ran on the layout of run D: the
target checks (hold buffers, channel overflow, routing layers, pin edges,
macros and chains pass, port registers miss as above), the scan flush
through all nine chains on the routed netlist, the four-state check, the
upset check and the clock report for each clock, mode and corner.

5. Extra Design Rules
=====================

The kit's extra rules ran on the layout of run A on one core in 87
minutes (signoff/xpic_extra_rules.toml, ``--only drc``). They found the
same 40 well markers in the SRAM pair gaps as the main rules, and nothing
else:

.. code-block:: text

   OPEN  drc          3 of 6 items passed, 5217 s
           fail rule/NBL.c: 16 of '5.3.NBL.c : Min. PWell width between nBuLay regions (different net) is 3.2 um' ...
           fail rule/NBL.d: 16 of '5.3.NBL.d : Min. PWell width between nBuLay and NWell (different net) is 2.2 um' ...
           fail rule/NW.b1: 8 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net) is 1.8 um' ...

A second run, on the layout of run B with the SRAM pairs 3.52 um apart,
passed in 98 minutes:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 5899 s
           note: density was not checked

The final layouts passed too, each in a run of its own on one core for the
long decks, started together: the layout of run D in 110 minutes
(signoff/xpic_extra_rules.toml) and the ECO layout of Sargodha-XPIC Late
Change, ECO, run D in 109 minutes (the settings of
signoff/xpic_eco_extra_rules.toml, from a copy made before that file was
committed).

.. code-block:: text

   PASS  drc          3 of 3 items passed, 6614 s     (base, run D)
   PASS  drc          3 of 3 items passed, 6520 s     (late change, run D)

6. Not Checked
==============

The kit's density rules were not checked, since the block has no metal
fill of its own.
