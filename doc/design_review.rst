.. ===========================================================================
.. design_review.rst   Review findings against the block plan
.. ===========================================================================

=================================
Sargodha-XPIC Design Review Table
=================================

1. Findings
===========

The plan was reviewed against the requirements by working concrete cases
through it. Each finding below was shown with a failing case, and the plan
was corrected before design work. The table gives the case, its severity,
the fix, the test or run that covers it, and its state in this revision.

.. list-table::
   :header-rows: 1
   :widths: 5 28 7 25 25 10

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
     - State
   * - R1
     - A registered dec_ready makes the block show and hand over one symbol
       twice, or drop one when ready falls for a cycle.
     - high
     - Outputs come from flip-flops. fe_valid and dec_ready act in the same
       cycle as the load enables of the intake and output registers.
     - Bench run pulses (random single-cycle pulses on fe_valid and
       dec_ready, scoreboard), port assertions on both links.
     - closed: pulses passes, and the link assertions hold in every run,
       also with the registered slot start of 0cbbce8 (Closing Run)
   * - R2
     - The sizing rule chose LANES = 2, where the last Y coefficient write
       fell at E+17, outside the 16-cycle budget.
     - high
     - The error is written straight into the update engine and the
       coefficient is added in the second multiply stage, so the last write
       is at E+2G+3. LANES is chosen by counted cells among the lane counts
       that meet both loop budgets.
     - Trial synthesis at LANES 2, 3 and 4 in the run records. Bound
       assertion: at most 16 cycles from a pilot's X error to its last
       coefficient write.
     - closed: LANES = 2 from the counts, last write at E+15, assertion holds
   * - R3
     - Writes landed inside a row's read window, and a slot that starts late
       saw an update that it would not see at full rate.
     - high
     - Rows are written group by group in the lanes' read order, and the
       specification states the visibility rule (section 5.5), which the
       model follows with the scheduler's slot times.
     - Bench run pilot_gaps (front-end gaps of 0 to 8 cycles, decoder
       stalls after pilot slots), bound assertion that each pass reads one
       version of each row.
     - closed: pilot_gaps passes (504 late slots see the update, 68 do not), assertion holds
   * - R4
     - A ring reset in mid-crossing cleared the held address and data while
       the core still wrote them, and a core reset cleared read data that
       the ring then returned with good status.
     - high
     - Held address, data and read data take no reset and load only while
       the handshake is idle. Resets clear only request and acknowledge.
     - Bench reset runs: each reset at its minimum length, swept over every
       cycle of a ring write and a ring read, outcome checked.
     - closed: resets_ring, resets_core and resets_both pass
   * - R5
     - The late change saw only the rotated error, so its skip decision
       depended on the carrier phase, and its threshold register was far
       from the update logic.
     - high
     - One back-rotator in the update engine, whose input register holds
       the unrotated error. The threshold decodes in xpic_coeff_write.
     - ECO bench (errors at 0 and 45 degrees), ECO trial on a copy of the
       routed base.
     - closed: the ECO bench's threshold run skips the same nine rows at
       0 and 45 degrees; in the Closing Run the ECO script moved no base
       cell (sign-off counts 1 against the goal of 200) and left every new
       flip-flop's leaf at 6 to 8 sinks
   * - R6
     - Deskew and regressor reads returned unwritten SRAM words (X) after
       reset, which reached the loop integrator and NCO for good.
     - high
     - Fill counters, cleared by core reset, make unwritten words read as
       zero in the deskew and the regressor history.
     - Bench run skew (skews 1,023 and 1 in the first ring access, no X,
       repeated after a core reset in mid-traffic), four-state run.
     - closed: skew passes in two and four states on the RTL and in four states on the routed netlist (make netlist-skew)
   * - R7
     - An asynchronous reset clearing SRAM pin registers just after a clock
       edge could move a write to another address.
     - medium
     - Registers that drive SRAM pins take a reset asserted and released
       on the clock.
     - Bound assertion in the SRAM wrappers, reset swept across a reference
       load with a full read-back.
     - closed: reset_reference passes, assertion holds
   * - R8
     - scan_en was held in both modes and the scan ports had no delays in
       func, so the scan_en tree was never timed.
     - medium
     - Mode shift holds only test_mode, and times scan_en on both clocks.
       Mode func gives the scan ports delays.
     - Sign-off timing, constrained and sdc items in both modes, scan_en
       paths at slow and fast in shift.
     - closed: constrained and sdc clean in both modes, shift slack met at slow and fast
   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
     - State
   * - S1
     - The 8-bit error threshold had no scale or reset value. Compared LSB
       for LSB, its largest setting (255) skips a pilot error of (200, 100),
       and a reset value of zero skips every pilot, so adaptation could stop
       for good.
     - high
     - The threshold counts units of 16 error LSBs and resets to 255, which
       means never skip (specification, section 14).
     - ECO bench: register reset 0x00FF, threshold_never (255 and a write
       of 255 skip nothing), and the exact bound (16t+15 kept, 16t+16
       skipped) in the model's self-test.
     - closed in the ECO revision: the ECO bench passes
   * - S2
     - The ring has no flow control, so a second write sent before the
       first finished, or a response meeting a forwarded flit, was lost.
     - high
     - Every request gets exactly one response, and the ring master sends
       no packet until the last response has arrived (specification,
       section 11.1).
     - Bench ring master follows the rule. Each reset run checks a response
       for every request.
     - closed: every bench access waits for its response, and every reset run checks one response a request
   * - S3
     - Registers feeding the SRAM pin registers cleared asynchronously, so
       at a core reset the pin registers could capture a write enable with
       a mixed address.
     - high
     - Every core register with a reset uses a reset asserted and released
       on core_clk (specification, section 12.1).
     - Reset swept across a reference load with a full read-back; SRAM
       wrapper assertion.
     - closed: reset_reference passes, SRAM pin assertion holds
   * - S4
     - One upset in the output credit count (binary 100 to 000) stops every
       slot start until a core reset, and other state that traffic never
       refreshes has the same weakness.
     - high
     - The credits are no longer a register. They are counted in every
       cycle from the symbols held and the slots in flight (specification,
       section 10). Other state that traffic never refreshes is not
       protected.
     - Own upset bench (``make upset``): upsets of the buffer count and of
       the slot strobes at every phase of a slot, in traffic and before a
       decoder stall. It fails on the earlier design, whose credit register
       disagreed with the buffer after such an upset.
     - closed for the credits (Closing Run) and, in release 1.3, for the
       state of section 2, which is held in voted copies (review findings
       U1 to U5); double upsets stay open
   * - S5
     - A core reset after the first sample of a symbol made the block pair
       samples across symbol boundaries from then on.
     - medium
     - The first sample after core reset is a symbol's first, and the front
       end must restart on a symbol boundary (interface, section 2.1).
     - Bench reset run: core reset after an odd number of samples.
     - closed: resets_core resets after an odd sample and compares the whole stream

