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
applies with ``patch -p1`` to the RTL frozen at commit 0ff030d.

The error of the row's branch is taken from the error register at the
back-rotator's input. A row is skipped when the threshold t is not 255 and
(|e.i| + |e.q|) >> 4 > t. One skip flag serves both branches. It is loaded
in T+G+10 from the X error and in T+2G+10 from the Y error, and clears the
row's update flag in the following cycle, before the first write of the row
is issued in T+G+12 (X) or T+2G+12 (Y).

2. Register
===========

The register is given in the following table. It is decoded in
xpic_coeff_write on the ungated core clock and cleared by the core reset.

=======  ===============  ====  =======  ====================================
Address  Name             Type  Reset    Fields
=======  ===============  ====  =======  ====================================
0x231    ERROR_THRESHOLD  RW    0x00FF   [7:0] t, in units of 16 error LSBs
=======  ===============  ====  =======  ====================================

The reset value never skips a row, so software written for the base
revision sees no change on its outputs.

3. Flip-Flops and Gates
=======================

The change adds nine flip-flops (threshold[7:0] and skip) and changes the
data inputs of update_x, update_y and reg_rdata[7:0]. Synthesis of the
patched RTL at LANES = 2 gives 4,508 registers, nine more than the base.

4. Build
========

The revision is built from a copy of rtl/ with the patch applied, so rtl/
keeps the frozen RTL:

.. code-block:: sh

   mkdir -p build/late_change
   git archive 0ff030d rtl | tar -x -C build/late_change
   patch -d build/late_change -p1 < eco/late_change.patch

Synthesis of the copy is started with ``make synth
RTL="$(ls build/late_change/rtl/*.sv)" BUILD=$PWD/build/late_change``. No
make target applies the patch yet. The tools and their commands are listed
in tools/.
