..
   ===========================================================================
   checks.rst : the project's own checks beside sign-off
   ===========================================================================

##########################
OBERLIN-LC3E own checks
##########################

1 Design
========

Sign-off covers the testbench, equivalence, timing, crossings and the
physical checks. Three items are left to the project and are covered by its
own checks: the design must show no unknown value at its control outputs once
a reset has acted, every scan chain must shift, and the layout targets that
sign-off does not measure must be met. Each check ends with a verdict line
and a non-zero exit status on failure. An input that is missing or cannot be
read counts as a failure.

The checks are listed in the following table.

=====================  ================================  ====================================  =======================
Check                  Proves                            Run on                                Entry
=====================  ================================  ====================================  =======================
Four-state simulation  no X or Z at a control output     RTL, kit SRAM models, clock gate      ``make fourstate``
                       after reset, no X data while      cell model
                       ``m_axis_tvalid`` is 1
Scan shift simulation  every chain shifts a pattern      scan-stitched netlist with the kit    ``make scan-shift``
                       back after exactly its length,    cell models, from X
                       on its own clock
Layout targets         utilization, outline and clock    final and placed DEF, the flow's      ``checks/targets.py``
                       skew of the specification,        settings, floorplan log and clock
                       section 8                         table
=====================  ================================  ====================================  =======================

Each check has a counterpart that plants a fault and must fail
(``make fourstate-bad``, ``make scan-shift-bad``). Their results lie under
``build/checks``.

2 Four-state simulation
=======================

2.1 Sequence
------------

The testbench ``tb/fourstate_tb.sv`` runs the RTL in the order of the design
description, with the kit's functional SRAM models. Both clocks run at their
functional periods from time zero. The sequence is as follows:

#. Both resets are asserted for the minimum length of 250 ns and released.
#. The boot case is sent (the one-beat PCM packet, the four table loads and
   the commit), and its five status packets are awaited.
#. The workload case is sent up to and including its third PCM frame, and
   the status packets of the commit and the two budgets and the frame
   packets of the first two frames are awaited.
#. Both resets are asserted again while the third frame is coded, and the
   testbench runs 200 ``clk_link`` cycles after their release.

The source leaves an idle cycle before about one beat in four, and drives
TDATA, TUSER and TLAST to X in every idle cycle, so that a payload that is
not valid cannot reach the control. The sink holds ``m_axis_tready`` low in
about one cycle of four.

2.2 Checks
----------

Outputs are judged from 250 ns after the first assertion, because every
step of the reset has completed by then (OBERLIN-LC3E interface, section
3.2). From then on the following conditions are checked at every rising
edge of the output's clock:

* ``s_axis_tready`` is 0 or 1.
* ``m_axis_tvalid``, ``m_axis_tlast``, ``m_axis_tuser`` and ``m_axis_tkeep``
  are 0 or 1.
* ``m_axis_tdata`` holds no X or Z while ``m_axis_tvalid`` is 1.
* Every packet that is awaited appears within its time limit.

The design's assertions are held off until the first reset has acted. Their
``disable iff`` term reads the synchronized reset, which is unknown until
the synchronizers have filled, and would otherwise report at the first
edge.

2.3 Seen to fail
----------------

A copy of ``stream_out.sv`` without the reset of ``m_axis_tlast``
(``make fourstate-bad``) gave 400 findings, the first at the first
``clk_link`` edge after the outputs are judged::

    276.0 ns: m_axis tvalid 0 tlast x tuser 0 tkeep 0000
    FOURSTATE FAIL: 400 findings

3 Scan shift simulation
=======================

3.1 Sequence
------------

The testbench ``tb/scan_shift_tb.sv`` runs the stitched netlist in shift
mode, with ``scan_en`` and ``test_mode`` at 1, both resets held inactive and
a clock period of 40 ns. Every flop starts at X. Each chain receives its own
pattern of 320 bits, a walking one within 64 bits followed by 256 bits of a
16-bit LFSR with its own seed, so that two chains that exchange their ends
do not pass. The bit read at a scan output before clock edge k must be the
bit applied at the chain's scan input before edge k - L, where L is the
chain's length.

The chains are shifted three times, as listed in the following table.

=================  ============  ===================================================
Pass               Chains        Finds
=================  ============  ===================================================
both clocks        0 to 7        a cut chain, a wrong length, exchanged flops
clk_core alone     0 to 6        a flop of a core chain on ``clk_link``
clk_link alone     7             a flop of the link chain on ``clk_core``
=================  ============  ===================================================

3.2 Chain lengths
-----------------

The length of each chain is read from the stitch step's log, which gives one
line a chain. The check fails unless the log gives eight chains and their
lengths add up to the number of scan flops in the netlist. The netlist is
the one after global placement by default, and the routed netlist can be
given in its place (``SCAN_NETLIST``).

3.3 Seen to fail
----------------

``make scan-shift-bad`` plants three faults into copies of the placed
netlist, and each failed as listed in the following table.

================================================  ==========================================================
Fault                                             First finding
================================================  ==========================================================
scan data of one flop of chain 1 tied low         both clocks: chain 1 gives 0 at cycle 1924, expected 1
scan data of two flops in chains 3 and 4 swapped  both clocks: chain 3 gives 1 at cycle 1920, expected 0
last flop of chain 0 clocked by ``clk_link``      clk_core alone: chain 0 gives 0 at cycle 1921, expected 1
================================================  ==========================================================