2. State Without Upset Protection
=================================

Release 1.3 holds the state that traffic never refreshes in three voted
copies (block specification, section 16). What stays without protection
is given in the following table. The entries were found by reading the
RTL, and the upset bench measures those marked so.

==============================  ===========================  ====================================
State                           Unit                         Effect of one upset, and recovery
==============================  ===========================  ====================================
Reference words (2 SRAMs)       xpic_reference_memory        wrong codes on those symbols until
                                                             software's read-back loads the word
                                                             again (``make upset``)
Coefficients                    xpic_coeff_bank              one tap wrong until adaptation
                                                             corrects it; kept while
                                                             CONTROL.adapt is 0
Ring node control               xpic_ring_node               no response until a ring reset,
                                                             which leaves the core running
History write word              xpic_regressor_history       one pass of the history at most
                                                             (``make upset``)
Slot strobes                    xpic_scheduler               one symbol lost or added, settled
                                                             within 5 symbols (``make upset``)
Two copies of one bit           any triple register          wrong until written or core reset
within one scrub period                                      (outside the protection)
==============================  ===========================  ====================================

The frame tracker and the loops are left out of the table, since an upset
there is worked off by the next frame loss and lock, or by the loop
itself, and the carrier frequencies are held in copies.


3. Review of the Clock Gating
=============================

