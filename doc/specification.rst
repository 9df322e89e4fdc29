.. ===========================================================================
.. specification.rst   Sargodha-XPIC block specification
.. ===========================================================================

================================================
Sargodha-XPIC Cross-Polar Interference Canceller
================================================

1. Design
=========

Sargodha-XPIC is the cross-polar interference canceller of a DVB-S2X
frequency-reuse receiver. It takes both polarizations (X and Y) from the
digital front end at two samples per symbol, removes the leakage of each
polarization into the other with a 2x2 fractionally spaced butterfly, tracks
each branch's carrier phase, adapts the butterfly from the known PL header and
pilot symbols, and passes soft symbols to the LDPC/BCH decoder.

The block is one flat macro in IHP SG13G2 at 140 MHz with ten single-port
SRAMs. It is time-shared: in each symbol slot of S = 24 / LANES cycles, LANES
complex multiply-accumulate lanes evaluate the 24 complex taps of the
butterfly. LANES is a parameter of the top module xpic (2, 3 or 4). Its value
is set from the trial synthesis in section 13.

The following table gives the throughput for each lane count.

======  ===============  ============================  =============
LANES   Slot S (cycles)  Symbols per second per pol.   G = S / 2
======  ===============  ============================  =============
2       12               11.67 Mbaud                   6
3       8                17.50 Mbaud                   4
4       6                23.33 Mbaud                   3
======  ===============  ============================  =============

2. Data Flow
============

Samples enter an intake FIFO. When a pair of samples (one symbol) and an
output credit are present, the slot scheduler starts a slot. The pair is
written to the deskew SRAMs and the deskewed pair is read back, shifted into
the tap lines and written to the regressor history. The lanes evaluate the X
branch (rows h_xx, h_xy) and then the Y branch (rows h_yx, h_yy). Each branch
sum is derotated by its carrier phasor, rounded to a soft symbol, and passed
to the phase detector and the error stage. Known symbols (PL header and pilot
blocks, as located by the frame tracker) drive the LMS update engine, which
turns each branch's error back through that branch's phasor and updates the
coefficient rows. Both soft symbols of a slot enter the output buffer
together and leave on the decoder link.

The units are listed in the following table.

======================  ===============================  ===============================================
Unit                    Module (instances)               Function
======================  ===============================  ===============================================
Intake                  xpic (u_intake: xpic_intake)     four-sample FIFO behind fe_valid and fe_ready
Slot scheduler          xpic_scheduler (u_sched)         slot start, slot timing strobes, lane selects
Deskew                  xpic_deskew (u_deskew_x, _y)     0 to 1,023 sample delay in two 256x48 SRAMs
Tap lines               xpic_tap_line (u_taps)           six T/2-spaced samples of each polarization
Butterfly               xpic_butterfly (u_butterfly)     LANES x xpic_cmac_lane, lane sum
Coefficient bank        xpic_coeff_bank (u_coeffs)       24 complex coefficients in flip-flops
Carrier recovery        xpic_carrier (u_carrier_x, _y)   derotation, phase detector, loop, NCO, error
Update engine           xpic_lms_update (u_update)       shared back-rotator, LANES update lanes
Coefficient write       xpic_coeff_write (in u_update)   row write enables, reserved threshold register
Regressor history       xpic_regressor_history           512 symbols of both polarizations, staging
                        (u_history)
Frame tracker           xpic_frame_tracker (u_frames)    SOF correlation, frame position, references
Reference memory        xpic_reference_memory (u_refs)   pilot and header codes, two 256x32 SRAMs
Output buffer           xpic_output_buffer (u_out)       four symbols to the decoder, credits
Ring node               xpic_ring_node (u_ring)          ring packets, held address and data
Core registers          xpic_core_regs (u_regs)          core side of the crossing, core register bus
======================  ===============================  ===============================================

The wrappers are xpic_sram_256x48 and xpic_sram_256x32 (the kit's
RM_IHPSG13_1P_256x48_c2_bm_bist and RM_IHPSG13_1P_256x32_c2_bm_bist),
xpic_clock_gate (sg13g2_slgcp_1), xpic_sync (two-stage synchronizer) and
xpic_reset_sync (reset synchronizer).

3. Number Formats
=================

All values are two's complement. The two operations used throughout are
defined once.

* round(v, k): (v + 2^(k-1)) >> k with an arithmetic shift, so halves round
  towards plus infinity. round(v, 0) is v.
* sat(v, N): v limited to the range -2^(N-1) to 2^(N-1)-1.

A complex value a has parts a.i and a.q. The widths and binary points of the
data path are given in the following table. The LSB column gives the weight
of the least significant bit.

============================  =====  ========  ==============================================
Signal                        Bits   LSB       Definition
============================  =====  ========  ==============================================
Input sample x                12+12  2^-11     fe_data = {I[11:0], Q[11:0]}
Coefficient h (stored)        18+18  2^-16     reset 1.0 (65536) on h_xx[3] and h_yy[3], else 0
Coefficient used by a lane c  12+12  2^-10     c = sat(round(h, 6), 12)
Lane product p                25+25  2^-21     p.i = c.i*x.i - c.q*x.q, p.q = c.i*x.q + c.q*x.i
Lane accumulator              28+28  2^-21     sum of a lane's products in one row, exact
Branch sum s                  28+28  2^-21     sum of the LANES accumulators, exact
Derotator input u             16+16  2^-13     u = sat(round(s, 8), 16)
Phasor (c, s)                 12+12  2^-11     from the sine and cosine table, section 7.4
Derotated symbol z            16+16  2^-13     z.i = sat(round(u.i*c + u.q*s, 11), 16),
                                               z.q = sat(round(u.q*c - u.i*s, 11), 16)
Soft symbol out               10+10  2^-8      sat(round(z, 5), 10), each part
Reference point d             16+16  2^-13     +-2048 each part (section 7.3)
Phase error pe                18     2^-13     section 7.3
NCO phase theta, freq         24     2^-24     modulo 2^24 (in revolutions)
Error e                       12+12  2^-11     e = sat(round(d - z, 2), 12), each part
Back-rotated error b          12+12  2^-11     section 8.1
============================  =====  ========  ==============================================

A lane product is at most 2^23 in magnitude, so neither the accumulator nor
the branch sum of 12 products can overflow 28 bits.

4. Interfaces
=============

The ports, their timing and the register map are specified in the interface
document (Sargodha-XPIC Interface Specification). This section gives only
what the data path needs.

* A transfer happens on a link in every cycle in which valid and ready are
  both high.
* The first sample accepted after core reset is the first sample of a
  symbol, and samples then alternate between first and second. The front end
  must restart on a symbol boundary whenever core_rst_n is asserted.
* Both polarizations arrive in the same transfer, fe_data_x and fe_data_y.

5. Schedule
===========

5.1 Intake and slot start
-------------------------

The intake FIFO holds up to four samples (two symbols). In each cycle t the
following holds, with count the number of samples held at the start of the
cycle.

=====================  ===============================================================
Signal                 Rule
=====================  ===============================================================
push(t)                fe_valid(t) and fe_ready(t)
start(t)               count(t-1) >= 2 and credits(t-1) >= 1 and no slot active in cycle t
count(t+1)             count(t) + push(t) - 2 * start(t)
fe_ready(t+1)          count(t+1) <= 3, and 0 while the core is in reset
credits(t+1)           credits(t) - start(t) + (dec_valid(t) and dec_ready(t))
=====================  ===============================================================

A slot started in cycle T is active in cycles T to T+S-1, so slots start at
least S cycles apart. The start acts on the count and credits at the start
of the cycle before it, which come from registers alone, so fe_valid and
dec_ready reach only the intake and output registers beside their pins in
the cycle of a transfer. A push in cycle t counts toward a start in t+2 at
the earliest, and so does the credit of a transfer in cycle t. The timing
within a slot is unchanged by this, and so are the loop budgets of
sections 5.3 and 5.4. After core reset count is 0 and credits is 4, and
both hold these values for the cycle before the first cycle out of reset.
The
symbols are numbered n = 0, 1, 2 and so on from core reset, in the order of
their slots, and T_n is the cycle in which slot n starts.

5.2 Timing within a slot
------------------------

Every unit works at fixed offsets from its slot's start T. Symbol n's events
are listed in the following table for G = S/2. A step "at T+k" is registered
at the end of cycle T+k. An SRAM access "in cycle T+k" has its pin registers
loaded at the end of T+k-1, is sampled by the macro at the end of T+k, and
its read data is captured by the read register at the pins at the end of
T+k+1.

===============================================  =====================================
Step                                             Cycle
===============================================  =====================================
Pair leaves the intake into the pair register    T
Deskew read access (words needed, section 6)     T+1
Deskew write access (word n)                     T+2
Deskewed pair selected, zeroed (fill count),     T+3
shifted into the tap lines
Regressor write access (word n)                  T+4
Lane operand select, X row, group g              T+4+g          (g = 0 .. G-1)
Lane first product stage, X row, group g         T+5+g
Lane accumulate, X row, group g                  T+6+g
A_x, last X accumulation                         T+G+5
X branch sum                                     T+G+6
X derotation (two stages)                        T+G+7, T+G+8   (z_x registered)
X phase error, error e_x, soft symbol X          T+G+9          (E_x)
X loop filter                                    T+G+10
X NCO phase accumulate                           T+G+11
X phasor registered                              T+G+12
Regressor read accesses (words n-1, n-2)         T+8
Regressor read access (word n)                   T+9
Regressor staging loaded                         T+G+11
Y row operand select, group g                    T+G+4+g
A_y, last Y accumulation                         T+2G+5
Y branch sum, derotation                         T+2G+6 .. T+2G+8
Y phase error, error e_y, soft symbol Y          T+2G+9         (E_y)
Output buffer write (both soft symbols)          T+2G+10
Y loop filter, NCO, phasor                       T+2G+10 .. T+2G+12
X back-rotation (two stages)                     T+G+10, T+G+11
X update group g: multiply stage 1               T+G+12+g
X update group g: add, saturate, write           T+G+13+g
Y back-rotation                                  T+2G+10, T+2G+11
Y update group g: multiply stage 1               T+2G+12+g
Y update group g: add, saturate, write           T+2G+13+g
Reference read access for symbol n               T+1
SOF correlation count of symbol n                T+2G+10
SOF hit of symbol n registered                   T+2G+11
===============================================  =====================================

