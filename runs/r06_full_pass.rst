..
   ===========================================================================
   r06_full_pass.rst : first full pass and sign-off of the frozen RTL
   ===========================================================================

##########################################
R06 Full pass of the frozen RTL
##########################################

1 Run
=====

The RTL of b105c1c was synthesized (81,551 cells, 76,493 logic cells) and
taken by ``make gds`` from the floorplan to the final layout in about six
minutes on eight threads. The sign-off command then ran in full on the
routed database in both modes and at every corner, in 28 minutes with six
cores.

2 Layout and timing
===================

The core came out at 2,787.84 x 1,859.76 um (ratio 1.499) with 55.99 % at
global placement and 57.7 % after the tree and repair. The placed block was
timed at the slow corner with ideal clocks before and after a setup repair
by sizing and buffering. The results are listed in the following table.

========  ============  ============  ==============  ==============
Period    Placed WNS    Placed TNS    Repaired WNS    Repaired TNS
========  ============  ============  ==============  ==============
8.680     -1.572 ns     -39.5 ns      +0.218 ns       0
8.333     -1.919 ns     -85.8 ns      +0.131 ns       0
========  ============  ============  ==============  ==============

The worst placed paths before repair end in the rate loop's magnitude
register and in the MDCT, behind unbuffered high-fanout selects, which the
repair resolves without an RTL change. After the tree and routing the
flow's own timing gave +0.691 ns of setup slack at 8.680 ns and +0.344 ns
at 8.333 ns (slow corner), and +0.054 ns of hold slack (fast corner).

The clock tree was measured by ``flow/clock_report.tcl`` on the routed and
extracted block. The spread of the register clock arrivals is listed in the
following table.

=========  ========  ======  ===============  ===========  =========
Corner     Clock     Sinks   Insertion, ns    Mean, ns     Skew, ns
=========  ========  ======  ===============  ===========  =========
slow       clk_core  12,471  2.110 to 2.379   2.235        0.269
slow       clk_link  363     0.685 to 0.707   0.696        0.022
typical    clk_core  12,471  1.371 to 1.545   1.457        0.174
typical    clk_link  363     0.438 to 0.450   0.445        0.012
fast       clk_core  12,471  0.941 to 1.082   0.999        0.141
fast       clk_link  363     0.295 to 0.304   0.299        0.009
=========  ========  ======  ===============  ===========  =========

3 Sign-off
==========

The sign-off report ended with these lines::

    PASS  gatesim      24 of 24 items passed, 670 s
    PASS  mutants      2 of 2 items passed, 1209 s
    PASS  drc          3 of 3 items passed, 1691 s
    PASS  rtl          7 of 7 items passed, 1697 s
    PASS  lvs          15 of 15 items passed, 1706 s
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL lc3e (not signed off): 28 passed; failed: crossings, record

Crossings failed on the new path from the descriptor registers to the
frame buffers' read registers, which the late-start fix of R05 created; the
qualified crossing now names those registers and passed alone. The record
check needs a run with ``--record``. The main figures are listed in the
following table.

==========================  ======================
Figure                      Value
==========================  ======================
setup slack, func, slow     +0.351 ns at 8.680 ns
hold slack, fast            +0.043 ns
clock skew (sign-off)       0.256 ns
port skew                   0.130 ns
static drop                 0.105 % (1.26 mV)
power, workload             60.5 mW
coverage                    98.1 % lines, 96.4 % branches
mutants caught              90 % of all, 85 % of control
==========================  ======================

The kit's extra DRC rules and the density rules were not run (over 10,000
cells), and the gate-level runs used cells without delays. Six mutants
survived within the bar; R07 gives their answers.
