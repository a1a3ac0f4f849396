..
   ===========================================================================
   r15_base_margins.rst : the base closed again on its own margins
   ===========================================================================

##############################################
R15 The base closed again on its own margins
##############################################

The base had been repaired with a setup margin of 0.35 ns, the difference
of the 8.680 ns and 8.333 ns periods, so it met 120 MHz before the freeze
and left the timing ECO nothing to do. Runs 39 to 44 closed it again on
the new pins and floorplan (R13), with the metal fill (R14), on a margin
derived from what the base itself loses after the repair. Every run
started from the frozen netlist.

1 Losses after the repair
=========================

Run 39 repaired with a provisional margin of 0.12 ns and went to GDS
without fill, and the sign-off command ran on it in full. Run 40 added the
fill to the same flow. Run 43 made an ECO round on run 40 with a margin of
0.40 ns at 8.333 ns, to see what a round's rerouting takes from the ends
that it does not aim at. The losses on the worst path at the slow corner
are listed in the following table.

==========================================  =========  ==============================
Loss                                        ns         Figures
==========================================  =========  ==============================
Sign-off against the flow's extraction      0.095      run 39 at 8.680 ns: +0.368 in
                                                       the flow, +0.273 signed off
Metal fill, drawn after the repairs         0.124      runs 39 and 40 at 8.680 ns:
                                                       +0.368 to +0.244
ECO rerouting, ends that met the margin     0.038      run 43: 10 cells resized, 21
                                                       nets rerouted, 824 ends
Setup margin, the sum rounded up            0.26
==========================================  =========  ==============================

The worst path of run 39 was the same in the flow and in sign-off, from
``u_sns.desc_kind[3][1]`` to ``u_sns.lane_a[82]``. It drives 137 to
172 fF from single-strength cells with slews up to 2 ns, so the 2 %
more capacitance of sign-off's extraction cost it 0.15 ns of arrival.
Its signed-off lines were::

     1  137.9677    2.0563    1.6807    8.7216 ^ _122395_/Y (sg13g2_o21ai_1)
                                        0.2729   slack (MET)

The routes come out faster than the estimates on which the repair works:
run 39 was repaired to 0.12 ns and routed at +0.368 ns. That gain is not
counted in the margin, because it differs from path to path.

2 Before and after
==================

The base of runs 28 and 29 (655081b) and the new base are compared in the
following table. The new base's figures are those of ``make signoff`` from
a clean checkout (runs 51 and 52), whose layout is byte-identical to that
of run 44.

=========================================  ================  ================
Figure                                     Runs 28, 29       Runs 51, 52
=========================================  ================  ================
Setup repair margin                        0.35 ns           0.26 ns
Standard-cell area, sign-off               1.633 mm2         1.618 mm2
Power at 8.680 ns, workload                58.40 mW          58.18 mW
Setup, slow corner, 8.680 ns, sign-off     +0.560 ns         +0.753 ns
Setup, slow corner, 8.333 ns, sign-off     +0.213 ns         +0.406 ns (1)
Hold, fast corner, sign-off                +0.115 ns         +0.109 ns
clk_core skew, slow corner, flow           0.192 ns          0.191 ns
Overflow, first global route               5 tracks          19 tracks
Metal fill                                 none              Metal1 to
                                                             TopMetal1
=========================================  ================  ================

(1) Run 52, the ECO database after round 1, which resized one cell off
the worst path; round 0 gave the same figure (R16).

The base's cell area fell by 1 % and its power at 8.680 ns by 0.4 %,
with the lane region, the tree on Metal3 to Metal5 and the smaller
margin. Its setup slack rose by 0.19 ns; at global placement the new
floorplan has 0.25 ns more slack than the old one at both periods (R13,
section 5).

The flow's reports of the runs of this record are listed in the following
table, setup at the slow corner and hold at the fast corner on the corner
parasitics.

====  ===========  ====  ==========  ==========  ==========  ========  ========
Run   Margin, ns   Fill  Setup at    Setup at    Hold, ns    Skew, ns  Overflow
                         8.680 ns    8.333 ns
====  ===========  ====  ==========  ==========  ==========  ========  ========
39    0.12         no    +0.368      +0.021      +0.102      0.154     19
40    0.12         yes   +0.244      -0.103      +0.109      0.154     19
44    0.26         yes   +0.594      +0.247      +0.121      0.191     19
====  ===========  ====  ==========  ==========  ==========  ========  ========

Run 44 placed differently from runs 39 and 40 (placed setup +0.582 against
+0.507 ns at 8.680 ns), because placement reads the margin too.

3 Sign-off of the new base
==========================

The sign-off command's first run on run 44 was ended by the machine's
memory limit after 23 minutes, while a DRC run and the hand-off views
ran beside it; the 23 checks that had finished had passed. ``make
signoff`` from a clean checkout of 75ddca1 then rebuilt the same layout,
whose base DEF and netlist are byte-identical to those of run 44, and
signed off both databases (runs 51 and 52)::

    SIGNOFF PASS lc3e-base: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS lc3e-eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    10 passed, 0 failed

The base's figures in sign-off were setup +0.753 ns at the slow corner,
hold +0.109 ns at the fast corner, static drop 0.061 %, ``clk_core``
skew 0.198 ns by sign-off's own measure (0.191 ns in the flow's clock
report, which ``checks/targets.py`` holds to 0.2 ns), coverage 98.2 % of
lines and 96.5 % of branches, and 93 % of mutants caught (90 % of the
control mutants). The project's ten steps, ECO equivalence and layout
targets included, passed.

4 Left open
===========

The sign-off read run 39 0.095 ns worse than the flow and the base of run
44 0.159 ns better at 8.333 ns, on different worst paths, so the gap of
section 8.11 is not a constant of the flow. The margin takes the loss that
was measured; a gap that changes sign from layout to layout is left as
it is.
