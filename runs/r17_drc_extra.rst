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

The same part ran on the GDS of the ECO database (run 54, 4,345 s) and
gave the same three rules, the same 9,216 markers inside the SRAMs and the
same densities to the hundredth of a percent.

2 Latch-up rules
================

Run 53 ran ``make drc-latchup`` in tiled mode on the base's GDS. It
finished with no marker::

    drc-latchup: 100 of 573 layer definitions feed the latch-up block
    Rule LU.a: 0 error(s)
    Rule LU.c: 0 error(s)
    Rule LU.c1: 0 error(s)
    Rule LU.d: 0 error(s)
    Rule LU.d1: 0 error(s)
    drc-latchup: exit 0 after 8072 s, 8071.40 s 8590888 kB

The run was stopped once after 10 minutes, to leave memory to the
sign-off of runs 51 and 52, and started again; the figures are those of
the second start. It was not run on the ECO database, whose layout
differs from the base's by one resized cell and its rerouted nets.

3 The rest of the extra rules
=============================

The extra-rule deck without its latch-up rules ran in deep mode on 3
threads beside the rule tables. It writes nothing until it ends, and on
neither database did it end in the time of this release: it was stopped
after 12,356 s on the base (run 49) and after 5,898 s on the ECO database
(run 54), and ``make drc-extra`` failed on both for that reason::

    drc-extra: extra exit 137 after 12356 s
    drc-extra: extra exit 137 after 5898 s

On the layout of runs 19 and 28 the same part had finished in 10,832 s,
on a machine with less beside it, with 4 Metal2 endcap markers (M2.c1)
inside the kit's SRAMs (run 23). Whether the new layout adds markers of
these rules is not known.

4 Left open
===========

The 9,216 off-grid Metal1 pin markers lie inside the kit's SRAM macros,
as on every earlier layout. TM2.c and AFil.g belong to the chip's fill
(integration notes, section 9). The extra rules without latch-up have
no result on the new layout, and the latch-up rules were not run on the
ECO database.
