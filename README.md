# Sargodha-XPIC

Sargodha-XPIC is the cross-polar interference canceller of a DVB-S2X
frequency-reuse satellite receiver. It takes both polarizations from the
digital front end at two samples per symbol, cancels the leakage of each
into the other with a 2x2 fractionally spaced butterfly of 6-tap complex
filters, tracks each branch's carrier phase, adapts the butterfly from the
PL header and pilot symbols, and hands soft symbols to the LDPC/BCH decoder.
It is one flat block in IHP SG13G2 at 140 MHz with ten SRAMs, time-shared
over LANES = 2 complex multiply-accumulate lanes.

![Routed layout](runs/xpic_routed.png)

**Release 1.2:** commit 68139c1, with three revisions: the base,
which now holds 532 spare cells (6,474 um2) for a metal-only change; the ECO
revision xpic_eco, the late change applied to the routed base on every
layer as a scripted ECO (`eco/`); and the metal-only revision xpic_meco, the
same change rewired onto the base's spares by a script on its final
database, changing only Via1 to Metal5. Hold at the fast corner is fixed at
its cause: the flow's repairs now see each corner's wire RC as sign-off
extracts it. Contents, RTL changes after freeze and known limitations are
in the release notes (`doc/release_notes.rst`), and the closure report is
`doc/closure_report.rst`.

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

**RTL freeze:** commit 0ff030d, with six changes since, each with its reason
from a report or a review finding: the ring input register (c9781ca), the
output credit count (00b5dd0), the registered slot start (0cbbce8), and
for release 1.1 the clock gates (b5c2c61), the packed intake array
(22d8cb0) and the registered gate enables (0bd174d); see the block
specification, section 13.4. Release 1.2 changes no RTL. The outline is
fixed at the die of 3,195.36 x 816.48 um.

**Status: signed off.** One `make signoff` from a clean checkout of commit
9cff15e (run U) gave SIGNOFF PASS on xpic (30 checks), xpic_eco (31 checks)
and xpic_meco (31 checks), and every own check passed (16 steps, 0
failed). The release runs (`signoff run --release`) on those layouts gave
SIGNOFF PASS on the three levels, and the kit's extra design rules, run on
their own on layouts whose DEFs are the same byte for byte, passed on the
three. The commits after 9cff15e up to the release change only documents,
run records and pictures. These check counts include the lock check, which
compares the project with the specification's locked files and is not
applicable where those files are not beside the checkout. The design is
flat, so there is no hierarchy to time flat.

## Targets and results

Figures come from run U, the closing run of release 1.2, `make signoff` from a clean
checkout of commit 9cff15e, whose figures equal those of the record runs (record: Sargodha-XPIC Spare Cells,
Metal-Only Revision and Release 1.2, in `runs/`). The column 1.1.1 base
gives run S of release 1.1.1 for comparison.