The filled-in table for each lane count follows. Columns give the cycle
offset from T.

=====  ====  ======  ======  ======  ======  ======  ===========  ===========
LANES  S     A_x     E_x     Phasor  A_y     E_y     X writes     Y writes
=====  ====  ======  ======  ======  ======  ======  ===========  ===========
2      12    11      15      18      17      21      19 .. 24     25 .. 30
3      8     9       13      16      13      17      17 .. 20     21 .. 24
4      6     8       12      15      11      15      16 .. 18     19 .. 21
=====  ====  ======  ======  ======  ======  ======  ===========  ===========

5.3 Carrier loop budget
-----------------------

A branch's phasor is registered at A+7 and is next needed in the first
derotation stage of the same branch's next symbol, in cycle A+S+2 at the
earliest. The loop therefore closes with S-6 cycles to spare (none at
LANES = 4), within the requirement of A+8 at every lane count. The back-rotation of symbol n's
error, at A+5 and A+6, reads the phasor of symbol n, which is replaced only
at the end of A+7.

5.4 Update budget
-----------------

From the X error, registered at E_x = T+G+9, to the last Y write at
T+3G+12, the update takes 2G+3 cycles: 15 at LANES = 2, 11 at LANES = 3 and
9 at LANES = 4, within the 16-cycle budget at every lane count.

5.5 Coefficient visibility
--------------------------

The update engine writes each row's groups in the order in which the lanes
read them, one group per cycle, and a lane reads group g of a row in the
same offset position as the update writes it. Group g of row X is read by
slot m in cycle T_m+4+g and written for known symbol n in cycle
T_n+G+13+g; row Y is read at T_m+G+4+g and written at T_n+2G+13+g. A read
sees a write that was registered in an earlier cycle. So the update of known
symbol n is used by slot m exactly when

    T_m - T_n >= G + 10

and then for every group of both rows. A filter pass therefore sees one
version of each row, and of the whole bank. At full rate the rule is met
from slot n+2 on. Slot n+1 uses the update only if it starts at least
10 - G cycles late (4 at LANES = 2, 6 at LANES = 3, 7 at LANES = 4). At
LANES = 4 slot n+2 needs one cycle of delay, and slot n+3 always uses it.
The reference model follows this rule with the slot start times of the
scheduler (section 5.1).

6. Deskew, Tap Lines and Regressor History
==========================================

6.1 Deskew
----------

Each polarization is delayed by its skew register d (0 to 1,023 samples).
With x[k] the k-th sample of a polarization since core reset, the deskewed
stream is

    z[k] = x[k - d] if k >= d, else 0.

Word n of a polarization holds samples 2n (bits 47:24) and 2n+1 (bits 23:0).
Word n is stored in macro n mod 2 (even, odd) at address (n >> 1) mod 256.
Slot n needs the words that hold x[2n-d] and x[2n+1-d]: one word when d is
even, two consecutive words (one in each macro) when d is odd. The read
access in T+1 comes before the write of word n in T+2, so with d = 1,023
word n-512, which shares its address with word n, is read before it is
overwritten. A needed word equal to n is taken from the pair register
(d of 0 or 1). The fill counter counts the samples accepted since core reset
and saturates at 1,024. A sample with k < d is replaced by zero, so no word
written before reset, or never written, is used. Each slot uses the skew
value held in its start cycle.

6.2 Tap lines
-------------

At T+3 each tap line shifts in the two new deskewed samples. During slot n
tap k (k = 0 to 5) of a polarization holds z[2n+1-k]. Taps start at zero
after core reset.

6.3 Regressor history
---------------------

Word n of the history of a polarization holds z[2n] (bits 47:24) and
z[2n+1] (bits 23:0), in macro n mod 2 at address (n >> 1) mod 256. It is
written in T+4. Symbol n's window (taps 0 to 5) lies in words n, n-1 and
n-2: words n-1 and n-2 are read in T+8 (one in each macro) and word n in
T+9. The word n-2 read register is copied to a hold register at T+10, since
word n is read from the same macro in the next cycle. A symbol fill counter
(saturating at 512 symbols) replaces words n-1 and n-2 by zero for n < 1 and
n < 2. At T+G+11 the window is loaded into the staging register, which the
update lanes read from T+G+12 to T+3G+11. Every other access of the four
macros falls in another cycle for any slot timing, as the offsets in section
5.2 keep the next slot's write (T+S+4) and reads (T+S+8) apart from these.

7. Butterfly and Carrier Recovery
=================================

7.1 Butterfly
-------------

The branch sums of slot n are

    s_x = sum over k of h_xx[k] * zx[2n+1-k] + h_xy[k] * zy[2n+1-k]
    s_y = sum over k of h_yx[k] * zx[2n+1-k] + h_yy[k] * zy[2n+1-k]

with each coefficient first reduced to c (section 3). Row X holds h_xx[0..5]
as entries j = 0 to 5 and h_xy[0..5] as j = 6 to 11, and row Y holds h_yx
and h_yy alike. In group g lane l handles entry j = g * LANES + l, with tap
j of polarization x for j < 6 and tap j-6 of polarization y otherwise.
Each lane clears its accumulator at group 0 of a row.

7.2 Derotation
--------------

u = sat(round(s, 8), 16) is multiplied by the conjugate of the branch phasor
(c, s) held in the derotation's first cycle, as given in section 3.

7.3 Phase detector and error
----------------------------

The reference point of a symbol is d = (+-2048, +-2048). For a known symbol
(section 9) it comes from the reference code (b1, b0): d.i = -2048 if b1
else +2048, d.q = -2048 if b0 else +2048. For another symbol it is the hard
decision on z (d.i = -2048 if z.i < 0). The phase error, 18 bits, is

    p  = (z.q if d.i > 0 else -z.q) - (z.i if d.q > 0 else -z.i)
    pe = (-16384 if p < 0 else +16384) if pulled else p

A sign of zero counts as positive. The symbol is pulled when z.i and z.q
both differ in sign from d.i and d.q (z lies in the quadrant opposite d),
and, for a known symbol of the header in which the tracker locked (section
9.3), also when only one of them differs. Only a known symbol can lie
outside the quadrant of its reference point. Far from the reference phase
the detector has little slope, and at 180 degrees none. The fixed pull
turns theta by 2^18, 5.6 degrees, a symbol at the reset gains (kp = 4), so a
loop that locked half a turn out is inside the reference quadrant within 24
of the 62 known symbols that follow the lock, and at the reference phase by
the end of the header. After that header a symbol in a neighbouring
quadrant keeps the plain output, because an impulse on a pilot would
otherwise turn the loop by the full pull (22.5 degrees at kp = 6). A pulled
symbol does not change freq (section 7.4).

pe is forced to 0 when CONTROL.carrier is clear, and when the tracker is
locked, the symbol is not known and CONTROL.decision is clear. While the
tracker searches (section 9.3), every symbol is decided, whatever
CONTROL.decision says. The loop then turns any constant carrier phase
towards a quadrant centre, where the SOF correlation of section 9.2 holds.
Without it a phase near 45 degrees would put the SOF symbols on the axes,
about half of the SOF comparisons would fail, and the tracker would never
lock. The decided symbols leave the loop at a multiple of 90 degrees from
the reference phase, which the SOF correlation does not see, and the known
symbols after the lock turn it to the reference phase. The error e =
sat(round(d - z, 2), 12) is formed for every symbol.

7.4 Loop filter and NCO
-----------------------

With kp and ki from the branch's LOOP_GAIN register, symbol n gives

    freq(n+1)  = (freq(n) + round(pe, ki)) mod 2^24
    prop       = (pe << kp) mod 2^24
    theta(n+1) = (theta(n) + freq(n+1) + prop) mod 2^24

with pe sign-extended, except that freq(n+1) = freq(n) for a symbol with the
fixed pull of section 7.3. The pull is far from the true phase error, so
integrating it would leave a frequency error after the header that turns the
phase through the data slots. The integral term must be rounded. A plain
arithmetic shift rounds towards minus infinity and moves freq by about half
an LSB at every known symbol whose pe is not zero, and with CONTROL.adapt
set the coefficient update cancels the phase error that would pull freq
back, so freq runs away. Symbol n+1 is derotated by the phasor of
theta(n+1). freq and theta reset to 0 and the phasor to (2047, 6), the
table's value for theta = 0.

The table T has 256 entries, T[i] = round-half-up of 2047 sin(2 pi (i + 0.5)
/ 1024). For a 10-bit address a (quadrant a[9:8], index a[7:0]):

    lut(a) = T[i], T[255-i], -T[i], -T[255-i] for quadrants 0, 1, 2, 3

and the phasor of theta is c = lut(theta[23:14] + 256 mod 1024),
s = lut(theta[23:14]).

8. Update Engine
================

8.1 Back-rotation and step size
-------------------------------

The unrotated error of each branch is registered at the back-rotator's
input (the error register, at E). With the branch phasor (c, s) of the same
symbol and mu from STEP_SIZE:

    b.i = sat(round(e.i*c - e.q*s, 11 + mu), 12)
    b.q = sat(round(e.i*s + e.q*c, 11 + mu), 12)

One back-rotator serves both branches, X at E_x and Y at E_y = E_x + G.

8.2 Coefficient update
----------------------