A length of 1921 given for chain 0, which has 1920 flops, failed with 136
of 320 bits wrong.

4 Layout targets
================

4.1 Items
---------

``checks/targets.py`` judges the items of the following table, whose
sources are sections of the OBERLIN-LC3E specification. The core is
taken from the flow's settings and must agree with the rows that the
floorplan reports. Cells are counted at global placement, with tap cells
and without the clock tree and repair buffers, and macros in the final
layout.

===========  =========================================  =================  ============
Item         Measure                                    Target             Source
===========  =========================================  =================  ============
Utilization  (cells + macros) / core area               56 % +- 1.5 %      section 8.8
Outline      core width / height                        1.5 +- 0.01        section 8.8
Skew         spread of the late arrivals at the         0.2 ns at most     section 8.6
             register clock pins, per clock and corner
Insertion    least, mean and most late arrival          none, shown only
Consistency  rows inside the core, equal die in both    exact
             DEFs, 15 macros, clock table newer than
             the final DEF
===========  =========================================  =================  ============

A clock or corner that the clock table does not give is reported as not
measured and fails.

4.2 Seen to fail
----------------

The bad inputs of the following table were each seen to fail.

=======================================================  ======================================================
Input                                                    Result
=======================================================  ======================================================
clock table without the ``clk_link`` lines               three rows not measured
no clock table                                           skew of both clocks not measured
floorplan log with 560 rows in place of 506              unparsed, the core no longer agrees with the settings
DEF after global route given as the placed DEF           utilization 57.85 % (1.797 mm2 of cells), a miss
=======================================================  ======================================================

5 Results
=========

The results on the layout of the current synthesis are given in the
following table. The placed netlist had 13,808 scan flops in chains of
1,920 or 1,921 flops (0 to 6) and 363 flops (7).

====================================  =========  =========================================
Check                                 Run time   Result
====================================  =========  =========================================
Four-state simulation, seeds 1 to 3   1 to 2 s   pass, 12 packets
Scan shift, placed netlist            1.2 s      pass, 8 chains
Scan shift, routed netlist            2.0 s      pass, 8 chains
Layout targets                        0.7 s      fail, ``clk_core`` skew 0.229 ns at the
                                                 slow corner
====================================  =========  =========================================

The layout targets otherwise passed, with a utilization of 55.96 % (1.693 mm2
of cells and 1.376 mm2 of macros in a core of 5.485 mm2) and an outline of
2,867.52 x 1,912.68 um (1.4992). The ``clk_core`` skew was 0.146 ns at the
typical corner and 0.102 ns at the fast corner, and the ``clk_link`` skew was
25 ps or less.

6 Corner order of the timing models
===================================

A timing model written with several corners loaded can carry the slow
corner's clock-to-output delays in its fast model, and a chip that reads
it then misses hold at the block's outputs. ``checks/view_corners.py``
reads the slow, typical and fast models of one database and requires,
for every output and every clock that launches it, that the smallest
clock-to-output delay falls from the slow to the typical to the fast
model. The three models must hold the same arcs, and at least one; a
model without such an arc, or one that can't be read, fails with status 2.
``make views-check`` runs it on each database after timing the models,
and then runs it again with the slow model given as the fast one, which
must fail.

On the views of release 3.0 (run 95, on the views of run 74) all three
databases passed with 48 clock-to-output arcs and a largest fast-to-slow
ratio of 0.414. With the slow model as the fast one, all 48 arcs were out
of order and the check failed; a file without arcs ended with status 2.

On the views of release 4.0 (run 109) and of release 4.1 (run 125) both
databases passed with 48 arcs and a largest ratio of 0.408.

7 Clock gates, GDS records and power at the pace
================================================

The checks of release 4.0 are listed in the following table. Each exits
non-zero on a miss and on an input that it can't read, and each was seen
to fail on the planted input named.

=========================  ===========================================  ====================================
Check                      Requirement                                  Planted input
=========================  ===========================================  ====================================
``checks/gate_table.py``   every clock gate of the synthesized netlist  every gate's output net renamed
                           reaches at least one flip-flop               (``make test-gate-table``)
``checks/gds_records.py``  the 120 MHz GDS holds the base's records     one byte of a copy changed
                           apart from their dates, after a round that   (``make eco-gds-same``)
                           changed nothing (release 4.0)
``checks/pace_power.py``   both activity windows reported and read,     a spoiled report line and a missing
                           95 % or more of the nets annotated           report (``make pace-bad``)
=========================  ===========================================  ====================================

``flow/gate_timing.tcl`` (``make gate-timing``) reports the enable slack
of every clock gate and the worst recovery slack of the resets on a routed
database. It judges nothing, since sign-off's slack check covers both.
On the present base the worst enable slack is +0.840 ns at 8.680 ns
(``u_cg_ltpf``) and on the 120 MHz database +0.493 ns at 8.333 ns, and the
worst recovery +1.328 and +0.981 ns (runs 127 and 128).
The clock gate tests of ``tests/gating`` are described in the
verification plan, section 8.
