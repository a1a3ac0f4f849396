..
   ===========================================================================
   integration.rst : OBERLIN-LC3E datasheet for chip integration
   ===========================================================================

##############################
OBERLIN-LC3E integration
##############################

1 Block
=======

``lc3e`` is the two-channel LC3 audio encoder of the earbud SoC, one flat
hard block in IHP SG13G2. It takes PCM frames and configuration packets on
an AXI4-Stream slave in the ``clk_core`` domain and returns coded frames and
status packets on an AXI4-Stream master in the ``clk_link`` domain, as the
OBERLIN-LC3E specification and interface documents describe.

The die measures 2,828.16 x 1,905.12 um. The core measures 2,787.84 x
1,867.32 um and is placed at 20.16, 18.90 um from the die's south-west
corner, and the standard cells at global placement and the macros take
57.46 % of it. Positions in this document are given from that corner.

Two databases are delivered. The base is timed with ``clk_core`` at
115.2 MHz (8.680 ns) for the first stepping, and the ECO database at
120 MHz (8.333 ns) for the second. The ECO database is the base after the
scripted timing round, which resized 16 cells and added one hold buffer.
Both have the same outline, pins, macros, power grid and clock tree, and
their netlists are equivalent to the same RTL. The block clocks its
register groups through gates of their own (section 12) and carries the
discard flag of status word 1 in the RTL (interface, section 5.3).

2 Pins
======

Every signal pin is a Metal3 rectangle of 0.72 x 0.20 um on the west or
the east edge, with its centre 0.36 um inside the die and on the Metal3
track grid of 0.42 um. No signal pin is placed on the north or the south
edge. The pins form one group for each interface, 1.68 um apart, with
each bus in index order from south to north and the interface's clock and
reset at the south end of its group. A bit's y is therefore the y of the
bus's bit 0 plus 1.68 um times its index.

The groups are listed in the following table from south to north on each
edge, with the y of the first pin's centre.

=====  ================================================  =====  ===========
Edge   Pins, south to north                              Dir    y, um
=====  ================================================  =====  ===========
West   scan_en, test_mode                                in     590.52
West   scan_in[0] to scan_in[6]                          in     593.88
West   core_rst_n, clk_core, s_axis_tvalid               in     950.04
West   s_axis_tready                                     out    955.08
West   s_axis_tuser, s_axis_tlast                        in     956.76
West   s_axis_tdata[0] to s_axis_tdata[31]               in     960.12
East   scan_in[7]                                        in     585.48
East   scan_out[0] to scan_out[7]                        out    587.16
East   link_rst_n, clk_link, m_axis_tready               in     840.00
East   m_axis_tvalid, m_axis_tuser, m_axis_tlast         out    845.04
East   m_axis_tkeep[0] to m_axis_tkeep[3]                out    850.08
East   m_axis_tdata[0] to m_axis_tdata[31]               out    856.80
=====  ================================================  =====  ===========

The last pins are ``s_axis_tdata[31]`` at 1,012.20 um on the west edge and
``m_axis_tdata[31]`` at 908.88 um on the east edge. The base and the ECO
database have the same pins.

The supply pins are vertical TopMetal1 shapes, listed in the following
table with x of their centres.

======  ==========  ==========  ===================  ==========  ===================
Pin     Shapes      Width, um   x, um                Pitch, um   y, um
======  ==========  ==========  ===================  ==========  ===================
VDD     37 straps   2.2         33.76 to 2,755.36    75.6        6.18 to 1,898.94
VSS     37 straps   2.2         71.56 to 2,793.16    75.6        6.18 to 1,898.94
VDD     2 ring      5.0         13.16 and 2,815.00   \-          13.18 to 1,891.94
VSS     2 ring      5.0         6.16 and 2,822.00    \-          6.18 to 1,898.94
======  ==========  ==========  ===================  ==========  ===================

All positions come from the DEF of the routed base database.

3 Clocks and resets
===================

The clocks of each stepping are given in the following table. The two
functional clocks have no phase relation.

=============  =====================  ==================  ==================
Clock          First stepping (base)  Second stepping     Shift mode
                                      (eco)
=============  =====================  ==================  ==================
clk_core       115.2 MHz (8.680 ns)   120 MHz (8.333 ns)  25 MHz (40 ns)
clk_link       32 MHz (31.25 ns)      32 MHz (31.25 ns)   25 MHz (40 ns)
=============  =====================  ==================  ==================

