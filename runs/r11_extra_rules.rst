..
   ===========================================================================
   r11_extra_rules.rst : the kit's DRC deck with its extra rules
   ===========================================================================

###########################################
R11 The kit's DRC deck with its extra rules
###########################################

Sign-off runs the kit's DRC deck without its extra rules, as it does at a
release of over 10,000 cells (``[decks] extra_rules = false``). The whole
deck, extra rules included, was run outside sign-off by the kit's own
scripts, first on the layout of run 7 (run 21) and then on the closed base
of run 19 (run 23).

1 Run on the layout of run 7
============================

Run 21 used the kit's runner with two parts in parallel. The 38 rule
tables finished in 8,670 s of run time (density 1,275 s, n-well 1,402 s and
angles 1,073 s the longest) with 9,331 markers. The extra-rule deck then
ran alone for 2 h 50 min and was stopped before the sign-off of both
databases. Its output ended with rule MIM.h, the last rule ahead of the
latch-up rules. The first of them, LU.a, grows every n-well tie by 20 um
inside the n-well in steps of 0.1 um over the whole die.

2 Run on the closed base
========================

Run 23 checked the GDS of run 19 (6b6a229), which the flow of 45f143d
rebuilds byte for byte apart from the GDS dates. ``make drc-extra`` ran
three parts side by side with fixed thread counts. Their times and
results are listed in the following table.

================================  ==========  =======  ===================================
Part                              Time, s     Markers  Result
================================  ==========  =======  ===================================
rule tables and density           2,934       9,334    finished
extra rules, latch-up rules off   10,832      4        finished
whole extra-rule deck             9,009       n/a      stopped in the latch-up rules
================================  ==========  =======  ===================================

The markers are listed in the following table.

=========================================  =======  =========================================
Rule                                       Markers  Cause
=========================================  =======  =========================================
metal1_pin_Offgrid                         9,216    Metal1 pin shapes inside the kit's SRAMs
M2.c1 (Metal2 endcap over Via1)            4        inside the kit's 2-port SRAM, cell
                                                    RM_IHPSG13_2P_ROWDEC6
M1Fil.h to M5Fil.h                         110      no metal fill in the block
M1.j to M5.j, TM1.c, TM2.c                 7        global metal densities without fill
AFil.g                                     1        global Activ density, 28.3 % of 35 %
=========================================  =======  =========================================

Every marker of the first two kinds lies inside an SRAM macro (the
off-grid markers on the macros' Metal1 pins, the endcap markers in the row
decoder of the 2-port macro), so they are in the kit's layout and are not
fixed here. The density markers
come from the missing fill. A metal fill was tried and not kept, because
it broke the clock skew target (``runs/r12_metal_fill.rst``), so the
chip's fill must cover the block.

The whole extra-rule deck was stopped after 9,009 s to free the machine
for the sign-off of the fill trial. It prints its rules only at its end,
so the latch-up rules LU.a, LU.c, LU.c1, LU.d and LU.d1 have not given a
result on any layout of this block.

3 Latch-up rules alone
======================

Run 30 ran the deck's latch-up rules alone on the GDS of run 28 (247b9eb)
by ``make drc-latchup``. The target writes a run-time deck into the build
folder from the kit's: its set-up and layer derivations (the lines ahead of
its first rule) and its latch-up block, five rules. It ran with 8 threads
in deep mode, but used one core (109 to 115 % CPU) and 7.0 GB. After
10,180 s it had written no rule's result, and it was stopped to leave time
for the hand-off. Its main thread was then inside one compound region
operation of KLayout's deep mode, which does not say which rule. Whether
the time went to the layer derivations or to LU.a, which grows every
n-well tie by 20 um inside the n-well in steps of 0.1 um, was not found.

4 Latch-up rules in tiled mode
==============================

Run 50 ran the latch-up rules alone again on the GDS of run 31, which is
the layout of run 28 rebuilt byte for byte, in KLayout's tiled mode
(0bd5551). The run-time deck gains a tiled branch in its run-mode switch,
with tiles of 500 um (6 x 4 on the die) and a border of 25 um, wider than
the longest reach of a latch-up rule, the 20 um growth of the n-well ties
in LU.a; the next longest is 6.09 um, in LU.c to LU.d1. It keeps only the
100 of the deck's 573 layer derivations that the latch-up block reads,
because tiled mode holds every derived layer flat in memory. The run
stops if tiling did not take effect. It finished::

    drc-latchup: 100 of 573 layer definitions feed the latch-up block
    Rule LU.a: 0 error(s)
    Rule LU.c: 0 error(s)
    Rule LU.c1: 0 error(s)
    Rule LU.d: 0 error(s)
    Rule LU.d1: 0 error(s)
    drc-latchup: exit 0 after 6928 s, 6928.27 s 8278304 kB

It used about 3.2 cores on average and 8.3 GB. The repeated growth steps
took 77 % of the CPU time: the 200 steps of LU.a (5,890 s), and twice the
same 29 steps of 0.21 um, for the derived contact layer (5,007 s) and in
LU.d1 (4,809 s). About 25,700 n-well ties grow into 4,459 n-well regions
in LU.a, so its zero is not for want of input. A flat run on one thread
and the tiled runs gave the same markers on a 500 x 350 um clip of the
die. No flat run on the whole die was compared. The tiled run on the
layout of the new base is run 53 (R17).

5 Not run
=========

The extra rules were not run again on the layout of runs 28 and 29.
