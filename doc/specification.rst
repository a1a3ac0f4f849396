..
   ===========================================================================
   specification.rst : OBERLIN-LC3E encoder specification
   ===========================================================================

###########################
OBERLIN-LC3E specification
###########################

1 Design
========

OBERLIN-LC3E is the LC3 audio encoder of a wireless earbud SoC, built as one
flat block named ``lc3e`` in IHP SG13G2. It takes two 16-bit PCM channels at
48 kHz on one AXI4-Stream input, codes each 10 ms frame of each channel into
one LC3-style frame of 20 to 400 bytes, and returns the coded frames and the
status packets on an AXI4-Stream output in the link clock domain. Channel 0 is
the microphone uplink and channel 1 the relay stream to the second bud.

One datapath serves both channels. A channel frame passes through the stages
below in turn, and the per-channel state lives in per-channel memories. Every
table (window, twiddles, filters, codebooks and coder tables) is held in SRAM
and written by configuration packets at boot, so the logic holds no table
contents. The tables used by the project are computed by the reference model
(``model/``) from the formulas given in this specification. Integration can
load other tables of the same layout in their place.

What is seen at the ports is specified in the OBERLIN-LC3E interface
document. This document
covers the inside of the block: units, schedule, memories, arithmetic,
floorplan and clocking. The arithmetic of each stage is exact, and the
reference model follows it bit for bit.

2 Clocks, resets and modes
==========================

The block has two clocks and two resets, listed in the following table.

=============  ===============================================  ====================================
Port           Function                                         Frequency
=============  ===============================================  ====================================
clk_core       encoder, stream input, table and frame-buffer    115.2 MHz (8.680 ns), 120 MHz
               write ports                                      (8.333 ns) after the timing ECO
clk_link       stream output, frame-buffer read ports           32 MHz (31.25 ns), asynchronous
core_rst_n     reset of the clk_core domain, active low         sampled on clk_core
link_rst_n     reset of the clk_link domain, active low         sampled on clk_link
=============  ===============================================  ====================================

Each reset is sampled by a two-stage synchronizer (``reset_sync``) in its own
domain, so that both its assertion and its release are synchronous to the
clock. The core domain then applies its reset in two steps. In the first
cycle after the synchronized reset asserts, every macro enable is forced off.
Two cycles later the rest of the domain's state is cleared. A macro therefore
never sees an address or an enable change inside its hold window while a
write is under way. The link domain applies its reset in the same way.

Each reset clears its own domain only. A reset must stay asserted for at
least 250 ns, which is 29 ``clk_core`` cycles and 8 ``clk_link`` cycles. This
covers the synchronizers, the two-step clear and the flush handshake of
section 9, whose request crosses to the other domain through a further
two-stage synchronizer.

Two modes are signed off. In ``func`` both clocks run at their functional
periods with ``scan_en`` and ``test_mode`` at 0. In ``shift`` both clocks run
at 40 ns (25 MHz) with ``scan_en`` and ``test_mode`` at 1. ``test_mode``
forces every clock gate open and takes each domain's reset straight from its
port, so that the tester controls it.

3 Units
=======

Each unit is one module in one file under ``rtl/``. The units are listed in
the order of the data flow.

==================  ================  ================================================================
Unit                Module            Function
==================  ================  ================================================================
Stream input        stream_in         AXI4-Stream slave, PCM split and write, configuration decode,
                                      table writes, status packets, back-pressure
Frame control       frame_ctrl        per-channel stage sequence, lane-array and memory ownership,
                                      history clear at the table commit, descriptors of frames
Lane array          lane_array        ``LANES`` multiply-accumulate lanes, section 6
Bank crossbar       bank_xbar         the four spectrum banks and their owners
MDCT                mdct              windowing and folding, pre-twiddle, 240-point FFT,
                                      post-twiddle
Long-term           ltpf              resampling to 12.8 kHz, high-pass, pitch search and
postfilter                            refinement, pitch and gain parameters
Spectral noise      sns               band energies, scale factors, two-stage vector quantization,
shaping                               interpolation and gain application
Temporal noise      tns               autocorrelation, Levinson-Durbin recursion, reflection
shaping                               coefficient quantization, filtering
Scalar unit         scalar_unit       sequential divider, log2 and inverse square root
Rate loop           rate_loop         global gain, quantization, bit count, one requantization,
                                      noise level
