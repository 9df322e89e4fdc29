.. ===========================================================================
.. interface.rst   Sargodha-XPIC ports, registers and ordering rules
.. ===========================================================================

=======================================
Sargodha-XPIC Interface Specification
=======================================

1. Ports
========

The block has the ports in the following table. Every output comes straight
from a flip-flop, and no input reaches an output without a register between
them.

==============  ====  =====  =====  ===========================================
Port            Dir   Width  Edge   Function
==============  ====  =====  =====  ===========================================
core_clk        in    1      north  core clock, 140 MHz
core_rst_n      in    1      north  core reset, active low, asynchronous
fe_valid        in    1      north  front-end sample valid
fe_ready        out   1      north  block can take a sample
fe_data_x       in    24     north  X sample, {I[11:0], Q[11:0]}
fe_data_y       in    24     north  Y sample, {I[11:0], Q[11:0]}
dec_valid       out   1      south  soft symbol valid
dec_ready       in    1      south  decoder takes the symbol
dec_data_x      out   20     south  X soft symbol, {I[9:0], Q[9:0]}
dec_data_y      out   20     south  Y soft symbol, {I[9:0], Q[9:0]}
ring_clk        in    1      west   register ring clock, 50 MHz
ring_rst_n      in    1      west   ring reset, active low, asynchronous
ring_in_valid   in    1      west   ring flit valid
ring_in_data    in    16     west   ring flit
ring_out_valid  out   1      east   ring flit valid
ring_out_data   out   16     east   ring flit
scan_en         in    1      east   scan shift enable
test_mode       in    1      east   test mode, bypasses reset synchronizers
scan_in         in    9      east   scan chain inputs (8 on ring_clk)
scan_out        out   9      east   scan chain outputs
==============  ====  =====  =====  ===========================================

2. Links
========

2.1 Front-end link
------------------

A sample of both polarizations transfers in each core_clk cycle in which
fe_valid and fe_ready are both high. fe_valid may rise in any cycle. Once
high it must stay high, with fe_data_x and fe_data_y unchanged, until the
sample transfers. fe_ready is registered and may fall in any cycle. Two
consecutive transfers form one symbol. The first transfer after core reset
is the first sample of a symbol, so the front end must restart on a symbol
boundary whenever core_rst_n is asserted. fe_ready is low while the core is
in reset.

2.2 Decoder link
----------------

A soft symbol pair transfers in each core_clk cycle in which dec_valid and
dec_ready are both high. dec_valid and dec_data are registered. Once
dec_valid is high it stays high, with the data unchanged, until the symbol
transfers. dec_ready may change in any cycle. dec_valid is low while the
core is in reset, and the symbols held in the block at a core reset are
lost.

2.3 Ring
--------

Flits are sampled on ring_clk when ring_in_valid is high. ring_out_valid
and ring_out_data are registered. The packet format and the request and
response rules are those of section 11 of the block specification
(Sargodha-XPIC Cross-Polar Interference Canceller). A forwarded flit leaves
two ring_clk cycles after it arrived. The header of a response leaves at
most 14 ring_clk cycles after the last flit of its request arrived, unless a
ring reset cuts the request. The slowest case is a reference access that
waits one core_clk cycle for a tracker read. ring_out_valid is low while the
ring is in reset.

3. Resets
=========

Each reset is active low, asserted asynchronously and released on its own
clock through a synchronizer. Both clocks must run while either reset is
low. The minimum low time is given in the following table.

==========  ===========================  ==================================
Reset       Minimum low time             First access after release
==========  ===========================  ==================================
core_rst_n  4 ring_clk cycles (80 ns)    fe_ready rises within 8 core_clk
                                         cycles of the release.
ring_rst_n  4 ring_clk cycles (80 ns)    A flit is taken from the 4th
                                         ring_clk edge after the release.
                                         The master sends none before it.
==========  ===========================  ==================================

With test_mode low, a ring request whose last flit arrives from the first
ring_clk edge after core_rst_n falls until the second edge after it rises
gets the error bit and is not performed. One whose last flit arrives at the
third edge after the release is either refused in this way or performed,
depending on the phase of the two clocks. From the fourth edge on, every
request is performed. A request in flight when core_rst_n falls may or may
not be performed, with its own address and data, and a response without
the error bit means that it was. A read answered with the error bit returns
zero data. A core reset does not disturb the ring node, and a ring reset
does not disturb the core or its registers.

4. Register Map
===============

The registers are 16 bits wide, in the core domain, and are reset by
core_rst_n. Reserved bits read as zero and ignore writes. An address that
names no register reads as zero and ignores writes, without the error bit.
The registers are given in the following table.

