..
   ===========================================================================
   r18_release3.rst : spare cells, slew limit and the metal-only change
   ===========================================================================

###################################################
R18 Spare cells, slew limit and the metal-only change
###################################################

Release 3.0 puts spare cells into the base, holds transition to 1.0 ns,
makes the 120 MHz database again by the timing round, and gives status
word 1 its discard flag by a metal-only change on that database
(specification, section 12). All runs here are on the working build of
the commit named in ``runs/runs.rst``.

1 Spare cells and the base
==========================

The first base with spares (run 55) grew the core by the spare area and
signed off on everything but the specification's die area (run 57)::

    fail die_area_um2: 5.4161e+06 (at most 5.388e+06)

The die was put back. The core now takes one row of the ring margin at
its north and south edges (18.90 um left, the ring reaches 16.5 um), and
row points under hard blockages no longer ask for a group, which also
cleared 136 points at the north-east that no group could reach. Run 63
holds 79 groups, 1,027 cells and 15,337 um2 (0.99 % of the counted cells),
and the farthest row point lies 149.5 um from a group::

    spares: 64 groups on the lattice, 15 added
    spares: 79 groups, 1027 cells, 15337.1 um2, worst row distance 149.5 um, 0 of 11230 samples out of reach

Sign-off of run 59 found four clock-gate SCE pins at up to 1.10 ns against
the new 1.0 ns limit. Case analysis holds ``scan_en`` and ``test_mode`` in
both modes, so their nets had no slew in the flow. The tree step now
repairs them with the case analysis lifted (90 buffers on 73 nets). The
base of run 63 then signed off (run 64)::

    SIGNOFF PASS lc3e-base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The base before and after is compared in the following table.

==================================  ==================  ==================
Figure                              Release 2.0 (51)    Release 3.0 (64)
==================================  ==================  ==================
setup, 8.680 ns, sign-off           +0.753 ns           +0.573 ns
hold, sign-off                      +0.109 ns           +0.103 ns
setup, 8.680 ns, flow (slow)        n/a                 +0.515 ns (63)
cell area                           1.618 mm2           1.671 mm2
power, workload                     58.18 mW            58.88 mW
IR drop                             0.061 %             0.075 %
clk_core skew, project's measure    0.191 ns            0.166 ns
clk_core skew, sign-off's figure    0.198 ns            0.205 ns
utilization at global placement     56.89 %             57.33 %
first global route overflow         19 tracks           127 tracks
==================================  ==================  ==================

The skew target (0.2 ns) is held on the project's measure, the spread of
late arrivals at the registers (``checks/targets.py``); sign-off's own
figure of 0.205 ns is over it and is reported only. The first global
route overflow rose from 19 to 127 tracks with the spares, the two margin
rows and the test-control buffers; detailed routing is clean, and the
cause was not searched.

2 Timing round
==============

At 8.333 ns the base of run 63 read +0.168 ns at the slow corner in the
flow, under the 0.26 ns margin, and round 1 changed no cell::

    eco: 0 cells added, 0 resized, 0 removed, 0 of them moved in legalizing

The 120 MHz database of release 3.0 is therefore the base. It was not
signed off in this release.

In release 2.0 the frozen check counted five rerouted nets, where round 1
removed the wires of four. The two DEFs of runs 51 and 52 differ in
exactly four nets (``_045862_``, ``_045865_``, ``_063095_``,
``_063097_``, the four pins of the resized ``_131782_``), in the filler
cells next to it and in the metal fill, which the round draws again; the
special nets are the same. Sign-off names no net, so the fifth is taken
to be the fill, which was not confirmed.

3 Metal-only change
===================

``eco/discard_flag.tcl`` (``make eco``, after the round) took these steps
to a clean result on run 63:

#. Routing whole every net whose pins changed moved Metal4 and Metal5
   wiring (four of them had wiring there).
#. Keeping the wiring of nets that only gain a pin moved no other layer,
   but the flag's set path, taken from D pins through four gates across
   groups, missed 8.333 ns by 0.471 ns.
#. Registering the set one cycle late met timing, but branches on
   Q(state[1]) and the spare flip-flops' Q, which drive their scan chains,
   reached Metal4.
#. Reading every register output through a clone (a spare flip-flop on
   the register's D pin, read at its own Q_N) left only Metal1, Via1,
   Metal2, Via2 and Metal3 changed.