Arithmetic coder    arith_coder       context-adaptive range coder, one symbol a cycle
Bit packer          bit_packer        forward byte stream, side information from the frame's end,
                                      residual bits, frame-buffer writes
Hand-off            frame_handoff     packet descriptors from clk_core to clk_link
Stream output       stream_out        AXI4-Stream master, packets read from the frame buffers
==================  ================  ================================================================

The wrappers ``sram_1p`` and ``sram_2p`` hold the SRAM macros,
``clock_gate`` the clock-gate cell, ``sync_2ff`` the synchronizers and
``reset_sync`` the reset synchronizers. ``lc3e`` is the top and holds the
memory multiplexers.

3.1 Planned size
----------------

The first plan estimated about 33,000 cells. The first synthesis of the
complete RTL gave 110,347 cells (``runs/r01_first_synthesis.rst``), and three
area passes brought it to the frozen netlist (``runs/r03_area_pass.rst``).
The planned size is therefore the frozen netlist's, listed in the following
table.

=====================================  ================  ===================
Item                                   First estimate    Planned (frozen)
=====================================  ================  ===================
cells, buffers and ties included       about 33,000      81,551
logic cells                            not estimated     76,493
=====================================  ================  ===================

The estimate missed for two reasons. The kit's flip-flops have no enable
pin, so every held register bit costs a multiplexer, and registers make up
about half of the logic area. The MDCT's second operand and coefficient set,
the four 24 x 16 lane multipliers, the TNS recursion engine and the coder's
symbol queues also hold more state than the estimate allowed for.

A synthesized netlist must stay within 2 % of the planned cell count
(79,920 to 83,182 cells), so that growth or a lost unit shows. The
specification's ceiling of 66,000 cells is unchanged. Sign-off holds the
logic cells to 1.5 times that ceiling (99,000).

3.2 Lane count
--------------

``LANES`` = 4 is the only value that builds, passes the testbench and meets
the cycle budget, as the following table shows. Elaboration stops with an
error message at any other value.

=======  ==================================  ===========================================
LANES    Synthesis (cells)                   Testbench and cycle budget
=======  ==================================  ===========================================
2        builds (65,787)                     SNS and TNS run four lanes only, and the
                                             MDCT and LTPF alone pass 12,000 cycles
3        MDCT refused                        as for 2
4        builds (81,551)                     passes, 9,261 cycles per channel frame
5        MDCT refused                        SNS and TNS run four lanes only
6        builds (93,186)                     SNS and TNS run four lanes only
=======  ==================================  ===========================================

The counts for 2 and 6 are from the sweep of ``runs/r01_first_synthesis.rst``
on the RTL before the freeze.

4 Schedule
==========

A channel frame runs through the stages in the order of the following table.
MDCT, SNS, TNS and LTPF drive the lane array in turn and never at once. The
rate loop and the coder have their own datapaths. They start when TNS ends
and run beside the LTPF, so the longer of the two lines counts. The side
information is written when both have ended. The next channel frame starts
when the LTPF has released the lanes and the bit packer has finished.

The budget for one channel frame with four lanes is given below. The figures
measured by the workload run are in ``runs/``.

=====================================  ===============
Stage                                  Budget, cycles
=====================================  ===============
Windowing and folding                  520
Pre-twiddle, FFT, post-twiddle         3,000
SNS                                    1,000
TNS                                    2,200
LTPF                                   3,800
Rate loop, coder, beside the LTPF      (3,800)
Side information                       100
Stage changes                          300
Channel frame                          10,920
=====================================  ===============

The limit is 12,000 cycles for one channel frame (figure ``frame_cycles``).
Channel 1 starts when channel 0 ends, so both channels of a frame end about
22,000 cycles (190 us) after its last PCM word, against a limit of 250 us
(figure ``frame_latency_ns``).

.. include:: spec/stages.rst

5 Memories
==========

5.1 Macros
----------

Fifteen SRAM macros of the kit are used. The instance names are fixed,
because the floorplan finds the macros by them.

