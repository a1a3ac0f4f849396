..
   ===========================================================================
   r14_metal_fill_clock.rst : metal fill kept clear of the clock nets
   ===========================================================================

###########################################
R14 Metal fill kept clear of the clock nets
###########################################

The fill of R12 met every density rule of the kit on Metal1 to TopMetal1,
but it lay 0.5 to 0.6 um from every wire, clock nets included, and raised
the ``clk_core`` skew at the slow corner from 0.192 to 0.222 ns. The flow
now draws the fill at the end of the detailed-route hook, after the tree's
routed rebalance and the hold repair. It keeps 2 um from every clock wire
on the wire's own layer and stays off the wire's footprint on the layers
above and below. ``flow/metal_fill.tcl`` draws it with the rules of
``flow/fill.json``, and the final extraction and sign-off see it. The
skew stays at 0.192 ns, and every density rule on Metal1 to TopMetal1
passes. The flow rebuilt the closed base from its netlist, and up to the
fill every stage gave the figures of the layout without fill.

1 Clearance from the clock nets
===============================

The fill was drawn on the routed database after the repairs and timed
with the slow cells on the flow's nominal extraction, without balancing
the tree again. The figures are listed in the following table. The rules
are those of R12 (run 26), and the Metal2 column is the fill's share of
the die.

======================================  ==============  ========  ======
Fill                                    Mean insertion  Skew      Metal2
======================================  ==============  ========  ======
None                                    2.175 ns        0.171 ns  0
0.5 to 0.6 um from every wire           2.262 ns        0.194 ns  22.6 %
Clock space 1 um, own layer only        2.252 ns        0.188 ns  n/a
Clock space 2 um, own layer only        2.235 ns        0.183 ns  n/a
Clock space 3 um, own layer only        2.230 ns        0.180 ns  n/a
Clock space 0.5 um, footprint clear     2.201 ns        0.180 ns  22.1 %
Clock space 1 um, footprint clear       2.190 ns        0.175 ns  21.4 %
Clock space 1.5 um, footprint clear     2.180 ns        0.172 ns  20.5 %
Clock space 2 um, footprint clear       2.177 ns        0.171 ns  19.6 %
Clock space 3 um, footprint clear       2.176 ns        0.171 ns  17.8 %
======================================  ==============  ========  ======

Fill over and under the clock wires added more delay than fill beside
them, so the footprint on the neighbouring layers is kept clear. With the
footprint clear, the clock space stops paying at 2 um, where the tree is
0.002 ns later than without fill and its skew is unchanged. A wider space
costs Metal2 fill and gains nothing measurable, so the flow uses 2 um.
On TopMetal1 the fill keeps 4.9 um from all wires anyway, and the
footprint of Metal5 clock wires is kept clear there too.

The clock nets are found by the timer from the constraints, so that nets
added by later repairs or an ECO are covered. On the final database these
are 3,194 nets. A check of the dumped shapes found no fill within 2 um of
a clock wire on its layer, and none within the fill's own space of a
clock wire's footprint on the layers above and below.

2 Place in the flow
===================

Drawn in the route hook before the tree's routed rebalance and the hold
repair, the fill stopped both. The router treats fill as fixed metal, so
it found no way into 1,139 pins of the cells that the rebalance moved, and
the rebalance took its round back. By the hook's own measure the tree
kept its skew of 207 ps, against 162 ps after a rebalance without fill. The
hold repair left 1,312 routing violations and took its round back too,
which kept hold below its target. The final reports of that run are listed
in section 4 (fill before the repairs). The tool's messages stand in
``tools/README.rst``.

The fill is therefore drawn once, after both repairs, in the same hook.
The filler cells that follow have Metal1 only in their supply rails,
which the fill already keeps clear of. The flow's own fill step
(``USE_FILL``) stays off, and ``6_1_fill.odb`` is a copy of the routed
database with its fill. An ECO on the routed database can call
``remove_metal_fill`` before its edit and ``draw_metal_fill`` after it,
with the same rules and clock space (``METAL_FILL_RULES``,
``METAL_FILL_CLOCK_SPACE``). On the final database, in a session without
the flow's settings, both took about 3 s together, and the fill came back
shape for shape (815,038 shapes).

3 Fill rules
============

With the clock clearance, the rules of R12 left Metal2 at 15.1 + 19.6 %
of the die, under the 35 % of rule M2.j. Larger shapes are tried first
now, and the spacing on Metal2 and Metal3 is smaller. The rules of
``flow/fill.json`` are listed in the following table. Shapes are tried in
the order given, the long side along the layer's routing direction.

===========  ==========================================  =========  ===========
Layer        Shapes, um                                  Spacing    Fill share
===========  ==========================================  =========  ===========
Metal1       5 x 5, 5 x 3, 5 x 2, 3 x 2, 2 x 1, 1 x 1    0.6 um     17.13 %
Metal2       as Metal1                                   0.45 um    21.66 %
Metal3       as Metal1                                   0.5 um     17.96 %
Metal4       as Metal1                                   0.6 um     20.16 %
Metal5       as Metal1                                   0.6 um     29.12 %
TopMetal1    10 x 5, 5 x 5                               4.9 um     22.76 %
===========  ==========================================  =========  ===========