For entry j of a row, with regressor r (tap j of polarization x, or tap j-6
of y, from symbol n's window):

    P.i = b.i*r.i + b.q*r.q
    P.q = b.q*r.i - b.i*r.q
    h   = sat(h + round(P, 6), 18)    for each part

The update of known symbol n is applied when CONTROL.adapt is set and the
tracker's miss count is zero (section 9.3). The symbol at which the tracker
unlocks writes the restart of section 9.3 in the same cycles instead, so a
restart follows the visibility rule of section 5.5 as an update does. Group g
of a row covers entries g * LANES to g * LANES + LANES - 1. The update lane
forms the partial products in its first cycle and adds the stored
coefficient as a third row in its second, so a group is read and written in
the same cycle.

8.3 Coefficient write and the reserved threshold
------------------------------------------------

xpic_coeff_write generates the row write enables from the tracker's update
flag, the adapt bit and the update group counter, and the restart strobe of
section 9.3 from the tracker's loss flag. It holds the
unrotated error of each branch. It decodes the ERROR_THRESHOLD register, which reads as zero
and ignores writes in the base revision. Its flip-flops are on an ungated
clock. The late change (section 14) adds the threshold.

9. Frame Tracker and References
===============================

9.1 Frame structure
-------------------

A PL frame holds a 90-symbol PL header (26-symbol SOF, 64-symbol PLSC), then
FRAME_SLOTS data slots of 90 symbols. With CONTROL.pilots set, a 36-symbol
pilot block follows every PILOT_PERIOD slots, except after the frame's last
slot. The frame is FRAME_SLOTS * 90 + 90 + 36 * floor((FRAME_SLOTS - 1) /
PILOT_PERIOD) symbols long with CONTROL.pilots set, and FRAME_SLOTS * 90 +
90 with it clear. A register value of 0 acts as 1.

Known symbols are the header and the pilots. Their reference index counts
the known symbols of a frame: header symbol p has index p, and symbol j of
pilot block b has index 90 + 36b + j. The reference memory of each
polarization holds code 2i+1 .. 2i of word w at index 16w + i, so it holds
4,096 references. An index of 4,096 or more wraps.

9.2 SOF correlation
-------------------

Each branch maps z to a quadrant q = 0, 1, 2, 3 for the signs (+,+), (-,+),
(-,-), (+,-) of (z.i, z.q), with a zero part counted as +, and keeps the
last 26 quadrants (quadrant 0 after core reset). The SOF bits are b_0 ..
b_25 of 0x18D2E82 (b_0 the most significant), and SOF symbol i has
quadrant p_i = (2 b_i + i) mod 4. For the window ending at symbol n the
branch count is the number of i = 1 .. 25 with
(q(n-25+i) - q(n-26+i)) mod 4 = (p_i - p_(i-1)) mod 4. The combined count
is the sum of both branches' counts (0 to 50), and symbol n is a hit when it
is at least SOF_THRESHOLD. The quadrants hold the SOF steps only while the
residual carrier phase lies near a multiple of 90 degrees, which the search
of section 7.3 brings about before the lock.

9.3 Tracking
------------

The tracker decides symbol m's frame position at T_m, using the hit of
symbol m-3, which is ready by then at every slot timing. Symbols 0 to 2
after reset see no hit.

* Unlocked: a hit of symbol m-3 locks the tracker, with symbol m at
  position 28 (symbol m-3 ended the SOF at 25), and clears the miss count.
  After an unlock no hit is taken for a time, given below.
* Locked: the position advances by one and wraps to 0 at the frame length.
  When symbol m is at position 28 of a frame other than the first, the hit
  of symbol m-3 is checked: a hit clears the miss count, and a miss
  increments it. The tracker unlocks at this symbol when the miss count is
  LOSS_LIMIT or more.
* Symbol m is known when the tracker is locked at m and its position is in
  the header or a pilot block. The known symbols from the lock to the end
  of that header are flagged for the pull of section 7.3. A known symbol
  updates the coefficients only while the miss count, after this symbol's
  check, is zero. FRAME_COUNT counts hits that lock or confirm, and
  LOSS_COUNT counts unlocks.

While the tracker is locked, FRAME_SLOTS, PILOT_PERIOD and CONTROL.pilots
are used only at the end of each data slot, to choose whether the next
header, a pilot block or another slot follows. A value written then acts
from the end of the first data slot that ends after the write. A
FRAME_SLOTS at or below the number of the current slot, counted from 1,
ends the frame after that slot. A PILOT_PERIOD at or below the slots
counted toward the next pilot block, the current slot included, places one
after that slot when CONTROL.pilots is set. While CONTROL.pilots is clear,
the count restarts at 1 in the slot after the one in which it reaches
PILOT_PERIOD. The frame then departs from section 9.1, so the SOF checks
that follow may miss and the frame may be lost.

A frame whose SOF was missed may be noise, so its known symbols do not
adapt the butterfly. The known symbols between the last hit and the first
missed check still update, and a burst that begins after a check can drive
the coefficients far from the channel before the miss. The SOF count would
then stay below SOF_THRESHOLD, with nothing adapting while the tracker is
unlocked. The bank therefore restarts at the loss. At the symbol at which
the tracker unlocks, with CONTROL.adapt set, every entry takes its reset
value in place of the symbol's update. The carrier loops restart from zero
at the same symbol (section 16.5), and the search of section 7.3 turns them
towards the channel's phase, as after a core reset. A frame lost to the
channel is therefore found again on the first clean SOFs, without software
action, whatever the known symbols after the last hit did to the bank. With
CONTROL.adapt clear nothing writes the bank, and it keeps its values.

The SOF windows after the unlock still hold symbols that the old bank and
loops filtered, and a bank driven far from the channel can echo the SOF a
symbol late, which would lock the tracker a symbol behind the stream. After
an unlock at symbol m the tracker therefore takes no hit at symbols m+1 to
m+F+27, where symbol m+F is the first to use the restarted bank at any
slot timing (section 5.5): F = 2 at LANES = 2 and 3, and 3 at LANES = 4. The
first lock after the loss can come at symbol m+F+28, on a hit whose window
of 26 symbols follows both restarts. The next frame's SOF ends at least
177 symbols after the unlock, long after the hold.

The reference word of a known symbol is read in T_m+1 from both memories,
and its codes reach each carrier by T_m+G+9 through staging registers
loaded at T_m+3 and T_m+9. The known, update, loss, search and lock-header
flags of symbol m (the search flag set while the tracker is unlocked at m)
are staged with them.

10. Output Buffer
=================

The output buffer holds up to four symbols, the oldest in the output
register that drives dec_valid and dec_data. A symbol written at the end of
T+2G+10 is visible on the port from T+2G+11 if the buffer was otherwise
empty. dec_valid is high whenever the buffer holds a symbol, and a transfer
removes the oldest. A credit is taken at each slot start and returned with
each transfer, so the buffer never overflows.

The credits are not held in a register. In every cycle they are counted
as four less the symbols held in the buffer and less the slots between
their start T and their write at T+2G+10, so an upset cannot leave the
count wrong. An upset in the buffer's own state can lose or repeat a
symbol, but cannot stop the slot starts.

11. Register Ring and Crossings
===============================

11.1 Protocol
-------------

The ring carries 16-bit flits at 50 MHz. Every flit is a header or a data
flit. The header fields are given in the following table.

=======  ========  ===================================================
Bits     Field     Meaning
=======  ========  ===================================================
15:13    node      target node of a request, answering node of a response
12       write     1 for a write, 0 for a read
11       response  1 for a response
10       error     in a response: the access failed; 0 in a request
9:0      address   register address (reference words below 0x200)
=======  ========  ===================================================

A packet is a header and its data flits, low half first: a write request
carries two data flits for a reference word (address below 0x200) and one
for a register; a read response carries the same; a read request and a write
response carry none. A response carries the write flag and address of its
request. The node's address is NODE_ID = 1. The node takes every request
whose node field is NODE_ID and forwards every other packet whole, two ring
cycles later, because every flit is registered at the ring inputs on the
west edge and again in the ring output register at the east edge. Every
request that the node takes gets exactly one response, unless a ring reset
cuts it (section 11.3). The ring master sends no further packet to any node
until the response to its last request has arrived, so a forwarded flit and
a response never meet. A request that arrives while the node is still busy
is dropped without a response.

11.2 Crossing
-------------

The node holds the address, write flag and write data of a request in
registers without reset, loaded only while the handshake is idle (request
and synchronized acknowledge both low). It raises a request, which the core
synchronizes. The core copies the held values on the rising edge of its
synchronized request, performs the access on the core register bus, loads
its read data register (without reset) while its acknowledge is low, and
raises the acknowledge. The node synchronizes the acknowledge, takes the
read data, drops the request and sends the response. The core drops its
acknowledge when it sees the request low.

11.3 Resets and the crossing
----------------------------

* The state of each reset is passed to the other domain through a
  synchronizer.
* A request that arrives while the node sees the core in reset is answered
  at once with the error bit, without a handshake. A handshake that a core
  reset cuts ends with the error bit when the node sees the reset before it
  starts the response. The ring_clk edges that bound each case and the
  outcome of the access are given in the Sargodha-XPIC Interface
  Specification, section 3.
* Either reset returns the handshake to idle. After its own reset, the core
  ignores the request until it has seen it low, so that no access is
  repeated. After a ring reset the node waits for the acknowledge to fall
  before it loads new held values. A write cut by a ring reset gets no
  response and may or may not be performed, with its own address and data.

12. Resets, Clocks and Test
===========================

12.1 Resets
-----------

Each reset is asserted at its pin asynchronously and released through a
two-stage synchronizer of its own domain. In the core domain every register
with a reset takes a reset that is asserted and released on core_clk, one
cycle after the synchronizer's output, so that no register in the fan-in of
an SRAM pin changes between clock edges. Only fe_ready and dec_valid also
clear at once, from the synchronizer's output. The ring domain's registers
clear asynchronously. Both clocks must run while either reset is low.

The minimum low time of each reset is four ring_clk cycles (80 ns, about 12
core_clk cycles), so that the other domain sees it through its two-stage
synchronizer with a cycle to spare. The following table says what each reset
does alone.

==========  ==========================================================================
Reset       Effect
==========  ==========================================================================
core_rst_n  clears the data path, coefficients (to their reset values), carrier loops,
            tracker, intake, output buffer and core registers; fe_ready and dec_valid
            are low until the core is out of reset; ring accesses get the error bit
ring_rst_n  clears the ring node; ring_out_valid is low until the ring is out of
            reset; the core data path and its registers are unchanged
==========  ==========================================================================

12.2 Clock Gating
-----------------

Every core_clk register bank that holds its value in most cycles is clocked
through a clock gate (xpic_clock_gate, on sg13g2_slgcp_1). The gate's
enable is the OR of the bank's load conditions, with core_reset added where
the bank resets, and the load conditions stay in the bank's own code. The
gate therefore removes only edges on which every register of the bank
would hold. The enables come from registers where they can: the slot
strobes of section 5, the register bus strobes, the intake's write pointer
and fe_ready, and one read flag for each SRAM. Two are combinational. The
gate of a read-data register also opens while the register is not zero,
so that it clears in the cycle after a read, and the gate of the bus
registers in xpic_core_regs opens on the rise of the synchronized request.

A gate's clock pin lies above its subtree, about 0.7 ns ahead of its
registers at the slow corner, so its enable has that much less time than a
register path. A gate on slot strobes therefore takes a copy of them,
registered beside the gate from the strobes a cycle earlier as the
scheduler shifts them (slot_tick[k-1] with core_reset low gives
slot_tick[k]). The gates on slot_tick[0] and slot_tick[1] take the
scheduler's registers directly, since no earlier strobe exists.

A read register captures its SRAM's output in the cycle after the macro
sampled MEN and REN high, which is the only edge after which that output
changes. A one-bit register beside each macro holds that flag, so the read
register holds the same word as one on the free clock would.

Every gate takes scan_en on its test enable, so every gated register is
clocked in shift mode. The func mode holds scan_en at 0.

A gate costs 2 to 5 uW on the workload. A register on the free clock costs
about 6 uW, and one behind a gate that opens in one cycle of twelve about
1 uW. A bank of fewer than 16 registers stays on the free clock, because
it would save less than 0.1 mW and add a branch that the clock tree must
balance.

Each gate drives one buffer, which feeds its bank's own subtree. Every
leaf of the core_clk tree, behind a gate or not, takes at most 6 sinks,
under the kit's fanout limit of 8, so that a late flip-flop can join a
leaf. The gate is placed beside its bank, ahead of that subtree. A leaf
whose registers all lie in one placement fence has its buffer inside that
fence, at their centre. The gated banks are given in the following table,
with the share of the workload's cycles in which each gate opens.

==========================  =================================  =========  =======================================  =======
Unit                        Bank                               Registers  Enable                                   Opens
==========================  =================================  =========  =======================================  =======
xpic_coeff_bank             coefficient row X, row Y           2 x 432    core_reset, a write or restart of the    16.2%
                                                                          row
xpic_regressor_history      regressor staging                  288        copy of slot_tick[G+11]                  7.9%
xpic_regressor_history      addresses and write data, X, Y     2 x 64     copy of slot_tick[3], [7], [8]           23.6%
xpic_regressor_history      read registers, four macros        4 x 48     read flag of the macro                   11.8%
xpic_regressor_history      word n-2 hold, X, Y                2 x 48     copy of slot_tick[10]                    7.9%
xpic_tap_line               tap lines                          288        core_reset, copy of slot_tick[3]         7.9%
xpic_carrier                loop registers, each branch        2 x 114    core_reset, copy of four loop ticks      31.6%
xpic_carrier                derotation, symbol, soft symbol    2 x 90     copy of three derotation ticks           23.6%
xpic_carrier                LOOP_GAIN and read data            2 x 39     register access                          0.1%
xpic_deskew                 counters, slot state, addresses    2 x 98     core_reset, slot_tick[0], [1]            15.8%
xpic_deskew                 read registers, two macros         4 x 48     read flag of the macro                   3.9%
xpic_deskew                 SKEW and read data                 2 x 42     register access                          0.1%
xpic_intake                 sample entries                     4 x 48     fe_ready and the write pointer           3.9 to 9.1%
xpic_output_buffer          symbol queue                       120        copy of slot_tick[2G+10]                 7.9%
xpic_core_regs              held access, CONTROL, read data    111        core_reset, request rise, access         1.4%
xpic_frame_tracker          SOF correlators, X, Y              2 x 52     core_reset, copy of one tick each        7.9%
xpic_frame_tracker          frame registers and read data      55         register access                          0.1%
xpic_frame_tracker          frame position                     40         core_reset, slot_tick[0]                 7.9%
xpic_frame_tracker          frame and loss counters            32         core_reset, a hit or a loss              0.1%
xpic_lms_update             back-rotator stages                54         copy of four rotator ticks               31.5%
xpic_lms_update             STEP_SIZE and read data            36         register access                          0.1%
xpic_reference_memory       read registers, two macros         2 x 32     read flag of the macro                   7.9%
xpic_reference_memory       ring read data                     32         third cycle after issue                  0.1%
xpic_butterfly              branch sum                         42         two sum ticks, a cycle early             15.8%
==========================  =================================  =========  =======================================  =======

Register access stands for core_reset, reg_write, reg_read or read data
that is not zero. The register counts are those of the synthesized
netlist, in which synthesis removes read-data bits that are always zero.
The shares were read from the gates' clock outputs in the power
analysis of the trial layout of release 1.1 (run records, Power Recovery
by Clock Gating). An SRAM that the workload never reads (the deskew line of
a polarization whose skew is zero) leaves its read gate closed.

The banks in the following table stay on the free clock.

===========================  =========  ===================================================
Bank                         Registers  Reason
===========================  =========  ===================================================
butterfly lanes              2 x 154    operands, products and accumulators load in all 12
                                        cycles of a slot, and slots fill 94.5% of the
                                        workload's cycles (a slot starts in 7.9% of them)
update lane products         2 x 40     load in 12 cycles of every slot, as the lanes
xpic_coeff_write             99         the late change of section 14 adds its flip-flops
                                        to this module's free leaves
slot strobes                 30         a shift register that moves in every cycle
SRAM enables, intake count   up to 29   small banks that load in every cycle
and pointers, output          a unit
register, tracker staging
ring node                    125        ring_clk, 0.27 mW in all
===========================  =========  ===================================================

12.3 Scan
---------

Full scan uses muxed-D scan flip-flops in nine chains, chains 0 to 7 on
core_clk and chain 8 on ring_clk. The ports scan_in and scan_out stand in
the RTL, with scan_out tied low until the chains are stitched. In
test_mode both reset synchronizers are bypassed.

13. Sizing and Floorplan
========================

13.1 Lane count
---------------

Trial synthesis at the slow corner counted 42,424 standard cells at
LANES = 2, 49,588 at 3 and 55,851 at 4 (Sargodha-XPIC Trial Synthesis by
Lane Count). Both loop budgets hold at every lane count (sections 5.3 and
5.4), so the lane count is the one whose count comes nearest 31,000, which
is LANES = 2. The block therefore has a 12-cycle slot and carries 11.67
Mbaud per polarization. The top module's default is LANES = 2.

13.2 Outline
------------

The outline is a 4:1 rectangle at 52% starting utilization, meaning the
standard-cell area after scan replacement plus the macro area, over the
core area, at the first placement. The 4:1 ratio is the core's. The die
adds a margin of 10 um on each side, rounded up to whole sites and rows,
so its ratio is 3.91:1. The derivation at LANES = 2, made from the netlist
at RTL freeze, is given in the following table.

==========================================  ===================
Item                                        Value
==========================================  ===================
Standard cells (42,823 cells)               577,133 um2
Scan replacement (4,499 flip-flops)         65,304 um2
Ten SRAM macros                             665,776 um2
Placed area                                 1,308,214 um2
Core at 52%                                 2,515,795 um2
Core, whole rows and sites                  3,175.20 x 793.80 um
Die                                         3,195.36 x 816.48 um
Utilization of the rounded core             51.90%
==========================================  ===================

The standard-cell count here is the flow's, after its own buffering, and
differs slightly from the synthesis count.

The floorplan script sets this core and die as fixed values, so an RTL
change after freeze cannot move the outline. It repeats the derivation from
the current netlist only as a report, with the starting utilization that the
netlist gives in the frozen core. The floorplan check fails when the
utilization at the first placement lies more than 0.5 points from 52%,
because the specification gives the figure to whole percent. An oversized
netlist is refused by that check (the LANES = 3 netlist gives 54.94%).

The RTL changes since the freeze take the first placement of LANES = 2
above the window (design review, finding U1). Synthesis builds LANES = 2
at the highest effort, which keeps the best of three builds by its estimate
and gives back about 10,700 um2 of standard-cell area at the same clock
against the medium build, and the first placement reads 53.41% in run
AF. The speed grade keeps the default effort, on which its own
outline was sized (section 17.4).

13.3 Floorplan
--------------

The deskew SRAMs lie in a row along the north edge and the regressor SRAMs
along the south edge, flush with the core edge and with their pin edges
facing the middle band. Each row has a 200 um gap at its centre, under the
front-end pins in the north and over the decoder pins in the south. The two
reference SRAMs are stacked at the west end of the middle band, with their
pin edges facing one shared channel that opens east, beside the ring input.
The logic lies in the middle band in data-flow order, the intake and tap
lines under the north gap and the output buffer over the south gap.

The power grid has Metal1 followpins and TopMetal1 stripes, which are the
block's supply pins, with Metal5 straps over the SRAMs crossing their
Metal4 supply pins. Signals route on Metal2 to Metal5, and TopMetal2 is
left to the chip.

13.4 RTL freeze
---------------

The RTL was frozen at commit 0ff030d (its rtl/ file hashes combine to
8d0d7049ed90). Synthesis of that RTL at LANES = 2 with the committed flow
constraints gives 42,823 standard cells (4,499 registers) and 576,937 um2
of standard-cell area, besides the ten SRAMs.
The freeze fixes the outline of section 13.2: a die of 3,195.36 x 816.48 um
(2,608,947.5 um2, 3.91:1) and a core of 3,175.20 x 793.80 um at
(10.08, 11.34), 4:1, at 52% starting utilization (51.90% after rounding to
whole rows and sites). After the
freeze an RTL change needs a reason from a report, a review or a failing
test, named in its commit message.

The changes made since the freeze are listed in the following table.

=======  ==========================================  ===========================
Commit   Reason                                      Change
=======  ==========================================  ===========================
c9781ca  port register check of the routed layout:   ring inputs registered at
         68 ring registers over 250 um from their    the west pins, so a flit is
         pins, 20 of them 3.2 mm away                forwarded two ring cycles
                                                     after it arrived (17 flops)
00b5dd0  review finding S4: one upset in the output  output credits counted in
         credit register stopped every slot start    every cycle from the symbols
                                                     held and the slots in
                                                     flight, with no register
0cbbce8  port register check of the routed layout:   slot start decided on the
         u_sched.slot_tick[0] took fe_valid (north)  registered intake count and
         and dec_ready (south) in one cycle and lay  on credits without the
         774 um from fe_valid                        current transfer, so a push
                                                     or a returned credit counts
                                                     one cycle later (5.1)
b5c2c61  power report of release 1.0: 36.5 mW on     35 clock gates on the banks
         the workload, 16.0 mW of it in 2,614        of section 12.2, and a read
         core_clk registers on the free clock, most  flag register beside each
         of which load in one or two cycles of       SRAM (10 flops)
         twelve
22d8cb0  sign-off rtl check: the gated intake        intake entries held in a
         entries were read as a memory with four     packed array
         write clocks, which no cell maps
0bd174d  sign-off slack: the carrier loop gate's     gates on slot strobes take
         decoded enable missed its gate check by     copies of the strobes
         0.035 ns                                    registered beside them
                                                     (15 flops)
7e09253  review finding S4 (release 1.3): one upset  triple registers with a
         of a setting, a pointer, the bus            scrub strobe, UPSET_COUNT
         controller or a carrier frequency left the  and UPSET_INJECT, voted bus
         block wrong until software or a core reset  strobes, loop reset on frame
         acted                                       loss (section 16)
f598c5f  speed grade of release 1.4: the bench       LANES defaults to the define
         instantiates the top without parameters,    XPIC_LANES, 2 when unset
         so a level's lane count needs another way   (section 17.1); no LANES = 2
         in                                          netlist changes
34b6a77  failing cases of release 1.6: at the reset  integral term rounded
         settings a clean stream lost its decisions  (7.4), and no coefficient
         as freq drifted, and a noise burst that     update while the miss count
         lost the frame left the block unlocked      is not zero (9.3), with an
         until a core reset                          update flag from the
                                                     tracker (3 flops)
bff9a61  failing case of release 1.7: a noise burst  restart of the coefficient
         that began after an SOF check drove the     bank at the loss, with the
         coefficients near zero before the first     main taps kept at the last
         missed check, and the block never locked    SOF hit (9.3), 84 flops
         again                                       and 2 clock gates
67dd8b9  failing case of release 1.8: at a carrier   every symbol decided while
         phase near 45 degrees and the reset         the tracker searches, a
         settings the tracker never locked, and      fixed pull opposite a known
         near 180 degrees the frame was lost again   point (7.3), and the bank
         and again                                   restart without the kept
                                                     main taps (9.3), 76 flops
                                                     and 2 clock gates fewer
3d027e9  failing cases of release 1.9: a loop        a pull outside the quadrant
         locked half a turn out made every decision  with the frequency held at
         wrong up to the first pilot block, and      a pulled symbol (7.3, 7.4),
         after a loss the tracker locked a symbol    and no SOF hit taken until
         late on a hit formed before the restart     the window follows the
                                                     restart (9.3), 7 flops
895ac2d  model of the threshold case: the pull       the pull outside the
         outside the quadrant turned the loop by     quadrant only in the header
         22.5 degrees at each impulse on a pilot     of the lock, with a flag
                                                     from the tracker (3 flops)
=======  ==========================================  ===========================

13.5 Planned size
-----------------

The requirements estimated about 31,000 standard cells. The block as built
at LANES = 2 holds 43,085 standard cells (4,845 registers, 43 clock gates)
in the flat netlist of the current RTL, 39% above that estimate, besides
the ten SRAMs. This is the corrected planned size. No logic was added or
removed to move the count. The clock gating of section 12.2 added 123
cells and 25 registers to the 43,162 cells of release 1.0, and the upset
protection of section 16 added 1,311 cells and 286 registers to the
43,285 cells of release 1.2. The rounded integral term and the update flag
of release 1.6 added 112 cells and 3 registers, and the restart of the
coefficient bank of release 1.7 added 390 cells, 84 registers and 2 clock
gates. Release 1.8 removes the restart's kept main taps (76 registers and
2 clock gates), adds the phase detector's search and pull of section 7.3,
and synthesizes LANES = 2 at high effort (section 13.2), which together
leave 1,519 cells fewer than release 1.7. Release 1.9 adds the flags of the
pull and the hold after a loss (10 registers), and synthesizes LANES = 2 at
the highest effort, which leaves 494 cells fewer than release 1.8.

