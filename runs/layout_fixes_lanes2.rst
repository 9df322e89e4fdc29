.. ===========================================================================
.. layout_fixes_lanes2.rst   Fence and grid fixes of xpic at LANES 2
.. ===========================================================================

======================================
Sargodha-XPIC Layout Fixes at LANES 2
======================================

1. Run
======

The LANES = 2 netlist was taken from the floorplan to GDS with
``make gds routed_image images`` in ``build/xpic``, from commit ``ca77eca``
with the flow files of this record, which were committed afterwards as
``93f8df4``. The layout was
built nine times while the changes below were found, and every figure of
this record comes from the last build, whose results lie in
``build/xpic/flow/results/ihp-sg13g2/xpic/base``. The log lines quoted here
are in ``tools/excerpts/layout_fixes_lanes2.txt``, and the trials of
section 3 ran in ``build/layout_trial``. The same make call drew
``runs/xpic_placed.png`` and ``runs/xpic_congestion.png`` from
``3_place.def`` and ``runs/xpic_routed.png`` from ``6_final.def`` of the
last build.

The figures before and after are given in the following table. "Before"
is run B of the previous route record, and the sign-off figures are those
of ``signoff run`` on each final layout.

==========================================  ===============  ===============
Figure                                      Before           After
==========================================  ===============  ===============
Setup after the tree and repair (ns)        +0.44            +0.33
Hold after the tree and repair (ns)         +0.10            +0.10
Setup at global route (ns)                  +0.39            +0.45
Setup at the final report (ns)              +0.39            +0.28
Total negative slack (ns)                   0                0
Sign-off setup, worst corner (ns)           +0.268           +0.139
Sign-off hold, worst corner (ns)            +0.029           +0.037
Hold buffers (tree step, global route)      454, 0           255, 117
Global-route overflow, first route          0                16
Gcell edges over capacity after repair      1                9 (11 tracks)
Router markers                              16               0
Signal wire (m)                             2.854            2.828
Design area (um2)                           1,360,735        1,356,090
Utilization                                 54%              54%
Flow IR drop, VDD / VSS                     6.79% / 7.30%    2.11% / 1.82%
Sign-off IR drop, VDD / VSS                 0.10% / 0.09%    0.05% / 0.06%
Capacitance failures (electrical)           2 pins           0
Farthest port register (um)                 2,648.5          3,203.0
Port register misses (limit 250 um)         362              69
==========================================  ===============  ===============

Sign-off before the change fed each rail over its 42 pin shapes and ran
the workload at 36.6 mW. The sign-off after it feeds each rail at the 336
points where the chip's TopMetal2 straps cross the stripes
(``signoff/power_sources.toml``).

2. Floorplan and Fences
=======================

2.1 Reference channel
---------------------

The channel between the reference SRAMs was 81.56 um high, and rows are
kept 40 um from every SRAM edge, so it held no row. Every read register of
these SRAMs stood at its east mouth, up to 348 um from its pin at
placement, and two outputs drove over their 64 fF limit. The nominal
channel is now 120 um (123.14 um after rounding to rows), which leaves ten
rows between the keep-outs. The macro step fills the channel between the
two halos with soft blockages, which are removed before placement. The
halos themselves stay.

The eight middle rows are a fence for the reference read registers and
the registers behind the ring inputs. The row next to each SRAM stays
outside it for the address buffers and the tie cells of the SRAM's
constant pins. With every channel row fenced, repair had no place for a
buffer and ``u_refs.u_sram_y.u_macro/A_ADDR[6]`` reached a 0.97 ns edge
against 0.60 ns. The tie cells of the lower SRAM stood at the mouth until
the tree step also looked one row further than 42 um for a row, since the
keep-out edge falls inside a row there. That left 8 tracks of overflow at
the mouth in the own channel check, 2 once the ties moved in, and none in
the last build.

