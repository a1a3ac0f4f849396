..
   ===========================================================================
   r12_metal_fill.rst : metal fill for the kit's density rules
   ===========================================================================

##########################################
R12 Metal fill for the kit's density rules
##########################################

The kit's density deck was run on the GDS of the closed base (run 19,
6b6a229) as part of ``make drc-extra`` (run 23). It flagged 118 density
markers, because the block draws no metal fill. Runs 24 to 26 added fill
in the final stage of the flow on the unchanged routed database
(``5_route.odb`` kept its content in every trial) and ran the density deck
and the metal tables of the kit's deck on each result. Run 27 signed off
the layout of run 26 from a clean checkout (bbec415 and 38e1b50). The fill
was not kept.

1 Markers of the closed base
============================

The density markers of run 23 are listed in the following table. The
ratios are over the die for the global rules and over each 800 um window
for the local ones.

=======================  =======  ==============================================
Rule                     Markers  Figure
=======================  =======  ==============================================
M1.j to M5.j             5        global density 15.1 % (Metal2) to 26.8 %
                                  (Metal1), against 35 %
TM1.c, TM2.c             2        6.4 % and 0 %, against 25 %
M1Fil.h to M5Fil.h       110      windows down to 7.5 % (Metal5) and 9.7 %
                                  (Metal2), against 25 %
AFil.g                   1        global Activ density 28.3 %, against 35 %
=======================  =======  ==============================================

All 28 windows of Metal2 and 26 of 28 on Metal3 to Metal5 were flagged,
including windows of which less than 10 % is SRAM, so the cause is the
missing fill and not the macros.

2 Fill trials
=============

Each trial is listed in the following table with the density markers that
remained.

======  ============================================  ==================================
Run     Fill                                          Density markers left
======  ============================================  ==================================
24      5 x 2 um shapes, 1.2 um apart and 1.0 um      46: M1.j to M5.j, 40 windows on
        from wires, Metal1 to TopMetal2               Metal2 to Metal4, AFil.g
25      shapes of 5 x 2 down to 1 x 1 um, 0.6 um      3: M2.j (34.6 %), TM2.c, AFil.g
        apart and from wires, Metal1 to TopMetal1
26      as run 25, Metal2 0.5 um apart and from       2: TM2.c, AFil.g
        wires
======  ============================================  ==================================

Run 24 was meant to take the project's fill rules, but the platform sets
``FILL_CONFIG`` after the design's settings, so the flow used the
platform's pattern, which fills TopMetal2 too. Its large shapes found too
few gaps between wires on the lower metals. Runs 25 to 27 passed the
project's rules on the flow's command line. Smaller shapes closer to the wires
cleared every window in run 25. Metal2 carries the most wiring and missed
the global 35 % by 0.4 points, and run 26 moved its fill 0.1 um closer
(0.5 um, against the kit's 0.42 um).

The metal tables of the kit's deck (Metal1, Metal(n), their fill rules,
TopMetal1 and its fill) found nothing on runs 25 and 26. The sign-off
command's routing, parasitics and DRC checks passed on the layout of run
24. Its LVS check was not counted, because the flow of run 25 rewrote the
GDS while it ran.

3 Timing with fill
==================

The flow's final reports of run 27 are compared with those of run 19 in
the following table. Both start from the same routed database.

=======================================  ==============  ==============
Figure, flow's extraction                Run 19          Run 27, filled
=======================================  ==============  ==============
Setup slack, slow corner, 8.680 ns       +0.555 ns       +0.440 ns
Hold slack, fast corner                  +0.118 ns       +0.126 ns
clk_core mean insertion, slow corner     2.253 ns        2.349 ns
clk_core skew, slow corner               0.192 ns        0.222 ns
=======================================  ==============  ==============

The fill lies 0.5 to 0.6 um from every wire, clock nets included, and
adds coupling capacitance that the extraction counts. The clock tree was
balanced on the routes before the fill, and its slow-corner skew rose
above the specification's 0.2 ns (``checks/targets.py`` failed on it in
run 27). Setup at the ECO's period would keep about +0.09 ns by the same
figures. In the sign-off of run 27 every check that finished passed (23
of the base, 24 of the ECO database besides its open frozen item), and
both runs were then ended by the machine's memory limit while DRC, LVS
and the RTL comparison ran, on a GDS of 206 MB beside other DRC runs.

The fill was therefore not kept, and the flow draws none again
(45f143d). A fill that leaves the clock nets a wider space, or one drawn
before the tree is balanced on the routes, was not tried.

4 Left open
===========

Without fill the block keeps all 118 density markers of run 23, and the
chip's fill must cover it. Run 26 shows what a fill of the block reaches:
every window and global density on Metal1 to TopMetal1 is met, and two
rules of the whole chip remain.

* TM2.c asks 25 % TopMetal2 over the die. TopMetal2 is left empty, so that
  the chip can route over the block, and the chip's fill must supply it.
* AFil.g asks 35 % Activ over the die. The block holds 28.3 %, and Activ
  fill needs keep-outs from every cell's diffusion and wells, which this
  flow does not draw.
