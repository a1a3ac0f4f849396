..
   ===========================================================================
   physical.rst : floorplan, power grid, clocks and test
   ===========================================================================

8.1 Core and die
----------------

The core is a rectangle of 1.5:1 whose area holds the standard cells at
global placement and the macros at 56 % utilization. The cells at global
placement are those of the netlist with every flip-flop replaced by its
scan twin and every pin on a constant given its own tie cell, as the
floorplan does. Clock tree and repair cells come later and are not counted.
The flow derives the core from the netlist at every run, with the cell
sizes of the LEF, so a new synthesis needs no change to the settings.

The sizes are derived in the following table, for the first synthesis and
for the frozen netlist that the layout is built on.

=====================================  ==========================  ================  ================
Quantity                               Derivation                  First synthesis   Frozen netlist
=====================================  ==========================  ================  ================
Standard cells in the netlist          LEF sizes                   110,332,          81,536,
                                                                   1.705 mm2         1.257 mm2
Scan twins                             area over the plain flops   0.256 mm2         0.186 mm2
Tie cells                              one a constant pin          0.116 mm2         0.082 mm2
Cells at global placement              sum                         2.077 mm2         1.525 mm2
Macros                                 15 SRAMs                    1.376 mm2         1.376 mm2
Core area                              (cells + macros) / 0.56     6.166 mm2         5.181 mm2
Core width                             square root of 1.5 x area,  3,041.28 um       2,787.84 um
                                       whole sites of 0.48 um      (6,336 sites)     (5,808 sites)
Core height                            width / 1.5, whole rows     2,026.08 um       1,859.76 um
                                       of 3.78 um                  (536 rows)        (492 rows)
Ring                                   4.5 offset, 2 x 5.0 wide,   16.5 um           16.5 um
                                       2.0 apart
Core margin, west and east             ring, up to 42 sites        20.16 um          20.16 um
Core margin, south and north           ring, up to 6 rows          22.68 um          22.68 um
Die                                    core and margins            3,081.60 x        2,828.16 x
                                                                   2,071.44 um       1,905.12 um
=====================================  ==========================  ================  ================

The estimate of the cells at global placement came within 0.3 % of the
placed area for the first netlist (2.072 mm2 placed). The frozen netlist
placed 1.570 mm2 with timing-driven placement, 56.8 % with the macros.

The spare cells of section 12.1 take one row of the margin at the south and
the north edge, and the die stays. The delivered core therefore measures
2,787.84 x 1,867.32 um (5,808 sites, 494 rows) and is placed at 20.16,
18.90 um, with margins of 18.90 um south and north. The present netlist
places 1.616 mm2 of standard cells, which with the macros is 57.46 % of
this core.

8.2 Macro placement
-------------------

Every SRAM has all its signal pins on one long edge, the south edge in
orientation R0. The macros stand in two rows along the north and south
edges, with their pins facing the middle band, and in two groups inside the
band. The instance is found by the name of its wrapper. Positions follow
from the core by the rules below, so that a core derived again keeps the
order along the data flow.

* The edge rows start at the west edge of the core and end within one
  site of its east edge, and share the rest of its width in three gaps. The north row stands on
  the highest row boundary that it fits under.
* The vertical channel of the spectrum cluster is 120 um wide and starts a
  fifth of the way into ``u_win_ram``, which feeds the coefficient bus down
  through it. The width comes from the global route (section 8.9). The
  upper pair faces down and the lower pair faces up, across the lane
  region, and the cluster is centred in the middle band with 360 um
  between the pin edges. The bank request and read registers stand
  in the lane region beside the banks' pins, with part of the crossbar
  and of the lane array. In the base of release 2.0, 219 of the lane
  array's 1,266 registers stand there and most of the rest west of the
  cluster, and the region gains 0.25 ns of placed slack at both periods
  against the 160 um channel (``runs/r13_pins_floorplan.rst``).
* The frame buffers stand 40 um clear of the east edge and face each other
  across 161.65 um, 160 um rounded up to whole rows. ``u_fbuf_ram1``
  stands 160 um above the south row. The
  routes from their read registers to the stream output pass round the
  east end of ``u_fbuf_ram0``, and they overflowed the core margin while
  the buffers were flush with the edge.
* ``u_qspec_ram`` stands back to back with ``u_fbuf_ram0``, 40 um above it,
  centred under ``u_ctx_ram`` and facing it.

