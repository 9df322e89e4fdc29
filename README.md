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

**Release 1.5:** commit 99b072f (run AA of commit 33d0671). It adds the late change on the speed grade in both of the
base's ways: xpic_lanes3_eco, the ECO script on xpic_lanes3's routed
layout, and xpic_lanes3_meco, the change rewired onto the speed grade's
spares on metal and via masks alone, with the block's setup at +0.332 ns
after it. The testbench loads its cases from a case root and refuses a
case of another lane count. The four earlier levels keep their layouts.
The record is Sargodha-XPIC Late Change on the Speed Grade and Release
1.5 in `runs/`.

**Release 1.4.1:** commit 79752d1 (run Z of commit ea03fe6). It signs off
the speed grade xpic_lanes3: the testbench's credit stall now stops the
front end after the rising edge that closes its last cycle, so its pulses
run passes at LANES = 3, and the upset bench drops every slot in flight,
runs its strobe upsets up to the last tick read and adds paced traffic
made at the level's lane count. The RTL, netlists and layouts are those of
release 1.4. The record is Sargodha-XPIC Speed Grade Sign-off and Release
1.4.1 in `runs/`.

**Release 1.4:** commit a64f9b9 (run X of commit 31e54f5). It adds the
speed grade xpic_lanes3: the release 1.3 base with LANES = 3, set by the
define XPIC_LANES in its design file, laid out in a 3,346.56 x 854.28 um
die derived from its first synthesis. The three LANES = 2 revisions are
those of release 1.3, with the same netlists and layouts. The block
specification gives the speed grade in section 17, and the record is
Sargodha-XPIC Speed Grade and Release 1.4 in `runs/`.

**Release 1.3:** commit 4277cf5 (run W of commit a8ed55a). It holds the
block's lasting state against single upsets in all three revisions: every
setting, the register bus controller's state, the intake's and output
buffer's pointers and the carrier frequencies are held in three voted
copies (133 bits in 399 flip-flops, 141 in 423 with the late change),
mended within 256 cycles by a scrub strobe, counted in UPSET_COUNT and
made to differ on purpose through UPSET_INJECT. The copies of one bit lie
at least 20 um apart in every layout. The carrier loops return to their
reset state when the frame is lost. The block specification gives the
design in section 16, and the record is Sargodha-XPIC Upset Protection and
Release 1.3 in `runs/`.

**Release 1.2:** commit 68139c1, with three revisions: the base,
which holds 532 spare cells (6,474 um2) for a metal-only change; the ECO
revision xpic_eco, the late change applied to the routed base on every
layer as a scripted ECO (`eco/`); and the metal-only revision xpic_meco, the
same change rewired onto the base's spares by a script on its final
database, changing only Via1 to Metal5 (run U of commit 9cff15e).

**Release 1.1.1:** commit 286560b (run S of commit b7fb86c), with the base
and the ECO revision: release 1.1 with the clock tree's leaf buffers placed
inside their registers' fences and each SRAM clock fed from a near tree
net.

**Release 1.1:** commit 679d11e. It gates the register banks that load at
the symbol rate or only on a register access, which takes the workload's
power from 36.5 to 25.6 mW, under the power goal of 31.0 mW that the
specification's limits gained for it (run R of Sargodha-XPIC Closing Run of
Release 1.1, commit 785421f).

**Release 1.0:** commit 65dfc34, signed off under the specification's limits
of that time, which had no power goal (run B of Sargodha-XPIC Closing Run,
commit 92e09d3).

Contents, RTL changes after freeze and known limitations of every release
are in the release notes (`doc/release_notes.rst`), and the closure report
is `doc/closure_report.rst`.

**RTL freeze:** commit 0ff030d, with eight changes since, each with its
reason from a report or a review finding: the ring input register
(c9781ca), the output credit count (00b5dd0), the registered slot start
(0cbbce8), for release 1.1 the clock gates (b5c2c61), the packed intake
array (22d8cb0) and the registered gate enables (0bd174d), for release
1.3 the upset protection (7e09253, review finding S4), and for release 1.4
the define that sets a level's lane count (f598c5f), which changes no
LANES = 2 netlist; see the block specification, section 13.4. The outline
of xpic is fixed at the die of 3,195.36 x 816.48 um, and that of
xpic_lanes3 at 3,346.56 x 854.28 um.

