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

**Release 1.0:** commit 65dfc34 (tag `v1.0`), with both revisions: the base, and the
ECO revision with the late change applied to the routed base as a scripted
ECO (`eco/`). Contents, RTL changes after freeze and known limitations are
in the release notes (`doc/release_notes.rst`), and the closure report is
`doc/closure_report.rst`.

**RTL freeze:** commit 0ff030d, with three changes since, each with its
reason from a report or a review finding: the ring input register
(c9781ca), the output credit count (00b5dd0) and the registered slot start
(0cbbce8); see the block specification, section 13.4. The outline is
fixed at the die of 3,195.36 x 816.48 um.

**Status: signed off.** One `make signoff` from a clean checkout of commit
92e09d3 gave SIGNOFF PASS on xpic (30 checks) and on xpic_eco (31 checks),
and every own check passed (11 steps, 0 failed). The release runs
(`signoff run --release`) on those layouts gave SIGNOFF PASS on both
levels, and the kit's extra design rules, run on their own, passed on both
layouts. The commits after 92e09d3 up to `v1.0` change only documents and
run records, so the RTL, constraints and scripts of the release are those
that were signed off. The design is flat, so there is no hierarchy to time
flat.

## Targets and results

Figures come from the closing run, `make signoff` from a clean checkout of
commit 92e09d3 (record: Sargodha-XPIC Closing Run, run B, in `runs/`), with
the whole sign-off (`signoff run`) and the own checks of each revision on
the layouts that it rebuilt.

| Target | Specification | Base | ECO | Check |
|---|---|---|---|---|
| Setup, 140 MHz at slow with 5% OCV | slack at least 0 | +0.275 ns (func), +19.4 ns (shift) | +0.252 ns, +19.4 ns | sign-off slack |
| Hold at slow and fast | slack at least 0 | +0.037 ns at fast, +0.231 ns at slow | +0.037 ns, +0.231 ns | sign-off slack |
| Throughput | 12 cycles a symbol at LANES = 2 | 12 cycles (11.67 Mbaud) | 12 cycles | bench workload, sign-off goals |
| Outline | die 2,608,940 to 2,608,955 um2, 4:1 core at 52% | 3,195.36 x 816.48 um (2,608,947.5 um2), 52.09% at first placement | same outline | sign-off goals, own floorplan check |
| Size | about 31,000 cells (estimate) | 43,162 synthesized cells | 43,461 | sign-off size, specification section 13.5 |
| Pin edges | FE north, decoder south, ring in west, ring out and scan east | met (52, 42, 19, 37 pins) | same | own floorplan check |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | met | met | own routing-layer check |
| Static IR drop | 3% per rail | 0.067% VDD, 0.049% VSS (fed at the TopMetal2 crossings) | same | sign-off ir |
| Channel overflow | none in the macro channels | none | none | own channel check |
| Hold buffers | under 10% of cell area | 0.70% | 0.70% | own hold-buffer check |
| Port registers | within 250 um of their pins | all, farthest 223.9 um | same | own port-register check |
| Clock-pin slew at typical | at most 150 ps | 95.6 ps | 103.9 ps | sign-off clocks |
| Power | (none) | 36.5 mW on the workload | 36.7 mW | sign-off power |
| Late change | 200 moved cells at most, frozen tree | (none) | 299 added, 5 removed, 1 counted as moved; tree, pins and outline unchanged | sign-off frozen, goals |
| RTL testbench | bit-exact against the model | 10 runs pass | 12 runs pass | sign-off bench |
| Netlist simulation | bench on synthesized and final netlists | pass | pass | sign-off gatesim |
| Coverage | 90% lines and branches (sign-off bar) | 99.5% lines, 99.3% branches | 99.6%, 99.3% | sign-off coverage |
| Mutants | 85% of all, 70% in control (sign-off bars) | 28 of 30, 19 of 20 | 28 of 30, 19 of 20 | sign-off mutants |
| Equivalence | final netlist equals the RTL | proved (sign-off equiv; rtl with 284 registers by simulation) | proved to the patched RTL (`make eco-equiv`) | sign-off equiv, rtl; own proof |
| Crossings | each with its scheme | pass | pass | sign-off crossings |
| DRC, LVS | clean | clean (main and extra rules) | clean (main and extra rules) | sign-off drc, lvs |
| Scan | nine chains shift a flush pattern | pass on the routed netlist | pass | own scan flush |
| Credit upset | no stall after an upset (review S4) | pass | pass (patched RTL) | own upset check |

## Open items

- State other than the output credits that traffic never refreshes has no
  upset protection (review finding S4). The design review table lists it.
- The cell count is 43,162 against the estimate of 31,000. The
  specification states the corrected planned size by unit.
- The kit's density rules were not run, since the block has no metal fill
  of its own; the chip's fill must cover it.
- The kit's extra design rules are not part of `make signoff`, as for a
  block over 10,000 cells; they run on their own (section 4 of the closing
  run record).

## Building

The build needs the machine's `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with the IHP SG13G2 platform, OpenROAD, Verilator,
KLayout and Python 3 with NumPy. The synthesis, layout, simulation and
equivalence tools, their versions and the step that each one runs are
described in `tools/README.rst`.

| Command | Result |
|---|---|
| `make ci` | the test command: model self-test, generated cases, bench with mutants and coverage, bound assertions, flow through placement, equivalence, early sign-off, floorplan check |
| `make place` | synthesis, floorplan and timing-driven placement in `build/xpic` |
| `make gds` | clock trees, routing, fill and GDS |
| `make targets` | the own target checks on the final layout |
| `make signoff` | both revisions from the RTL: layout and views, the own target checks, scan flush, four-state and upset checks, clock report and the whole sign-off, then the late change with its checks, equivalence proof and sign-off; a level counts as signed off only on SIGNOFF PASS |
| `make eco-layout`, `make eco-equiv`, `make eco-checks`, `make eco-views` | the late change as an ECO on the routed base, its equivalence proof, its own checks and its hand-off views |
| `signoff run signoff/xpic_eco.toml` | the sign-off of the late change |
| `make clock-report` | clock latency and skew for each clock, mode and corner |
| `make netlist-skew` | four-state maximum-skew run on the routed netlist |
| `make views` | hand-off views of the base (GDS, LEF, Liberty per corner, netlist, SPEF, SDC per mode, scan chains) |
| `make unit-sizes` | standard cells, registers and area by unit |
| `signoff run signoff/xpic.toml` | the whole sign-off |

`build/` may be a link to a folder outside the checkout. A fresh clone of
commit 92e09d3 ran `bash .ci/run` with an empty HOME (8 passed, 0 failed)
in about four minutes, and `make signoff` in another took 27 minutes on 8
threads (Sargodha-XPIC Closing Run).

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | the block specification: schedule, formats, units, resets, floorplan |
| `doc/interface.rst` | ports, registers and ordering rules |
| `doc/design_review.rst` | review findings and the test or run for each |
| `doc/integration.rst` | integration notes for both revisions: supplies, clocks, resets, port budgets, scan, the threshold register, fill, views and rebuilding |
| `doc/closure_report.rst` | closure by class, the late change, and what is open |
| `doc/release_notes.rst` | contents of release 1.0, RTL changes after freeze, known limitations |
| `eco/README.rst` | the late change as a patch |
| `constraints/README.rst` | modes, clocks, budgets and exceptions |
| `tb/README.rst` | testbench runs and the listed mutant survivors |
| `model/README.rst` | reference model and test cases |
| `runs/` | run records with their figures |
