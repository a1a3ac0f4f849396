..
   ===========================================================================
   r16_eco_rounds.rst : round 0 and round 1 of the timing ECO
   ===========================================================================

##############################################
R16 Round 0 and round 1 of the timing ECO
##############################################

The timing ECO takes the base of R15 from 115.2 MHz to 120 MHz with the
RTL, the macros, the pins, the power grid and the clock tree frozen. Each
round is a script in ``eco/`` on the routed database of the round before
(specification section 11).

1 Round 0
=========

The base of run 44 was signed off at 8.333 ns in the ECO's configuration,
both modes and every corner, with the command's timing groups (run 44,
round 0). Nothing failed::

    PASS  electrical   19 of 19 items passed, 306 s
    PASS  slack        42 of 42 items passed, 306 s
    PASS  constrained  19 of 19 items passed, 439 s
    PASS  clocks       16 of 16 items passed, 439 s
    PASS  sdc          21 of 21 items passed, 439 s
    figures: period_ns=8.333 setup_slack_ns=0.40628 hold_slack_ns=0.10931 timed_endpoints=57610

The classes are listed in the following table.

==============================================  ==================================
Class                                           Result at 8.333 ns
==============================================  ==================================
Setup, both modes, every corner                 passed, worst +0.406 ns signed off
Hold, both modes, every corner                  passed, worst +0.109 ns (fast)
Slew, capacitance, fanout                       passed
Clocks, port skew                               passed
Constraints, exceptions                         passed
==============================================  ==================================

The flow's timing of the same database, on its own extraction scaled per
corner, read +0.247 ns at the slow corner, so sign-off read this base
0.159 ns better than the flow, where it had read run 39 0.095 ns worse.
The round works on the flow's figures.

2 Round 1
=========

Round 1 (``eco/round1.tcl``) repairs every end whose setup slack at
8.333 ns is under the base's margin of 0.26 ns, on the flow's parasitics
scaled as sign-off scales them. One end stood under it::

    eco: before slow setup   0.247 ns  hold   0.335 ns
    eco: before fast setup   3.230 ns  hold   0.121 ns
    eco: 0 cells added, 1 resized, 0 removed, 0 of them moved in legalizing
    eco: 4 nets to route again
    eco: after  slow setup   0.281 ns  hold   0.335 ns
    eco: neighbours 773 ends, loss worst 0.000 ns, 99th 0.000 ns, mean -0.0005 ns

The end was ``u_scalar_unit.remainder[6]`` (+0.25 ns), and the round sized
``_131782_`` up to ``sg13g2_a21o_2``. No cell was added, removed or moved,
and no hold buffer was needed. The detailed router rerouted the four nets
on the cell with no violation and no antenna. The fill and the filler
cells were taken out and laid again; the change list, the frozen check
and ``checks/eco_budget.py`` count neither.

The round's results are listed in the following table.

================================  ==============  ==============
Figure                            Before          After round 1
================================  ==============  ==============
Setup, slow, 8.333 ns, flow       +0.247 ns       +0.281 ns
Hold, fast, flow                  +0.121 ns       +0.121 ns
Cells added, resized, moved       \-              0, 1, 0
Counted cells changed             \-              1 of 4,152
Netlist against the RTL           \-              equivalent
================================  ==============  ==============

3 Sign-off at 120 MHz
=====================

``make signoff`` from a clean checkout of 75ddca1 ran the round again on
the rebuilt base, with the same log lines and an ECO DEF byte-identical to
that of run 48, proved the round's netlist equivalent to the RTL, and
signed off the ECO database at 8.333 ns (run 52). The equivalence check
ended with its verdict of equivalence and exit status 0, and sign-off
gave::

    PASS  frozen       5 of 5 items passed, 630 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS lc3e-eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record

Its figures were setup +0.406 ns at the slow corner and hold +0.109 ns at
the fast corner, as in round 0, since the resized cell lies off the worst
paths of sign-off, power 60.54 mW on the workload at 8.333 ns, and static
drop 0.064 %.

4 Change count
==============

The sign-off command's frozen check and ``checks/eco_budget.py`` agree,
as listed in the following table.

=======================  ======================  =========================
Figure                   Frozen check (run 52)   checks/eco_budget.py
=======================  ======================  =========================
Cells added              0                       0
Cells removed            0                       0
Cells resized            1                       1
Cells moved              0                       0
Changes, against budget  1 of 4,152              1 of 4,152 (103,814
                                                 counted cells)
Nets rerouted            5                       not counted
=======================  ======================  =========================

The frozen check counts five rerouted nets, where the round removed the
wires of four. The router changed no other net: the two DEFs differ in the
wiring of those four nets (``_045862_``, ``_045865_``, ``_063095_``,
``_063097_``, the pins of the resized ``_131782_``), in the filler cells
beside it and in the metal fill, which the round takes out and draws
again. The fifth item of the count is the fill, found by elimination in
release 3.0 (``flow/def_nets.py`` on the DEFs of this sign-off, and on
those of two later ones, each one more than its nets; section 16 of
``runs/r18_release3.rst``). The ECO budget check counts the one resized
cell and no net.

5 Left open
===========

No second round was made, since nothing failed after round 1 and no end
stood under the margin. The kit's extra DRC rules were not run on the ECO
database (R17).