The clock gating of release 1.1 (specification, section 12.2) changes the
clock structure, so it was reviewed in the same way, on its first commit
b5c2c61. Ports were compared cycle by cycle against the ungated RTL on
random traffic, ring accesses and resets, with no difference. The findings
with a failing case are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 28 7 25 25 10

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
     - State
   * - G1
     - The intake entries, an unpacked array written by four gated blocks,
       became a memory with four write clocks. The sign-off rtl check
       stopped on the unmapped memory cell, and the mutant proofs stopped
       with it, so no survivor could be proved equivalent.
     - high
     - The entries are a packed array (22d8cb0).
     - Sign-off rtl and mutants.
     - closed: rtl passes (Power Recovery by Clock Gating)
   * - G2
     - A gate's clock pin lies above its subtree, about 0.7 ns ahead of its
       registers. The carrier loop gate's enable, decoded from four slot
       strobes across a wire-loaded path, missed its gate check by
       0.035 ns at sign-off.
     - high
     - Every gate on slot strobes takes a copy of its strobes, registered
       beside the gate from the strobes a cycle earlier (0bd174d).
     - Sign-off slack, and the gate enable table of ``make clock-report``
       at every corner and mode.
     - closed (Power Recovery by Clock Gating)
   * - G3
     - The late change's flop search accepted a leaf with room that fed
       only a clock gate. Such a leaf is taken about 0.7 ns earlier in the
       tree, so a flop on it would be clocked early.
     - medium
     - Only leaves that clock registers alone qualify (fbbca0b).
     - The late change's log lists each new flop's leaf; sign-off frozen
       and slack of the ECO revision.
     - closed (Power Recovery by Clock Gating)

The weaker points in the following table were shown not to change an
output, and were kept.

==============================  ================================================
Point                           Reason it stands
==============================  ================================================
Read-data gates also open       Not needed at the ports, since every read
while the read data is not      reloads every unit's read data. It keeps each
zero                            register equal to the ungated design's, and
                                mutants of the term are proved equivalent.