**Status: release 1.5, signed off on all six levels.** Run AA, `make
signoff` of commit 33d0671 from a clean checkout (153 minutes, beside
other jobs), gave SIGNOFF PASS on xpic, xpic_eco, xpic_meco, xpic_lanes3,
xpic_lanes3_eco and xpic_lanes3_meco, with every own step passing (42
steps). The four earlier layouts equal run Z's byte for byte, so the
kit's extra rules of releases 1.3 and 1.4 stand for them. The release runs
(`signoff run --release`) on run AA's layouts, an output folder each,
gave SIGNOFF PASS on all six levels. The kit's extra rules passed on both
new layouts, no marker (13,225 s and 12,751 s side by side).
The first placement of xpic stays a listed miss (finding U1), in
`signoff/pending`.

## Targets and results

The columns of xpic, xpic_eco and xpic_meco come from run W of release 1.3
(commit a8ed55a), which runs X, Y, Z and AA repeat on the same layouts; the
column of xpic_lanes3 comes from run Z of commit ea03fe6 (Sargodha-XPIC
Speed Grade Sign-off and Release 1.4.1, in `runs/`), whose layout and
figures equal run X's, and from the runs of the record Sargodha-XPIC Speed
Grade and Release 1.4. The columns of xpic_lanes3_eco and
xpic_lanes3_meco come from their record runs on the layouts of commit
33d0671, which run AA built again, and from the own checks of the record
Sargodha-XPIC Late Change on the Speed Grade and Release 1.5. The column 1.2 base gives run U of release 1.2 for
comparison. The speed grade's limits are those of xpic but for throughput
(8 cycles) and power (41.9 mW).