Both resets are active low and may be asserted and released at any time.
Each passes a two-stage synchronizer in its own domain. A reset must stay
asserted for at least 250 ns, which is 8 ``clk_link`` cycles and 29
``clk_core`` cycles at 8.680 ns (30 at 8.333 ns). The SRAM contents are
kept through either reset. What each reset clears on its own is given in
the following table.

==============  ================================================================
Reset           Outcome
==============  ================================================================
core_rst_n      The commit, the byte budgets (to 100 bytes), the counters and the
                input buffer are cleared, and a frame in progress is lost. The
                host must send a one-beat PCM packet with TLAST afterwards.
link_rst_n      The packet on ``m_axis`` ends without TLAST and queued packets
                are dropped. Frames that the flush meets are dropped and
                counted (interface, section 3.2). Sequence numbers restart at 0.
==============  ================================================================

4 Port budgets
==============

The port budgets of the ``func`` mode are given in the following table.
Every input is driven by ``sg13g2_buf_4`` and every port carries 20 fF. The
minimum delay of every port is 0 ns.

===============================  ===========  ==========  ====================
Ports                            Edge         Clock       Budget, ns
===============================  ===========  ==========  ====================
s_axis_* inputs, s_axis_tready   west         clk_core    3.5 in, 3.5 out
m_axis_* outputs, m_axis_tready  east         clk_link    14.0 out, 14.0 in
core_rst_n                       west         clk_core    3.5 in
link_rst_n                       east         clk_link    3.5 in
scan_in[6:0], scan_out[6:0]      west, east   clk_core    3.5 in, 3.5 out
scan_in[7], scan_out[7]          east         clk_link    3.5 in, 3.5 out
scan_en, test_mode               west         clk_core    held at 0
===============================  ===========  ==========  ====================

In the ``shift`` mode every budget is 10 ns at the 40 ns period. Setup
uncertainty is 0.25 ns and hold uncertainty 0.05 ns on both clocks, with
derates of 0.95 and 1.05 on cell and net delays.

Budgets count from the mean clock arrival at the block's registers, not
from the clock pin. The chip must therefore balance its interface
registers to the mean insertion delay of the following table, which gives
the latency of the late rising edge at the register clock pins of the
routed base database, from its extracted parasitics. The ECO database
keeps the same clock tree.

=========  =========  ==========  ==========  ==========  ==========
Corner     Clock      Least, ns   Mean, ns    Most, ns    Skew, ns
=========  =========  ==========  ==========  ==========  ==========
slow       clk_core   2.440       2.516       2.619       0.179
typical    clk_core   1.499       1.562       1.627       0.127
fast       clk_core   0.977       1.024       1.069       0.093
slow       clk_link   1.126       1.138       1.164       0.039
typical    clk_link   0.692       0.703       0.726       0.034
fast       clk_link   0.446       0.455       0.475       0.029
=========  =========  ==========  ==========  ==========  ==========

5 Scan
======

The block holds eight scan chains, controlled by ``scan_en`` and
``test_mode`` on the west edge. The chains are listed in the following table with their lengths
as stitched by the flow on the base database. The seven ``clk_core`` chains
hold all 12,552 registers of that domain.

===========  ==========  ===============  =========  ==========
Chains       Clock       Flops a chain    scan_in    scan_out
===========  ==========  ===============  =========  ==========
0 to 5       clk_core    1,793            west       east
6            clk_core    1,794            west       east
7            clk_link    363              east       east
===========  ==========  ===============  =========  ==========

The tester applies the following sequence:

#. ``test_mode`` is set to 1. Every clock gate opens and each domain takes
   its reset straight from its reset pin.
#. ``scan_en`` is set to 1, and both clocks shift the chains at up to
   25 MHz (40 ns).
#. ``scan_en`` is set to 0 for the capture cycle, with ``test_mode`` still
   at 1.

``test_mode`` holds every clock gate open, the 59 register gates as well
as the nine unit gates. In a capture the MDCT, SNS and TNS units then also
take lane results that belong to other stages, so the expected capture
values must come from the netlist in test mode, as ATPG takes them, and
not from a functional simulation.

In functional operation both pins must be held at 0. Only two modes are
timed, ``func`` with both pins at 0 and ``shift`` with both at 1. The
capture cycle is not timed as a mode of its own.

6 Supplies and grid
===================

