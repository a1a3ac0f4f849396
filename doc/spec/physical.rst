..
   ===========================================================================
   physical.rst : floorplan, power grid, clocks and test
   ===========================================================================

8.1 Core and die
----------------

The core is a rectangle of 1.5:1 whose area holds the standard cells at
global placement, scan flops included, and the macros at 56 % utilization.
Clock tree and repair cells come later and are not counted. The estimate
before synthesis was 0.63 mm2 of cells. The first synthesis, with 17,618
flip-flops, places 2.072 mm2 of cells, so the core is derived again from
that figure.

The sizes are derived in the following table.

=====================================  ==========================  ================  ================
Quantity                               Derivation                  Estimate          First synthesis
=====================================  ==========================  ================  ================
Cells at global placement              scan flops in               0.630 mm2         2.072 mm2
Macros                                 15 SRAMs                    1.376 mm2         1.376 mm2
Core area                              (cells + macros) / 0.56     3.582 mm2         6.157 mm2
Core width                             square root of 1.5 x area,  2,320.32 um       3,038.40 um
                                       whole sites of 0.48 um      (4,834 sites)     (6,330 sites)
Core height                            width / 1.5, whole rows     1,546.02 um       2,026.08 um
                                       of 3.78 um                  (409 rows)        (536 rows)
Ring                                   4.5 offset, 2 x 5.0 wide,   16.5 um           16.5 um
                                       2.0 apart
Core margin, west and east             ring, up to 42 sites        20.16 um          20.16 um
Core margin, south and north           ring, up to 6 rows          22.68 um          22.68 um
Die                                    core and margins            2,360.64 x        3,078.72 x
                                                                   1,591.38 um       2,071.44 um
=====================================  ==========================  ================  ================

The layout is built on the first synthesis. A later synthesis that places
another cell area needs the core derived again in the same way, and the
check of section 8.8 prints the core that its placement would need.

8.2 Macro placement
-------------------

Every SRAM has all its signal pins on one long edge, the south edge in
orientation R0. The macros stand in two rows along the north and south
edges, with their pins facing the middle band, and in two groups inside the
band. The instance is found by the name of its wrapper. Positions follow
from the core by the rules below, so that a core derived again keeps the
order along the data flow.

* The edge rows are flush with the west and east edges of the core and
  share the rest of its width in three equal gaps. The north row stands on
  the highest row boundary that it fits under.
* The vertical channel of the spectrum cluster is 120 um wide and starts a
  fifth of the way into ``u_win_ram``, which feeds the coefficient bus down
  through it. The width comes from the global route (section 8.9). The upper pair faces down, the lower pair faces up, and the
  cluster is centred in the middle band with 160 um between the pin edges.
* The frame buffers are flush with the east edge and face each other across
  160 um. ``u_fbuf_ram1`` stands 160 um above the south row.
* ``u_qspec_ram`` stands back to back with ``u_fbuf_ram0``, 40 um above it,
  centred under ``u_ctx_ram`` and facing it.

Positions are rounded to whole sites in x and to row boundaries in y. The
following table gives them for the core of the first synthesis, from the
lower left corner of the core to the lower left corner of the macro.

===============  ===============  ===========  ==========  ==========  =========
Wrapper          Macro size, um   Orientation  x, um       y, um       Pins face
===============  ===============  ===========  ==========  ==========  =========
u_pcm_ram0       416.64 x 191.34  R0           0.00        1,833.30    south
u_pitch_ram0     236.80 x 191.34  R0           688.32      1,833.30    south
u_win_ram        784.48 x 191.34  R0           1,196.80    1,833.30    south
u_ctx_ram        784.48 x 191.34  R0           2,253.60    1,833.30    south
u_pcm_ram1       416.64 x 191.34  MX           0.00        0.00        north
u_pitch_ram1     236.80 x 191.34  MX           688.32      0.00        north
u_freq_ram       784.48 x 191.34  MX           1,196.80    0.00        north
u_bits_ram       784.48 x 191.34  MX           2,253.60    0.00        north
u_spec_ram0      596.48 x 118.78  R0           756.96      1,092.42    south
u_spec_ram1      596.48 x 118.78  R0           1,474.08    1,092.42    south
u_spec_ram2      596.48 x 118.78  MX           756.96      812.70      north
u_spec_ram3      596.48 x 118.78  MX           1,474.08    812.70      north
u_fbuf_ram0      702.83 x 136.97  R0           2,335.20    650.16      south
u_fbuf_ram1      702.83 x 136.97  MX           2,335.20    351.54      north
u_qspec_ram      416.64 x 118.78  MX           2,437.44    827.82      north
===============  ===============  ===========  ==========  ==========  =========