| Target | Specification | Base | ECO | Metal-only | Check | 1.1.1 base |
|---|---|---|---|---|---|---|
| Power on the workload | at most 31.0 mW (from release 1.1) | 27.07 mW | 27.22 mW | 27.16 mW | sign-off power, goals | 25.75 mW |
| Setup, 140 MHz at slow with 5% OCV | slack at least 0 | +0.366 ns (func), +19.19 ns (shift) | +0.257 ns, +19.19 ns | +0.201 ns, +19.16 ns | sign-off slack | +0.330 ns |
| Hold at slow and fast | slack at least 0 | +0.039 ns at fast, +0.163 ns at slow | +0.035 ns, +0.156 ns | +0.041 ns, +0.160 ns | sign-off slack | +0.024 ns |
| Hold into the SRAM inputs at fast | (review finding of release 1.1.1) | +0.056 ns | +0.063 ns | +0.051 ns | sign-off slack reports | +0.024 ns |
| Clock gate enables | gate checks met at every corner and mode | worst setup +2.505 ns, hold +0.346 ns | +2.500 ns, +0.346 ns | +2.498 ns, +0.343 ns | own clock report, sign-off slack | +1.985 ns, +0.320 ns |
| Throughput | 12 cycles a symbol at LANES = 2 | 12 cycles (11.67 Mbaud) | 12 cycles | 12 cycles | bench workload, sign-off goals | 12 |
| Outline | die 2,608,940 to 2,608,955 um2, 4:1 core at 52% | 3,195.36 x 816.48 um (2,608,947.5 um2), 52.48% at first placement with spares, 52.22% without | same outline | same outline | sign-off goals, own floorplan check | 52.22% |
| Spare cells | (release 1.2) | 532 cells, 6,474 um2, 0.156 mW | kept, none used | 199 used, 333 left | own floorplan check, `make spare-kit` | none |
| Size | about 31,000 cells (estimate) | 43,285 synthesized cells | 43,591 | 43,591 (patched netlist) | sign-off size, specification section 13.5 | 43,285 |
| Pin edges | FE north, decoder south, ring in west, ring out and scan east | met (52, 42, 19, 37 pins) | same | same | own floorplan check | met |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | met | met | met; only Via1 to Metal5 differ from the base | own routing-layer check, `make meco-masks` | met |
| Static IR drop | 3% per rail | 0.044% (worst rail) | 0.045% | 0.045% | sign-off ir | 0.041% |
| Channel overflow | none in the macro channels | none | none | none | own channel check | none |
| Hold buffers | under 10% of cell area | 0.48% | 0.48% | 0.48% | own hold-buffer check | 0.50% |
| Port registers | within 250 um of their pins | all, farthest 217.1 um | same | same | own port-register check | 202.7 um |
| Clock-pin slew at typical | at most 150 ps | 91.3 ps | 105.7 ps | 92.5 ps | sign-off clocks | 93.6 ps |
| Late change | 200 moved cells at most, frozen tree | (none) | 277 cells added, 6 removed, 0 moved; tree, pins and outline unchanged; no spare used or removed | 0 cells added, removed or moved; 290 nets routed, 8 masks | sign-off frozen, goals | (1.1.1 ECO: 289, 7, 1) |
| RTL testbench | bit-exact against the model | 11 runs pass | 12 runs pass | 12 runs pass | sign-off bench | 10 runs |
| Netlist simulation | bench on synthesized and final netlists | pass | pass | pass | sign-off gatesim | pass |
| Coverage | 90% lines and branches (sign-off bar) | 99.6% lines, 98.5% branches | 99.6%, 98.5% | 99.6%, 98.5% | sign-off coverage | same |
| Mutants | 85% of all, 70% in control (sign-off bars) | 28 of 30, 20 of 20 | 28 of 30, 20 of 20 | 28 of 30, 20 of 20 | sign-off mutants | same |
| Equivalence | final netlist equals the RTL | proved (sign-off equiv; rtl with 306 of 15,725 (283 and 304 of 15,752 on the revisions) compare points on random cycles; `make equiv`) | proved to the patched RTL (`make eco-equiv`) | proved to the patched netlist (`make meco-equiv`) and by sign-off equiv and rtl | sign-off equiv, rtl; own proofs | proved |
| Crossings | each with its scheme | pass | pass | pass | sign-off crossings | pass |
| DRC, LVS | clean | clean (main and extra rules) | clean (main and extra rules) | clean (main and extra rules) | sign-off drc, lvs | clean |
| Scan | nine chains shift a flush pattern, every gate open in shift | pass on the routed netlist | pass | pass | own scan flush | pass |
| Credit upset | no stall after an upset (review S4) | pass | pass (patched RTL) | (as ECO) | own upset check | pass |

## Open items

- State other than the output credits that traffic never refreshes has no
  upset protection (review finding S4). The design review table lists it.
- The cell count is 43,285 against the estimate of 31,000. The
  specification states the corrected planned size by unit.