One supply pair, VDD and VSS, feeds the cells and the macros. The parts of
the grid are listed in the following table.

=============  ===================  =========  =========  ======================================
Part           Layer                Width, um  Pitch, um  Function
=============  ===================  =========  =========  ======================================
Cell rails     Metal1               0.44       3.78       row supply
Macro straps   Metal5               2.0        10.08      across the macros' Metal4 supply pins
Core straps    TopMetal1            2.2        75.6       vertical, the block's supply pins
Ring           Metal5, TopMetal1    5.0        \-         around the core, 4.5 um off it
=============  ===================  =========  =========  ======================================

The chip's grid connects to the block through the TopMetal1 straps. The
specification allows a static drop of 2 % of the supply on each rail for
the chip. The block's own worst drop at sign-off was 0.052 % of the supply
in the base database and 0.054 % in the ECO database (runs 123 and 124).
The block therefore uses under a
tenth of the 2 % budget and leaves the rest to the chip's grid above it.

7 Routing layers
================

Signals are routed on Metal1 to Metal5 inside the block. The grid takes
Metal1 for the cell rails, Metal5 for the macro straps and the ring, and
TopMetal1 for the core straps and the ring. TopMetal2 is free over the
whole block, and the chip may route over the block on TopMetal2 only.

8 Timing models
===============

``make views`` writes the hand-off views of the two databases under
``build/views/base`` and ``build/views/eco``. The files of each database
are listed in the following table.

==========================================  ==============================================
File                                        Content
==========================================  ==============================================
lc3e.gds                                    GDS with the macros and cells merged
lc3e.lef                                    abstract
lc3e_slow.lib, _typical.lib, _fast.lib      Liberty model of each corner, ``func`` mode
lc3e.v                                      netlist without supply pins
lc3e_pg.v                                   netlist with supply pins
lc3e_slow.spef, _typical.spef, _fast.spef   parasitics of each corner
lc3e_func.sdc, lc3e_shift.sdc               constraints of each mode, at the slow corner
==========================================  ==============================================

Each Liberty model is written in a session of its own, with the cell
libraries and parasitics of one corner and the period of its database, so
the fast model carries no slow delays. In the views of run 125 the
clock-to-output delay of ``m_axis_tvalid`` at the smallest table entry is
1.61 ns slow, 0.98 ns typical and 0.63 ns fast in both databases,
against 1.33, 0.81 and 0.52 ns in release 3.0, and ``make views-check``
found every output's smallest
clock-to-output delay in corner order. The
models cover the ``func`` mode only. ``scan_en`` and ``test_mode`` are held
there by case analysis, so they carry no timing arcs. Path exceptions
given with ``-through`` or ``-to`` are left out of the models, so a model
may be tighter than the block. Every path through an SRAM macro rests on
the SRAMs' Liberty views, which are the kit's abstract models, so its
figures are estimates. ``make views-check`` reads each model back with the
abstract and times it in a small top. It found the 98 signal pins in both
files and timed 94 paths at every corner of both databases (run 125).

9 Metal fill
============

The block carries its own metal fill on Metal1 to TopMetal1, drawn by the
flow after routing with the rules of ``flow/fill.json``. The fill keeps
2 um from every clock wire on its layer and stays off the clock wires'
footprint on the layers above and below. TopMetal2 is left empty for the
chip's routes over the block. The block's global densities, from the kit's
density deck on the release 4.0 base's GDS (run 113), are listed in the
following table. Every window of 800 um on Metal1 to Metal5 meets its limit.

==========  ===========  ===============  ==========================================
Layer       Density      Kit's limits     Chip's fill
==========  ===========  ===============  ==========================================
Activ       28.74 %      35 to 55 %       must bring the chip's global density to
                                          35 % (AFil.g); the block draws none
GatPoly     16.46 %      15 % at least    none needed
Metal1      43.93 %      35 to 60 %       none needed
Metal2      36.72 %      35 to 60 %       none needed
Metal3      35.88 %      35 to 60 %       none needed
Metal4      37.72 %      35 to 60 %       none needed
Metal5      43.74 %      35 to 60 %       none needed
TopMetal1   27.43 %      25 to 70 %       none needed
TopMetal2   0 %          25 to 70 %       must bring the chip's global density to
                                          25 % (TM2.c), outside the block or over
                                          it clear of the block's clock routes
==========  ===========  ===============  ==========================================