West of the SRAM rows, cells above or below the stack reach the channel
only around an SRAM, which placement does not see. Two such nets of the
ring node, each between the channel and a cell below ``u_refs.u_sram_y``
(at (104, 181) and (183, 181) um), came out of extraction at 2.88 and
2.98 ns against a slew limit of 2.51 ns, and one that runs around both
SRAMs at 340 fF against 300 fF. Both
corners (x below 304.32 um, beyond the stack) now hold hard placement
blockages. Repair also keeps a fifth of every capacitance and slew limit
in hand (``CAP_MARGIN`` and ``SLEW_MARGIN`` of 20%).

2.2 SRAM pair gap
-----------------

The SRAM is 1242.67 sites wide, so the odd SRAM of each pair stood 0.16 um
from the even one, and the router left four spacing markers along each
shared edge. The odd SRAMs now stand one site further east (a gap of
0.64 um). The west pair moves 0.64 um west, so both centre gaps keep their
width of 199.84 um. Detailed routing ends with no marker.

2.3 Fences
----------

Registers that must stand near given pins are placed in exclusive fences
(``flow/regions.tcl``), made before the first placement so that the scan
chains are stitched where the registers finally lie. The registers behind
a port are the flops reached through up to eight cells other than buffers
and inverters, since the timing-driven placement removes the buffers of
synthesis. Repair buffers join no fence. The fences are given in the
following table.

==============================  =====  ============  ======  =================================
Fence                           Cells  Area (um2)    Fill    Contents
==============================  =====  ============  ======  =================================
Read rows, each row SRAM (8)    48     3,048.2       33.8%   flops behind A_DOUT, 4 rows deep
reference_channel               150    9,525.6       75.6%   both reference reads, ring inputs
ring_out                        17     1,079.6       15.9%   ring output registers, east end
front_end                       201    12,764.3      67.1%   intake registers, north gap
decoder                         51     3,238.7       65.0%   output registers, south gap
coeff_write                     99     6,301.4       79.8%   u_update.u_coeff_write
==============================  =====  ============  ======  =================================

The read rows start 40 um from each SRAM's pin edge. After global
placement each read register is set on the fence row nearest the pins,
straight in front of its own A_DOUT pin (``flow/read_registers.tcl``), and
legalization spreads them from there. Without that step the placer left
registers up to 206 um along the edge from their pins. The front-end and
decoder fences lie between the placement halos of the SRAMs on either
side of the centre gap (1537.92 to 1657.76 um). The coefficient write
fence lies on the rows above the read rows of ``u_history.u_sram_y_even``
and keeps a fifth of its sites free for the late change.

2.4 Clock tree
--------------

In one build the tree builder started core_clk with a pair of inverters,
and the SRAM clock step found no tree net, since it followed buffers
alone. It now follows inverters too and takes only nets of the clock's own
polarity, two stages above the leaves or, where those are full, three.

3. Power Grid
=============