=====================  ================================  ===========================================
Instance               Macro                             Contents
=====================  ================================  ===========================================
u_pcm_ram0, 1          RM_IHPSG13_1P_512x32_c2_bm_bist   PCM history of one channel, section 5.3
u_pitch_ram0, 1        RM_IHPSG13_1P_512x16_c2_bm_bist   12.8 kHz history, LTPF scratch
u_spec_ram0 to 3       RM_IHPSG13_1P_256x48_c2_bm_bist   spectrum banks, section 5.4
u_win_ram              RM_IHPSG13_1P_512x64_c2_bm_bist   window, twiddles, LTPF filters
u_ctx_ram              RM_IHPSG13_1P_512x64_c2_bm_bist   context lookup of the coder
u_freq_ram             RM_IHPSG13_1P_512x64_c2_bm_bist   cumulative frequencies, SNS codebooks
u_bits_ram             RM_IHPSG13_1P_512x64_c2_bm_bist   bit estimates, quantizer, TNS and SNS tables
u_qspec_ram            RM_IHPSG13_1P_256x32_c2_bm_bist   quantized spectrum, two values a word
u_fbuf_ram0, 1         RM_IHPSG13_2P_256x32_c2_bm_bist   frame buffer of one channel, section 9
=====================  ================================  ===========================================

Each macro stands behind a wrapper that ties the BIST pins off, sets
``A_DLY`` (and ``B_DLY``) to 1 and holds the registers on both sides of the
macro. A request (enable, write enable, address, data, mask) presented to a
wrapper in cycle c is registered at the end of cycle c and reaches the macro
in cycle c + 1. The read data is captured at the end of cycle c + 2 in a
register with no logic ahead of it, and is valid at the wrapper's output in
cycle c + 3 until the next read. The read latency is therefore three cycles
for every memory. The address and data registers have no reset, and the
enable registers are cleared synchronously by the first step of the reset.

5.2 Table map
-------------

The table memories hold 64-bit words. A word holds four signed 16-bit values,
value 0 in bits 15:0. The following table gives each table's words. The
layout inside each region is given by the section named.

=============  ============  ==================================================  ==========
Memory         Words         Table                                               Section
=============  ============  ==================================================  ==========
u_win_ram      0 to 481      MDCT window, FFT twiddles, pre- and post-twiddles   spec/mdct
u_win_ram      482 to 511    LTPF resampling and high-pass filters               spec/ltpf
u_ctx_ram      0 to 511      context lookup of the spectral coder                spec/coder
u_freq_ram     0 to 255      cumulative frequencies of the spectral coder        spec/coder
u_freq_ram     256 to 511    SNS codebooks                                       spec/sns
u_bits_ram     0 to 447      bit estimates, quantizer gains                      spec/coder
u_bits_ram     448 to 511    TNS quantizer, SNS gains                            spec/sns, spec/tns
=============  ============  ==================================================  ==========

A model check holds each table to its region, and fails on a table that does
not fit.

5.3 PCM history
---------------

``u_pcm_ram0`` and ``u_pcm_ram1`` each hold 1,024 samples of one channel as a
circular buffer, two samples a word. Sample s of a channel (counted from the
table commit) is in word (s / 2) mod 512, in bits 15:0 when s is even and
31:16 when s is odd. A frame starts at a sample count that is a multiple of
480, so its first sample is always in bits 15:0. The windowing of frame n
reads samples 480 n - 480 to 480 n + 479, so the samples of frame n - 1 must
stay in place until frame n has been windowed and resampled in both channels
(the OBERLIN-LC3E interface, section 4.7, gives the resulting back-pressure).

5.4 Spectrum banks
------------------

The four banks hold 48-bit words of two signed 24-bit halves, the low half in
bits 23:0. Each half can be written alone. Between stages the spectrum of a
channel frame, X[k] for k = 0 to 479, is held in the canonical layout: value
k is in word w = k / 2 (half k mod 2), and word w is at address w / 4 of bank
w mod 4. Eight consecutive values can so be read in one cycle. Addresses 0 to
59 of every bank hold the spectrum, and addresses 64 to 255 are scratch that
each stage may use while it owns the banks.

6 Lane array
============

The lane array holds ``LANES`` lanes (exactly 4, section 3.2). Each lane takes one
command a cycle and runs it through four registered stages. The owner of the
array (MDCT, SNS, TNS or LTPF, chosen by frame control) drives one command
bus for each lane. The fields of a command are listed in the following table.