The share of each unit is given in the following table, generated by
make unit-sizes (scripts/unit_sizes.py) from a synthesis of the same RTL
that keeps the module borders for this report alone. Its total is 259 cells
(0.6%) above the flat netlist's, and every unit includes its submodules.

=========================  =========  ========  =========  ============  ======
Unit                       Instances     Cells  Registers  Area (um2)    Share
=========================  =========  ========  =========  ============  ======
xpic_carrier                       2    11,739        626       136,425   27.1%
xpic_lms_update                    1     9,016        282        98,107   20.8%
xpic_butterfly                     1     7,607        351        87,615   17.6%
xpic_coeff_bank                    1     4,115        864        71,737    9.5%
xpic_regressor_history             1     2,181        736        49,127    5.0%
xpic_deskew                        2     1,807        530        37,671    4.2%
xpic_frame_tracker                 1     1,644        322        28,069    3.8%
top-level logic                    1     1,600          1        14,132    3.7%
xpic_intake                        1       769        218        15,765    1.8%
xpic_output_buffer                 1       751        181        14,252    1.7%
xpic_tap_line                      1       613        289        16,986    1.4%
xpic_core_regs                     1       587        152        11,708    1.4%
xpic_ring_node                     1       459        125         9,013    1.1%
xpic_reference_memory              1       354        125         8,211    0.8%
xpic_scheduler                     1        96         39         2,491    0.2%
xpic_reset_sync                    2         6          4           232    0.0%
Total                                   43,344      4,845       601,542  100.0%
=========================  =========  ========  =========  ============  ======

