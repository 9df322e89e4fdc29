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

**RTL freeze:** commit 0ff030d (42,823 standard cells, 576,937 um2, die
3,195.36 x 816.48 um, core 3,175.20 x 793.80 um at 52% starting
utilization), with two changes since, each with its reason: the ring input
register (c9781ca) and the output credit count (00b5dd0); see the block
specification, section 13.4.

**Status: not signed off.** The whole sign-off of the routed base (flow of
commit 358e638), in modes func and shift at the slow, typical and fast
corners, gives SIGNOFF OPEN: 28 checks pass, and the locked throughput goal
is the one open item. The late change, applied to that base as a scripted
ECO (`eco/`, scripts of commit 0b012fe), passes 29 checks with the same
goal open. The kit's extra design rules, run on their own, pass on both
layouts. The design is flat, so there is no hierarchy to time flat.

## Targets and results

Figures come from the runs named in the last column (records in `runs/`).
The base figures are those of run D of Sargodha-XPIC Whole Sign-off of the
Base, `signoff run signoff/xpic.toml` on the layout of commit 358e638, and
the own checks are those of `make targets` on the same layout. The ECO
column comes from run D of Sargodha-XPIC Late Change, ECO.

| Target | Specification | Base | ECO | Run |
|---|---|---|---|---|
| Setup, 140 MHz at slow with 5% OCV | slack at least 0 | +0.180 ns (func), +19.7 ns (shift) | +0.178 ns | sign-off slack |
| Hold at slow and fast | slack at least 0 | +0.051 ns at fast, +0.189 ns at slow | +0.054 ns at fast | sign-off slack |
| Throughput | 8 cycles a symbol (locked, LANES = 3) | 12 cycles at LANES = 2 (open) | 12 (open) | bench workload |
| Size | about 31,000 cells | 42,894 synthesized cells | 43,206 | sign-off size |
| Outline | 4:1 at 52% starting utilization | core 3,175.20 x 793.80 um, 51.90% at first placement | same | own floorplan check |
| Pin edges | FE north, decoder south, ring in west, ring out and scan east | met (52, 42, 19, 37 pins) | same | own floorplan check |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | met | met | own routing-layer check |
| Static IR drop | 3% per rail | 0.06% (fed at the assumed TopMetal2 crossings) | 0.06% | sign-off ir |
| Channel overflow | none in the macro channels | none | none | own channel check |
| Hold buffers | under 10% of cell area | 0.70% | 0.67% | own hold-buffer check |
| Port registers | within 250 um of their pins | 1 over (u_sched.slot_tick[0], 774 um, open) | same | own port-register check |
| Clock-pin slew at typical | at most 150 ps | 87.0 ps | 103.9 ps | sign-off clocks |
| Power | (none) | 36.9 mW on the workload | 37.0 mW | sign-off power |
| Late change | 200 moved cells at most, frozen tree | (none) | 0 moved, 269 added, 5 removed; tree, pins and outline unchanged | sign-off frozen, goals |
| RTL testbench | bit-exact against the model | 10 runs pass | 12 runs pass | sign-off bench |
| Netlist simulation | bench on synthesized and final netlists | pass | pass | sign-off gatesim |
| Coverage | 90% lines and branches | 99.5% lines, 99.3% branches | 99.6%, 99.3% | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 (after the bench of 3fb784a) | 28, 19 | sign-off mutants |
| Equivalence | final netlist equals the RTL | proved (sign-off equiv, rtl) | proved (own proof to the patched RTL, sign-off equiv, rtl) | sign-off equiv, `make eco-equiv` |
| Crossings | each with its scheme | pass | pass | sign-off crossings |
| DRC, LVS | clean | clean (main and extra rules) | clean (main and extra rules) | sign-off drc, lvs |
| Scan | nine chains shift a flush pattern | pass on the routed netlist | pass | own scan flush |
| Credit upset | no stall after an upset (review S4) | pass | pass (patched RTL) | own upset check |

## Open items

- The locked throughput goal of 8 cycles a symbol belongs to LANES = 3.
  Trial synthesis set LANES = 2 by the sizing rule, so the goal misstates
  the requirement for the chosen lane count.
- The kit's extra design rules, which a release of a block over 10,000
  cells leaves out, are not part of the whole runs. Run on their own,
  they passed on both final layouts (about 110 minutes each). The density
  rules were not checked, since the block has no metal fill of its own.
- One port register, u_sched.slot_tick[0], lies 774 um from fe_valid. The
  slot start takes fe_valid (north edge) and dec_ready (south edge) in the
  same cycle, so no placement brings it within 250 um of both.
- The cell count is well over the estimate of 31,000 at every lane count.
- State other than the output credits that traffic never refreshes has no
  upset protection (review finding S4).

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
| `make signoff` | the layout, the own target checks, scan flush, four-state and upset checks, clock report and the whole sign-off, then the same for the late change |
| `make eco-layout`, `make eco-equiv`, `make eco-checks` | the late change as an ECO on the routed base, its equivalence proof and its own checks |
| `signoff run signoff/xpic_eco.toml` | the sign-off of the late change |
| `make clock-report` | clock latency and skew for each clock, mode and corner |
| `make netlist-skew` | four-state maximum-skew run on the routed netlist |
| `make views` | hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) |
| `signoff run signoff/xpic.toml` | the whole sign-off |

`build/` may be a link to a folder outside the checkout. A fresh clone of
commit 59c89d3 ran `bash .ci/run` (8 passed, 0 failed) in about five
minutes. `make signoff` at that commit rebuilt both layouts with the same
figures and ended with 9 passed and 2 failed, the two failures being the
port register miss on each level (Sargodha-XPIC make signoff, Both
Levels).

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | the block specification: schedule, formats, units, resets, floorplan |
| `doc/interface.rst` | ports, registers and ordering rules |
| `doc/design_review.rst` | review findings and the test or run for each |
| `doc/integration.rst` | integration notes: supplies, clocks, hand-off views |
| `eco/README.rst` | the late change as a patch |
| `constraints/README.rst` | modes, clocks, budgets and exceptions |
| `tb/README.rst` | testbench runs and the listed mutant survivors |
| `model/README.rst` | reference model and test cases |
| `runs/` | run records with their figures |