| Target | Specification | Base | ECO | Metal-only | xpic_lanes3 | xpic_lanes3_eco | xpic_lanes3_meco | Check | 1.2 base |
|---|---|---|---|---|---| --- | --- |---|---|
| Power on the workload | at most 31.0 mW (from release 1.1) | 27.97 mW | 28.24 mW | 28.06 mW | 37.97 mW (limit 41.9 mW) | 38.29 mW | 38.07 mW | sign-off power, goals | 27.07 mW |
| Setup, 140 MHz at slow with 5% OCV | slack at least 0 | +0.439 ns (func), +19.62 ns (shift) | +0.168 ns, +19.58 ns | +0.309 ns, +19.56 ns | +0.344 ns, +19.04 ns | +0.172 ns, +19.02 ns | +0.332 ns, +19.02 ns | sign-off slack | +0.366 ns |
| Hold at slow and fast | slack at least 0 | +0.084 ns at fast, +0.304 ns at slow | +0.086 ns, +0.289 ns | +0.086 ns, +0.325 ns | +0.080 ns, +0.295 ns | +0.099 ns, +0.294 ns | +0.083 ns, +0.296 ns | sign-off slack | +0.039 ns |
| Hold into the SRAM inputs at fast | (review finding of release 1.1.1) | +0.086 ns | +0.086 ns | +0.086 ns | +0.098 ns | +0.101 ns | +0.099 ns | sign-off slack reports | +0.056 ns |
| Clock-pin slew at typical | at most 150 ps (sign-off bar) | 98.6 ps | 109.9 ps | 98.9 ps | 99.5 ps | 107.6 ps | 99.5 ps | sign-off clocks | 91.3 ps |
| Throughput | 12 cycles a symbol at LANES = 2 | 12 cycles (11.67 Mbaud) | 12 cycles | 12 cycles | 8 cycles (17.5 Mbaud), limit 8 | 8 cycles | 8 cycles | bench workload, sign-off goals | 12 |
| Outline | die 2,608,940 to 2,608,955 um2, 4:1 core at 52% | 3,195.36 x 816.48 um (2,608,947.5 um2); 53.70% at first placement with spares, 53.29% without: listed miss (U1) | same outline | same outline | 3,346.56 x 854.28 um (2,858,899 um2), 4:1 core; 51.80% at first placement | same outline as xpic_lanes3 | same outline as xpic_lanes3 | sign-off goals, own floorplan check | 52.48%, 52.22% |
| Protected bits | every register whose one upset lasts (review S4) | 133 bits in 399 flip-flops | 141 in 423 | 141 in 423 | 133 in 399 | 141 in 423 | 141 in 423 | own copy count (`make copies`) on every netlist | none |
| Copies' smallest gap | 20 um outline to outline (U5) | 24.48 um | 24.48 um; threshold 82.67 um | 24.48 um; threshold 61.92 um | 24.48 um | 24.48 um; threshold 37.91 um | 24.48 um; threshold 57.60 um | own copy spacing on the final DEF | - |
| UPSET_COUNT | counts every injected upset | run inject: 29 of 30 injections counted as the model implies, every run reads 0 otherwise | 32 of 33 | as ECO | 29 of 30 | as ECO | as ECO | sign-off bench, gatesim | - |
| Upsets of one copy | ports equal to a block without the upset | 120 state, 51 controller, 78 settings and 48 frequency runs pass | (patched RTL) 84 settings runs | as ECO | LANES = 3: same groups pass, each of three slots in flight losing its strobe, and credit upsets in paced traffic made at LANES = 3 | (patched RTL at LANES = 3) every group passes, 84 settings runs | as xpic_lanes3_eco | own upset bench (`make upset`) | credits only |
| Recovery outside the protection | stated (specification, section 16.8) | slot strobe within 5 symbols, history within one pass, reference word within a frame of its reload | same | same | slot strobe within 6 symbols, others same | as xpic_lanes3 | as xpic_lanes3 | own upset bench | - |
| Spare cells | (release 1.2) | 746 cells, 10,291 um2 | kept, none used | 301 used, 445 left | 746 cells, 10,291 um2 | kept, none used | 301 used, 445 left | own floorplan check, `make spare-kit` | 532 |
| Size | about 31,000 cells (estimate) | 44,596 synthesized cells | 45,065 | 45,065 (patched netlist) | 51,998 | 52,462 (patched netlist) | 52,462 (patched netlist) | sign-off size, specification section 13.5 | 43,285 |
| Standard-cell area | - | 761,228 um2 | 766,366 um2 | 761,228 um2 | 837,634 um2 | 842,782 um2 | 837,634 um2 | sign-off size | 731,924 um2 |
| Late change | 200 moved cells at most, frozen tree | (none) | 440 cells added, 15 removed, 3 moved; tree, pins and outline unchanged | 0 cells added, removed or moved; 415 nets routed, 8 masks | (none) | 435 cells added, 16 removed, 1 moved; tree, pins and outline unchanged | 0 cells added, removed or moved; 416 nets routed, 8 masks | sign-off frozen, goals | - |
| RTL testbench | bit-exact against the model | 12 runs pass | 12 runs pass | 12 runs pass | 12 runs pass | 13 tests in 12 runs pass | 13 tests in 12 runs pass | sign-off bench | 11 runs |
| Mutants | 85% of all, 70% in control (sign-off bars) | 28 of 30, 20 of 20 | 28 of 30, 20 of 20 | 28 of 30, 20 of 20 | 28 of 30, 20 of 20 | 28 of 30, 20 of 20 | 28 of 30, 20 of 20 | sign-off mutants | 28 of 30, 20 of 20 |
| Coverage | 90% lines and branches (sign-off bar) | 99.6% lines, 98.5% branches | within the bar | within the bar | 99.55% lines, 98.52% branches | 99.56% lines, 98.54% branches | within the bar | sign-off coverage | 99.6%, 98.5% |
| Equivalence | final netlist equals the RTL | proved (sign-off equiv; rtl with 287 of 4,824 registers on random cycles; `make equiv`) | proved to the patched RTL (`make eco-equiv`) | proved to the patched netlist (`make meco-equiv`) | proved (sign-off equiv; rtl with 371 of 17,135 points on random cycles; `make equiv LEVEL=xpic_lanes3`) | proved to the patched RTL at LANES = 3 (`make eco-equiv LEVEL=xpic_lanes3`); rtl with 371 of 17,210 points on random cycles | proved to the patched netlist (`make meco-equiv LEVEL=xpic_lanes3`) | sign-off equiv, rtl; own proofs | proved |
| DRC, LVS, IR | clean; 3% per rail | clean, extra rules too; 0.055% (worst rail) | clean, extra rules too; 0.057% | clean, extra rules too; 0.059% | clean, extra rules too; 0.041% | clean, extra rules too; 0.041% | clean, extra rules too; 0.041% | sign-off drc, lvs, ir | clean |
| Port registers | within 250 um of their pins | all, farthest 221.9 um | same | same | all, farthest 222.4 um | all, farthest 222.4 um | all, farthest 222.4 um | own port-register check | 217.1 um |
| Scan | nine chains shift a flush pattern | pass on the routed netlist | pass | pass | pass | pass | pass | own scan flush | pass |

