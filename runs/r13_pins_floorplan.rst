..
   ===========================================================================
   r13_pins_floorplan.rst : pins by interface and the lane region
   ===========================================================================

##########################################
R13 Pins by interface and the lane region
##########################################

The timing ECO freezes the pins and their order, so the pins were set
before the base was closed again. The lane array was then moved in among
the spectrum banks. Every run started from the frozen netlist, whose
synthesis is byte-identical to that of runs 28 and 29. Run 31 rebuilt the
flow of 655081b, and its final database, DEF and netlist have the SHA-256
sums that ``runs.rst`` gives for run 28.

1 Pins
======

The pin placer had put the bits of ``s_axis_tdata`` out of index order,
with ``s_axis_tlast`` and ``scan_in[5]`` among them, and ``m_axis_tkeep``
inside ``m_axis_tdata``. ``flow/pins.tcl`` now places every signal pin in
groups by interface, each bus in index order from south to north, with its
clock and reset at the south end (specification section 8.4). The layout
check holds the groups and failed on the pins of run 31 (4 groups missed).

Runs 32 and 33 took the new pins on the floorplan of run 31. In run 32 the
stream output stood in the middle of its band, about 400 um north of
``u_fbuf_ram0``, whose read ports feed it round the buffer's east end, and
the first global route overflowed by 402 tracks, in the gap west of
``u_fbuf_ram0`` and at the foot of the spectrum channel. Run 33 starts the
stream output 30 um above the buffer.

=============================  ==============  ==============  ==============
Figure                         Run 31          Run 32          Run 33
=============================  ==============  ==============  ==============
Pins                           placer's        by interface    by interface,
                                                               output low
Overflow, first global route   5 tracks        402 tracks      58 tracks
Wire at global route           8,288 mm        8,598 mm        8,544 mm
Placed setup, 8.680 ns         +0.336 ns       n/a             +0.334 ns
Placed setup, 8.333 ns         -0.011 ns       n/a             -0.013 ns
=============================  ==============  ==============  ==============

Placed setup is that of the slow corner at global placement, before any
repair (``make placed-timing``). Run 33 kept 58 tracks of overflow, in
the column west of ``u_spec_ram0`` and west of ``u_fbuf_ram0``.

2 Lane region
=============

The requirements' known risks place the lane array among the four banks,
which it reads through the crossbar. In run 31 its registers stood at
530, 750 um on average, west of the cluster, whose centre is 1,267, 951 um,
and the pairs faced a channel of 160 um with 80 um of room for cells. Four
floorplans were tried with the pins of run 33. ``flow/bank_wires.tcl``
measures the half-perimeter wire of the nets that feed the banks' request
registers (the crossbar) and of those that their read registers drive,
and counts the lane array's registers that stand between the two pairs'
pin edges.

===================================  =========  =========  =========  =========  =========
Figure, global placement and route   Run 33     Run 34     Run 35     Run 36     Run 37
===================================  =========  =========  =========  =========  =========
Lane region between pin edges        160 um     360 um     360 um     360 um     360 um
Change                               \-         \-         cluster    channel    fence of
                                                           78 um      80 um      lane cells
                                                           west       wide
Overflow, first global route         58         45         123        123        10,728,
                                                                                 failed
Placed setup, 8.680 ns               +0.334     +0.678     +0.556     +0.499     n/a
Placed setup, 8.333 ns               -0.013     +0.331     +0.209     +0.152     n/a
Crossbar wire                        261 mm     261 mm     244 mm     228 mm     n/a
Read-path wire                       295 mm     262 mm     319 mm     276 mm     n/a
Lane registers in the region         1          324        n/a        n/a        n/a
Lane registers, mean position, um    474, 608   767, 908   832, 1159  780, 1232  n/a
===================================  =========  =========  =========  =========  =========

