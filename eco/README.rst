.. ===========================================================================
.. README.rst   Late change to the coefficient write unit
.. ===========================================================================

=========================
Sargodha-XPIC Late Change
=========================

1. Change
=========

The late change lets the update engine skip the coefficient write of a
branch's row for a known symbol whose unrotated error is too large. It
touches xpic_coeff_write alone and is kept as late_change.patch, which
applies with ``patch -p1`` to rtl/.

The error of the row's branch is taken from the error register at the
back-rotator's input. A row is skipped when the threshold t is not 255 and
``(|e.i| + |e.q|) >> 4 > t``. One skip flag serves both branches. It is loaded
in T+G+10 from the X error and in T+2G+10 from the Y error, and clears the
row's update flag in the following cycle, before the first write of the row
is issued in T+G+12 (X) or T+2G+12 (Y).

2. Register
===========

The register is given in the following table. It is decoded in
xpic_coeff_write on the ungated core clock and set to its reset value by
the core reset. It is a protected setting, held in three voted copies
(u_threshold) like the settings of the base, and a write while UPSET_INJECT
is not zero loads the named copy alone. Copies that differ set the update
engine's upset flag, which UPSET_COUNT counts.

=======  ===============  ====  =======  ====================================
Address  Name             Type  Reset    Fields
=======  ===============  ====  =======  ====================================
0x231    ERROR_THRESHOLD  RW    0x00FF   [7:0] t, in units of 16 error LSBs
=======  ===============  ====  =======  ====================================

The reset value never skips a row, so software written for the base
revision sees no change on its outputs.

3. Flip-Flops and Gates
=======================

The change adds 25 flip-flops (u_threshold.copy_a[7:0], copy_b[7:0],
copy_c[7:0] and skip) and changes the data inputs of update_x, update_y,
reg_rdata[7:0] and the update engine's upset flag (u_update.upset).
Synthesis of the patched RTL of release 1.3 at LANES = 2 gives 4,809
registers, 25 more than the base.

4. Build
========

The revision is built from the routed base by make, and rtl/ keeps the
frozen RTL. The steps are given in the following table.

==============  ==========================================================
Target          Step
==============  ==========================================================
eco-rtl         copies rtl/ to build/eco/rtl and applies late_change.patch
eco-synth       synthesizes the patched RTL as the base is synthesized
eco-netlist     cone.py alone: the cones and the patched netlist
eco-layout      cone.py takes the changed registers and their fan-in cones
                from that netlist, and eco.tcl adds them to the routed base
                (build/eco/flow, flow variant eco), then the flow's final
                report and GDS steps run on the result; eco_repair.tcl
                repairs the change's cells again on the sign-off's
                extraction of that layout, and the final steps run again
eco-equiv       proves the patched RTL equal to the patched netlist, and
                that netlist equal to the ECO layout
eco-checks      the own target checks and the scan flush on the ECO layout
==============  ==========================================================

The changed registers are those that the patch alters: the threshold's
copies and skip (new), and update_x, update_y, reg_rdata[7:0] and
u_update.upset (new data inputs). Their cones are traced back to
registers, ports and ties, which the base has under the same names, and
are copied whole, so they share no gate with the base. The cones hold the
decode of the register strobes from the bus controller's copies, and the
upset flag's cone holds that of STEP_SIZE again. The cells that fed only
the old data inputs are removed.

The threshold's copies are seated first. Each copy takes its flops and its
voter, the cells that drive its data pins alone up to two logic levels
back, as the base's copy fences take them. The majority gates serve all
three copies and go with the rest. Each copy is seated on free sites
outside every fence, in the square nearest the coefficient write fence
that holds its cells one and a half times over, with room for its flops,
and at least 26 um from the squares of the other copies. The margin over
the rule of 20 um allows for repair. The seated copies keep their size
through both repair rounds, and each round stops if two copies of the
threshold come closer than 20 um, outline to outline.

Every base cell and every seated copy is locked while the other new cells
are legalized, each near the cells it connects to and within 60 um of the
box of the changed registers that it feeds and the new flops that it
reads. The upset flag's cone thus lies by its register, some 1 mm west of
the fence. Each new flip-flop is the scan twin of its synthesized cell,
joins the nearest ungated leaf of core_clk that clocks registers alone and
has fewer than eight sinks, and is stitched into the shortest core chain
ahead of that chain's nearest flop, so the chains stay within one flop of
each other. A leaf driven by sg13g2_buf_1 is passed over, since the tree
sized it for its own load: two copy flops on such a leaf took its clock
pins to 174 ps at typical, over the limit of 150 ps.

The cones hang on base nets that were buffered for their old loads, and
their gates keep the sizes of a netlist without wires, so the script then
repairs slew, capacitance, fanout, setup and hold as the flow does, with
every other base cell and net held (dont_touch). The cells that repair
adds or resizes are legalized with the rest locked, which may move a few
base cells. The nets whose pins changed are routed again incrementally,
and the rest keep their wires.