## Open items

- In xpic_lanes3 the timed placement moves the slot strobe registers 14,
  15, 18 and 19 up to 286 um from the spare strobe buffers seated beside
  them at the first placement. xpic_lanes3_meco takes the far strobes from
  the registers' own trees, which holds the block at +0.332 ns; a later
  change on the spares meets the same distances.
- The first placement holds 53.70% with spares (53.29% without), above
  the window of 51.5 to 52.5%, after three attempts at room (finding U1).
  It stands in `signoff/pending` as floorplan-utilization-xpic, whose
  figure the floorplan check holds.
- Two upsets in two copies of one bit within a scrub period, upsets of the
  bus controller's address or data in flight, the ring node, and
  transients on the clock, reset and scan trees are outside the
  protection. Double upsets of a carrier frequency's high bits with
  CONTROL.adapt set are not recovered within 11 frames.
- The cell count is 44,596 against the estimate of 31,000. The
  specification states the corrected planned size by unit.
- Mutants 3 (u_regs.request_before_q stuck at 0) and 27 (a bit of the
  carrier error's saturation compare, 26 at LANES = 3) survive at both lane
  counts; the closure report, section 4, gives why no in-spec test tells
  them apart.
- The sign-off rtl check leaves 287 of 4,824 registers' next states
  (xpic), 371 of 17,135 compare points (xpic_lanes3) and 371 of 17,210
  (xpic_lanes3_eco), multiplier products mostly, to random cycles; the
  own `make equiv` and `make eco-equiv` prove each netlist equal to its
  RTL.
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
| `make gds` | clock trees, routing, fill and GDS |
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
commit 33d0671 ran `bash .ci/run` with an empty HOME (19 passed, 0 failed)
in 16 minutes, on a machine that ran other jobs beside it, and `make
signoff` in another took 153 minutes (run AA, Sargodha-XPIC Late Change
on the Speed Grade and Release 1.5).

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | the block specification: schedule, formats, units, resets, clock gating, floorplan, the speed grade |
| `doc/interface.rst` | ports, registers and ordering rules |
| `doc/design_review.rst` | review findings and the test or run for each |
| `doc/integration.rst` | integration notes for the three revisions, the speed grade and its two revisions: supplies, clocks, resets, port budgets, scan, the threshold register, fill, spare cells, views and rebuilding |
| `doc/closure_report.rst` | closure by class, the late change, and what is open |
| `doc/release_notes.rst` | contents of releases 1.5, 1.4.1, 1.4, 1.3, 1.2, 1.1.1, 1.1 and 1.0, RTL changes after freeze, known limitations |
| `eco/README.rst` | the late change as a patch, and its all-layer and metal-only builds |
| `constraints/README.rst` | modes, clocks, budgets and exceptions |
| `tb/README.rst` | testbench runs and the listed mutant survivors |
| `model/README.rst` | reference model and test cases |
| `runs/` | run records with their figures |