Positions are rounded to row boundaries in y. In x the gaps are whole sites,
and a macro's x is the sum of the widths and gaps to its west, so
``u_win_ram`` and ``u_freq_ram`` stand 0.16 um off the site grid, which
costs nothing because rows are cut 1 um clear of every macro. The
following table gives them for the current core, from the lower left corner
of the core to the lower left corner of the macro.

===============  ===============  ===========  ==========  ==========  =========
Wrapper          Macro size, um   Orientation  x, um       y, um       Pins face
===============  ===============  ===========  ==========  ==========  =========
u_pcm_ram0       416.64 x 191.34  R0           0.00        1,666.98    south
u_pitch_ram0     236.80 x 191.34  R0           604.80      1,666.98    south
u_win_ram        784.48 x 191.34  R0           1,029.76    1,666.98    south
u_ctx_ram        784.48 x 191.34  R0           2,003.04    1,666.98    south
u_pcm_ram1       416.64 x 191.34  MX           0.00        0.00        north
u_pitch_ram1     236.80 x 191.34  MX           604.80      0.00        north
u_freq_ram       784.48 x 191.34  MX           1,029.76    0.00        north
u_bits_ram       784.48 x 191.34  MX           2,003.04    0.00        north
u_spec_ram0      596.48 x 118.78  R0           589.92      1,111.32    south
u_spec_ram1      596.48 x 118.78  R0           1,307.04    1,111.32    south
u_spec_ram2      596.48 x 118.78  MX           589.92      631.26      north
u_spec_ram3      596.48 x 118.78  MX           1,307.04    631.26      north
u_fbuf_ram0      702.83 x 136.97  R0           2,044.80    650.16      south
u_fbuf_ram1      702.83 x 136.97  MX           2,044.80    351.54      north
u_qspec_ram      416.64 x 118.78  MX           2,186.88    827.82      north
===============  ===============  ===========  ==========  ==========  =========

Each edge row is 2,222.40 um of macro, which leaves gaps of 188.16,
188.16 and 188.80 um in the 2,787.84 um core, the last one taking what
the rounding leaves, and ``u_ctx_ram`` and ``u_bits_ram`` end 0.32 um short
of the east edge. The middle band is 1,666.98 - 191.34 =
1,475.64 um tall, and the keep-outs on the pin sides of both rows leave
1,395.64 um of it for cells. The cluster spans 589.92 um to 1,903.52 um,
and its lane region of 361.28 um holds 80 um of keep-outs and 281.28 um
of cells over the cluster's width. The floorplan with the cells coloured by
unit is drawn
in ``doc/floorplan.png`` (``make unit-picture``).

8.3 Keep-outs and rows
----------------------

Every macro has a placement keep-out of 40 um on its pin side and 20 um on
the other three sides, clipped at the core. The pin side holds the
registers that capture the read data, which take no logic ahead of them.
The vertical channel of the spectrum cluster carries a soft placement
blockage between the upper banks up to the keep-out of the north row, and
another between the lower banks, because cells placed there took the
tracks of the routes through it, and the coefficient bus from
``u_win_ram`` overflowed the channel's north mouth while the blockage ended
at the cluster (section 8.9). The lane region between the pairs has no
blockage. Rows are cut 1 um clear of every
macro, and row pieces narrower than 40 um are removed. The rows in the
vertical channel are removed as well, so that no cell rails or supply vias
take the tracks that cross it.

8.4 Pins
--------

Every signal pin is a Metal3 rectangle on the west or the east edge, and
each interface forms one group of pins, 1.68 um apart, with the bits of
each bus in index order from south to north and its clock and reset at the
south end. The pins are placed by ``flow/pins.tcl`` after the macros, from
the macros' positions, and the pin placer finds them all fixed. The groups
are listed in the following table, south to north on each edge.

=====  ===================================================================  ===========================
Edge   Pins, south to north                                                 Place
=====  ===================================================================  ===========================
West   scan_en, test_mode, scan_in[0] to scan_in[6]                         middle of the band between
                                                                            the south PCM memory's
                                                                            keep-out and 20 um below
                                                                            the stream input
West   core_rst_n, clk_core, s_axis_tvalid, s_axis_tready, s_axis_tuser,    from the middle of the band
       s_axis_tlast, s_axis_tdata[0] to s_axis_tdata[31]                    between the PCM memories'
                                                                            keep-outs northwards