- Mutants 4 (u_regs.request_before_q stuck at 0) and 28 (a bit of the
  carrier error's saturation compare) survive, 28 of 30 caught within the
  bars. Mutant 28 is equivalent to the RTL, and mutant 4 shows only with a
  core reset shorter than the interface allows; the closure report,
  section 4, gives both arguments. The new saturation run drives the
  error past both limits.
- The sign-off rtl check leaves 306 of 15,725 (283 and 304 of 15,752 on the revisions) compare points, multiplier
  products, to random cycles; the own `make equiv` proves the synthesized
  netlist equal to the RTL.
- Power figures leave out glitch power, since the workload runs without
  cell delays.
- The kit's density rules were not run, since the block has no metal fill
  of its own; the chip's fill must cover it.
- The kit's extra design rules are not part of `make signoff`, as for a
  block over 10,000 cells; they run on their own (section 6 of the
  release 1.2 record).

## Building

The build needs the machine's `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with the IHP SG13G2 platform, OpenROAD, Verilator,
KLayout and Python 3 with NumPy. The synthesis, layout, simulation and
equivalence tools, their versions and the step that each one runs are
described in `tools/README.rst`.

| Command | Result |
|---|---|
| `make ci` | the test command: model self-test, generated cases, bench with mutants and coverage, bound assertions, flow through placement, equivalence, early sign-off, floorplan check, copies of the protected registers in the placed layout |
| `make place` | synthesis, floorplan and timing-driven placement in `build/xpic` |
| `make gds` | clock trees, routing, fill and GDS |
| `make targets` | the own target checks on the final layout |
| `make signoff` | the three revisions from the RTL: layout and views, the own target checks, scan flush, four-state and upset checks, clock report and the whole sign-off of the base, then the late change on every layer and on metal alone, each with its checks, equivalence proof and sign-off, and the metal-only revision's mask comparison; a level counts as signed off only on SIGNOFF PASS |
| `make eco-layout`, `make eco-equiv`, `make eco-checks`, `make eco-views` | the late change as an ECO on the routed base, its equivalence proof, its own checks and its hand-off views |
| `make spare-kit` | the mapping of the late change onto library cells, and the check that the spare kit holds each mapped cell type twice |
| `make meco-layout`, `make meco-equiv`, `make meco-checks`, `make meco-views` | the late change rewired onto the base's spares on metal alone, its equivalence proof, its own checks and its hand-off views |
| `make meco-masks`, `make meco-masks-fault` | the layer-by-layer comparison of the metal-only GDS with the base's, and its demonstration on a base-layer change |
| `signoff run signoff/xpic_eco.toml`, `signoff run signoff/xpic_meco.toml` | the sign-off of the two revisions of the late change |
| `make copies`, `make eco-copies`, `make meco-copies`, `make copies-fault` | the three copies of every protected bit (`scripts/protected_bits.txt`) counted in each netlist of a revision and measured 20 um apart in its final DEF, and both checks shown failing on a merged and on a close pair of copies |
| `make copies_image` | `runs/xpic_copies.png`, the fences of copies A, B and C in red, green and blue |
| `make clock-report` | clock latency and skew for each clock, mode and corner, and the setup and hold of every clock gate's enable |
| `make power-table`, `make eco-power-table` | power by unit and the registers behind each clock gate, from the last sign-off's power table (POWER_TABLE names another run's) |
| `make netlist-skew` | four-state maximum-skew run on the routed netlist |
| `make upset`, `make upset-faults` | the upset bench on the RTL against a copy without upsets, in four states and in two, and its demonstration on two broken copies of the RTL (a swapped voter input, a gate without its scrub term) |
| `make views` | hand-off views of the base (GDS, LEF, Liberty per corner, netlist, SPEF, SDC per mode, scan chains) |
| `make unit-sizes` | standard cells, registers and area by unit |
| `signoff run signoff/xpic.toml` | the whole sign-off |

`build/` may be a link to a folder outside the checkout. A fresh clone of
commit 9cff15e ran `bash .ci/run` with an empty HOME (8 passed, 0 failed)
in about 13 minutes, on a machine that ran other jobs beside it, and
`make signoff` in another took 76 minutes (run U,
Sargodha-XPIC Spare Cells, Metal-Only Revision and Release 1.2).

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | the block specification: schedule, formats, units, resets, clock gating, floorplan |
| `doc/interface.rst` | ports, registers and ordering rules |
| `doc/design_review.rst` | review findings and the test or run for each |
| `doc/integration.rst` | integration notes for the three revisions: supplies, clocks, resets, port budgets, scan, the threshold register, fill, spare cells, views and rebuilding |
| `doc/closure_report.rst` | closure by class, the late change, and what is open |
| `doc/release_notes.rst` | contents of releases 1.2, 1.1.1, 1.1 and 1.0, RTL changes after freeze, known limitations |
| `eco/README.rst` | the late change as a patch, and its all-layer and metal-only builds |
| `constraints/README.rst` | modes, clocks, budgets and exceptions |
| `tb/README.rst` | testbench runs and the listed mutant survivors |
| `model/README.rst` | reference model and test cases |
| `runs/` | run records with their figures |
