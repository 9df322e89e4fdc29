# Sargodha-XPIC

Sargodha-XPIC is the cross-polar interference canceller of a DVB-S2X
frequency-reuse satellite receiver. It takes both polarizations from the
digital front end at two samples per symbol, cancels the leakage of each
into the other with a 2x2 fractionally spaced butterfly of 6-tap complex
filters, tracks each branch's carrier phase, adapts the butterfly from the
PL header and pilot symbols, and hands soft symbols to the LDPC/BCH decoder.
It is one flat block in IHP SG13G2 at 140 MHz with ten SRAMs, time-shared
over complex multiply-accumulate lanes, in two speed grades: xpic and its
revisions at LANES = 2 (one symbol of each polarization every 12 cycles,
11.67 Mbaud), and xpic_lanes3 at LANES = 3 (every 8 cycles, 17.5 Mbaud),
the receiver's plan value, in an outline of its own.

![Routed layout](runs/xpic_routed.png)

**Release 1.9:** commit 20b89a0 (run AF of commit 6cca060). A carrier loop
that the search leaves half a turn from the reference phase is now back at
that phase by the end of the header: in the header in which the tracker
locked, a known symbol in a neighbouring quadrant of its point pulls the
loop as one in the opposite quadrant does, and a pulled symbol leaves the
loop's frequency as it is (finding C6). After a frame loss the tracker
takes no SOF hit until the hit's window follows the restart of the bank
and loops, so it no longer locks a symbol late on an echo that the old
bank made (finding C7). The bench runs phase_180 and stale_hit show both.
xpic is synthesized at the highest effort, and all six levels were laid
out again. The record is Sargodha-XPIC Carrier Pull, Relock After a Loss
and Release 1.9 in `runs/`.

Earlier releases, each with its run and record in `runs/`: 1.8 (commit
cc624a7, carrier search), 1.7 (711c620, frame recovery after a burst), 1.6
(801a33b, carrier loop rounding and frame recovery), 1.5 (99b072f, the
late change on the speed grade), 1.4.1 (79752d1, the speed grade signed
off), 1.4 (a64f9b9, the speed grade xpic_lanes3), 1.3 (4277cf5, upset
protection), 1.2 (68139c1, the metal-only revision), 1.1.1 (286560b), 1.1
(679d11e, clock gating) and 1.0 (65dfc34). Their contents, RTL changes
after freeze and known limitations are in the release notes
(`doc/release_notes.rst`), and the closure report is
`doc/closure_report.rst`.

**RTL freeze:** commit 0ff030d, with thirteen changes since, each with its
reason from a report, a review finding or a failing case: the ring input
register (c9781ca), the output credit count (00b5dd0), the registered slot
start (0cbbce8), for release 1.1 the clock gates (b5c2c61), the packed
intake array (22d8cb0) and the registered gate enables (0bd174d), for
release 1.3 the upset protection (7e09253, review finding S4), and for
release 1.4 the define that sets a level's lane count (f598c5f), which
changes no LANES = 2 netlist, and for release 1.6 the carrier loop's
rounded integral term with the update flag that withholds coefficient
updates while an SOF is missed (34b6a77, findings C1 and C2), and for
release 1.7 the restart of the coefficient bank at a frame loss (bff9a61,
finding C4), for release 1.8 the carrier search and the restart without
kept main taps (67dd8b9, finding C5), and for release 1.9 the pull in the
header of the lock with the frequency held at a pulled symbol and the hold
of the relock after a loss (3d027e9 and 895ac2d, findings C6 and C7); see
the block specification, section 13.4. The outline of xpic is fixed at the
die of 3,195.36 x 816.48 um, and that of xpic_lanes3 at 3,346.56 x 854.28
um.