=============  =======  ============================================================
Field          Bits     Meaning
=============  =======  ============================================================
valid          1        the command is run
pre            2        operand: 0 A, 1 A + B, 2 A - B, 3 B - A, saturated to 24 bits
acc            2        0: acc = P, 1: acc = acc + P, 2: acc = acc - P, 3: acc = -P
last           1        the result of this command is returned
shift          6        right shift of the result, 0 to 47
tag            12       returned with the result
a, b           24 each  signed operands
coef           16       signed coefficient
=============  =======  ============================================================

The operand O is A, A + B, A - B or B - A, saturated to the range -2^23 to
2^23 - 1. The product P = O x coef is exact (40 bits). The accumulator is 48
bits wide and wraps, so every stage keeps its sums in range. A command with
``last`` set returns, four cycles after it was presented, the result
``data = sat24((acc + r) >> shift)`` with r = 2^(shift-1) for a shift above 0
and 0 otherwise. The shift is arithmetic, and sat24 limits to -2^23 to
2^23 - 1. The raw 48-bit accumulator is returned beside it as ``acc``, with
the command's tag. The rounding rule is written round(x, s) in the stage
sections. A lane holds one accumulator, so a chain of commands that ends with
``last`` may not be interleaved with another chain on the same lane.

Because every result is a sum of exact products rounded once, the order of
the products in a chain does not change it. The stage sections therefore
define each result as a sum, and the schedule of the products is free.

7 Unit interfaces
=================

Every datapath unit has a ``start`` input, pulsed for one cycle by frame
control, and ``busy`` and ``done`` outputs. ``busy`` is high from the cycle
after ``start`` through the cycle in which ``done`` is pulsed, and opens the
unit's clock gate together with ``start``. It is also high while the core
reset is applied, so that every gated unit sees clock edges during its
reset and leaves it cleared whatever its state at power-up. ``channel`` selects the channel
frame. A memory request port has the signals ``en``, ``we``, ``addr``,
``wdata`` (and ``wmask`` for the banks) and returns ``rdata`` three cycles
after the request (section 5.1). A unit drives its requests and commands to 0
when it does not own the resource.

The values that a stage passes to a later stage other than through memory are
held in registers of the producing unit until the next channel frame of the
same channel starts that stage again. They are listed in the stage sections.

.. include:: spec/scalar_unit.rst

8 Floorplan, power and clocks
=============================

.. include:: spec/physical.rst

9 Hand-off and frame buffers
============================

.. include:: spec/handoff.rst

10 RTL freeze
=============

The RTL was frozen at commit b105c1c, and again for release 4.0 at
commit 50eb50c. A later change needs a reason from a report, a review or a
failing test, and is recorded in ``runs/``. Since the second freeze,
``stream_in`` and ``frame_ctrl`` give a dropped frame's place back and drop
a channel frame that meets a link-reset flush (section 9.2), because two
tests failed at the ports (``runs/r20_dropped_frames.rst``). The sizes at
the first freeze are listed in the following table, so that the outline can
join the specification's limits. The present netlist holds 81,763 cells
(76,967 logic cells) and 1.259 mm2 of standard cells, and the placed cells
take 1.616 mm2. The die of the first freeze is kept and the core takes two
rows of its margin for the spare cells (section 8.1), so utilization at
global placement is 57.46 %.

==========================================  ==================================
Item                                        Value at the freeze
==========================================  ==================================
synthesized cells (logic cells)             81,551 (76,493)
synthesized standard-cell area              1.256 mm2
standard-cell area at global placement      1.527 mm2 (scan flops swapped in)
macro area (15 macros)                      1.376 mm2
core, 56 % utilization at 1.5:1             2,787.84 x 1,859.76 um
die, with the ring margin                   2,828.16 x 1,905.12 um
==========================================  ==================================

Release 3.0 changed the interface after that freeze: bit 17 of status
word 1 carries the discard flag (interface, section 5.3). It reached the
release 3.0 silicon through the metal-only change of section 12.2, with
the frozen units left as they were.