The two carrier loops, the update engine and the butterfly hold two thirds
of the cells: the complex multipliers of the rotators, the
multiply-accumulate lanes and the update lanes, and the loop filters and
NCOs with their sine tables. The coefficient bank holds the 24 complex
coefficients in flip-flops. Synthesis keeps every register of the RTL under
its own name for the equivalence and scan checks, which costs about 5% in
cells.

14. Late Change
===============

14.1 Change
-----------

The late change makes the update engine skip the update of a branch's row
for a known symbol whose unrotated error is too large. The threshold t is
ERROR_THRESHOLD[7:0], in units of 16 error LSBs, reset value 255. A row is
skipped when t is not 255 and ``(|e.i| + |e.q|) >> 4 > t``, with the error of
that row's branch. 255 means never skip, so software written for the base
revision, which never writes the register, sees no change. It is not part
of the base revision.

ERROR_THRESHOLD is a protected setting. It is held in three voted copies
(u_update.u_coeff_write.u_threshold) on core_clk, with its reset value built
in the data logic, and a write to it while UPSET_INJECT is not zero loads
the named copy alone. Copies that differ set the update engine's upset
flag (u_update.upset), which the base holds for STEP_SIZE alone. Like the
base's copies, the three copies of each bit lie at least 20 um apart,
outline to outline, and each copy's next-state gates lie beside it.

The change can be built in two ways. The all-layer revision (xpic_eco) adds
new cells to the routed base and may move up to 200 of its cells. The
metal-only revision (xpic_meco) uses spare cells that the base already holds
and changes only metal and via masks, for the case where the change is
approved after the base masks are made.

14.2 Spare Cells
----------------

The spare cells are placed by the flow after the first global placement,
with the scan stitching (flow/spares.tcl). They are not part of the RTL.
Each spare's inputs are tied low through its cluster's tie cell and its
outputs are left open. Spare flip-flops are scan flip-flops (sg13g2_sdfrbpq_1)
on core_clk, whose data pin is tied low and whose reset pin is tied high
through the cluster's tie cells, as every base flip-flop's is. They are
stitched into the chains and clocked from ungated leaves of the tree, which
clusters them with at most 6 sinks a leaf. Spare gates are marked dont_touch,
so that repair neither sizes nor removes them. Every spare is placed FIRM on
a legal site, so later placement and repair leave it where it stands.

The kit's floor is the late change mapped onto the library by synthesis,
on the base's own signals: the held error registers, the slot strobes
u_sched.slot_tick[16], [17], [22] and [23], the address and write data
registers of the register bus, the copies of the bus controller's state and
access kind and of UPSET_INJECT, core_reset, the present and next state of
the update flags, and the next state of the update engine's upset flag.
The base holds the register strobes and the copy select only as gates, so
the floor decodes them again from the votes of their copies. The floor is
mapped in the four parts given in the following table.

=================  ======================  ================================  ==============================
Part               Module                  Mapping                           Place
=================  ======================  ================================  ==============================
Address decode     spare_bus.sv            25 gates                          beside the register bus
Coefficient write  spare_logic             203 gates, 1 flip-flop            north of the coefficient write
Threshold copy     spare_copy              10 gates, 8 flip-flops, built     one zone for each copy
                                           three times
Upset flag         spare_upset             1 gate                            beside u_update.upset
=================  ======================  ================================  ==============================

The last three modules are in eco/spare_logic.sv, with eco/spare_logic.sdc.
The coefficient write part holds the skip flag, the read data, the
threshold's vote and the flag of differing copies. The majority gates
serve all three copies, and each copy's part holds only its next-state
gates, so that these lie beside its flops. The threshold's synchronous
reset to ones is built in the data logic, so the spare flops' reset pins
stay tied off. make spare-kit repeats the mapping and fails if a cluster
holds any cell type of its part less than twice as often as the change
uses that part.

The kit is given in the following table. The local copies and extras lie
north of the coefficient write fence, so its free sites stay for the
all-layer revision. The copy clusters of copy A lie beyond the west end of
the fence, those of copy B over its middle and those of copy C beyond its
east end, one zone for each copy, 46 um north of the fence. Each zone holds
that copy from both local copies, so a copy that falls back on the other
local copy's spares stays apart from the other two copies as well.
flow/spares.tcl measures the gap between the flops of any two copies and
stops below 20 um. The bus cluster lies at the centre of the register bus's
registers, and the upset cluster and each strobe cluster beside their
registers as the first placement put them.

==============  ========  =====================================================  ==========
Cluster         Count     Content                                                Area (um2)
==============  ========  =====================================================  ==========
Local copies    2         each the coefficient write part: 203 gates of 20       2 x 2,054
                          types and a scan flip-flop, with 2 tie cells and 2
                          antenna diodes