**Status: release 1.9, SIGNOFF PASS on all six levels (xpic_meco after its
layout was built again), not signed off: the first placement of xpic stays
a listed miss.** Run AF, `make signoff` in a clean checkout of commit
6402b64 (208 minutes, beside the record runs and CI), gave SIGNOFF PASS on
xpic, xpic_eco, xpic_lanes3, xpic_lanes3_eco and xpic_lanes3_meco. Its
metal-only layout of xpic was built before the metal-only script's fanout
split (commit 5c7d28f) reached the checkout, and its sign-off failed the
fanout check (u_regs.address_q[8], 9 loads of at most 8), so the run ended
with 41 of its 42 own steps passed. In the same checkout, with 5c7d28f,
xpic_meco was laid out again, its own steps passed again and its sign-off
gave SIGNOFF PASS. Commits that change only `runs/signoff.csv`, the ECO
scripts' base lookup (5992e4d) and the split were pulled into that
checkout before the steps that read them, so it stands for commit 6cca060.
The floorplan check passes with the first placement of xpic held at 53.70%
in `signoff/pending` (53.41% measured, above the window of 51.5 to 52.5%,
finding U1), so the block is not signed off. The final DEFs of run AF
equal those of the record runs at every level. No release run was made,
and the kit's extra rules were not run on this release.

## Targets and results

Every column but the last comes from run AF, `make signoff` of commit
6402b64 from a clean checkout, with xpic_meco laid out and signed off again
in that checkout after commit 5c7d28f, and from its own checks
(Sargodha-XPIC Carrier Pull, Relock After a Loss and Release 1.9, in
`runs/`). The column 1.8 base gives the base of release 1.8 (run AD of
commit d08e157) for comparison. The speed grade's limits are those of xpic
but for throughput (8 cycles) and power (41.9 mW).