Release 4.0 freezes the RTL again, for power. Sign-off's power check put
the release 3.0 base at 58.88 mW on the testbench workload (79,953 nJ over
1,357,868 ns), of which the flip-flops took 51.5 % and the clock tree
20.8 %. The flip-flops that no unit gate covered took 4.2 to 5.0 uW each,
because a register that holds its value is clocked every cycle. The new
freeze adds the register clock gates of section 13 and takes the discard
flag into ``stream_in``, so that the base has the function of release
3.0's ``meco`` database. The goal is a workload energy of at most 64,000
nJ, 20 % under the release 3.0 base, for the base and the 120 MHz
database. The ``meco`` variant and its patch are built from the release
3.0 commit only.

11 Timing ECO to 120 MHz
========================

The second stepping clocks ``clk_core`` at 120 MHz (8.333 ns). Its database
is made from the routed base by ECO rounds, with the RTL, the macros, the
pins, the power grid, the clock tree and the outline frozen, and every
other target of the base kept. A round may size, buffer and move standard
cells only, and is a script on the routed database of the round before.

The rounds together may change at most 4 % of the base's counted standard
cells. A counted cell is every instance of a standard cell with at least
one signal pin, so fill cells and the macros do not count, while tie cells
and antenna diodes do. A cell counts once if any round adds, removes,
resizes or moves it. The release 3.0 base held 103,814 counted cells,
which allows 4,152 changes, and the present base holds 109,543, which
allows 4,381 (``checks/eco_budget.py``). Sign-off's change goal keeps the
bar of 4,152. The macros, the supply wiring,
the pins and the die are compared with the base by
``checks/frozen_layout.py``, and the rest by sign-off's frozen check.

Each round is a script in ``eco/`` that reads the routed database of the
round before, the base's for the first, with the parasitics of its own
extraction scaled per corner as sign-off scales them. It takes out the
metal fill and the filler cells, repairs setup at 8.333 ns on the ends
whose slack is under the margin, by sizing and buffering without pin
swaps, and hold where it fails, legalizes the new and resized cells with
every other cell locked, routes the nets on them again, repairs antennas,
and lays the fillers and the fill again. It writes its database,
constraints, netlist, parasitics and the list of its changes. ``make eco``
builds the base and runs the rounds in order, and the last round becomes
the ECO variant of the flow, which writes the final database, DEF,
netlist, parasitics and GDS.

The round's setup margin is the base's of section 8.6, 0.26 ns, because
the 120 MHz database faces the same losses after the repair: sign-off's
extraction, the fill drawn again over the changed nets, and the rerouting
of later rounds. Its hold margin is 0.05 ns on the scaled parasitics,
which is the margin that the routed repair of the base leaves at sign-off.

A round whose start has no end under either margin writes the routed
database unchanged, since the repair's trials would otherwise lift and
route again nets that they touched and took back.

On the present base the worst setup slack at 8.333 ns is 0.178 ns and the
worst hold slack 0.130 ns on the round's parasitics. Round 1 resizes 16
cells and adds one hold buffer, and ends at 0.276 ns setup
(``runs/r20_dropped_frames.rst``). Its netlist is proved equivalent to the
RTL, and the ECO database is signed off in its own configuration
(``signoff/lc3e_eco.toml``).

12 Spare cells and the metal-only change
========================================

12.1 Spare cells
----------------

The base carries groups of spare cells, so that a change found after the
base layers are made can be made in metal. Each group lies in one row and
holds the cells of the following table. Inputs are tied low, outputs are
open, and the cells are placed fixed and kept from every repair. The
flip-flop is clocked by ``clk_core``, reset by the core reset and stitched
into a scan chain, so that a used one is timed, reset and tested.

=====================  ==================  =====  =================================
Cell                   Function            Count  Connection
=====================  ==================  =====  =================================
``sg13g2_sdfrbp_1``    scan flip-flop      1      CLK, RESET_B, SCE and the chain
``sg13g2_nand2_2``     NAND2               1      inputs tied
``sg13g2_nor2_2``      NOR2                1      inputs tied
``sg13g2_and2_2``      AND2                1      inputs tied
``sg13g2_or2_2``       OR2                 1      inputs tied
``sg13g2_a21oi_2``     AOI21               1      inputs tied
``sg13g2_o21ai_1``     OAI21               1      inputs tied
``sg13g2_mux2_2``      MUX2                1      inputs tied
``sg13g2_inv_2``       inverter            1      input tied
``sg13g2_buf_2``       buffer              1      input tied
``sg13g2_tielo``       tie low             3      eight inputs each at most
=====================  ==================  =====  =================================