East   scan_in[7], scan_out[0] to scan_out[7]                               middle of the channel
                                                                            between the frame buffers
East   link_rst_n, clk_link, m_axis_tready, m_axis_tvalid, m_axis_tuser,    from 30 um above
       m_axis_tlast, m_axis_tkeep[0] to m_axis_tkeep[3], m_axis_tdata[0]    ``u_fbuf_ram0`` northwards
       to m_axis_tdata[31]
=====  ===================================================================  ===========================

Every band keeps 10 um clear of the keep-outs around it. The stream input
sits at the middle of the west edge, where ``clk_core`` enters the tree.
The stream output starts right above the upper frame buffer, because its
data comes from the buffers' read ports round the buffer's east end. A
group that does not fit its band stops the flow. The positions of the
current layout are given in the integration notes.

8.5 Power grid
--------------

One supply pair, VDD and VSS, feeds cells and macros. Each macro's
``VDD!`` and ``VDDARRAY!`` join VDD and its ``VSS!`` joins VSS. The layers
of the grid are listed in the following table.

===================  =========  ===========  ==========  ========================================
Part                 Layer      Width, um    Pitch, um   Function
===================  =========  ===========  ==========  ========================================
Cell rails           Metal1     0.44         3.78        row supply, on the cells' rails
Macro straps         Metal5     2.0          10.08       horizontal, across each macro's Metal4
                                                         supply pins, one pair in each pitch
Core straps          TopMetal1  2.2          75.6        vertical over the whole core, the
                                                         block's supply pins
Ring                 Metal5,    5.0          \-          around the core, 4.5 um off it
                     TopMetal1
===================  =========  ===========  ==========  ========================================

TopMetal2 is left to the chip, and signals route on Metal1 to Metal5. The
static drop must stay within 2 % of the supply on each rail, with the grid
fed on its TopMetal1 straps. After the clock tree, at the slow corner and
with an activity of 0.1 on every net (107 mW), the worst drop is 1.8 mV
(0.17 %) on VDD and 2.1 mV (0.19 %) on VSS, so the core needs no horizontal
Metal5 straps. Before the clock tree the analysis is not meaningful,
because each clock gate then drives its whole branch from one point.

8.6 Clocks
----------

``clk_core`` enters on the west edge and drives one tree that reaches the
flops and the clock pins of the macros together. ``clk_link`` enters on the
east edge and drives a small tree in the east. The cells of the kit allow a
fanout of 8, on clock nets too, so a leaf cluster holds at most 8 sinks
within 60 um. The tree builder keeps skew on purpose up to its bound.
Until release 3.0 routing added 63 to 70 ps on top, so the bound was the
0.2 ns target less that reserve, 0.12 ns. Behind the register gates of
release 4.0, which sit behind the unit gates, routing and the derates add
some 110 ps, so the bound is 0.08 ns (``runs/r19_release4.rst``). The tree is balanced on
estimated wires. After detailed routing it is evened out again on the
extracted routes, because its branches through the crowded band north of
the spectrum cluster came out up to 0.09 ns later than estimated and
those in the open east as much earlier (``runs/r09_closure.rst``).

Port budgets count from the mean clock arrival at the registers, so timing
is repaired only after the tree is built and the constraints are read again
with it. The repair aims at the setup and hold margins of the following
table, at the slow and the fast corner together, with the SRAM views of
both corners loaded. A second pass reads the shift-mode constraints and
repairs hold on the scan chains. Hold is repaired a third time on the
extracted routes after detailed routing.

=====================  ==========  ===================================================
Margin                 Value, ns   Reason
=====================  ==========  ===================================================
Setup                  0.26        what the routed base loses after the repair, as
                                   derived below
Hold, after the tree   0.10        hold into the SRAMs, on global-route estimates
Hold, after routing    0.10        0.05 ns at sign-off, kept for the reroutes of an
                                   ECO round, and the 0.043 ns of section 8.11
=====================  ==========  ===================================================

The setup margin is the sum of three figures that the base measured at
8.680 ns, each on its worst path at the slow corner, and listed in the
following table. The routes come out faster than the estimates that the
repair works on (+0.25 ns on the worst path of run 39), but that gain is
not counted, because it is not the same on every path.

===============================================  ==========  ========================
Loss after the repair                            Value, ns   Measured in
===============================================  ==========  ========================
Sign-off against the flow's extraction           0.095       run 39: +0.368 ns in the
(section 8.11)                                               flow, +0.273 ns signed off
Metal fill, which the repair does not see        0.124       runs 39 and 40: +0.368
                                                             to +0.244 ns