| Target | Specification | Base | ECO | Metal-only | xpic_lanes3 | xpic_lanes3_eco | xpic_lanes3_meco | Check | 1.8 base |
| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |
| Power on the workload | at most 31.0 mW (from release 1.1) | 27.47 mW | 27.75 mW | 27.57 mW | 38.51 mW (limit 41.9 mW) | 38.79 mW | 38.60 mW | sign-off power, goals | 28.41 mW |
| Setup, 140 MHz at slow with 5% OCV | slack at least 0 | +0.520 ns (func), +19.65 ns (shift) | +0.486 ns, +19.63 ns | +0.371 ns, +19.64 ns | +0.371 ns, +19.12 ns | +0.340 ns, +19.11 ns | +0.322 ns, +19.09 ns | sign-off slack | +0.241 ns |
| Hold at slow and fast | slack at least 0 | +0.069 ns at fast, +0.292 ns at slow | +0.069 ns, +0.292 ns | +0.071 ns, +0.298 ns | +0.077 ns, +0.287 ns | +0.078 ns, +0.284 ns | +0.076 ns, +0.285 ns | sign-off slack | +0.085 ns |
| Hold into the SRAM inputs at fast | (review finding of release 1.1.1) | +0.069 ns | +0.069 ns | +0.071 ns | +0.091 ns | no SRAM pin among the reported worst paths | +0.089 ns | sign-off slack of every endpoint | +0.094 ns |
| Hold buffers | under 10% of standard-cell area | 428 cells, 5,017 um2, 0.67% | 430 cells, 0.67% | 428 cells, 0.67% | 347 cells, 3,605 um2, 0.43% | 350 cells, 0.43% | 347 cells, 0.43% | own hold-buffer count on the final DEF | 418 cells, 0.65% |
| Global-route overflow in the macro channels | none | none; 2 congested gcells (2 tracks) elsewhere | none; 4 (3 tracks) elsewhere | none; 3 (3 tracks) elsewhere | none; 2 (2 tracks) elsewhere | none; 1 (1 track) elsewhere | none; 4 (4 tracks) elsewhere | own channel check, each level's own database | none |
| Pin edges | front end north, decoder south, ring in west, ring out and scan east | north 52, south 42, west 19, east 37 pins, each on its edge | same | same | same | same | same | own floorplan check | same |
| Routing and supply layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1, TopMetal2 free | signals on Metal1 to Metal5 only; supply on Metal1 rails, Metal5 and TopMetal1 stripes; nothing on TopMetal2 | same | same | same | same | same | own routing-layer and floorplan checks, sign-off routing | same |
| Clock-pin slew at typical | at most 150 ps (sign-off bar) | 96.6 ps | 115.4 ps | 98.0 ps | 97.1 ps | 108.3 ps | 99.7 ps | sign-off clocks | 86.4 ps |
| Throughput | 12 cycles a symbol at LANES = 2 | 12 cycles (11.67 Mbaud) | 12 cycles | 12 cycles | 8 cycles (17.5 Mbaud), limit 8 | 8 cycles | 8 cycles | bench workload, sign-off goals | 12 |
| Outline | die 2,608,940 to 2,608,955 um2, 4:1 core at 52% | 3,195.36 x 816.48 um (2,608,947.5 um2); 53.41% at first placement with spares, 53.00% without: listed miss (U1) | same outline | same outline | 3,346.56 x 854.28 um (2,858,899 um2), 4:1 core; 51.76% at first placement | same outline as xpic_lanes3 | same outline as xpic_lanes3 | sign-off goals, own floorplan check | 53.46%, 53.05% |
| Protected bits | every register whose one upset lasts (review S4) | 133 bits in 399 flip-flops | 141 in 423 | 141 in 423 | 133 in 399 | 141 in 423 | 141 in 423 | own copy count (`make copies`) on every netlist | same |
| Copies' smallest gap | 20 um outline to outline (U5) | 24.48 um | 24.48 um | 24.48 um | 24.48 um | 24.48 um | 24.48 um | own copy spacing on the final DEF | 24.48 um |
| UPSET_COUNT | counts every injected upset | run inject: 29 of 30 injections counted as the model implies, every run reads 0 otherwise | 32 of 33 | as ECO | 29 of 30 | as ECO | as ECO | sign-off bench, gatesim | same |
| Upsets of one copy | ports equal to a block without the upset | 120 state, 51 controller, 78 settings and 48 frequency runs pass | (patched RTL) 84 settings runs | as ECO | LANES = 3: same groups pass, each of three slots in flight losing its strobe, and credit upsets in paced traffic made at LANES = 3 | (patched RTL at LANES = 3) every group passes, 84 settings runs | as xpic_lanes3_eco | own upset bench (`make upset`) | same |
| Recovery outside the protection | stated (specification, section 16.8) | every frame lost to three-copy frequency upsets found again; slot strobe within 5 symbols, history within one pass, reference word within a frame of its reload | same | same | as xpic, slot strobe within 6 symbols | as xpic_lanes3 | as xpic_lanes3 | own upset bench | same |
| Spare cells | (release 1.2) | 746 cells, 10,291 um2 | kept, none used | 302 used, 444 left | 746 cells, 10,291 um2 | kept, none used | 301 used, 445 left | own floorplan check, `make spare-kit` | 746 |
| Size | about 31,000 cells (estimate) | 43,075 synthesized cells | 43,529 | 43,529 (patched netlist) | 51,754 | 52,233 (patched netlist) | 52,233 (patched netlist) | sign-off size, specification section 13.5 | 43,569 |
| Standard-cell area | - | 746,239 um2 | 751,314 um2 | 746,239 um2 | 835,936 um2 | 841,152 um2 | 835,936 um2 | sign-off size | 757,272 um2 |
| Late change | 200 moved cells at most, frozen tree | (none) | 437 cells added, 17 removed, 2 moved; tree, pins and outline unchanged | 0 cells added, removed or moved; 415 nets routed, 8 masks | (none) | 461 cells added, 15 removed, 0 moved; tree, pins and outline unchanged | 0 cells added, removed or moved; 415 nets routed, 8 masks | sign-off frozen, goals | - |
| RTL testbench | bit-exact against the model | 18 tests in 11 runs pass | 19 tests in 12 runs pass | 19 tests in 12 runs pass | 18 tests in 11 runs pass | 19 tests in 12 runs pass | 19 tests in 12 runs pass | sign-off bench | 16 tests in 11 runs |
| Mutants | 85% of all, 70% in control (sign-off bars) | 28 of 30, 20 of 20 | 28 of 30, 20 of 20 | 28 of 30, 20 of 20 | 28 of 30, 20 of 20 | 28 of 30, 20 of 20 | 28 of 30, 20 of 20 | sign-off mutants | 28 of 30, 20 of 20 |
| Coverage | 90% lines and branches (sign-off bar) | 99.83% lines, 98.84% branches | 99.83%, 98.85% | 99.83%, 98.85% | 99.83% lines, 98.84% branches | 99.83%, 98.85% | 99.83%, 98.85% | sign-off coverage | 99.83%, 98.83% |
| Equivalence | final netlist equals the RTL | proved (sign-off equiv; rtl with 287 of 16,646 points on random cycles; `make equiv`) | proved to the patched RTL (`make eco-equiv`); rtl with 287 of 16,721 points on random cycles | proved to the patched netlist (`make meco-equiv`) | proved (sign-off equiv; rtl with 371 of 17,198 points on random cycles; `make equiv LEVEL=xpic_lanes3`) | proved to the patched RTL at LANES = 3 (`make eco-equiv LEVEL=xpic_lanes3`); rtl with 370 of 17,273 points on random cycles | proved to the patched netlist (`make meco-equiv LEVEL=xpic_lanes3`) | sign-off equiv, rtl; own proofs | proved |
| DRC, LVS, IR | clean; 3% per rail | clean; 0.045% (worst rail) | clean; 0.045% | clean; 0.045% | clean; 0.049% | clean; 0.049% | clean; 0.049% | sign-off drc, lvs, ir; kit's extra rules in the text | clean |
| Port registers | within 250 um of their pins | all, farthest 202.2 um | same | same | all, farthest 195.1 um | same as xpic_lanes3 | same as xpic_lanes3 | own port-register check | 200.7 um |
| Scan | nine chains shift a flush pattern | pass on the routed netlist | pass | pass | pass | pass | pass | own scan flush | pass |