Load conditions kept inside     Their else branches are reached only in scan
gated banks                     shift, so branch coverage falls by 9 branches
                                (99.3% to 97.9% on the review's run, bar 90%).
Intake gates take fe_ready,     A runt edge can reach the entries at reset
which clears asynchronously     entry. The entries are dead after a reset, and
                                the ungated design had the same signal on its
                                load enable.
==============================  ================================================

4. Review of the Spare Cells and the Metal-Only Revision
========================================================

Release 1.2 adds spare cells to the base and builds the late change on
them as the metal-only revision xpic_meco (specification, sections 14.2
and 14.3). The plan of both was reviewed against the requirements, the
late change's patch and scripts, and the records of releases 1.1 and
1.1.1. The findings with a failing case are given in the following table.
The runs that close them are recorded in Sargodha-XPIC Spare Cells,
Metal-Only Revision and Release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 5 28 7 25 25 10

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
     - State
   * - M1
     - The first placement read 52.22% against the window of 51.5 to
       52.5%, about 7,000 um2 of headroom. A 1% background and a local kit
       sized from the all-layer change's 2,939 um2 would give about 52.7%.
     - high
     - The local kit is sized from a mapping that reuses the base's
       signals (174 gates, then 170 and 6 in two parts) and comes first,
       and the background takes six small clusters.
     - Floorplan check of the base: utilization at the first placement
       with and without spares.
     - closed: 52.48% with 6,474 um2 of spares, 52.22% without
   * - M2
     - The skip flag's path runs about 20 levels from the slot strobe
       u_sched.slot_tick[16]. A metal-only change cannot resize, and a kit
       sized by mapping alone holds no buffers or delay cells.
     - high
     - The kit holds drive-2 variants, buffers for the strobes beside
       their registers and across the die, and delay cells, and a trial
       metal-only build timed on the sign-off's extraction set where they
       stand.
     - Trial builds timed by ``signoff run --only slack`` before the base
       was released.
     - closed: the first trial read -1.66 ns, the released kit +0.201 ns
       at slow and +0.041 ns hold at fast
   * - M3
     - At release 1.1 the all-layer change's cells were legalized up to
       129 um from the coefficient write unit, whose fence was full.
       Spares in that region would push them farther.
     - medium
     - The local copies stand outside the fence, north of it, so its free
       sites stay for the all-layer revision. xpic_eco maps onto no spare
       and removes none.
     - Sign-off of xpic_eco on the base with spares, and the spread of
       its cells from the changed registers.
     - closed: 197 of its 275 cells within 60 um and 235 within 150 um;
       the rest are repair buffers of the register bus beside its source
   * - M4
     - An inverted threshold register with an asynchronous reset would be
       another register under the RTL's name, which the proofs reject.
     - high
     - Spare flops keep their reset pins tied off, and the threshold's
       reset to ones is built in D from spare gates.
     - Sign-off equiv and rtl checks and ``make meco-equiv`` on the
       metal-only netlist, and the patched bench with a core reset in
       mid-traffic on its final netlist.
     - closed (Sargodha-XPIC Spare Cells, Metal-Only Revision and
       Release 1.2)
   * - M5
     - New wires of 100 to 200 um break antenna ratios and the flow's
       repair inserts diodes, which are base-layer cells. The all-layer
       scripts also replace fill, and a full detailed route moves
       neighbours and clock trunks.
     - high
     - Diode insertion is off, fill is never touched, and only the
       touched nets are routed, with every other net held as fixed metal.
     - Sign-off frozen (base_layers, clock_tree, TopVia1, TopMetal1) and
       antenna checks of xpic_meco, and ``make meco-masks``, shown failing
       on a base-layer change by ``make meco-masks-fault``.
     - closed: only Metal2 to Metal5 and Via1 to Via4 differ

5. Review of the Upset Protection
=================================

The upset protection of release 1.3 (specification, section 16) was
reviewed in the same way before design work. The findings with a failing
case are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 28 7 25 25 10

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
     - State
   * - U1
     - The first placement read 52.48% with spares, about 500 um2 under
       the window's 52.5%. Some 180 more scan flip-flops, their voters and
       the counter take about 15,000 um2, about 53.1% in the fixed outline.
     - high
     - The area is counted again with every new cell. Room comes first
       from area recovery that a report justifies, counted only where the
       final cell area falls as much as the first placement's, starting
       with the repair of release 1.2. A figure still above 52.5% after
       three attempts is recorded as a miss.
     - Floorplan check of the new base's first placement with and without
       spares, and its final cell area beside release 1.2's.
     - miss, listed: 53.41% with spares and 53.00% without in release 1.9,
       after synthesis at the highest effort, with the final cell area
       11,033 um2 under release 1.8's; 53.70% and 53.29% after the three
       attempts of release 1.3 (Sargodha-XPIC Upset Protection and
       Release 1.3, section 2)
   * - U2
     - An upset of u_carrier_x.freq[22] turns each X symbol a quarter turn
       further than the last, the tracker unlocks and no symbol is known
       again, so freq never moves. An upset of the bus write strobe after
       a write of 0x00A4 to LOOP_GAIN_X and a read of SKEW_X writes 164
       into all three copies of SKEW_X.
     - high
     - Each branch's loop returns to its reset state when the tracker
       loses the frame. The bus controller's state and access kind are
       held three times, and its strobes are decoded from the voted state.
     - Own upset bench: every frequency bit of both branches flipped in
       mid-frame, and the controller's state and access kind flipped after
       a read.
     - closed: the settings stay unchanged after the controller's upsets
       around a read, and each copy of freq is outvoted; freq itself is
       held three times, since the loop reset alone did not relock with
       CONTROL.adapt set
   * - U3
     - Software loads only the reference words in use, so a signature over
       all 256 words never matches one taken from the ring writes, and the
       sticky flag would be set in normal operation.
     - high
     - No hardware signature. Software loads every word, unused ones with
       zero, and scrubs each memory by reading it back at a stated period
       (interface, section 4.1).
     - Own upset bench: a bit of a used reference word flipped, found by
       the bench's read-back, loaded again, and the output recovers, in
       two and four states.
     - closed: the read-back finds each flipped word and the output is
       unchanged or settled within a frame of the reload, in two and four
       states
   * - U4
     - From reset the three copies stay equal, so a voter that reads the
       wrong copy or a gate without its scrub term changes no output, and
       every check still passes.
     - high
     - UPSET_INJECT sends the next write of a setting to one copy alone,
       so the bench makes the copies differ through the ports, on the RTL
       and on every netlist. The own upset bench flips each copy of the
       pointers and controller state directly.
     - Bench run inject on the RTL and the final netlists of the three
       revisions; own upset bench on the RTL; both seen to fail with a
       voter input swapped and with a scrub term removed.
     - closed: inject passes on the RTL and in sign-off gatesim on the
       netlists of the three revisions, ``make upset`` passes, and both
       fail on the two faults (``make upset-faults``)
   * - U5
     - A scan flip-flop is 16.8 um wide, so two copies in one row with
       centres 20 um apart leave 3.2 um between their outlines.
     - medium
     - The outlines of any two copies lie at least 20 um apart, measured
       between cell outlines in the final DEF of each revision.
     - ``make copies``, ``eco-copies`` and ``meco-copies`` on each
       revision's final DEF, seen to fail on two copies 20 um apart centre
       to centre in one row.
     - closed: smallest gap 24.48 um in each revision; ``make
       copies-fault`` fails at 3.20 um

6. Review of the Speed Grade
============================

Release 1.4 adds the speed grade xpic_lanes3, the block at LANES = 3
(specification, section 17). The findings on its plan, each with a
failing case, are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 28 7 25 25 10

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
     - State
   * - L1
     - The power goal first rested on an estimate about 3 mW low. The
       butterfly and update lanes run on the free clock and are busy in
       every cycle, so their power grows with the lane count, which the
       estimate missed.
     - high
     - The goal is the base's measured energy per symbol taken to
       17.5 Mbaud, 41.9 mW, and the estimate is derived by unit
       (specification, section 17.5).
     - Sign-off power and goals on the workload of xpic_lanes3, and the
       power by unit of the first routed derivative beside the estimate.
     - closed: 37.97 mW on the named run against 41.9 mW, and 37.97 mW
       by unit against the estimate of 39.75 mW (specification, section
       17.5)
   * - L2
     - The spare kit's strobe buffers and the metal-only script took slot
       strobe bits 16, 17, 22 and 23 (G+10, G+11, 2G+10 and 2G+11 at
       G = 6). At LANES = 3 the change reads bits 14, 15, 18 and 19, and
       both scripts would build the strobe clusters beside the wrong
       registers without an error.
     - medium
     - Both scripts take the strobe bits from G.
     - A trial metal-only mapping on the derivative's routed database,
       timed on the sign-off's extraction, with the slack of the skip
       flag's path recorded. The floorplan check of the derivative lists
       the strobe clusters beside bits 14, 15, 18 and 19.
     - closed: skip flag +0.548 ns at slow, block +0.202 ns, 301 spares
       and Via1 to Metal5 alone; the check lists the four clusters and
       fails on a layout read at the other lane count
   * - L3
     - The upset bench ran at LANES = 2 alone, with the 12-cycle slot,
       G = 6 and the write strobe 2G+10 fixed in it.
     - medium
     - The bench takes the level's lane count and derives the slot, G and
       the strobes from it, and its stream is generated at that lane
       count.
     - ``make upset`` and ``make upset-faults`` at LANES = 3, the latter
       failing on both faults.
     - closed: every group passes at both lane counts; both faults are
       caught in both simulators at both lane counts. Since release
       1.4.1 the bench also drops each of the three slots in flight at
       S = 8, runs its strobe upsets over ticks 0 to 3G+11 and adds paced
       traffic that the model schedules at the level's lane count
   * - L4
     - The derivative's cases would clash with the case check, and the
       name of the power run was ambiguous, since several run names hold
       the word workload.
     - low
     - The cases stand in tests/cases/lanes3. The case check makes the
       cases of both lane counts again and compares both folders
       (``make cases-check``), and ``make cases-fault`` shows it failing on
       an edited LANES = 3 case. The derivative's sign-off configuration
       names its power run.
     - The case check in CI, and sign-off power on the named run.
     - closed: both folders equal the generator's; the edited case is
       caught; power reads the named run

7. Review of the Late Change on the Speed Grade
===============================================

Release 1.5 applies the late change to the speed grade, on all layers and
on metal alone (specification, section 17.6). The findings on that plan,
each with a failing case, are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 28 7 25 25 10

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
     - State
   * - E1
     - The testbench took one case folder for a whole run and ignored the
       case's name, so the threshold run at LANES = 3 would load the
       threshold case three times and never the 45-degree case, and the
       skip's independence of the carrier phase (R5) would go untested
       there. Without the folder it loaded the LANES = 2 cases, and it
       took the slot from the case without comparing the case's lane
       count with the block's. The ECO design file lacked the base's
       saturation run.
     - high
     - The testbench joins a case root from the design file with each
       case's name, and refuses a case made for another lane count. Each
       revision's design file runs every test of its base and the
       threshold test, the saturation case after the decision case in one
       run, since the sign-off takes at most twelve runs.
     - ``make bench-faults``: the threshold run's log names
       tests/cases/lanes3/threshold_45 and passes, a LANES = 2 case is
       refused by the block at LANES = 3, and the threshold run fails on an
       edited threshold_45 expectation.
     - closed: all three outcomes as required; the sign-off bench of
       xpic_lanes3_eco, xpic_eco and xpic_meco runs all thirteen tests
   * - E2
     - The only strobe buffers of u_sched.slot_tick[19] stand 271 to
       286 um from the register, and no spare may move, so the block's
       setup after the metal-only change stays near +0.20 ns. A new strobe
       rule in the metal-only script, which xpic_meco shares, would
       rebuild xpic_meco with other wires.
     - medium
     - No spare lies within 230 um of the register. The script takes the
       strobe from a net of the register's own tree that already runs
       beside the strobe buffers, and routes the change a track away from
       the clock trunks. Both rules apply to the speed grade alone.
     - xpic_meco's final DEF equal to that of release 1.4.1; the block's
       worst setup path and the slot_tick[19] paths recorded before and
       after on the speed grade.
     - closed: see Sargodha-XPIC Late Change on the Speed Grade and
       Release 1.5, section 3

8. Review of the Carrier Loop and Frame Recovery
================================================

Release 1.6 changes the carrier loop filter and the coefficient update
(specification, sections 7.4 and 9.3), release 1.7 restarts the
coefficient bank at a frame loss (section 9.3), release 1.8 lets the
phase detector decide every symbol while the tracker searches and pull a
known symbol that lies opposite its reference point (section 7.3), and
release 1.9 widens that pull in the header of the lock and holds off the
relock after a loss (sections 7.3 and 9.3). The failing cases that led to
them, and the check of the late-change revisions' channels, are given in
the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 28 7 25 25 10

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
     - State
   * - C1
     - At the reset settings, clean QPSK with constant carrier phases and
       no frequency offset: the integral term pe >> ki rounds towards
       minus infinity, so freq falls by about half an LSB at every known
       symbol, the coefficient update cancels the phase error that would
       pull it back, and the error grows frame after frame until the
       decisions fail.
     - high
     - The integral term is round(pe, ki), in the RTL, the model and
       section 7.4.
     - Bench run carrier_drift at both lane counts and in the late
       change: no wrong decision and a mean square error of at most 3.0
       LSB squared per part in every frame after the first.
     - closed: fails on the RTL before the fix, passes in run AB at all six
       levels
   * - C2
     - A noise burst of five frames with the carrier loops off: every
       known symbol of the locked tracker updates the coefficients with a
       full-scale error, the frame is lost, the SOF count no longer reaches
       SOF_THRESHOLD, and nothing adapts while unlocked, so the block
       never locks again without a core reset.
     - high
     - A known symbol updates the coefficients only while the miss count
       is zero (section 9.3).
     - Bench run relock at both lane counts and in the late change: no
       wrong decision in the clean frames, STATUS.locked set, LOSS_COUNT 1
       and FRAME_COUNT 8 at the end.
     - closed: fails on the RTL before the fix, passes in run AB at all six
       levels
   * - C3
     - The channel check of the four late-change revisions global-routed
       the base's clock-tree database, so it could not see the change.
     - medium
     - Each revision's check routes its own final database.
     - Target checks of every revision in ``make signoff``, and the check
       failing on a copy of its script that keeps the routed wires.
     - closed: no channel overflows at any level in run AB
   * - C4
     - A noise burst of 1,500 LSB per part from position 40 of a frame
       whose SOF was found to the end of the third frame after it, at the
       reset settings: the miss count is still zero until the next SOF
       check, so about a frame of known symbols updates the coefficients
       with the burst's errors and drives the main taps near zero. The
       frame is lost, and the block never locks again without a core
       reset. C2's fix covers only a burst that begins at a frame
       boundary.
     - high
     - At the loss every entry of the bank takes its reset value (section
       9.3). Release 1.7 kept the main taps of the last SOF hit, because a
       full reset then left the loops at a phase that C5 describes. With
       C5's fix the full reset relocks, and the kept taps were removed.
     - Bench run burst at both lane counts and in the late change: no
       wrong decision in the clean frames, STATUS.locked set, LOSS_COUNT 1
       and FRAME_COUNT 9 at the end.
     - closed: fails on the RTL before the fix, passes in run AC at all six
       levels
   * - C5
     - A clean stream at one constant carrier phase of 45 degrees, at the
       reset settings: the SOF symbols lie on the axes, about half of the
       50 comparisons fail, and with CONTROL.decision clear no symbol
       moves the loop while the tracker is unlocked, so the block never
       locks. Near 180 degrees the tracker locks, but the known symbols'
       detector has no slope there, the coefficient update drives the
       main taps through zero, and the frame is lost again and again.
     - high
     - While the tracker searches every symbol is decided, and a known
       symbol in the quadrant opposite its reference point pulls with a
       fixed 16,384 (section 7.3).
     - Bench run phase_45 at both lane counts and in the late change:
       bit-exact, no wrong decision once locked, STATUS.locked set,
       FRAME_COUNT 12 and LOSS_COUNT 0 at the end.
     - open: fails on the RTL before the fix, passes on the RTL after it;
       the layouts are signed off in the run record of release 1.8
   * - C6
     - Clean QPSK at the reset settings and geometry (FRAME_SLOTS 360,
       PILOT_PERIOD 16) with carrier phases of 152.0 and 180.1 degrees:
       the search leaves both loops half a turn out, and the pull
       opposite a known point ends about 45 degrees into the turn. The
       detector's own error then turns the loop about 1.4 degrees a
       symbol, so at the end of the header it is still about 75 degrees
       out, and every decision up to the first pilot block is wrong
       (2,879 in frame 0 by the model).
     - high
     - In the header in which the tracker locked, a known symbol in a
       neighbouring quadrant pulls as well, and a pulled symbol leaves
       freq as it is (sections 7.3 and 7.4). Later headers and pilots
       keep the plain output there, because an impulse on a pilot would
       otherwise turn the loop by the full pull.
     - Bench run phase_180 at both lane counts and in the late change:
       bit-exact, no wrong decision from the end of the header of frame
       0 through the first pilot block and the slots after it,
       STATUS.locked set and FRAME_COUNT 1.
     - closed: fails on the RTL before the fix, passes in run AF at all six
       levels
   * - C7
     - A noise burst of 1,500 LSB per part from position 40 of frame 1
       to the end of frame 3, at the reset settings: the known symbols
       after frame 1's check drive the bank far from the channel, whose
       cross tap then echoes the SOF a symbol late. The third missed check
       unlocks the tracker at position 28 of frame 4, and at the next
       symbol it locks on the echo's hit, formed before the restart, so it
       runs a symbol behind the stream and thousands of decisions are
       wrong until the third miss after it.
     - high
     - After an unlock at symbol m no hit is taken until the SOF window
       starts at the first symbol on the restarted bank, so the first
       relock is at m+30 at LANES = 2 and 3 (section 9.3).
     - Bench run stale_hit at both lane counts and in the late change:
       bit-exact, no wrong decision from the relock on frame 5's SOF,
       STATUS.locked set, LOSS_COUNT 1 at the end.
     - closed: fails on the RTL before the fix, passes in run AF at all six
       levels; shown on one noise draw at FRAME_SLOTS 4 (closure report,
       section 4)