The groups are placed on the rows before the power grid
(``flow/spares.tcl``): first on a hexagonal lattice whose pitch covers a
radius of 150 um, then at the points that are still farthest from a group,
until every sampled row point outside the hard blockages lies within 150 um
of a group's centre. Instances are named ``spare_gNN_KIND_N`` (the
flip-flop ``spare_gNN_dff``), numbered by row from the south-west. The base
of release 3.0 holds 79 groups, 1,027 cells and 15,337 um2, which is 0.99 %
of its counted cells, and the farthest row point lies 149.5 um from a group.
The spare cells came after the outline was frozen, so the die stays and the
core takes one row of the ring margin at its north and south edges
(``flow/core_size.py``), which keeps the utilization at 57.33 %.

12.2 Metal-only change
----------------------

Release 3.0 made the change of this section on its 120 MHz database; its
script, patch and configuration are in that release's commit, and
release 4.0 carries the discard flag in the RTL instead. The method
stands for a later change. A change of function on the 120 MHz database
is made by a script in ``eco/`` that joins spare cells in metal. It adds, removes, resizes and
moves no cell and changes no base layer (wells, implants, Activ, GatPoly,
Cont), so antennas are repaired in metal, never with a diode. The steps are
these:

#. The logic is written in spare cells near the registers that it reads,
   and each pin is taken off its tie net or its old net and put on the new
   one.
#. Every other net is held as it is. The metal fill on Metal1 to Metal3 is
   lifted inside the box of the change, and the changed nets are routed,
   globally and in detail, on Metal2 and Metal3. A net that gains a pin
   keeps its wiring and gets a branch, and one that loses a pin is routed
   anew. The script stops if such a net has wiring above Metal3, if an
   antenna violation is left, or if any layer outside Metal1, Via1, Metal2,
   Via2 and Metal3 has changed.
#. Each lifted fill shape goes back unless it comes nearer a new wire than
   the fill's own space on its layer, and fill is drawn again inside the
   outlines of those that stay out.
#. The script writes the ``meco`` variant of the flow, whose final report
   writes the database, DEF, netlist, parasitics and GDS.

The discard flag (interface, section 5.3) takes six spare flip-flops and
eleven combinational spares. The registers of ``stream_in`` are read at
their data inputs (``D``), whose wires lie on Metal2 and Metal3, and at
their outputs only through clones: a spare flip-flop whose data input is
the register's and whose Q_N output is a pin of its own, since the
registers' outputs and the spare flip-flops' Q outputs, which drive the
next flop of their scan chain, may run on Metal4. The equations are these:

- leaving = the state was ``S_PCM`` or ``S_PUSH`` in the cycle before, a
  spare flip-flop loaded with Q(state[1]) and not Q(state[0]).
- set = leaving and the state is ``S_DISCARD``, so the flag is set in the
  cycle after the discard starts, which no status write can follow.
- clear = status word 1 is written: Q(status_word[0]) and D(status_word)
  = 2.
- flag_next = set or (flag and not clear).
- The data input of frame buffer 0's request register for bit 17 becomes
  its old value or (flag and clear), since status word 1 holds 0 there
  before the change and is written exactly when the word count moves from
  1 to 2.

The patch of ``stream_in`` registers the same terms, so that the flag
register and its helper have partners in the changed RTL, and the clones
are copies of the registers that equivalence merges.

The frozen check keeps the cells, the fillers and every layer from Via3
up of the 120 MHz database, and the command's equivalence compares the
changed netlist with the changed RTL, synthesized from the patched copy.
The masks made again are Metal1, Via1, Metal2, Via2 and Metal3.

13 Clock gating
===============

13.1 Register groups
--------------------

Every register group that loads on one condition and holds its value
otherwise is clocked through a gate of its own, so that it takes no clock
power while it holds. The groups were taken in the order of their power in
sign-off's per-instance table of the release 3.0 base: the request and
read registers of the fifteen SRAM wrappers, the input buffer, table and
PCM registers of ``stream_in``, the frame record and stage lengths of
``frame_ctrl``, the descriptor entries of ``frame_handoff``, the result
words of the lane array, and then groups inside the MDCT, LTPF and TNS
units. The gates and the flip-flops that each covers are listed in section
13.4.