## Open items

- The first placement of xpic holds 53.41% with spares (53.00% without),
  above the window of 51.5 to 52.5% (finding U1). It stands in
  `signoff/pending` as floorplan-utilization-xpic, whose figure of 53.70%
  the floorplan check holds. Synthesis at the highest effort keeps it
  there; at high effort the RTL of this release read 53.83%.
- Two upsets in two copies of one bit within a scrub period, upsets of the
  bus controller's address or data in flight, the ring node, and
  transients on the clock, reset and scan trees are outside the
  protection. After an upset of all three copies of a carrier frequency's
  bit 13 to 18 (CONTROL.adapt set) or 14 to 20 (clear), the frame is kept
  but the output does not settle within 11 frames, and after bit 19 of X
  with CONTROL.adapt set the frame is lost 2,671 symbols later and found
  again, but the output does not settle within 11 frames (specification,
  section 16.8).
- The cell count is 43,075 against the estimate of 31,000. The
  specification states the corrected planned size by unit.
- Mutants 3 (u_regs.request_before_q stuck at 0) and 28 (a bit of the
  carrier error's saturation compare, 27 at LANES = 3) survive at both
  lane counts; the closure report, section 4, gives why no in-spec test
  tells them apart.
- The sign-off rtl check leaves some compare points, multiplier products
  mostly, to random cycles: 287 of 16,646 in xpic, 287 of 16,721 in
  xpic_eco, 286 of 16,721 in xpic_meco, 371 of 17,198 in xpic_lanes3, 370 of
  17,273 in xpic_lanes3_eco and 370 of 17,273 in xpic_lanes3_meco. The own
  `make equiv` and `make eco-equiv` prove each netlist equal to its RTL.
- The relock and burst runs judge the mean square error of their clean
  frames against a loose limit (1,024 LSB squared per part), since the
  restarted bank settles over the first frames after the lock (relock
  reads 180.3, 97.8 and 66.3, as after a core reset, and burst 3.89 and
  then below 2.2). Their decisions and the tracker's counters are held
  exactly.
- The bench locks half a turn out at one phase pair (phase_180) and
  relocks after a stale hit for one noise draw (stale_hit, at FRAME_SLOTS
  4): the stale hit needs a bank that echoes the SOF, which few bursts
  leave, and no draw at the reset geometry showed it. The model swept the
  carrier phase in steps of 5 degrees.
- CI took 29 minutes beside run AF, against its aim of 20.
- The upset bench compares no symbol of the upset block in paced traffic
  after a credit upset. It requires only recovery and no more than four
  symbols back to back after a stall. An upset of all three copies of the
  output queue count to 3 during a wait lets the credit count wrap, which
  no single upset can do. The paced traffic of the two lane counts was
  compared once by hand, and make does not repeat it.
- Power figures leave out glitch power, since the workload runs without
  cell delays.
- The kit's density rules were not run, since the block has no metal fill
  of its own; the chip's fill must cover it.
- The kit's extra rules were not run on the layouts of this release, and no
  release run (`signoff run --release`) was made on them.

## Building

The build needs the machine's `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with the IHP SG13G2 platform, OpenROAD, Verilator,
KLayout and Python 3 with NumPy. The synthesis, layout, simulation and
equivalence tools, their versions and the step that each one runs are
described in `tools/README.rst`.

| Command | Result |
|---|---|
| `make ci` | the test command: model self-test, generated cases at both lane counts and their fault, bench with mutants and coverage, bound assertions, flow through placement, equivalence, early sign-off, floorplan check, copies of the protected registers in the placed layout; the bench, coverage and mutants of xpic_eco and of xpic_lanes3_eco and the early sign-off of all four late-change revisions on the patched RTL's synthesis; xpic_lanes3's lock, design, bench, coverage and mutants, and its flow through placement with the early sign-off and the floorplan check; the testbench's case-root faults |
| `make place` | synthesis, floorplan and timing-driven placement in `build/xpic` |
| `make gds` | clock trees, routing, fill and GDS, then the repair of paths within 0.15 ns of failing on the sign-off's extraction of that GDS, and the GDS again |
| `make targets` | the own target checks on the final layout |
| `make signoff` | the six levels from the RTL: for each speed grade, layout and views, the own target checks, scan flush, four-state and upset checks, clock report and the whole sign-off, then the late change on every layer and on metal alone, each with its checks, upset bench on the patched RTL (all layers), equivalence proof and sign-off, and the metal-only revision's mask comparison; a level counts as signed off only on SIGNOFF PASS |
| `make ... LEVEL=xpic_lanes3` | the same targets for the speed grade in `build/xpic_lanes3` (`place`, `gds`, `views`, `targets`, `floorplan-check`, `early`, `equiv`, `upset`, `upset-faults`, `assertions`, `copies`, `clock-report`, `power-sources`, `power-table`, `images`, `routed_image`), and the targets of the late change below, which build xpic_lanes3_eco and xpic_lanes3_meco in `build/xpic_lanes3/eco` and `build/xpic_lanes3/meco` |
| `make cases-check`, `make cases-fault` | the cases made again at LANES = 2 and 3 and compared with `tests/cases` and `tests/cases/lanes3`, and the check shown failing on an edited LANES = 3 case |
| `make bench-faults` | the threshold run of xpic_lanes3_eco loading its cases from tests/cases/lanes3, and the testbench failing on a LANES = 2 case and on an edited threshold_45 expectation |
| `make eco-layout`, `make eco-equiv`, `make eco-checks`, `make eco-views`, `make eco-upset` | the late change as an ECO on the routed base, its equivalence proof, its own checks, its hand-off views and the upset bench on the patched RTL |
| `make eco-bench`, `make eco-early` | the revision's bench, coverage and mutants, and the early sign-off of both revisions of the level on the patched RTL's synthesis, as CI runs them |
| `make spare-kit` | the mapping of the late change onto library cells, and the check that the spare kit holds each mapped cell type twice |
| `make meco-layout`, `make meco-equiv`, `make meco-checks`, `make meco-views` | the late change rewired onto the base's spares on metal alone, its equivalence proof, its own checks and its hand-off views |
| `make meco-masks`, `make meco-masks-fault` | the layer-by-layer comparison of the metal-only GDS with the base's, and its demonstration on a base-layer change |
| `make meco-spares` | the spare kit's cells used and left by type |
| `signoff run signoff/xpic_eco.toml`, `signoff run signoff/xpic_meco.toml`, and the same for `xpic_lanes3_eco` and `xpic_lanes3_meco` | the sign-off of the revisions of the late change |
| `make copies`, `make eco-copies`, `make meco-copies`, `make copies-fault` | the three copies of every protected bit (`scripts/protected_bits.txt`) counted in each netlist of a revision and measured 20 um apart in its final DEF, and both checks shown failing on a merged and on a close pair of copies |
| `make copies_image` | `runs/xpic_copies.png`, the fences of copies A, B and C in red, green and blue |
| `make clock-report` | clock latency and skew for each clock, mode and corner, and the setup and hold of every clock gate's enable |
| `make power-table`, `make eco-power-table` | power by unit and the registers behind each clock gate, from the last sign-off's power table (POWER_TABLE names another run's) |
| `make netlist-skew` | four-state maximum-skew run on the routed netlist |
| `make upset`, `make upset-faults` | the upset bench on the RTL against a copy without upsets, in four states and in two, and its demonstration on two broken copies of the RTL (a swapped voter input, a gate without its scrub term) |
| `make views` | hand-off views of the base (GDS, LEF, Liberty per corner, netlist, SPEF, SDC per mode, scan chains) |
| `make unit-sizes` | standard cells, registers and area by unit |
| `signoff run signoff/xpic.toml`, `signoff run signoff/xpic_lanes3.toml` | the whole sign-off of each speed grade |