Copy clusters   6         each the threshold copy part: 8 a22oi_1, a nor2_1, a   6 x 626
                          nor2b_1 and 8 scan flip-flops, with 2 tie cells;
                          copies A, B and C for each local copy
Local extras    1         4 inv_2, 2 nand2_2, 2 nor2_2, 2 a21oi_2, 4 buf_2,        352
                          4 buf_4, 8 dlygate4sd3_1, 2 tie cells, 2 diodes
Bus             1         the decode twice and 14 buf_4, with ties and diodes      715
Upset           1         2 or2_1, with ties                                        33
Strobes         4         2 buf_4 each, with ties and diodes                     4 x 54
Background      6         inv, nand2, nor2, a21oi, o21ai, xor2, mux2, buf_2,     6 x 185
                          dlygate4sd3_1, a scan flip-flop, 2 tie cells and
                          2 diodes each, along the middle band
Total           746                                                              10,291
==============  ========  =====================================================  ==========

The spares' area is 0.41% of the core. On the base of the release 1.3 RTL,
the first placement holds 53.19% without them and 53.60% with them. The
base's router would run its wires over an open output pin, so a short
Metal2 obstruction over each spare gate's output keeps a landing free, and
the metal-only change removes it. The router's report counts spacing
markers between a tie net and such an obstruction, which stand for no
shape of the GDS.

14.3 Metal-Only Revision
------------------------

The metal-only revision is built by make meco-layout from the routed base
(eco/meco.mk). eco/meco.tcl maps the change onto spares that keep their
instance names.

- The coefficient write part takes one local copy, each gate on a spare of
  its type near the cells that it reads. Gates of one type then trade
  spares while the wire length of their nets falls, and gates with four or
  more loads take the drive-2 and buf_4 spares of the extras.
- Each copy of the threshold takes the copy cluster of its own zone in that
  local copy, its eight flops and its next-state gates. The skip flag takes
  the local copy's flop. The flops' outputs already lead on along the scan
  chain.
- The address decode takes the bus cluster. The three copy loads, the read
  select and the eight write data bits cross the die through buf_4
  repeaters of the bus cluster, so that no base net takes the long wire.
- The flag of differing copies runs some 1 mm west through a buffer of the
  extras to the upset cluster, whose OR gate adds it to the update engine's
  upset flag ahead of u_update.upset.
- Each slot strobe is taken through a buffer of the strobe or background
  clusters, from its register's output or from a copy in its tree whose
  driver has a drive of 4 or more and fewer than 8 loads. The pair with the
  shortest way to the fence is taken, with 50 um counted for each stage of
  the tree ahead of the copy, so that the strobes' trees in the base keep
  their wires.
- A gate reads any other base signal from the buffered copy whose driver
  lies nearest, if that copy drives fewer than 8 loads.
- The data pins of update_x, update_y, reg_rdata[7:0] and u_update.upset
  move to the new logic's outputs, and their old next-state logic is read
  as an input, so no base logic is replaced or left without a load.

Only the nets whose pins changed are routed (eco/meco_route.tcl). In a
session of their own every other signal net is made a special net whose
shapes are its routed wires, so the router treats them as fixed metal, and
the routed nets are spliced back into the patched DEF (eco/def_splice.py).
Routing stays on Metal2 to Metal5. Diode insertion is off and fill is never
touched. A spare whose pins the router cannot reach is passed over and the
change is mapped again. eco/meco_final.tcl checks the antenna rules on the
result, and the flow's final report and GDS steps write the views.

Metal1 is kept as the base's. A via that the router lands on a spare pin
left open in the base can reach beyond the cell's Metal1, so
eco/metal1_spares.py compares Metal1 with the base's GDS after each round,
and a spare under a difference is passed over and the change mapped again.
A difference that lies on no spare stops the build.

The masks that may differ from the base are Metal1 to Metal5 and Via1 to
Via4. make meco-masks compares the two GDS files layer by layer
(eco/gds_layers.py) and fails on any other layer, any moved or changed cell,
and any file that it cannot read. make meco-masks-fault shows it failing on
an Activ rectangle and a moved inverter, and refusing an empty file.

15. Unit Interfaces
===================

The units meet on the signals in the following table. Times follow section
5.2: "T+k" is the cycle at whose end a register is loaded, and the value is
seen from cycle T+k+1.

========================  ===============================  =====================================================
Signal                    From, to                         Rule
========================  ===============================  =====================================================
slot_tick[31:0]           scheduler, every unit            bit k is high in cycle T+k of every slot
pair_x, pair_y [47:0]     intake, deskew                   head pair of the intake FIFO, taken at T
deskewed_x, _y [47:0]     deskew, tap lines and history    combinational in cycle T+3
tap_x, tap_y [6][23:0]    tap lines, butterfly             loaded at T+3
coeffs [24][35:0]         coefficient bank, lanes, update  entry r*12+j, {i[17:0], q[17:0]}, r = 0 for row X
coeff write port          update, coefficient bank         valid, restart, row, group, LANES values, in the
                                                           write cycle
branch_sum [55:0]         butterfly, carriers              {i[27:0], q[27:0]}, loaded at T+G+6 (X), T+2G+6 (Y)
z [31:0]                  carrier, tracker                 derotated symbol, loaded at T+OFF+8 (OFF = G or 2G)
error [23:0]              carrier, update                  combinational in cycle T+OFF+9, registered in the
                                                           update engine's error register
phasor [23:0]             carrier, update                  {c[11:0], s[11:0]} of the current symbol
soft [19:0]               carrier, output buffer           loaded at T+OFF+9
sym_known, sym_code_x,    tracker, carriers                symbol n's values from T+10 to T+S+9
sym_code_y
sym_update                tracker, update                  symbol n's update flag from T+10 to T+S+9
sym_lost                  tracker, update                  symbol n's loss flag (section 9.3) from T+10 to
                                                           T+S+9
sym_search                tracker, carriers                high while the tracker is unlocked at symbol n
                                                           (section 7.3), from T+10 to T+S+9
history window            history, update                  taps 0 to 5 of x then of y, from T+G+12 to T+3G+11
[12][23:0]
reg_addr[9:0],            core registers, every unit       one-cycle strobes reg_write and reg_read; units
reg_wdata[31:0]                                            return reg_rdata (zero when not addressed) in the
                                                           cycle after reg_read, through an OR tree
ref access port           core registers, reference mem.   request, write, address[8:0], data[31:0]; the
                                                           memory returns ref_ack with read data when done
========================  ===============================  =====================================================

16. Upset Protection
====================

16.1 Protected state
--------------------

The block is part of a radiation-tolerant receiver. A register whose one
upset leaves the block wrong until software or a core reset acts, or in a
state that traffic cannot leave, is held in three copies. The list was
found by reading every register of the RTL and is given in the following
table. It holds 133 bits in the base revision and 141 bits in the
late-change revisions, each bit in three flip-flops.

================================  ================================  =======  =============
Register                          Instance                          Bits     Clock
================================  ================================  =======  =============
CONTROL                           u_regs.u_control                  4        access gate
UPSET_INJECT                      u_regs.u_upset_inject             2        access gate
Bus controller state              u_regs.u_state                    3        core_clk
Bus controller access kind        u_regs.u_write                    1        core_clk
SKEW_X, SKEW_Y                    u_deskew_x.u_skew, _y.u_skew      2 x 10   register gate
LOOP_GAIN_X, _Y (kp)              u_carrier_x.u_kp, _y.u_kp         2 x 3    register gate
LOOP_GAIN_X, _Y (ki)              u_carrier_x.u_ki, _y.u_ki         2 x 4    register gate
Carrier frequency freq            u_carrier_x.u_freq, _y.u_freq     2 x 24   loop gate
STEP_SIZE                         u_update.u_mu                     4        register gate
FRAME_SLOTS                       u_frames.u_frame_slots            9        register gate
PILOT_PERIOD                      u_frames.u_pilot_period           5        register gate
SOF_THRESHOLD                     u_frames.u_sof_threshold          6        register gate
LOSS_LIMIT                        u_frames.u_loss_limit             3        register gate
Intake count                      u_intake.u_count                  3        core_clk
Intake write select               u_intake.u_write_select           4        core_clk
Intake pair select                u_intake.u_read_upper             1        core_clk
Output buffer head, tail, count   u_out.u_head, u_tail, u_queued    3 x 2    core_clk
ERROR_THRESHOLD (late change)     u_update.u_coeff_write.           8        core_clk
                                  u_threshold
================================  ================================  =======  =============

The settings are the 65 bits of the ring-written registers of the
interface's register map. The bus controller's state and access kind are
held because one upset could start an access with stale address and data,
and write them into all three copies of a setting. The pointers and counts
of the intake and the output buffer must agree with each other, and
nothing resynchronizes them after an upset.

A carrier's frequency is loop state, but an upset of bit 13 or above is
pulled in over thousands of symbols, and one of bit 16 or above can make
the tracker lose the frame (section 16.8). freq is therefore held in three
copies as well.

Two other counts are derived in every cycle instead of being held, as the
output credits are. The regressor history's read word and its two
parities follow from the write word and the slot strobes between the
steps (read word = write word less the number of slot_tick[8:4] bits
set), and the tracker's count of held SOF hits is 3 less the number of
slot_tick[2G+11:1] bits set. An upset of the history's write word then
shifts reads and writes alike and lasts at most one pass of the history.

16.2 Triple registers
---------------------

A protected register is an instance of xpic_triple, named after the
register, whose flip-flops are copy_a, copy_b and copy_c. Every user reads
the bitwise majority of the three. At each edge of its clock a copy loads
its reset value when core_reset is high, the new value when it is written,
and otherwise the majority. One upset is therefore outvoted at once and
mended at the copy's next edge. A state register loads its next state,
computed from the majority, into all three copies.

Copies on a gated clock share their bank's gate. Every such gate opens at
least once in 256 core cycles, on the scrub strobe of the scheduler (an
8-bit free-running count, high for one cycle when it wraps), so that a wrong
copy never waits for the next ring access. A write at the edge of a scrub
wins. core_reset stays in every gate's enable, and the copies shift through
the gate's test enable like every other register.