The chip's own fill must keep off the block, apart from TopMetal2 and
Activ, and Activ fill inside the block needs the cells' diffusion and
well keep-outs, which the flow does not draw.

10 Known misses
===============

The delivered layout has the following open items:

* The first global route of the base keeps 64 tracks over capacity, on
  49 gcells at the west edge of the spectrum channel between the two
  middle macro pairs. Detailed routing is clean. Three attempts on the
  release 4.0 base, whose overflow sat at the east end of the middle
  row, moved the overflow or raised it.
* The kit's extra DRC rules run outside sign-off. On the present base
  they give no marker of the block's own, and their rule tables keep
  markers inside the kit's SRAMs and the global densities of section 9.
  On the 120 MHz database only the rule tables were run
  (``signoff/pending``).
* The block leaves TopMetal2 and Activ under the kit's global densities,
  for the chip's fill (section 9).
* With ``test_mode`` at 1 the MDCT, SNS and TNS units take lane results of
  other stages (section 5).

11 Spare cells
==============

The base carries 79 groups of spare cells, one group in a row, so that
every row lies within 150 um of a group. Each group holds a scan
flip-flop (``sg13g2_sdfrbp_1``, clocked by ``clk_core``, reset by the core
reset and on a scan chain), NAND2, NOR2, AND2, OR2, AOI21, OAI21, MUX2, an
inverter, a buffer and three low tie cells, 1,027 cells and 15,337 um2 in
all (specification, section 12.1), as in release 3.0. Their inputs are
tied low and their outputs are open. A later change uses them by taking
pins off the tie nets and wiring them in metal, with the flip-flop read at
its Q_N, since its Q drives the next flop of its chain. None is used.

Release 3.0 delivered a third database, ``meco``, which gave status word 1
its discard flag by a metal-only change on Metal1 to Metal3. Release 4.0
carries the flag in the RTL of both databases, so a chip that took the
``meco`` masks of release 3.0 gets the same function from the release 4.0
base or 120 MHz database. The ``meco`` database is built from the release
3.0 commit only.

12 Clock gating
===============

Besides the nine unit gates, 59 register gates clock every register group
that loads on one condition: the request and read registers of each SRAM
wrapper, the input buffer, table and PCM registers of ``stream_in``, the
frame record and stage lengths of ``frame_ctrl``, the descriptor entries
of ``frame_handoff``, the lane results, and held groups inside the MDCT,
LTPF and TNS units (specification, section 13). 12,131 of the 12,836
flip-flops of the synthesized netlist sit behind a gate. Every gate is a
``sg13g2_slgcp_1``, whose test enable is ``test_mode``. The SoC must hold
``test_mode`` at 0 in functional operation. No gate needs a constraint
from the chip: the enables are internal, and their gating checks are
timed in the block's ``func`` mode and are part of its timing models.

13 Power
========

The SoC's power budget should take the block's power at the real pace.
PCM arrives at 48 kHz, so the block codes both channel frames of a 10 ms
frame period in about 18,600 ``clk_core`` cycles at 115.2 MHz and waits
for the rest. The figures of the following table come from a gate-level
simulation of the routed base at that pace and OpenSTA at the typical
corner (1.20 V, 25 C) with the base's parasitics (``make pace``, runs 105
and 106 of ``runs/runs.rst``). The release 4.0 figures were taken on that
release's base and were not measured again on the present one, whose
gates and register groups are the same.

==========================================  =================  =================
Base at 115.2 MHz, typical corner           Release 3.0        Release 4.0
==========================================  =================  =================
waiting for PCM                             23.14 mW           7.71 mW
average over a 10 ms frame, two channels    23.76 mW           8.27 mW
energy of a 10 ms frame, two channels       237.6 uJ           82.7 uJ
==========================================  =================  =================

The average leaves out glitches and the fan-out of the SRAM read data,
and takes the 460 sample periods after the first 20 of a frame as
waiting. At the 120 MHz clock the wait power rises with the clock rate,
by about 4 %; this was not simulated.

Sign-off's power check runs the testbench's workload, which codes frames
back to back. It gives the following figures at the slow corner's period
and the typical corner's power.

==========================================  =================  =================
Workload                                    Release 3.0        Release 4.1
==========================================  =================  =================
base at 8.680 ns                            58.88 mW           40.14 mW
120 MHz database at 8.333 ns                61.27 mW           41.75 mW
==========================================  =================  =================