`build/` may be a link to a folder outside the checkout. A fresh clone of
commit f724ba8 ran `bash .ci/run` with an empty HOME (19 passed, 0 failed)
in 29 minutes, beside run AF, and `make signoff` in another took
208 minutes (run AF, Sargodha-XPIC Carrier Pull, Relock After a Loss
and Release 1.9). The layout step of each speed grade calls the sign-off
command for its extraction.

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | the block specification: schedule, formats, units, resets, clock gating, floorplan, the speed grade |
| `doc/interface.rst` | ports, registers and ordering rules |
| `doc/design_review.rst` | review findings and the test or run for each |
| `doc/integration.rst` | integration notes for the three revisions, the speed grade and its two revisions: supplies, clocks, resets, port budgets, scan, the threshold register, fill, spare cells, views and rebuilding |
| `doc/closure_report.rst` | closure by class, the late change, and what is open |
| `doc/release_notes.rst` | contents of releases 1.9, 1.8, 1.7, 1.6, 1.5, 1.4.1, 1.4, 1.3, 1.2, 1.1.1, 1.1 and 1.0, RTL changes after freeze, known limitations |
| `eco/README.rst` | the late change as a patch, and its all-layer and metal-only builds |
| `constraints/README.rst` | modes, clocks, budgets and exceptions |
| `tb/README.rst` | testbench runs and the listed mutant survivors |
| `model/README.rst` | reference model and test cases |
| `runs/` | run records with their figures |