Each edge row is 2,222.40 um of macro, which leaves three gaps of 272.00 um
in the 3,038.40 um core. The middle band is 2,026.08 - 2 x 191.34 =
1,643.40 um tall, and the keep-outs on the pin sides of both rows leave
1,563.40 um of it for cells. The cluster spans 756.96 um to 2,070.56 um,
and its horizontal channel of 160.94 um holds 80 um of keep-outs and
80.94 um of cells for the lane array and the bank crossbar. The stream
input, the windowing control and the LTPF control take the 757 um west of
the cluster. The channel between the frame buffers holds the ``clk_link``
logic beside the output pins, and the band below ``u_ctx_ram`` holds the
rate loop and the coder.

For the estimated core of 2,320.32 x 1,546.02 um the same rules give
the gaps of 32.64 um, the cluster from 278.88 um to 1,592.48 um and the
frame buffers from 1,617.12 um.

8.3 Keep-outs and rows
----------------------

Every macro has a placement keep-out of 40 um on its pin side and 20 um on
the other three sides, clipped at the core. The pin side holds the
registers that capture the read data, which take no logic ahead of them.
The vertical channel of the spectrum cluster carries a soft placement
blockage over its whole height, because cells placed there took the tracks
of the routes through it (section 8.9). Rows are cut 1 um clear of every
macro, and row pieces narrower than 40 um are removed.

8.4 Pins
--------

Each interface has its own edge. Pins are placed on Metal3 within the
middle band, 10 um clear of the keep-outs of the macro rows (264 um to
1,807 um from the die's south edge).

=========  =================================================================
Edge       Ports
=========  =================================================================
West       s_axis_*, clk_core, core_rst_n, scan_en, test_mode, scan_in[6:0]
East       m_axis_*, clk_link, link_rst_n, scan_in[7], scan_out[7:0]
=========  =================================================================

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
within 60 um. The tree keeps its skew within 0.2 ns.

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
                         inside the core, rows in order, cluster and frame
                         buffers in place
Keep-outs                40 um on the pin side, 20 um elsewhere                exact
Pins                     edges of section 8.4                                  exact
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
Metal2 or Metal4. Metal2 keeps 65 % of its tracks in reserve for pin
access, so the channel's capacity is set by Metal4 and its width. With
80 um the channel was the tightest region of the core, and cells placed in
it took part of its tracks. The following table gives the global routes of
the first synthesis in three steps: the channel at 80 um with the cluster
scaled from the estimated core (from 366.72 um), the cluster hung under
``u_win_ram`` with a soft blockage in the channel, and the channel widened to
120 um.

=========================  ==============  ==============  ==============
Figure                     80 um, scaled   80 um, soft     120 um, soft
                           position        blockage        blockage
=========================  ==============  ==============  ==============
Tracks over capacity       4,166           2,568           521
Largest overflow, V / H    13 / 6          13 / 5          6 / 3
Tightest region            130 %           109 %           111 %
Die area above 100 %       0.4 %           0.1 %           0.0 %
Signal usage               29.8 %          29.3 %          30.2 %
=========================  ==============  ==============  ==============

Every overflowing gcell edge still has free tracks beyond the reserve, so the
remaining overflow is left to detailed routing.