The drop was traced with ``analyze_power_grid`` on the routed database of
run B, with the grid rebuilt for each trial. The worst nodes lay on
Metal1 rails between two TopMetal1 stripes in the middle band, at
(1357, 325) um, while the mean drop was 1.1 mV. Each rail reaches a stripe
through a stack of five cuts a level at 20 ohm a cut, about 18 ohm in all,
so the stacks and the 37.8 um of rail on either side of them set the drop.
The trial results are given in the following table (analysis at 1.08 V,
default activity, the flow's own feed points).

=================================  ==========  ==========
TopMetal1 stripes                  VDD         VSS
=================================  ==========  ==========
2.2 um at 75.6 um (run B)          6.02%       6.25%
2.2 um at 37.8 um                  2.05%       2.24%
3.2 um at 37.8 um                  1.95%       1.95%
2.2 um at 25.2 um                  1.28%       1.45%
2.2 um at 18.9 um                  1.00%       0.90%
=================================  ==========  ==========

The stripes now stand at 37.8 um, which halves both the rail length and
the current of each stack. The final report reads 2.11% on VDD and 1.82%
on VSS. Metal5 still carries supply only over the SRAMs. The denser
pitches were not taken, since each stripe pair also takes about six
vertical tracks a gcell from Metal2 and Metal4 with its stacks. In the
north gap the gcells under a stripe pair have a capacity of 11 tracks
against 17 elsewhere.

4. Results
==========

4.1 SRAM read registers
-----------------------

The loads of the A_DOUT pins in ``6_final.odb`` are given in the following
table, with the largest distance (x plus y) from a pin to the origin of
its load.

=================================  =====  =======  =============
SRAM                               Flops  Buffers  Farthest (um)
=================================  =====  =======  =============
u_deskew_x.u_sram_even             47     1        115.4
u_deskew_x.u_sram_odd              48     0        82.5
u_deskew_y.u_sram_even             48     0        74.7
u_deskew_y.u_sram_odd              45     3        161.3
u_history.u_sram_x_even            48     0        69.1
u_history.u_sram_x_odd             48     0        63.1
u_history.u_sram_y_even            48     0        68.3
u_history.u_sram_y_odd             48     0        74.8
u_refs.u_sram_x                    31     1        76.0
u_refs.u_sram_y                    32     0        74.3
=================================  =====  =======  =============

The five buffers were put in by the setup repair (``rebuffer``), each
ahead of one read register. No SRAM output is over its capacitance limit.

4.2 Port registers
------------------

The port register check of ``make targets`` gives the farthest register of
each group in the following table.

===========  ==============  ==============
Ports        Before (um)     After (um)
===========  ==============  ==============
fe_*         929.8           790.5
dec_*        951.6           157.8
ring_in_*    700.0           3,225.3
ring_out_*   2,648.5         99.8
===========  ==============  ==============

The 69 misses fall into three kinds. Every fe_* and dec_* register but
one lies in its fence, within 158 um of its pin. The one left is
``u_sched.slot_tick[0]`` (790.5 um), which fe_valid reaches through the
start logic of the scheduler in the routed netlist but not in the netlist
that the fence was drawn from. It strobes every unit. In 48 misses a ring
input reaches a register of the ring node (state, mode, held address and
write, request, response and error) 251.5 to 357.9 um away, in the east
part of the channel fence, which is 416 um long. Before the change these
registers stood up to 700 um away. The other 20 misses are the forward
path described next.

The ring node forwards ring_in_data straight into the ring output
registers (``ring_out_data`` and ``ring_out_valid``). These 17 registers
are therefore the first behind the ring inputs on the west edge and drive
the ring outputs on the east edge, 3.2 mm apart, and no placement meets
the limit on both sides. They now stand at the east end as the floorplan
intends, and the forward path crosses the die within its 20 ns period. A
register of ring_in_data at the west end, ahead of the forward path, would
cure it in the RTL.

4.3 Coefficient write
---------------------

The 99 flops of ``u_update.u_coeff_write`` hang on 22 leaves of core_clk,
every one with 6 sinks and none behind a clock gate, so each leaf can take
two more flops within the kit's fanout limit of 8. The flow writes their
chain positions to ``coeff_write_chain.txt`` in the results folder, and
the runs of consecutive positions are given in the following table.

=====  ================================================  ======  ======
Chain  Positions                                         Flops   Length
=====  ================================================  ======  ======
0      121-133, 135-141, 143-145, 147, 149-154, 156-166  41      548
1      370-374, 376-380, 382-386, 388-390, 392-394,      58      549
       396-401, 403-408, 410-419, 421-435
=====  ================================================  ======  ======

4.4 Clock trees and routing
---------------------------

The core tree reaches its registers at 1,361 to 1,435 ps with 73.9 ps of
skew. The ring tree now spans the die, since the ring output registers
stand at the east end, and reaches its registers at 1,019 to 1,058 ps
(565 to 574 ps before) with 38.8 ps of skew.

The first global route overflowed 16 gcell edges, mostly Metal2 edges at
the bottom of the front-end fence, where the Q outputs of the 192 intake
registers leave the north gap. After repair 9 edges were over their
adjusted capacity by 11 tracks, all with free tracks left, and detailed
routing closed with no marker after 109 antenna jumpers and 3 diodes.

5. Sign-off
===========

``signoff run signoff/xpic.toml --only
slack,clocks,electrical,sdc,constrained,exceptions,placement,routing,antenna,grid,macros
-j 8`` on the final layout (``build/layout_trial/so_final``) passed all
eleven checks, with a worst setup slack of +0.139 ns and a worst hold
slack of +0.037 ns. Its verdict line was as follows.

.. code-block:: text

   SIGNOFF PARTIAL xpic (not signed off): 11 passed; not run: ...

``signoff run signoff/xpic.toml --only power,ir -j 8``
(``build/layout_trial/so_power``) passed both checks. The workload ran at
36.66 mW, and the static drop was 0.64 mV (0.05%) on VDD and 0.70 mV
(0.06%) on VSS, against the 3% limit.

Of the earlier builds that were signed off with the same checks, builds
3 and 5 passed all eleven. The others failed the electrical check as in
the following table, each for a cause of section 2.1 that the last build
cures.

==========  =============================================================  ====================
Build       Failure                                                        Cause
==========  =============================================================  ====================
2           slew, ``u_refs.u_sram_y.u_macro/A_ADDR[6]`` 0.97 ns            channel rows all
                                                                           fenced
6           capacitance, ``u_ring.held_wdata[15]`` Q 340 fF                detour around the
                                                                           reference SRAMs
7           slew, ``_38988_/Y`` 2.98 ns                                    detour around
                                                                           ``u_refs.u_sram_y``
8           slew, ``_40524_/Y`` 2.88 ns                                    detour around
                                                                           ``u_refs.u_sram_y``
==========  =============================================================  ====================

The own checks gave the following results. ``make floorplan-check``
passed every target (utilization 51.90% at the first placement, halos of
40 um around every SRAM, reference channel 123.14 um). ``make targets``
failed two of its five checks, as in the following lines.

.. code-block:: text

   north gap            overflow   15 tracks
   north pin strips     overflow    1 tracks
   reference channel    overflow    0 tracks
   Channel overflow check: 2 channels overflow
   Port register check: 69 misses

The hold buffer, routing layer and floorplan checks passed (hold buffers
0.66% of the cell area). The north-gap overflow is that of a global route
of ``4_cts.odb`` without repair. It lies at the bottom of the front-end
fence, where the intake registers' outputs leave the gap, in gcells of 11
to 17 tracks whose capacity the stripe stacks have cut. A trial of the
fences with the old stripe pitch gave 7 tracks there. The flow's own
global route after repair left every edge within its free tracks, and the
router closed the gap with no marker.

6. Not Checked
==============

The kit's DRC and LVS, the equivalence check, the scan flush, the
crossings check and the early sign-off were not run on this layout. The
scan chains were checked only by ``make floorplan-check`` (chain lengths,
end flops, scan enables). The other sign-off checks were not run.

The front-end fence could not meet the 250 um limit for
``u_sched.slot_tick[0]``, and the channel fence leaves 48 ring node
registers 252 to 358 um from the ring inputs. A narrower fence for those
registers at the west end of the channel was not tried. The forward path
of the ring node needs an RTL change. The north-gap overflow of the own
channel check was not cured. A wider front-end fence would move registers
beyond the 250 um limit, and stripes left out of the gap would raise the
drop there. Metal5 core stripes were not tried again.

The worst sign-off setup slack fell from +0.268 ns to +0.139 ns, and its
path was not traced. The ring tree now spans the die, and its latency
against the core tree was not judged beyond the clocks check. The
coefficient write fence keeps a fifth of its sites free, but the late
change was not placed in it.