Rerouting of an ECO round, on the ends that it   0.038       run 43: 10 cells resized,
did not aim at                                               21 nets rerouted, worst
                                                             loss over 824 ends
Sum, rounded up                                  0.26
===============================================  ==========  ========================

The trees of the routed base of release 2.0 (run 51), timed on the corner
parasitics (section 8.11), are given in the following table. Latency is that of the late rising
edge at the register clock pins, with the derates of the constraints. Skew
is the spread of that latency over the registers. The SRAM column gives
the mean latency at the SRAM clock pins less that at the registers. Each
SRAM clock pin is a leaf of the register tree, on a leaf buffer of its own.

========  =========  =========  ============  ============  ==========  ======  ==========
Corner    Clock      Registers  Latency,      Latency,      Skew, ns    SRAM    SRAM
                                least, ns     mean, ns                  pins    offset, ns
========  =========  =========  ============  ============  ==========  ======  ==========
slow      clk_core   12,471     1.703         1.782         0.191       15      -0.035
slow      clk_link   363        0.568         0.587         0.026       2       -0.025
typical   clk_core   12,471     1.066         1.121         0.119       15      -0.031
typical   clk_link   363        0.358         0.367         0.013       2       -0.013
fast      clk_core   12,471     0.702         0.749         0.090       15      -0.025
fast      clk_link   363        0.234         0.242         0.013       2       -0.007
========  =========  =========  ============  ============  ==========  ======  ==========

Clock nets are routed on Metal3 to Metal5. On Metal2, which carries the
pin reserve and most of the lane region's wiring, the routed branches over
the lane region came out later than estimated, and the slow-corner skew
was 0.236 ns (``runs/r13_pins_floorplan.rst``).

8.7 Scan
--------

Every flip-flop is replaced by its scan twin after the floorplan, before
the power grid is built. The chains are stitched after a first global
placement. The seven ``clk_core`` chains each take one horizontal band of
the core, with equal counts of flops, and run from ``scan_in[n]`` on the
west edge to ``scan_out[n]`` on the east edge in columns of 25 um, up one
column and down the next. Chain 7 holds the ``clk_link`` flops, from
``scan_in[7]`` to ``scan_out[7]`` on the east edge. No chain mixes clocks,
so no lockup latch is needed. A chain never ends on the first stage of a
synchronizer, which is a flop whose data comes from the other clock or from
a reset port. ``scan_en`` reaches every scan flop through a buffer tree
that is built with the other repairs after placement.

The core reset reaches some 1,700 loads. The floorplan's repair buffers it
before any cell has a place, and the later repairs would chain those
buffers along the die. After global placement ``flow/reset_tree.tcl``
takes them out and builds a tree: the loads are halved across the longer
side of their box until each group holds at most eight, a buffer drives
each group from its centre, and the buffers are grouped the same way up
to the reset's driver, in three levels.

8.8 Layout checks
-----------------

After global placement the layout is held to the targets in the following
table. A miss, or an input that cannot be read, fails the check.

=======================  ====================================================  ==============
Item                     Target                                                Tolerance
=======================  ====================================================  ==============
Utilization              cells and macros over the core                        56 % +- 1.5 %
Outline                  core width over height                                1.5 +- 0.01
Macros                   orientation and pin side of section 8.2, fixed,       exact
                         inside the core, rows in order, cluster and lane
                         region in place, frame buffers 40 um clear of the
                         east edge
Keep-outs                40 um on the pin side, 20 um elsewhere                exact
Pins                     edges, groups and order of section 8.4                exact
Layers                   signals on Metal1 to Metal5, no supply on TopMetal2   exact
Scan                     8 chains, clocks of section 8.7, no chain ending on   exact
                         a synchronizer, every flop on a chain
Constraints              every endpoint constrained, every object found        none
Supplies                 every supply pin on VDD or VSS, grid connected        none
=======================  ====================================================  ==============

8.9 Global route
----------------

