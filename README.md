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
utilization); see the block specification, section 13.4.

**Status: not signed off.** The layout reaches GDS and most sign-off
checks pass; the open items are listed below and in `signoff/pending`.

## Targets and results

Figures come from the runs named in the last column (records in `runs/`).

| Target | Specification | Result | Run |
|---|---|---|---|
| Clock, core | 140 MHz (7.142 ns) at slow, 5% OCV | setup and hold met in func and shift, slow and fast | sign-off timing on the routed layout |
| Throughput | 8 cycles a symbol (locked, LANES = 3) | 12.000 cycles at LANES = 2 (open, see below) | bench workload |
| Size | about 31,000 cells | 42,424 cells at LANES = 2 (trial synthesis) | runs/synthesis_lanes.rst |
| Outline | 4:1 at 52% starting utilization | core 3,175.20 x 793.80 um, 51.90% | floorplan derivation |
| Pin edges | FE north, decoder south, ring in west, ring out and scan east | met (52, 42, 19, 37 pins) | own floorplan check |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | met | own routing-layer check |
| Channel overflow | none in the macro channels | 0 tracks in every channel | own channel check |
| Hold buffers | under 10% of cell area | 0.92% | own hold-buffer check |
| RTL testbench | bit-exact against the model | 10 runs pass | sign-off bench |
| Coverage | 90% lines and branches | 99.5% lines, 99.3% branches | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 | sign-off mutants |
| Equivalence | routed netlist equals RTL | proved (283 of 15,608 points by random cycles) | sign-off equiv, rtl |
| Crossings | every crossing listed with its scheme | pass | sign-off crossings |

## Open items

- The locked throughput goal of 8 cycles a symbol belongs to LANES = 3.
  Trial synthesis set LANES = 2 by the sizing rule, so the goal misstates
  the requirement for the chosen lane count (`signoff/pending`).
- The cell count (42,424) is well over the estimate of 31,000 at every
  lane count.
- See `signoff/pending` for every sign-off item that is still open, with
  its figure and cause.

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
| `signoff run signoff/xpic.toml` | the whole sign-off |

`build/` may be a link to a folder outside the checkout.

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | the block specification: schedule, formats, units, resets, floorplan |
| `doc/interface.rst` | ports, registers and ordering rules |
| `doc/design_review.rst` | review findings and the test or run for each |
| `constraints/README.rst` | modes, clocks, budgets and exceptions |
| `tb/README.rst` | testbench runs and the listed mutant survivors |
| `model/README.rst` | reference model and test cases |
| `runs/` | run records with their figures |