A group needs at least 8 flip-flops. The gate cell (``sg13g2_slgcp_1``)
takes about as much power on a running clock as one idle flip-flop, and its
enable logic and the branch of the clock tree to it cost more, so a
smaller group that is shut half of the time saves too little to pay for
them. Registers that load in nearly every cycle while their unit runs
(the lane array's pipeline, counters) keep the unit's clock.

The nine unit gates of section 7 stay. A gate inside a unit sits behind
the unit's gate.

13.2 Gates in the RTL
---------------------

The gates are written in the RTL through the ``clock_gate`` wrapper, and
synthesis inserts none. Each gate then has a name, an enable that the
testbench sees and a test enable that the RTL connects. The registers
behind a gate keep their load enables, so their function does not depend
on the gate: a gate that opens more often than needed costs power only,
and ``test_mode`` can hold every gate open without changing what the
registers load. Synthesis keeps the multiplexers, so the cell count stays
within the planned count of section 3.1. The lane array's result words are
the one exception. They had no load enable, because they are read only
with ``res_valid``, and they get none: their gate opens for the last
product of a sum, and while ``test_mode`` holds it open they follow the
accumulator every cycle as in release 3.0. The SRAM wrappers' read
registers keep their enable ``read_pending``, which is true in the cycle
in which the macro's output is due (two cycles after the request), and
which is also their gate's enable.

A gate's enable must be true in every cycle in which a register of its
group loads. It is the group's load condition, or the OR of the
conditions of the group's registers, taken from flip-flop outputs through
a few gates. The one exception is the SRAM wrappers' request gate, whose
enable is the wrapper's ``en`` from the memory multiplexers of the top.

The nine unit gates of section 7 are older than this rule. MDCT, SNS and
TNS act on the lane array's results only while their own clock runs, so
with ``test_mode`` holding their gates open they also take results that
belong to other stages. Only a capture in test mode is changed by this,
and its expected values come from the netlist in that mode.

13.3 Test, reset and timing
---------------------------

The test enable of every gate is ``test_mode``. In the ``shift`` mode
``test_mode`` is 1, so every gate is open and every flip-flop shifts. In a
capture with ``test_mode`` at 1 every flip-flop is clocked, and the
registers load as in function because they keep their enables, except in
MDCT, SNS and TNS (section 13.2).

The registers behind a gate either have an asynchronous reset, which
needs no clock, or no reset at all. The synchronous clears of the SRAM
wrappers act on the macro enables and ``read_pending``, which stay on the
ungated clock. A core reset therefore clears the domain whether the gates
are open or shut, and the first access after the reset opens its gates
in the same cycle as before.

Each gate is placed by the placer near its registers. The clock tree
builder makes the gate's output a clock net of its own and builds a branch
below it, so the gate's clock pin is reached earlier than its flip-flops'
by the branch's delay, some 0.2 to 0.6 ns at the slow corner. The enable
must meet the gate's setup against that earlier edge. This is timed as a
clock-gating check in the ``func`` mode, at 8.680 ns for the base and at
8.333 ns for the 120 MHz database, with the same uncertainty and derates as
the data paths, and the two port-B gates of the frame buffers at the
31.25 ns of ``clk_link``. The layout repairs them with the setup margin of
the data paths. The request gate of the SRAM wrappers has the latest
enable, and its slack is recorded for each database. An enable that
missed its gate would leave the macro's enable register loaded while the
request registers held the previous request, so sign-off's slack check,
which covers the gating checks, is the guard.

The clock tree builder balances the flip-flops behind the gates with the
ungated ones, so the gate's own delay and its branch count in the skew of
section 8.

The discard flag of ``stream_in`` (interface, section 5.3) is a register
with an asynchronous reset on the ungated clock.

13.4 Gates
----------

The clock gates of the synthesized netlist are listed in the following
table, with the flip-flops whose clock comes straight from each gate. The
nine unit gates come first, and the flip-flops behind a gate inside a
unit are counted at that gate only. The table is written by
``checks/gate_table.py`` (``make gate-table``), which fails when a gate
reaches no flip-flop.

.. include:: spec/gates.rst

The registers behind the gates of section 13.1 have an asynchronous reset
or none, except those that a unit clears with a load of its own, whose
clear is part of the gate's enable.

