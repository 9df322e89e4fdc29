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

**Release 1.1.1:** commit 286560b, with both revisions: the base, and the ECO
revision with the late change applied to the routed base as a scripted ECO
(`eco/`). It is release 1.1 with the clock tree's leaf buffers placed inside
their registers' fences and each SRAM clock fed from a near tree net, which
takes the clock-pin slew at typical from 146 to 94 ps; the RTL and
constraints are those of release 1.1. Contents, RTL changes after freeze and
known limitations are in the release notes (`doc/release_notes.rst`), and
the closure report is `doc/closure_report.rst`.

**Release 1.1:** commit 679d11e. It gates the register banks that load at
the symbol rate or only on a register access, which takes the workload's
power from 36.5 to 25.6 mW, under the power goal of 31.0 mW that the
specification's limits gained for it, and keeps every target of release
1.0 (run R of Sargodha-XPIC Closing Run of Release 1.1, commit 785421f).

**Release 1.0:** commit 65dfc34, signed off under the specification's limits
of that time, which had no power goal (run B of Sargodha-XPIC Closing Run,
commit 92e09d3).

**RTL freeze:** commit 0ff030d, with six changes since, each with its reason
from a report or a review finding: the ring input register (c9781ca), the
output credit count (00b5dd0), the registered slot start (0cbbce8), and
for release 1.1 the clock gates (b5c2c61), the packed intake array
(22d8cb0) and the registered gate enables (0bd174d); see the block
specification, section 13.4. The outline is fixed at the die of 3,195.36 x
816.48 um.

**Status: signed off.** One `make signoff` from a clean checkout of commit
b7fb86c (run S) gave SIGNOFF PASS on xpic (30 checks) and on xpic_eco (31
checks), and every own check passed (11 steps, 0 failed). The release runs
(`signoff run --release`) on those layouts gave SIGNOFF PASS on both levels,
and the kit's extra design rules, run on their own, passed on both layouts.
The commits after b7fb86c up to the release change only documents, run
records and the sign-off record of run S's figures. These check counts
include the lock check, which compares the project with the specification's
locked files and is not applicable where those files are not beside the
checkout (29 and 30 checks then pass). The design is flat, so there is no
hierarchy to time flat.

## Targets and results

Figures come from run S, the closing run of release 1.1.1, `make signoff`
from a clean checkout of commit b7fb86c (record: Sargodha-XPIC Clock
Leaves, SRAM Clock Feeds and Release 1.1.1, in `runs/`), with the whole
sign-off (`signoff run`) and the own checks of each revision on the layouts
that it rebuilt. The column 1.1 base gives run R of release 1.1, and the
last column release 1.0's base, for comparison.

| Target | Specification | Base | ECO | Check | 1.1 base | 1.0 base |
|---|---|---|---|---|---|---|
| Power on the workload | at most 31.0 mW (from release 1.1) | 25.75 mW | 25.90 mW | sign-off power, goals | 25.64 mW | 36.54 mW |
| Setup, 140 MHz at slow with 5% OCV | slack at least 0 | +0.330 ns (func), +19.6 ns (shift) | +0.222 ns, +19.6 ns | sign-off slack | +0.218 ns | +0.275 ns |
| Hold at slow and fast | slack at least 0 | +0.024 ns at fast, +0.096 ns at slow | +0.027 ns, +0.104 ns | sign-off slack | +0.056 ns | +0.037 ns |
| Clock gate enables | gate checks met at every corner and mode | worst setup +1.985 ns, hold +0.320 ns | +2.091 ns, +0.321 ns | own clock report, sign-off slack | +1.193 ns, +0.286 ns | (8 gates) |
| Throughput | 12 cycles a symbol at LANES = 2 | 12 cycles (11.67 Mbaud) | 12 cycles | bench workload, sign-off goals | 12 | 12 |
| Outline | die 2,608,940 to 2,608,955 um2, 4:1 core at 52% | 3,195.36 x 816.48 um (2,608,947.5 um2), 52.22% at first placement | same outline | sign-off goals, own floorplan check | same | 52.09% |
| Size | about 31,000 cells (estimate) | 43,285 synthesized cells | 43,591 | sign-off size, specification section 13.5 | 43,285 | 43,162 |
| Pin edges | FE north, decoder south, ring in west, ring out and scan east | met (52, 42, 19, 37 pins) | same | own floorplan check | met | met |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | met | met | own routing-layer check | met | met |
| Static IR drop | 3% per rail | 0.041% (worst rail) | 0.041% | sign-off ir | 0.055% | 0.067% |
| Channel overflow | none in the macro channels | none | none | own channel check | none | none |
| Hold buffers | under 10% of cell area | 0.50% | 0.49% | own hold-buffer check | 1.16% | 0.70% |
| Port registers | within 250 um of their pins | all, farthest 202.7 um | same | own port-register check | 202.7 um | 223.9 um |
| Clock-pin slew at typical | at most 150 ps | 93.6 ps | 106.2 ps | sign-off clocks | 146.0 ps | 95.6 ps |
| Clock insertion at slow | (reported) | 0.878 to 1.569 ns, skew 0.691 ns over every clock pin | 0.881 to 1.574 ns | own clock report | 0.989 to 1.654 ns | 0.827 to 1.371 ns |
| Late change | 200 moved cells at most, frozen tree | (none) | 289 added, 7 removed, 1 counted as moved; tree, pins and outline unchanged | sign-off frozen, goals | 270, 7, 1 | 266, 5, 1 |
| RTL testbench | bit-exact against the model | 10 runs pass | 12 runs pass | sign-off bench | pass | pass |
| Netlist simulation | bench on synthesized and final netlists | pass | pass | sign-off gatesim | pass | pass |
| Coverage | 90% lines and branches (sign-off bar) | 99.6% lines, 98.5% branches | 99.6%, 98.5% | sign-off coverage | same | 99.5%, 99.3% |
| Mutants | 85% of all, 70% in control (sign-off bars) | 28 of 30, 20 of 20 | 28 of 30, 20 of 20 | sign-off mutants | same | 28, 19 |
| Equivalence | final netlist equals the RTL | proved (sign-off equiv; rtl with 283 of 15,725 compare points, multiplier products, on 20,000 random cycles) | proved to the patched RTL (`make eco-equiv`) | sign-off equiv, rtl; own proof | proved | proved |
| Crossings | each with its scheme | pass | pass | sign-off crossings | pass | pass |
| DRC, LVS | clean | clean (main and extra rules) | clean (main and extra rules) | sign-off drc, lvs | clean | clean |
| Scan | nine chains shift a flush pattern, every gate open in shift | pass on the routed netlist | pass | own scan flush | pass | pass |
| Credit upset | no stall after an upset (review S4) | pass | pass (patched RTL) | own upset check | pass | pass |

