..
   ===========================================================================
   r17_drc_extra.rst : the kit's extra rules on the new base
   ===========================================================================

############################################
R17 The kit's extra rules on the new base
############################################

The sign-off command runs the kit's DRC deck without its extra rules
(``[decks] extra_rules = false``). ``make drc-extra`` runs the rule
tables with density and the extra-rule deck without its latch-up rules,
and ``make drc-latchup`` the latch-up rules alone, in tiled mode (R11).
Both ran on the GDS of run 44, which the clean checkout of runs 51 and 52
rebuilt with the same DEF.

1 Rule tables and density
=========================

The kit's runner took 3,924 s with 4 parts and exited 1 on three rules::

    Violated rules are : {'TM2.c', 'AFil.g', 'metal1_pin_Offgrid'}

The markers are listed in the following table.

====================  =======  ==============================================
Rule                  Markers  Where
====================  =======  ==============================================
metal1_pin_Offgrid    9,216    inside the kit's SRAM macros, as in run 23
TM2.c                 1        global TopMetal2 density 0 %, left to the chip
AFil.g                1        global Activ density 28.35 %, left to the chip
====================  =======  ==============================================

Every windowed and global density rule on Metal1 to TopMetal1 passed. The
global densities were Metal1 44.01 %, Metal2 37.21 %, Metal3 36.54 %,
Metal4 38.64 %, Metal5 45.23 % and TopMetal1 29.28 %, against 35 % (25 %
on TopMetal1). The metal tables, including the fill rules MFil and TM1Fil,
gave no marker.