=======  ===============  ====  =======  =====================================================
Address  Name             Type  Reset    Fields
=======  ===============  ====  =======  =====================================================
0x200    ID               RO    0x5850   block identifier
0x201    CONTROL          RW    0x000D   [0] adapt, [1] decision, [2] pilots, [3] carrier
0x202    STATUS           RO    0x0000   [0] locked
0x203    FRAME_COUNT      RO    0x0000   SOF hits that locked or confirmed the frame (wraps)
0x204    LOSS_COUNT       RO    0x0000   frame losses (wraps)
0x205    UPSET_COUNT      RO    0x0000   [7:0] edges at which the copies of a protected register
                                         differed (saturates at 255, cleared by its read)
0x206    UPSET_INJECT     RW    0x0000   [1:0] copy that the next setting write loads alone:
                                         0 none, 1 A, 2 B, 3 C (clears after that write)
0x210    SKEW_X           RW    0x0000   [9:0] X delay in samples
0x211    SKEW_Y           RW    0x0000   [9:0] Y delay in samples
0x220    LOOP_GAIN_X      RW    0x00A4   [2:0] kp, [7:4] ki
0x221    LOOP_GAIN_Y      RW    0x00A4   [2:0] kp, [7:4] ki
0x230    STEP_SIZE        RW    0x0006   [3:0] mu
0x231    ERROR_THRESHOLD  RW    0x0000   reserved for the late change; reads 0, ignores writes
0x240    FRAME_SLOTS      RW    0x0168   [8:0] data slots per frame (0 acts as 1)
0x241    PILOT_PERIOD     RW    0x0010   [4:0] slots between pilot blocks (0 acts as 1)
0x242    SOF_THRESHOLD    RW    0x0028   [5:0] combined SOF count for a hit
0x243    LOSS_LIMIT       RW    0x0003   [2:0] missed SOFs before frame loss (0 acts as 1)
=======  ===============  ====  =======  =====================================================

CONTROL.decision lets the data symbols' hard decisions steer the carrier
loops while the frame tracker is locked. While it searches, every symbol
steers them whatever the bit says, so that the tracker locks at any
constant carrier phase (block specification, section 7.3).

In the late-change revision ERROR_THRESHOLD is a read-write register with
reset value 0x00FF and field [7:0], the threshold t in units of 16 error
LSBs (block specification, section 14). A write takes effect from the
first skip decision made after it.

The reference memories are reached as 32-bit words: 0x000 to 0x0FF is the
X memory and 0x100 to 0x1FF the Y memory. Word w holds the codes of
reference indices 16w to 16w+15, index 16w+i in bits 2i+1 (b1) and 2i (b0).
They are not reset.

4.1 Upset protection
--------------------

The settings (CONTROL, SKEW_X to LOSS_LIMIT and, in the late-change
revisions, ERROR_THRESHOLD) are each held in three copies that outvote one
upset and mend it within 256 core cycles (block specification, section 16).
Software reads UPSET_COUNT to learn the upset rate. A read clears it, so
one reader must own it.

UPSET_INJECT lets software and test make the copies differ on purpose.
After UPSET_INJECT is written with 1, 2 or 3, the next write to a setting
loads only copy A, B or C, so the setting keeps its old value and
UPSET_COUNT counts at most one upset (block specification, section 16.3).
Software that does not test the protection never writes UPSET_INJECT. A
write of 0 cancels a pending injection.

The reference memories have no protection in hardware. Software must load
every one of the 512 words, unused words with zero, and scrub both memories
at least once a second and after every frame loss: read each word back,
compare it with its own copy, and load again any word that differs. A
corrupted word gives wrong errors on its known symbols until it is loaded
again, and a full pass takes 512 ring reads.

5. Ordering Where Requests Meet
===============================

The cases in which two requests meet on one register, memory word or
resource are given in the following table with their outcome.

==============================================  =========================================================
Case                                            Outcome
==============================================  =========================================================
Ring write to a status register in the cycle    Status registers are read-only; the write is ignored.
it is updated                                   A read returns the value before or after that cycle's
                                                update, never a mix, since the register bus reads a
                                                registered copy.
Ring write to a control register while slots    The write takes effect at the end of its core cycle.
run                                             A slot uses SKEW values held at its start, LOOP_GAIN and
                                                STEP_SIZE values held at its loop and update cycles, and
                                                frame geometry at the steps given in the block
                                                specification, section 9.3. Which symbol first sees the
                                                new value is not defined.
Ring write or read of a reference word against  The tracker's read has priority in the cycle in which a
a frame-tracker read                            slot starts; the ring access takes the next free cycle.
                                                A tracker read in the same slot as a ring write to that
                                                word returns the old word.
Update write against a lane read of one         A read sees a write registered in an earlier cycle, and
coefficient                                     each pass sees one version of the bank (block
                                                specification, section 5.5).
Back-pressure against a slot start              A slot starts only with a free output credit. A decoder
                                                transfer in cycle t frees a credit for a start in t+2.
Forwarded flit against a response               Excluded by the ring protocol (one request in flight).
                                                If both meet, the response is sent and the forwarded
                                                flit is lost.
Request while the node is busy                  Excluded by the ring protocol; the request is dropped
                                                without a response.
Ring access around a core reset                 As given in section 3.
==============================================  =========================================================