The change of run 63 uses 17 spares in groups 53, 54, 55, 57, 58 and 59
(six flip-flops, a MUX2, an AND2, three NOR2, two NAND2, three OR2 and an
OAI21) and 31 nets, of which 10 lost a pin and were routed anew::

    discard_flag: Metal1     changed, 482282 shapes before, 482299 after
    discard_flag: Metal2     changed, 1399510 shapes before, 1399740 after
    discard_flag: Metal3     changed, 846467 shapes before, 846547 after
    discard_flag: Via1       changed, 374617 shapes before, 374634 after
    discard_flag: Via2       changed, 336902 shapes before, 337009 after
    discard_flag: 1 other nets with changed wiring: net37406

The masks made again are Metal1, Via1, Metal2, Via2 and Metal3. One
neighbour net (``net37406``) was moved by the router on those layers. No
antenna violation was found, so no repair was needed. The slack on the
changed paths at 8.333 ns, in the flow on the round's own extraction
scaled per corner, is given in the following table.

=========================================  ===============  ===============
End                                        Before           After
=========================================  ===============  ===============
``u_stream_in.state[0]``                   +1.180 ns        +0.949 ns
``u_stream_in.state[1]``                   +1.377 ns        +0.835 ns
``u_stream_in.state[2]``                   +1.371 ns        +0.951 ns
``u_stream_in.status_word[0]``             +2.236 ns        +1.916 ns
``u_fbuf_ram0.a_req_wdata[17]``            +1.271 ns        +0.596 ns
flag register ``spare_g59_dff``            n/a              +0.682 ns
=========================================  ===============  ===============

Both columns are the script's own reports on run 63. The meco
database's clk_core skew was not measured, because its clock tree is that
of the 120 MHz database, whose sinks are unchanged.

4 Sign-off of the meco database
===============================

Run 60, on the meco database of run 59, passed size, structure, sign-off's
equivalence against the patched RTL, and the frozen check (cells, base
layers, fillers and every layer from Via3 up against the 120 MHz
database). Run 65, on that of run 63, passed 20 checks before the
machine's memory limit ended it beside the base's sign-off::

    PASS  electrical   19 of 19 items passed
    PASS  slack        42 of 42 items passed
    PASS  frozen       13 of 13 items passed
    PASS  clocks       16 of 16 items passed

equiv, rtl, gatesim, mutants, power, ir, drc, lvs and the goals did not
run. eqcheck of the meco netlist against the patched RTL ended
INCONCLUSIVE in three runs (runs 62 and 66), with no relation found for
the registers after the two new ones in the reference's numbering. The
kit's density rules alone on the meco GDS (run 67) flag only TM2.c and
AFil.g, the chip's global densities, so every density rule on Metal1 to
TopMetal1 passes.

5 The rest of the extra rules
=============================

``make drc-extra`` now runs the extra-rule deck without its latch-up
rules in KLayout's tiled mode, in 4 x 2 windows of the die one after the
other (600 um tiles, 80 um borders, more than the 75 um reach of Pad.a1,
4 threads). Tiled mode holds every derived layer flat, about 4.8 GB per
mm2, so the whole die in one piece would take about 26 GB. Edge pairs
found across a tile line are kept once and markers cut by a tile line
are joined, since the first tiled deck gave 67 markers more than a flat
run on a clip. On a 500 x 400 um and a 1000 x 800 um clip the tiled and
windowed runs then gave the flat run's markers, rule by rule; the whole
die was not compared with a flat run. Derivations on holes and extents,
LBE.b2 and MIM.g run flat. On the GDS of the release 2.0 base (run 68)
the part finished with no marker::

    drc-extra: 267 extra rules in the run-time deck
    drc-extra: extra exit 0 after 9320 s
    drc_markers: 0 markers in 1 reports

Its peak was 6,983,020 kB (window 4). The check failed once on a planted
Metal2 island in a clip (one M2.d marker more than the clip itself), and
on a missing deck, runner or layout. The 4 M2.c1 markers that run 23 saw
inside the 2P SRAMs on the earlier layout did not appear.

6 Not run
=========

The 120 MHz database was not signed off, ``make signoff`` was not run
from a clean checkout, ``make views`` was not run for the three
databases, and ``make drc-extra`` and ``make drc-latchup`` were not run on
any release 3.0 database (the tiled part ran on release 2.0's base only). These stand in ``signoff/pending``.