The copies carry the keep attribute and distinct names, so that synthesis
cannot merge them. make copies (make eco-copies and make meco-copies for
the late-change revisions) counts three copies of every protected bit in
the synthesized and final netlists of each revision, against the list in
scripts/protected_bits.txt.

16.3 Upset count and injection
------------------------------

UPSET_COUNT counts the clock edges at which the copies of any protected
register differed, one count for each core_clk edge however many registers
differed at it. The flags are registered once on their way, so an edge is
counted one cycle later. The count saturates at 255 and is cleared by its
read. A flag that arrives at the read's own edge is kept for the next read.

UPSET_INJECT names one copy (1 for A, 2 for B, 3 for C, 0 for none). While
it is not zero, the next ring write to a setting (CONTROL, SKEW_X, SKEW_Y,
LOOP_GAIN_X, LOOP_GAIN_Y, STEP_SIZE, ERROR_THRESHOLD, FRAME_SLOTS,
PILOT_PERIOD, SOF_THRESHOLD or LOSS_LIMIT) loads that copy alone, and
UPSET_INJECT clears at the same edge. In the base revision a write to the
reserved ERROR_THRESHOLD only clears UPSET_INJECT. UPSET_INJECT is itself a
triple register. Core reset clears both registers.

An injected write changes no output, since the other two copies outvote it.
If the written field differs from the register's in any bit, UPSET_COUNT
counts exactly one edge, at the next edge of that register's bank: the next
ring access of any address, the next scrub strobe or a core reset,
whichever comes first. Reserved bits of the written value do not count. A
core reset also clears UPSET_COUNT, so an injection that a reset mends is
not counted. A read at least 300 cycles after an injection sees it.

16.4 Bus controller
-------------------

The register bus controller of xpic_core_regs holds its state and access
kind in triple registers. Its strobes reg_write, reg_read and ref_request
are decoded from the voted state, with one state of its own for the
reference request, and core_ack is loaded from the next state in every
cycle. The timing of every access is that of section 11.

16.5 Carrier loops after a frame loss
-------------------------------------

When the tracker unlocks at symbol m (section 9.3), both carriers replace
symbol m's loop update by their reset state: freq(m+1) = 0 and theta(m+1) =
0, so symbol m+1 is derotated by the phasor of theta = 0, (2047, 6). Later
symbols follow section 7.4. Without this, an upset of a high frequency bit
turns each symbol a quarter turn or more, the SOF count no longer reaches
SOF_THRESHOLD, and the decided symbols of the search (section 7.3) cannot
pull in an offset that large. The coefficient bank restarts at the same
symbol (section 9.3), and the search of section 7.3 turns the loops towards
the channel's phase, so after a frame lost to the channel the tracker locks
on the first clean SOFs. The tracker and the loops otherwise recover
through traffic. With freq held three times, this reset is what remains for
two upsets in one bit's copies, and for a frame lost to the channel. The
times measured by the upset bench are given in section 16.8.

16.6 Reference memories
-----------------------

All 32 bits of a reference word hold codes, so there is no room for a check
bit, and no hardware signature is kept. Software scrubs the memories, as
the interface notes state. Tracker reads take the memory port ahead of ring
reads. The deskew and regressor SRAMs are rewritten on every pass, so an
upset there lasts at most one pass.

16.7 Placement of the copies
----------------------------

The outlines of any two copies of one protected bit lie at least 20 um
apart, so that one particle track cannot upset two of them. The flow keeps
copies A, B and C of each bank in separate placement groups, with each
copy's voter in its group, and the same targets measure the smallest gap
between the outlines of the copies of each bit in the final DEF of each
revision. make copies-fault shows both checks failing, on a netlist with
two copies merged and on two copies 20 um apart centre to centre in one
row.

16.8 Budget and recovery times
------------------------------

The protection holds 133 bits of the base in 399 flip-flops, 266 more
than one copy each. With the voters, the scrub count, UPSET_COUNT and the
upset flags, synthesis gives 4,824 registers against 4,538 and 22,872 um2
more cell area than release 1.2. The first placement reads 53.55% with the
spare cells and 53.29% without, above the window of 51.5 to 52.5% in the
fixed outline. Three attempts at room were made, and the best figure is a
listed miss (run record of release 1.3). Recovery counted only where the
final cell area fell as much as the first placement's. Power on the
workload is given in the run record, against the goal of 31.0 mW.

The times that the upset bench measured after upsets outside the
protection, or in state that traffic refreshes, are given in the following
table, in symbols after the upset, at LANES = 2 for frames of 306 symbols
and a LOSS_LIMIT of 3. At LANES = 3 the figures differ by a few symbols,
except that bits 19 to 23 of Y with CONTROL.adapt = 1 are lost within 816
symbols and settled within 1,473.

==============================================  ==================================================
Upset                                           Recovery
==============================================  ==================================================
one copy of any protected bit                   none needed: the ports match a block without the
                                                upset, and the copy is mended within 256 cycles
all three copies of freq bit 0 to 11            output within 8 LSB of the unflipped block at once
all three copies of freq bit 12 (adapt 1) or    settled within 1,419 symbols (adapt 1) or 1,881
12 to 13 (adapt 0)                              (adapt 0), the frame kept
all three copies of freq bit 13 to 18 (adapt    not settled within 11 frames; the frame is kept,
1) or 14 to 20 (adapt 0)                        as the loop pulls the error in slowly
all three copies of freq bit 19 to 23,          frame lost 695 to 1,725 symbols after the upset,
CONTROL.adapt = 1, but bit 19 of X              the loops and the coefficient bank restart, locked
                                                again one frame later and settled within 2,412
                                                symbols of the upset
all three copies of freq bit 19 (X),            frame lost 2,671 symbols after the upset, locked
CONTROL.adapt = 1                               again one frame later, not settled within 11
                                                frames
all three copies of freq bit 21 to 23,          frame lost 661 to 707 symbols after the upset, the
CONTROL.adapt = 0                               loops reset, locked again one frame later and
                                                settled from the relock on
history write word, any bit                     within 1 LSB at once, one pass of the history
                                                (512 symbols) at most
one slot strobe lost or added                   settled within 5 symbols (one symbol lost or
                                                added at the decoder port)
reference word, mended by the software scrub    output unchanged if mended before use, else
                                                settled within one frame of the reload
==============================================  ==================================================

16.9 Not protected
------------------

Two upsets in two copies of one bit within one scrub period, an upset of the
bus controller's address or data while a ring access is in flight, and
transients on the clock, reset and scan trees are outside this protection.
So are the coefficients, which adaptation refreshes but which stay wrong
while CONTROL.adapt is 0, the ring node in the ring clock domain, whose
stuck handshake a ring reset clears without disturbing the core, the
statistics FRAME_COUNT, LOSS_COUNT and UPSET_COUNT, and registers that
traffic reloads within one pass.

17. Speed Grade
===============

Release 1.4 adds the speed grade xpic_lanes3, the block at LANES = 3. It
carries one symbol of each polarization every 8 cycles, 17.5 Mbaud at
140 MHz. Its RTL is that of the release 1.3 base, with the upset
protection of section 16 and without the late change of section 14, and it
is laid out in an outline of its own. Whatever this section does not give
follows the earlier sections read at S = 8 and G = 4.

17.1 Lane count
---------------

The lane count of a level is set in its design file. The default of the
top's LANES parameter is the define XPIC_LANES, or 2 where the define is
not set, because the testbench instantiates the top without parameters.
Synthesis takes the make variable LANES (2 when not given) and passes it as
the same define. The lane count of each level is given in the following
table.

================  ======================  ==============  =====  ============
Level             Design file             Define          LANES  Late change
================  ======================  ==============  =====  ============
xpic              design.json             none            2      not applied
xpic_eco          design_eco.json         none            2      all layers
xpic_meco         design_eco.json         none            2      metal only
xpic_lanes3       design_lanes3.json      XPIC_LANES=3    3      not applied
xpic_lanes3_eco   design_lanes3_eco.json  XPIC_LANES=3    3      all layers
xpic_lanes3_meco  design_lanes3_eco.json  XPIC_LANES=3    3      metal only
================  ======================  ==============  =====  ============

The testbench runs the speed grade's levels on their own cases in
tests/cases/lanes3, which tests/gen_cases.py --lanes 3 makes from the
reference model. Every run of those levels gives that folder as the case
root, and the testbench refuses a case whose lane count differs from the
block's. The
front-end pause of the frame-loss case starts at a cycle that scales with
the slot, and the LANES = 2 cases are unchanged.

17.2 Schedule
-------------

The timing within a slot is the LANES = 3 row of the tables of section
5.2. The loop budgets of sections 5.3 to 5.5 come out as given in the
following table, with A the last X accumulation (T+9) and E the X error
(T+13).

==================================  ==============  ===========  ============
Figure                              Rule            LANES = 3    Budget
==================================  ==============  ===========  ============
X phasor registered                 A+7             T+16         A+8
Next X symbol's first derotation    A+S+2           T+19
Carrier loop cycles to spare        S-6             2
Last X coefficient write            E+3+12/LANES    E+7, T+20
Last Y coefficient write            E+3+24/LANES    E+11, T+24   E+16
Update cycles from E                2G+3            11           16
First slot start to see an update   T_n+G+10        T_n+14
Delay for slot n+1 to see it        10-G            6 cycles
==================================  ==============  ===========  ============

The Y carrier loop has the same margin, G cycles later. At full rate slot
n+2 starts 16 cycles after slot n and sees its update.

The strobes of the output buffer write and of the late change move with G
as given in the following table.

=====================================  ======  =========  =========
Strobe                                 Rule    LANES = 2  LANES = 3
=====================================  ======  =========  =========
Output buffer write (section 10)       2G+10   22         18
X error judged (late change)           G+10    16         14
update_x cleared (late change)         G+11    17         15
Y error judged (late change)           2G+10   22         18
update_y cleared (late change)         2G+11   23         19
=====================================  ======  =========  =========

xpic_lanes3 does not apply the late change, but carries the spare kit
of section 14.2 so that the change can later go in on metal alone. Such a
change reads bits 14, 15, 18 and 19, so the strobe clusters of the spare
kit and the strobes of the metal-only mapping (section 14.3) are taken
from G, and lie beside bits 14, 15, 18 and 19 at LANES = 3 in place of
bits 16, 17, 22 and 23.
The last strobe that the RTL uses is T+3G+11 (T+23), so synthesis keeps 24
strobe bits in place of 30.

