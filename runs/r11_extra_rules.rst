..
   ===========================================================================
   r11_extra_rules.rst : the kit's DRC deck with its extra rules
   ===========================================================================

##########################################
R11 The kit's DRC deck with its extra rules
##########################################

1 Run
=====

Sign-off runs the kit's DRC deck without its extra rules, as it does at a
release of over 10,000 cells (``[decks] extra_rules = false``). The full
deck, extra rules included, was started once in the background beside the
closure work, by the kit's own script with two parts in parallel (the
command that ``make drc-extra`` now holds). It ran on the GDS of run 7,
because the closed base did not exist when it started.

2 Time and markers
==================

The 38 rule tables of the main deck finished in 8,670 s of run time
(density 1,275 s, n-well 1,402 s and angles 1,073 s the longest). The
deck of the extra rules then ran alone, on several threads, for 2 h 50 min
and had not finished when it was stopped to free the machine for the
sign-off of both databases. Its markers are therefore not known. The
markers of the finished tables are listed in the following table.

=========================================  =======  =======================================
Rule                                       Markers  Cause
=========================================  =======  =======================================
metal1_pin_Offgrid                         9,216    pin shapes inside the kit's SRAM macros
M2Fil.h, M3Fil.h, M4Fil.h, M5Fil.h         106      no metal fill in the block
TM1.c, TM2.c, M4.j, M5.j and others        9        density of the top metals and of
                                                    Metal4 and Metal5 without fill
=========================================  =======  =======================================

Every marker of the first kind lies inside an SRAM, at its Metal1 pins
(for example at 2,766.881, 1,723.86 um in ``u_ctx_ram``), so it is in the
kit's own layout and not fixed here. The density markers ask for metal
fill, which this block does not draw. The chip's fill must cover the
block, or the block must get a fill step before a tape-out of its own.

3 Not run
=========

The deck of the extra rules has not completed on any layout, and the full
deck was not run on the closed base or on the ECO database. Both stand
open in ``signoff/pending``.