The spacing is to wires and between fill shapes, against the kit's
0.42 um (MFil.c), and the fill share is of the die. Metal2 gains most
from the step from 0.5 to 0.45 um (19.8 to 21.7 %), because more fill
shapes then fit between its wires. Metal3 at 0.6 um would reach 35.6 %,
and 0.5 um gives it a margin of 1.4 points. TopMetal2 has no rule and
stays empty.

4 Results
=========

The kit's density deck ran on the GDS of the flow
(``run_drc.py --density_only --density_thr=4``, 994 s), and on the GDS of
the layout without fill (1,824 s), which gave the 118 markers of run 23
again. Its results are listed in the following table. The global
densities are those of the deck's table. Windows are 800 um squares. The
deck gives no figure for a window that passes, so the least window
density is the density of that window without fill plus the fill drawn
into it.

==================  ======================  ==============  ==============
Rule                Limit                   Without fill    With fill
==================  ======================  ==============  ==============
M1.j, M1.k          35 to 60 %, global      26.80 %, fail   43.93 %, pass
M2.j, M2.k          35 to 60 %, global      15.11 %, fail   36.77 %, pass
M3.j, M3.k          35 to 60 %, global      18.40 %, fail   36.37 %, pass
M4.j, M4.k          35 to 60 %, global      18.43 %, fail   38.59 %, pass
M5.j, M5.k          35 to 60 %, global      17.09 %, fail   46.20 %, pass
TM1.c, TM1.d        25 to 70 %, global      6.42 %, fail    29.18 %, pass
M1Fil.h, M1Fil.k    25 to 75 %, windows     4 fail          pass
M2Fil.h, M2Fil.k    25 to 75 %, windows     28 fail         pass, least
                                                            30.5 %
M3Fil.h, M3Fil.k    25 to 75 %, windows     26 fail         pass, least
                                                            29.8 %
M4Fil.h, M4Fil.k    25 to 75 %, windows     26 fail         pass, least
                                                            32.1 %
M5Fil.h, M5Fil.k    25 to 75 %, windows     26 fail         pass, least
                                                            36.0 %
TM2.c               25 %, global            0 %, fail       0 %, fail
AFil.g              35 %, global            28.30 %, fail   28.30 %, fail
==================  ======================  ==============  ==============

The rules AFil.g1 to AFil.g3, GFil.g, TM2.d, LBE.i and the slit rules
passed in both runs. TM2.c and AFil.g belong to the chip, as in R12.

The timing of the flow's corner reports is listed in the following table,
with the figures of the same layout without fill, of R12's fill (run 27)
and of the fill drawn before the repairs. Setup is at the slow corner and
8.680 ns, hold at the fast corner, and skew and insertion are those of
``clk_core`` at the slow corner.

=====================  ==========  ==========  ===============  ==========
Figure                 No fill     R12 fill    Before repairs   This fill
=====================  ==========  ==========  ===============  ==========
Setup slack            +0.555 ns   +0.440 ns   +0.447 ns        +0.455 ns
Hold slack             +0.118 ns   +0.126 ns   +0.040 ns        +0.130 ns
Skew                   0.192 ns    0.222 ns    0.226 ns         0.192 ns
Mean insertion         2.253 ns    2.349 ns    2.223 ns         2.255 ns
=====================  ==========  ==========  ===============  ==========

The fill costs 0.100 ns of setup. The worst path is the same as without
fill (``u_tns.mul_b[1]`` to ``u_tns.product[38]``), and each of its
stages loses a few picoseconds to the fill beside its nets.
``checks/targets.py`` passed all 18 rows.

5 Sign-off
==========

The sign-off command's routing, DRC and LVS checks ran once on the filled
layout (``signoff run signoff/lc3e.toml --only routing,drc,lvs -j 4``,
version 1.6d, 35 minutes). Its lines were::

    PASS  routing      6 of 6 items passed, 1012 s
    PASS  drc          3 of 3 items passed, 1514 s
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
            note: density was not checked
    PASS  lvs          15 of 15 items passed, 2078 s
    SIGNOFF PARTIAL lc3e-base (not signed off): 3 passed; not run: lock, design, ...

The DRC deck ran the fill rules MFil.c and MFil.a2 on Metal1 to Metal5 and
TM1Fil.a1 and TM1Fil.c on TopMetal1, and none of its three parts gave a
marker. LVS passed with the floating fill in the GDS.

6 Left open
===========

* The fill does not keep clear of nets with little setup slack. Sparing
  them as the clock nets are spared would win back part of the 0.100 ns.
* TM2.c and AFil.g stay with the chip's fill.
* The kit's DRC deck with its extra rules (``make drc-extra``) and the
  rest of sign-off ran on the new floorplan with this fill (R15), not on
  the layout of this record.