## Open items

- State other than the output credits that traffic never refreshes has no
  upset protection (review finding S4). The design review table lists it.
- The cell count is 43,285 against the estimate of 31,000. The
  specification states the corrected planned size by unit.
- Hold at the fast corner is met by 0.024 ns (base) and 0.027 ns (ECO),
  on a gated write data register into an SRAM data pin, against 0.056 ns
  in release 1.1; the 0.05 ns hold uncertainty is counted in that slack.
- Mutants 4 (u_regs.request_before_q stuck at 0) and 28 (a bit of the
  carrier error's saturation compare) survive, 28 of 30 caught within the
  bars. The testbench is locked since release 1.1, so no test was added for
  mutant 28; it stands as a listed miss (closure report, section 4).
- The sign-off rtl check leaves 283 of 15,725 compare points, multiplier
  products, to 20,000 random cycles; the own `make equiv` proves the
  synthesized netlist equal to the RTL.
- Power figures leave out glitch power, since the workload runs without
  cell delays.
- The kit's density rules were not run, since the block has no metal fill
  of its own; the chip's fill must cover it.
- The kit's extra design rules are not part of `make signoff`, as for a
  block over 10,000 cells; they run on their own (section 6 of the record
  of release 1.1.1).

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
| `make clock-report` | clock latency and skew for each clock, mode and corner, and the setup and hold of every clock gate's enable |
| `make power-table`, `make eco-power-table` | power by unit and the registers behind each clock gate, from the last sign-off's power table |
| `make netlist-skew` | four-state maximum-skew run on the routed netlist |
| `make views` | hand-off views of the base (GDS, LEF, Liberty per corner, netlist, SPEF, SDC per mode, scan chains) |
| `make unit-sizes` | standard cells, registers and area by unit |
| `signoff run signoff/xpic.toml` | the whole sign-off |

`build/` may be a link to a folder outside the checkout. A fresh clone of
commit 713306b ran `bash .ci/run` with an empty HOME (8 passed, 0 failed)
in 5 minutes, and `make signoff` in another took 32 minutes on 8 threads
(run S, Sargodha-XPIC Clock Leaves, SRAM Clock Feeds and Release 1.1.1).

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | the block specification: schedule, formats, units, resets, clock gating, floorplan |
| `doc/interface.rst` | ports, registers and ordering rules |
| `doc/design_review.rst` | review findings and the test or run for each |
| `doc/integration.rst` | integration notes for both revisions: supplies, clocks, resets, port budgets, scan, the threshold register, fill, views and rebuilding |
| `doc/closure_report.rst` | closure by class, the late change, and what is open |
| `doc/release_notes.rst` | contents of releases 1.1.1, 1.1 and 1.0, RTL changes after freeze, known limitations |
| `eco/README.rst` | the late change as a patch |
| `constraints/README.rst` | modes, clocks, budgets and exceptions |
| `tb/README.rst` | testbench runs and the listed mutant survivors |
| `model/README.rst` | reference model and test cases |
| `runs/` | run records with their figures |