17.3 Planned size
-----------------

The size of each unit at both lane counts is given in the following table,
from make unit-sizes and make unit-sizes LANES=3 on the same RTL, made as
in section 13.5. Each unit includes its submodules, and the area is that
of the standard cells.

=========================  ========  ========  =========  ==========  ==========  =========
Unit                       Cells, 2  Cells, 3  Increment  Area, 2     Area, 3     Increment
                                                          (um2)       (um2)       (um2)
=========================  ========  ========  =========  ==========  ==========  =========
xpic_lms_update               9,249    12,646     +3,397      99,433     133,952    +34,519
xpic_carrier (2)             12,537    12,638       +101     141,672     142,486       +814
xpic_butterfly                7,806    11,386     +3,580      88,658     128,917    +40,259
xpic_coeff_bank               4,293     4,596       +303      73,130      74,554     +1,424
xpic_regressor_history        2,198     2,189         -9      48,640      48,729        +89
xpic_deskew (2)               1,862     1,841        -21      37,653      37,407       -246
top-level logic               1,690     1,695         +5      15,222      15,217         -5
xpic_frame_tracker            1,594     1,612        +18      26,857      26,939        +82
xpic_output_buffer              758       776        +18      14,024      14,082        +58
xpic_intake                     734       735         +1      15,329      15,358        +29
xpic_core_regs                  612       618         +6      11,700      11,717        +17
xpic_tap_line                   608       617         +9      16,957      16,994        +37
xpic_ring_node                  467       466         -1       9,078       9,081         +3
xpic_reference_memory           359       361         +2       8,190       8,190          0
xpic_scheduler                   99        88        -11       2,538       2,152       -386
xpic_reset_sync (2)               6         6          0         232         232          0
Total                        44,872    52,270     +7,398     609,314     686,009    +76,695
=========================  ========  ========  =========  ==========  ==========  =========

The butterfly and the update engine take 6,977 of the 7,398 cells added,
in the third multiply-accumulate lane and the third update lane, and the
coefficient bank, whose write port carries three values, takes 303 more. The
registers grow from 4,824 to 5,008, the third butterfly lane's 154 and 36
in the update engine, less six slot strobes.

The flat synthesis figures of both lane counts are given in the following
table, besides the ten SRAMs. The total by unit at LANES = 3 lies 272
cells (0.5%) above the flat count.

=========================  ============  ============  ============
Figure                     LANES = 2     LANES = 3     Increment
=========================  ============  ============  ============
Standard cells             44,596        51,998        +7,402
Registers                  4,824         5,008         +184
Clock gates                43            43            0
Standard-cell area         607,240 um2   684,020 um2   +76,780 um2
=========================  ============  ============  ============

17.4 Outline
------------

The outline is derived from the first synthesis at LANES = 3 by the rule of
section 13.2. The standard cells after scan replacement, the ten SRAMs and
the spare kit fill a 4:1 core to 52% at the first placement, and the
margins to the die are those of the base, 10.08 um at the sides and
11.34 um at the top and bottom. The derivation is given in the following
table.

=======================================  ==============  ===============
Item                                     Count           Area (um2)
=======================================  ==============  ===============
Standard cells of the netlist            51,998          684,242.9
Scan replacement of the flip-flops       5,008           72,692.1
SRAMs                                    10              665,776.2
Spare kit                                746             10,291
At the first placement                                   1,432,937
Core at 52%                                              2,755,648
=======================================  ==============  ===============

The height of a 4:1 core of that area is 830.0 um, which rounds up to 220
rows of 3.78 um, 831.60 um. The width is four times the height, 3,326.40 um
or 6,930 sites. The outline of each level is given in the following table,
with its first placement in run AF.

=============  ======================  ======================  ===========  =============
Level          Core (um)               Die (um)                Die (mm2)    First
                                                                            placement
=============  ======================  ======================  ===========  =============
xpic           3,175.20 x 793.80       3,195.36 x 816.48       2.609        53.41%
xpic_lanes3    3,326.40 x 831.60       3,346.56 x 854.28       2.859        51.76%
=============  ======================  ======================  ===========  =============

The outline is fixed in the floorplan script, and the floorplan check
holds the first placement of xpic_lanes3 to 51.5 to 52.5% and its core to
4:1. The middle band between the SRAM rows gains 37.8 um of height and the
core 151.2 um of width. The macro rows, the reference memories, the pins
and the fences of sections 13.3 and 16.7 are placed by query from the
core, as in the base.

17.5 Power estimate
-------------------

The power limit of the speed grade is 41.9 mW on its own workload
(tests/cases/lanes3/workload, the power run that its sign-off
configuration names). This is the release 1.3 base's measured 27.97 mW at
11.67 Mbaud taken to 17.5 Mbaud, the same energy per symbol.

The estimate is built by unit. No power by unit is on record for release
1.3, so the release 1.3 column below takes the figures of the record run
of xpic in release 1.2 (27.068 mW, Sargodha-XPIC Spare Cells, Metal-Only
Revision and Release 1.2, section 7) and adds the 0.902 mW by which the
release 1.3 record run exceeds it (27.97 mW, Sargodha-XPIC Upset
Protection and Release 1.3, section 2) as the share of the upset
protection. Each share falls in one of three groups.

* Power that does not grow with the symbol rate: the shared clock tree,
  the register ring, the scheduler, the coefficient write registers on the
  free clock, the spare cells, the reset synchronizers and the copies of
  the upset protection.
* The butterfly and update lanes, which run on the free clock and are busy
  in every cycle of a slot, so their power grows with the lane count, by
  3/2. Each filter lane takes about 3.5 mW and each update lane about
  1.5 mW, so the third pair adds about 5.0 mW.
* All other power, which grows with the symbol rate, by 12/8 = 3/2.

The estimate is given in the following table.

=================================  ==========================  ===========  ============  ===========
Share                              Units                       Release 1.3  Grows with    LANES = 3
                                                               (mW)                       (mW)
=================================  ==========================  ===========  ============  ===========
Shared clock tree                  clock tree, shared                1.942  none                1.942
Register ring                      u_ring                            0.429  none                0.429
Scheduler                          u_sched                           0.238  none                0.238
Coefficient write registers        u_update.u_coeff_write            0.720  none                0.720
Spare cells                        spare cells                       0.156  none                0.156
Reset synchronizers                u_ring_reset_sync,                0.025  none                0.025
                                   u_core_reset_sync
Upset protection                   release 1.3 less 1.2              0.902  none                0.902
Butterfly lanes                    u_butterfly.g_lane[0..1]          7.040  lane count         10.560
Update lanes                       u_update.g_lane[0..1]             3.034  lane count          4.551
Other units, top level, repair     all others                       13.484  symbol rate        20.226
Total                                                               27.970                     39.749
=================================  ==========================  ===========  ============  ===========

The power that does not grow comes to 4.41 mW, the lanes add 5.04 mW and
the symbol rate 6.74 mW. The estimate of about 39.7 mW lies 2.2 mW under
the limit of 41.9 mW. It does not include the longer clock trunk of the
larger core, which adds to the shared clock tree.

The first routed speed grade draws 37.97 mW on its workload, read by unit
with make power-table from its sign-off power table (Sargodha-XPIC Speed
Grade and Release 1.4, section 3). The measurement and the estimate are
given side by side in the following table, in which the upset
protection's share lies within the units that hold its copies.

=================================  ============  ============
Share                              Estimate      Measured
                                   (mW)          (mW)
=================================  ============  ============
Shared clock tree                  1.942         2.123
Register ring                      0.429         0.378
Scheduler                          0.238         0.251
Coefficient write registers        0.720         0.706
Spare cells                        0.156         0.371
Reset synchronizers                0.025         0.021
Butterfly lanes (3)                10.560        9.969
Update lanes (3)                   4.551         4.212
Other units, top level, repair     21.128        19.940
Total                              39.749        37.971
=================================  ============  ============

The measurement lies 1.8 mW under the estimate and 3.9 mW under the limit.
The shared clock tree grew by the longer trunk as expected, and the spare
flops draw more than the estimate took, since they sit on ungated leaves.
Each butterfly lane draws 3.3 mW and each update lane 1.4 mW, a little
under the release 1.2 figures that the estimate scaled.

17.6 Late change on the speed grade
-----------------------------------

Release 1.5 applies the late change of section 14 to xpic_lanes3 in the
two ways that the base has it. Both revisions start from the final layout
of xpic_lanes3, which does not change, and are held to the limits of
xpic_lanes3. Their function is the patched RTL at LANES = 3, which judges
and clears on strobes 14, 15, 18 and 19 (section 17.2).

xpic_lanes3_eco is the script of section 14.1 run on the routed speed
grade. Its new flip-flops join ungated clock leaves of the base tree, and
the [frozen] table of its sign-off configuration lists them alone under
its exceptions.

xpic_lanes3_meco maps the change onto the speed grade's spares by the
script of section 14.3, with two rules that apply to this level alone, so
that xpic_meco is built as before.

* A slot strobe is taken from any net of its register's buffer tree with
  fewer than eight loads, whatever the drive of that net's driver, and its
  distance to a strobe buffer counts from the nearest pin on the net. The
  timed placement left u_sched.slot_tick[19] 271 to 286 um from its strobe
  buffers, and its own tree already carries the strobe to within 10 um of
  them. Each stage of the tree ahead of such a net counts 150 um, about
  the wire that one stage's 0.13 ns buys, so that a short wire deep in a
  tree of weak buffers is not taken over the register's own output.
* The router keeps the change's wires a track away from the wires of the
  clock trunks on Metal3 to Metal5, the clock nets that drive no register
  or SRAM.

The strobes and their taps are given in the following table.

=================  ====  ===============================  =================
Strobe             Bit   Source net                       Buffer
=================  ====  ===============================  =================
X judged           14    register output                  spare_strobe_14_1
update_x cleared   15    register output                  spare_strobe_18_2
Y judged           18    register output                  spare_strobe_19_1
update_y cleared   19    tree net net2158 (rebuffer2167)  spare_strobe_19_2
=================  ====  ===============================  =================