The macro channels are judged by the overflow of the global route before
detailed routing. A channel between two macros is a routing region with pins
on its open sides only, and its capacity is the number of tracks that cross
its width (the article on design flow and global routing, section "Essential
Terminology for Global Routing", item 5). The router must keep the nets on
every gcell edge within that capacity (the lecture "Global Routing", pages 11
to 13, edge capacity constraints), and it moves nets off crowded edges by
rip-up and reroute with costs that rise with demand (same lecture, page 16,
and the article, section "Rip-Up & ReRoute(RRR)").

Over the spectrum banks only Metal5 is free, so every route between the
lane array and the north half of the core crosses the vertical channel on
Metal2 or Metal4. The layer adjustments of the global router hold tracks
back for access to cell pins, which is the track that the article's global
routing flow reserves in each pin's region (step (d), "Assigning Tracks for
all pin Connections"). The channel has no cell pins, but with 65 % of Metal2
held back everywhere it kept only a third of its Metal2 tracks and
overflowed. Metal2 now keeps 35 % in reserve, and the rows, rails and supply
vias are removed from the channel. The east pins had stood beside the frame
buffers, whose routes crowded the 20 um core margin, and now keep clear of
them (section 8.4).

The following table gives the global routes of the current synthesis in
three steps. Overflow is counted in the first global route, before repair.

=========================  ==============  ==============  ==============
Figure                     Metal2 65 %     Metal2 35 %     Rows and pins
                           reserve                         moved
=========================  ==============  ==============  ==============
Tracks over capacity       2,475           212             36
In the spectrum channel    1,417           52              0
Between the frame buffers  14              1               1
In the east core margin    300             85              10
Largest overflow, V / H    14 / 4          10 / 3          5 / 2
Tightest region            105 %           105 %           110 %
Signal usage               29.3 %          26.6 %          27.7 %
=========================  ==============  ==============  ==============

The tracks still over capacity lie at the mouths of the channels and at the
east corners of ``u_fbuf_ram0``, one to five a gcell edge, and every one of
those edges has free tracks beyond the reserve. The tightest region lies at
the east end of the spectrum cluster.

The netlist of the area pass overflowed again, by 214 tracks on 171 gcell
edges, 130 of them on Metal2, and 89 of the 157 crowded gcells lay in the
vertical channel and at its two ends. Most routes there carry read data.
The registers that capture the outputs of the spectrum banks and of
``u_freq_ram`` are placed north of the cluster, beside the logic that reads
them, so every read bit crosses the channel on Metal2 or Metal4, and those
of ``u_freq_ram`` cross it from end to end. The channel, the 20 um
keep-outs at its ends and the margin between core and die have no rows and
no pins, yet the router held 35 % of their Metal2 back for pin access.
Global routing now holds the Metal2 reserve back only over the core,
outside the channel and its end keep-outs. Placement still sees the
reserve everywhere, so the placement is unchanged.

The first global route of the current synthesis is compared in the
following table, before and after the change.

=========================================  ==============  ==============
Figure                                     Reserve         Reserve over
                                           everywhere      the core only
=========================================  ==============  ==============
Tracks over capacity                       214             22
Gcell edges over capacity                  171             20
Tracks over capacity on Metal2             130             5
Crowded gcells in or at the channel        89              5
Tracks over capacity after antenna diodes  160             53
=========================================  ==============  ==============

The second column comes from a run of this change with a trial clock
tree. The layout of run 7, before the closure, had 23 tracks over
capacity on 18 gcell edges after its first global route. No gcell edge over capacity is short of tracks, and
the detailed route still ends without violations in the same time. The
remaining overflow lies north of ``u_spec_ram0`` on Metal3, at the corners
of the keep-outs of the spectrum banks, and in the core margin beside
``u_fbuf_ram0``, where the routes between its read registers and the
stream output pass its east end. The antenna diodes add most of theirs in
that margin and along the north edge of ``u_fbuf_ram0``. The tightest
region now lies in the vertical channel (110 % of what the detailed router
can fill).

The closure made two more changes, judged at the first global route
(``runs/r09_closure.rst``). The frame buffers stand 40 um clear of the east
edge, which cleared the east margin in every run. The soft blockage of the
vertical channel runs on up to the north row, because the coefficient bus
from ``u_win_ram`` then overflowed the channel's north mouth by one track
on each gcell of a column. The first global route of the closed base has 5
tracks over capacity on 5 gcell edges, one each, north of ``u_spec_ram0``
and west of ``u_qspec_ram``, and detailed routing is clean. Fencing each
macro's registers in front of its pins, as R08 had proposed, raised the
overflow to 43 and 32 tracks and was not kept.

The pins by interface of section 8.4 raised the first global route's
overflow of that floorplan to 58 tracks, and the lane region of section
8.2 brought it to 45 (``runs/r13_pins_floorplan.rst``). With the clock
nets on Metal3 to Metal5, the base of release 2.0 has 19 tracks over
capacity at its first global route, at both mouths of the channel between
the lower banks and along the west end of ``u_spec_ram0``, and detailed
routing is clean.

8.10 Detailed route and final layout
------------------------------------

The abstract of an SRAM has no antenna values, so a long net into one of
its inputs, or from one of its outputs into a gate, passes the router's
antenna check and can still break the rule in the GDS. Before the final
global route every such pin gets an antenna diode beside it (3,905 on the
closed base), and the antenna repair runs after the global route. The
detailed route converges to no violation, and its antenna check then
repairs the remaining nets. Rows are filled with plain fill cells, because
decap cells break rule M1.b of the kit's deck. The block pins are drawn on
the metal datatype as well as the pin datatype, and the GDS step checks
this.

After the routed repairs the flow draws metal fill on Metal1 to TopMetal1
with the rules of ``flow/fill.json``, in shapes of 1 to 5 um, 0.45 um
from other metal on Metal2, 0.5 um on Metal3 and 0.6 um on the others,
and 4.9 um on TopMetal1. It keeps 2 um from every clock wire on its
layer and stays off the clock wires' footprint on the layers above and
below, because fill over and under the clock wires added more delay than
fill beside them. TopMetal2 stays empty. Drawn before the repairs, the
fill shut in the pins of the cells that they move, so it follows them
(``runs/r14_metal_fill_clock.rst``). Every density rule of the kit on
Metal1 to TopMetal1 passes (``runs/r17_drc_extra.rst``).

The results of the base of release 2.0 (run 51), timed by the flow on the
corner parasitics, are given in the following table.

=========================================  ==================
Figure                                     Value
=========================================  ==================
Router violations after detailed route     0
Antenna violations after repair            0
Standard cells, fill excluded              103,814
Antenna diodes among them                  3,904
Cell area, fill excluded                   1.618 mm2
Utilization, cells and macros              58 %
Setup slack, slow corner, 8.680 ns         0.594 ns
Setup slack, slow corner, 8.333 ns         0.247 ns
Hold slack, fast corner, both modes        0.121 ns
=========================================  ==================

The files of the final layout are listed in the following table, under
``build/flow/results/ihp-sg13g2/lc3e/base``.

===================  ======================================
File                 Content
===================  ======================================
6_final.odb          database
6_final.def          DEF, with fill cells
6_final.gds          GDS with the macros and cells merged
6_final.v            netlist without physical cells
6_final.spef         parasitics from the kit's extraction rules
6_final_CORNER.spef  the same, scaled for each corner (8.11)
6_final.sdc          constraints after the clock tree
===================  ======================================

8.11 Flow and sign-off
----------------------

Sign-off extracts the routed block once and times the slow corner with
1.12 times and the fast corner with 0.88 times the extracted wire
capacitance. The flow writes the same three files from its own extraction
(``flow/corner_spef.py``), and its clock and corner reports read them. On
one database the two agreed as the following table shows, so an ECO round
can be judged in the flow before sign-off.

=================================  ===============  ===============
Slack                              Flow             Sign-off
=================================  ===============  ===============
setup, slow corner, 8.680 ns       +0.583 ns        +0.593 ns
hold, fast corner                  +0.019 ns        +0.010 ns
=================================  ===============  ===============

The flow's repairs work on its nominal extraction, which reads fast-corner
hold 0.034 ns better than sign-off's minimum capacitance, and the two
extractions differ by a further 0.009 ns. These 0.043 ns are part of the
hold margin of section 8.6.

On the new floorplan the two read the worst setup path differently, as
the following table shows. The worst path of run 39 drives 137 to 172 fF
from single-strength cells with slews up to 2 ns, and sign-off's
extraction gives it about 2 % more capacitance, which costs 0.15 ns of
arrival. The loss of run 39 is part of the setup margin of section 8.6.

=================================  ===============  ===============
Slack, slow corner                 Flow             Sign-off
=================================  ===============  ===============
run 39, 8.680 ns                   +0.368 ns        +0.273 ns
run 44, 8.333 ns                   +0.247 ns        +0.406 ns
run 51, 8.680 ns                   +0.594 ns        +0.753 ns
=================================  ===============  ===============