The placement estimate of this first round can differ much from the routed
wires where the change's cells must spread. On the gated base of release
1.1 it read the skip flag's path at +0.97 ns, and sign-off at -0.31 ns. A
second round therefore reads the sign-off command's own extraction of the
routed change (``signoff run signoff/xpic_eco.toml --only parasitics``
with an output folder of its own), locks every cell but the change's ahead
of the repair, so that sizing up a cell shifts no neighbour, and repairs
setup with a margin of 0.15 ns and hold with 0.05 ns. The logic cells of
any base path within 0.05 ns of failing on that extraction are freed as
well, since the change's wires couple onto base nets beside them. The cells
that it resizes or adds are legalized with the rest locked, their nets are
routed again, and a moved base cell off those paths stops the round. On
release 1.1 it resized six cells, and sign-off read +0.132 ns.

The nets routed again are checked against the antenna rules. Layer hops
and diodes mend them in up to three rounds, with every other cell locked.
A net that they leave, for want of a free site beside its gate, is joined
to the nearest free diode of the spare kit within 60 um and routed again,
and a fault left after that stops the round. On a trial layout of the
release 1.8 netlist one rerouted base net of xpic_eco took a spare diode
5.2 um from its gate. The final layouts of both speed grades needed none.

The netlist that sign-off compares the ECO layout with is the base netlist
with the same cones (build/eco/xpic_patched.v, written by cone.py). A
synthesis of the whole patched RTL builds the update engine's multipliers
differently, and the register-by-register comparison of the layout with
it left 30 points undecided after 21 minutes. The patched netlist is in
turn proved equal to the patched RTL by ``make eco-equiv``, with the
stages of the base synthesis as hints.

The revision is signed off with signoff/xpic_eco.toml, which holds the
same limits as the base, a [frozen] table against the base DEF and a goal
of at most 200 moved cells. The tools and their commands are listed in
tools/.

5. Metal-Only Revision
======================

The same change is built a second way, on the spare cells of the base and
on metal and via masks alone (xpic_meco, block specification, sections
14.2 and 14.3). Its steps are given in the following table.

==============  ==========================================================
Target          Step
==============  ==========================================================
spare-kit       maps the four parts of spare_logic.sv and spare_bus.sv onto
                library cells and checks that each cluster of the kit
                holds every cell type of its part twice as often as the
                change uses it (spare_map.py)
meco-layout     meco.tcl rewires spares on the routed base, meco_route.tcl
                routes the touched nets with every other net held as fixed
                metal, def_splice.py puts their wires into the patched
                DEF, meco_final.tcl checks the antenna rule, and the
                flow's final report and GDS steps run on the result;
                metal1_spares.py names the spares where Metal1 differs
                from the base, and the change is mapped again without them
meco-equiv      proves the patched netlist of the all-layer revision equal
                to the metal-only layout, with the taken spare flops under
                their registers' names (rename_flops.py)
meco-checks     the own target checks, scan flush and clock report
meco-masks      compares the GDS with the base's layer by layer
                (gds_layers.py) and fails outside Metal1 to Metal5 and
                Via1 to Via4; meco-masks-fault shows it failing
==============  ==========================================================

The revision is signed off with signoff/xpic_meco.toml, whose [frozen]
table holds base_layers, pins, outline and clock_tree against the base's
final DEF, and TopVia1 and TopMetal1.

6. Speed Grade
==============

With LEVEL=xpic_lanes3 the targets above build the change on the speed
grade's layout, in build/xpic_lanes3/eco and build/xpic_lanes3/meco, as
the levels xpic_lanes3_eco and xpic_lanes3_meco (signoff/xpic_lanes3_eco.toml
and signoff/xpic_lanes3_meco.toml). The strobe bits follow the lane count
(G = 4, so slots 14, 15, 18 and 19). The ECO layout's repair round reads
the extraction of signoff/xpic_lanes3_eco.toml, and the metal-only layout
takes the patched netlist of that ECO layout, as xpic_meco does.

The metal-only build of the speed grade sets two rules that xpic_meco
does not use, so that xpic_meco's layout stays as it was.

* MECO_STROBE_TAP=wire. A slot strobe may be taken from any net of its
  register's buffer tree with fewer than eight loads, whatever its
  driver's drive, and the distance to a strobe buffer counts from the
  nearest pin on that net. The timed placement left slot_tick[19] 271 to
  286 um from its strobe buffers, with no spare nearer than 230 um, while
  its own tree already runs to within 10 um of them. Driving that wire
  from the register loaded it with 61 fF in place of 12 fF and took the
  block's setup from +0.344 to +0.202 ns.
* MECO_CLOCK_GAP=1. For the route of the touched nets the tracks beside
  the clock trunks' wires on Metal3 to Metal5 are blocked, the trunks
  being the clock nets that drive no register or SRAM. Without it the
  change's long strobe wires ran beside trunks and added up to 41 fF to
  one of them, which skewed the strobes' clocks by 0.13 ns.

Other targets of the late change take the level too. eco-upset runs the
upset bench on the patched RTL at the level's lane count, eco-bench runs
the revision's bench, coverage and mutants, eco-early runs the early
sign-off of both revisions on the patched RTL's own synthesis, and
meco-spares lists the kit's cells used and left by type (spare_use.py).
spread.py gives the distance of the ECO's added cells from the changed
registers.