Run 34 widened the space between the pairs to 360 um and kept the soft
blockage of the vertical channel only in the gaps between the upper banks
and between the lower banks. Placed setup gained 0.34 ns at both periods,
the read paths lost 11 % of their wire, and a quarter of the lane array's
registers moved in between the banks. Its overflow stood in one place,
the 141 um gap between ``u_spec_ram3`` and ``u_fbuf_ram0``. Run 35 moved
the cluster 78 um west to widen that gap, and run 36 narrowed the vertical
channel to 80 um to the same end. Both moved the overflow to the other end
of the lower pair and raised it to 123 tracks. Run 37 put the lane
array's registers and their input cones, 14,214 cells, into a fence over
the lane region. Its placement wire rose from 5,689 to 6,411 mm and global
routing stopped with 10,728 tracks over. The floorplan of run 34 was kept.

3 Clock tree in the lane region
===============================

Run 34 went on to GDS and missed the skew target. Its ``clk_core`` tree
was 0.092 ns apart as estimated, 0.202 ns once routed at the nominal
corner, and the tree's rebalance on the extracted routes was undone as
worse (0.214 ns). The latest sinks were ``u_tns`` and lane registers in the
crowded band over the lane region, the earliest the request registers of
``u_pitch_ram0``::

    2.387  u_pitch_ram0.req_wdata[15]  951, 1701 um
    2.622  u_tns.command_tag[10]       974, 1288 um

Run 38 routed clock nets on Metal3 to Metal5, off the Metal2 that carries
the pin reserve, and the rebalance was kept.

=============================  ==============  ==============
Figure, routed, flow           Run 34          Run 38
=============================  ==============  ==============
clk_core skew, slow corner     0.236 ns        0.184 ns
Setup, slow, 8.680 ns          +0.783 ns       +0.572 ns
Hold, fast                     +0.102 ns       +0.102 ns
Overflow, first global route   45 tracks       47 tracks
=============================  ==============  ==============

The sign-off command's timing groups (slack, clocks, electrical, sdc,
constrained) passed on run 34 with the new pins, port budgets included::

    PASS  electrical   19 of 19 items passed, 232 s
    PASS  slack        42 of 42 items passed, 233 s
    PASS  constrained  19 of 19 items passed, 375 s
    PASS  clocks       16 of 16 items passed, 376 s
    PASS  sdc          21 of 21 items passed, 376 s

4 Review
========

A reviewer given only the requirements and the changed floorplan worked
cases through it. Its findings are rows R21 to R26 of the review table
(``doc/design_review.rst``).

5 The lane region in the final base
===================================

The placement moves with every setting that it reads, the repair margin
among them, and the base of release 2.0 (runs 44 and 51) drew less of
the lane array into the lane region than run 34 did. Its figures at
global placement are listed in the following table beside those of run 31
on the old floorplan.

=====================================  ==============  ==============
Figure, global placement               Run 31          Run 51
=====================================  ==============  ==============
Lane registers in the lane region      0 of 1,261      219 of 1,266
Lane registers, mean position, um      530, 750        498, 720
Crossbar wire                          265 mm          275 mm
Read-path wire                         246 mm          336 mm
Placed setup, 8.680 ns                 +0.336 ns       +0.582 ns
Placed setup, 8.333 ns                 -0.011 ns       +0.235 ns
=====================================  ==============  ==============

In the final base most of the lane array stands west of the cluster
again, as in run 31, and the wire of the bank paths is longer, while the
placed slack is 0.25 ns better at both periods. The lane region was kept
for that slack and for the lower overflow at the same pins (45 against
58 tracks), not for the place of the lane array, which no setting tried
here holds among the banks.

6 Left open
===========

The first global route still overflows (section 8.9 of the specification
and ``signoff/pending``). Most of the lane array's registers stay outside
the lane region, west of the cluster, beside the MDCT and TNS units that
drive the lanes, and the bank read paths of the final base are longer
than those of run 31.
