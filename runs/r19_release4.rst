..
   ===========================================================================
   r19_release4.rst : register clock gates, the new base and its power
   ===========================================================================

##################################################
R19 Register clock gates, the new base and power
##################################################

Release 4.0 gates register groups by their load enables and takes the
discard flag into ``stream_in`` (specification, sections 10 and 13). It
is a new base in the outline, pins, macro places and power grid of
release 3.0. All runs here are on the working build of the commit named
in ``runs/runs.rst``.

1 Synthesis
===========

The gated RTL synthesizes to 81,732 cells, 0.22 % above the planned count
and inside its window of 2 %, with 68 clock gates kept (run 97)::

    clock gates kept: 68
    Note: [FLOW-040] 81732 cells, 12836 of them registers, area 2633089.0 ...

The synthesis script's pattern had kept only the top-level gates, and
gates inside units would have been free to go; it now names every
instance of the wrapper's cell. ``checks/gate_table.py`` finds 12,131 of
the 12,836 flip-flops behind a gate (specification, section 13.4). The
release 3.0 netlist had 81,551 cells. The gates add 59 cells and their
enable logic, the flag adds its two registers, and the registers keep
their enable multiplexers, so the count hardly moves.

2 Outline, reset tree and clock tree
====================================

The core and die are derived from the netlist's cell area by
``flow/core_size.py``, which gave a die 0.48 um wider for the gated
netlist. The Makefile now sets the release 3.0 core and die, so the pins,
macro places and grid stay. Utilization at global placement is 57.43 %.

The floorplan's repair buffers the core reset before any cell has a
place, and the later repair turned those buffers into the chain of 20
buffers that release 3.0 reached ``u_ltpf.score_wait`` through. The new
hook ``flow/reset_tree.tcl`` runs after global placement, takes the 358
repair cells out and builds a tree by halving the loads across their
longer side down to groups of eight::

    reset_tree: net _001791_, 1713 loads (3 inverted), 358 repair cells taken out
    reset_tree: reset_tree level 1, 256 buffers (sg13g2_buf_4)
    reset_tree: reset_tree level 2, 32 buffers (sg13g2_buf_8)
    reset_tree: reset_tree level 3, 4 buffers (sg13g2_buf_8)

After the repairs the routed base keeps 203 of those buffers in three
levels, and the worst recovery slack over all reset pins is 1.841 ns at
8.680 ns and 1.494 ns at 8.333 ns (``make gate-timing``), against 2.79 ns
of margin through the chain of release 3.0 at 8.680 ns.

With the tree bound of release 3.0 (0.12 ns) the first gated base (run 97)
routed with a clk_core skew of 0.230 ns at the slow corner by the
project's measure, over the 0.2 ns target. The router's tree report
shows why::

    [WARNING CTS-0927] clk_core reaches a clock gate or divider 1448.7 ps before its last register.
    [WARNING CTS-0935] The ways from the clock to two registers differ in 21 cells.

The register gates sit behind the unit gates, so branches differ in depth
and routing and the derates add about 110 ps to the tree's own skew,
against 70 ps before. A bound of 0.08 ns (run 100, in a scratch build)
gave 0.179 ns, at 0.31 ns more insertion delay, and the base was made
again with it (run 101).

3 Base at 115.2 MHz
===================

The base of run 101 was signed off on the working build (run 102)::

    SIGNOFF PASS lc3e-base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    goals workload_energy_nj pass 54737 (at most 64000)

The base before and after is compared in the following table.

==================================  ==================  ==================
Figure                              Release 3.0 (78)    Release 4.0 (102)
==================================  ==================  ==================
setup, 8.680 ns, sign-off           +0.573 ns           +0.640 ns
hold, sign-off                      +0.103 ns           +0.119 ns
cell area                           1.671 mm2           1.686 mm2
power, workload                     58.88 mW            40.31 mW
workload energy                     79,953 nJ           54,737 nJ
IR drop                             0.075 %             0.045 %
clk_core skew, project's measure    0.166 ns            0.179 ns
clk_core skew, sign-off's figure    0.205 ns            0.226 ns
clk_core insertion, slow, mean      n/a                 2.516 ns
utilization at global placement     57.33 %             57.43 %
first global route overflow         127 tracks          34 tracks
worst clock-gate enable slack       n/a                 +1.829 ns
core reset distribution             20 buffers chained  tree, 3 levels
worst reset recovery slack          n/a                 +1.841 ns
==================================  ==================  ==================

The project's measure is the spread of late arrivals at the 12,552
register clock pins of ``clk_core`` at the slow corner. Its earliest pin is
``u_ctx_ram.req_we`` (2.440 ns) and its latest ``u_bits_ram.req_addr[0]``
(2.619 ns), which sits behind that wrapper's request gate. The 15 SRAM
clock pins lie between 2.485 and 2.582 ns, so they widen neither figure,
and the 68 gates' own clock pins are reached between 0.655 and 2.086 ns,
far earlier than any register, so neither figure can hold them either.
Sign-off's figure is its own reading of the tree, which the project does
not take apart; it stays 0.047 ns above the project's measure, as it was
0.039 ns above it in release 3.0, and is reported only.

The mutant check left the four mutants of the verification plan, section
7, alive, at the lines of the gated RTL, and caught 28 of 30 and 18 of 20.
Line coverage is 98.2 % and branch coverage 95.7 %.

4 Power
=======

Sign-off's power check runs the workload on the final netlist at the
signed-off period. The release 3.0 base gave 58.88 mW and 79,953 nJ (run
78), and the 120 MHz database 61.27 mW and 79,936 nJ (run 79). The first
gated base gave 39.34 mW and 53,422 nJ (run 98), a third less, and the
base of run 101 gives the figures of section 3. Sign-off's power check alone on the
release 3.0 base, from a checkout of 47aab29 with that base's final DEF
and netlist (run 104), gave 58.881 mW and 79,953 nJ again. Sign-off's own
division is given in the following table.

==================================  ===================  ===================
Sign-off figure                     Release 3.0 (104)    Release 4.0 (102)
==================================  ===================  ===================
clock                               12.27 mW             8.85 mW
sequential                          30.30 mW             15.68 mW
combinational                       7.50 mW              7.00 mW
macros                              8.81 mW              8.78 mW
all                                 58.88 mW             40.31 mW
workload energy                     79,953 nJ            54,737 nJ
==================================  ===================  ===================

The per-instance tables of the release 3.0 base, as the last sign-off of
that release wrote it, and of the base of run 101 divide the power as
follows.

==================================  ===================  ===================
Group                               Release 3.0 base     Release 4.0 base
==================================  ===================  ===================
flip-flops                          30.30 mW             15.68 mW
clock tree buffers                  12.24 mW             8.72 mW
SRAM macros (15)                    8.81 mW              8.78 mW
other logic, buffers, inverters     7.50 mW              7.00 mW
clock gates                         0.03 mW (9)          0.13 mW (68)
all                                 58.88 mW             40.31 mW
==================================  ===================  ===================

The flip-flops of the units and wrappers take the following power.

==================================  ===================  ===================
Flip-flops of                       Release 3.0 base     Release 4.0 base
==================================  ===================  ===================
``u_lane_array`` (1,108)            6.18 mW              4.85 mW
``u_mdct`` (2,486)                  3.95 mW              2.31 mW
``u_ltpf`` (1,099)                  2.24 mW              1.85 mW
``u_tns`` (2,116)                   1.81 mW              0.92 mW
``u_sns`` (1,283)                   0.81 mW              0.67 mW
``u_stream_in`` (530, then 532)     2.39 mW              1.03 mW
``u_frame_ctrl`` (338)              1.58 mW              0.65 mW
``u_frame_handoff`` (212)           0.88 mW              0.11 mW
fifteen SRAM wrappers (2,017)       8.87 mW              1.68 mW
spare flip-flops (79)               0.39 mW              0.39 mW
==================================  ===================  ===================

The wrappers' request and read registers are open for 3 to 25 % of the
workload's cycles (section 8), so they lost four fifths of their power.
What stays ungated is listed in the following table with the reason.

==================================  ======================================================
Registers                           Why not gated
==================================  ======================================================
lane array pipeline (stages 1 to    load every cycle while a stage runs; the unit gate
3, 1,108 bits)                      already stops them when no stage does
``u_ltpf.window_sample`` (208)      its enable is open in 97 % of the LTPF's cycles
counters of ``frame_ctrl`` and      count in nearly every cycle of a frame
the rate loop
wrapper enables, ``read_pending``   load every cycle; they clear synchronously and carry
                                    the macro enable
input pins of ``stream_in`` (34)    loaded every cycle from the port; an enable from the
                                    port would reach the gate 3.5 ns late
spare flip-flops (79)               unused, clocked so that a metal change can use them
``clk_link`` registers (363)        at 32 MHz they take 0.32 mW in all
==================================  ======================================================

5 Global route overflow
=======================

R18 section 8 named the cause of the 127 tracks of release 3.0: the lane
buses of ``u_sns`` and ``u_tns`` and their buffers passing the south-west
corner of ``u_spec_ram2``. The gated base is placed anew, and its first
global route shows the same kind of cause in another channel. The first
layout (run 97) kept 382 tracks over capacity on 250 gcells, 311 of them
in the gap between the east end of the middle macro row and the east
column (x 1,900 to 2,070 um, y 600 to 820 um), nearly all vertical. The
congestion report names ``u_tns.stage`` in 877 of the gcells' user lists,
then ``u_tns.round_index``, ``u_tns.rn`` and the lane buses. The TNS unit
lies on both sides of the middle row: of its named cells 944 lie north of
it and 1,470 south, and 104 of its 241 stage registers north. Its nets
between the two halves take the gap.

The one attempt at that cause kept TNS on one side. A placement region for
every ``u_tns`` instance south of the middle row (x 1,330 to 2,600 um, y
330 to 640 um) was added before global placement, in a scratch build on
run 97's floorplan (run 99). The placer treats any region as a fence, so
it also moved 13,963 cells of other units out of that box, and the first
global route then overflowed by 57,002 tracks and stopped
(``GRT-0116``), with a setup slack of -0.369 ns after the tree. The region
was not kept.

The base of run 101, whose tree was built with the tighter bound of
section 2, keeps 34 tracks over capacity on 30 gcells at its first global
route: 21 in the same gap with the same users, 7 in the gap between the
two macros of the middle row and 2 at x 598 um, y 1,246 to 1,260 um. The
south-west corner of ``u_spec_ram2`` has none. Detailed routing is clean,
as in release 3.0.

Two more attempts were made on run 101's netlist and outline, each
judged at the first global route in a scratch copy of 20c4cc8's flow
(runs 116 to 118, 4 threads, about two minutes each from the floorplan).
The unchanged copy (run 116) gave run 101's first global route again, 34
tracks on 30 gcells, with the same 79 spare groups.

The second attempt (run 117) treated the gap as the spectrum channel is
treated: a soft blockage from the east end of ``u_spec_ram3`` to
``u_fbuf_ram0`` over the height where the two face each other (x 1,923.68
to 2,064.96 um, y 653.94 to 806.03 um), its rows removed and no Metal2
reserve for pins in it. The gap then kept 6 tracks over, at its south
mouth, but the whole rose to 210 tracks on 146 gcells: 106 at the west end
of ``u_spec_ram0``'s north edge (x 500 to 800 um, y 1,200 to 1,500 um) and
98 at both mouths of the spectrum channel, with ``u_tns`` and ``u_sns``
first among the named users. The spare lattice also moved, to 86 groups of
1,118 cells. The nets that cross the middle rows took the next narrow
crossing.

The third attempt (run 118) kept the floorplan and asked more of the
placer's own congestion loop. In run 116 the placer's last routing
estimate left its top 1 % of gcells at 1.105 of its target demand, so the
swelling of cells stopped short. With ``GLOBAL_PLACEMENT_ARGS`` set to
``-routability_target_rc_metric 0.9``, the placer's estimate came down
(1.177 of 0.9 in its last round), but the first global route overflowed by
532 tracks on 325 gcells, 474 of them in the east gap again (x 1,800 to
2,200 um, y 600 to 800 um), where ``u_tns`` nets are named 1,550 times.
How TNS splits over the lower pair sets the overflow, and neither the gap
nor the placer's estimate controls that split. Neither change was kept.
The row stays in ``signoff/pending`` with run 101's 34 tracks.

6 Power at the 48 kHz pace
==========================

The workload of sign-off codes frames back to back. In the earbud, PCM
arrives at 48 kHz, one word every 2,400 core cycles, so the encoder codes
both channel frames in about 18,600 cycles and waits for the rest of the
10 ms. ``make pace`` simulates the routed netlist with the kit's cell
models (``tests/power/tb_pace.sv``): it boots the block with the boot
case, paces the workload's PCM at 2,400 cycles a word with ``m_axis``
always ready, and writes the activity of two windows of 20 sample periods.
The wait window lies between frames. The frame window holds the start of a
frame with its coding and output. OpenSTA then reads the activity on the
routed netlist with its typical parasitics (``flow/pace_power.tcl``), and
``checks/pace_power.py`` gives the frame's average as the head window plus
460 sample periods at the wait power. Tracing the whole frame would take
about two hours. The results are listed in the following table (run 105
on the release 3.0 base, run 106 on the base of run 101).

========================================  ===================  ===================
Figure, typical corner                    Release 3.0 base     Release 4.0 base
========================================  ===================  ===================
waiting for PCM                           23.14 mW             7.71 mW
  clock, sequential                       7.28, 15.36 mW       4.42, 2.79 mW
  combinational, macros                   0.01, 0.49 mW        0.01, 0.49 mW
first 20 sample periods of a frame        37.95 mW             21.19 mW
average over a 10 ms frame, two channels  23.76 mW             8.27 mW
energy of a 10 ms frame, two channels     237.6 uJ             82.7 uJ
nets with simulated activity              97.72 %              98.45 %
========================================  ===================  ===================

While the encoder waits, the flip-flops behind the unit gates see no edge
in either release. In release 3.0 the 3,071 flip-flops on the ungated
tree (the wrappers, ``stream_in``, ``frame_ctrl``, ``frame_handoff``)
were clocked in every cycle; now only the enables, counters, spares and
input pins are. Not counted: glitches (the simulation has no delays), the
SRAM read data's fan-out, which OpenSTA's activity pass does not reach
behind the macros (1,303 nets of 105,153 in release 3.0), and the
460 sample periods after the head window, which are taken as waiting.

7 120 MHz database
==================

At 8.333 ns the base of run 101 reads +0.303 ns setup at the slow corner
and +0.133 ns hold at the fast corner on the round's parasitics, both
within the round's margins (0.26 and 0.05 ns). The round now writes the
routed database unchanged in that case (run 103)::

    eco: setup 0.303 ns and hold 0.133 ns meet the margins, the database stays as it was
    eco: neighbours 606 ends, loss worst 0.000 ns, 99th 0.000 ns, mean 0.0000 ns

Its DEF is byte-identical to the base's, and its GDS holds the same
19,251,832 records apart from their dates (``make eco-gds-same``, which
fails on a copy with one byte changed). Before this rule, a round on the
first gated base (run 97, 0.206 ns under the margin) resized five cells
and routed 12 nets again.

``make signoff`` from a clean checkout of d0b3733 (runs 110 and 111) gave::

    SIGNOFF PASS lc3e-base: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF FAIL lc3e-eco (not signed off): 27 passed; failed: frozen, goals; not applicable: lock, rebuilt, levels, faults, record
    11 passed, 1 failed

The lock is not applicable in a clean clone, whose parent folder holds no
locked files; ``signoff lock`` passes in the working tree. The 120 MHz
database failed on one cause only::

    ERROR frozen       0 of 1 items passed, 17 s
            error run: frozen.start is the final layout itself
    ERROR goals        5 of 6 items passed, 0 s
            error eco_changes: this run measured no figure cells_added; ...

The frozen check refuses to compare a layout with a start of the same
content, and the change goal reads the frozen check's figures. A round
that changes nothing leaves exactly that case, so the two items stand in
``signoff/pending`` as ``tool:`` rows, with the project's own checks in
their place: ``make eco-budget`` (0 of 109,195 counted cells changed),
``make frozen-layout`` (macros, grid, pins and die as the base's) and
``make eco-gds-same``, each with its planted counterpart, all passing in
run 111 but the last, which was run on the working build. The same
sign-off on the working build with those rows (run 112) gave
``SIGNOFF OPEN lc3e-eco: 29 passed; open: frozen, goals``. Every other item of the 120 MHz database passed: setup
+0.293 ns at 8.333 ns, hold +0.119 ns, 41.93 mW and 54,701 nJ on the
workload (goal 64,000 nJ), IR drop 0.047 %. The project's steps of run 111
passed, among them the equivalence of round 1's netlist with the RTL::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, ...

and the clock gate checks of ``tests/gating``. The worst enable slack of a
clock gate at 8.333 ns is +1.482 ns (``u_qspec_ram.u_cg_request``) and the
worst reset recovery +1.494 ns (``make gate-timing``).

The frozen check was tried again on the same two databases, with the same
sign-off command (version 1.6d), by ``signoff run signoff/lc3e.toml -D
variant=eco --only frozen`` (run 115). It stopped in the same way, in
16 s::

    OPEN  frozen       0 of 1 items passed, 16 s
            error run: frozen.start is the final layout itself [open: tool: ...]

so the two ``tool:`` rows stay.

8 Tests of the gates
====================

The gate tests of ``tests/gating`` were written from the specification,
not from the RTL, and run on the RTL of 50eb50c (run 107,
``make gating-tests``, 7 min 52 s). Every planted counterpart failed as
it should. ``gating-open`` failed::

    problem: m_axis beats streams differ ...

Forced one at a time, only ``u_cg_mdct``, ``u_cg_sns`` and ``u_cg_tns``
change the output: those units act on ``res_valid`` only while their own
clock runs, so with their gates open they take the results of other
stages. The RTL of release 3.0 fails in the same way. With the nine unit
gates left alone, the 59 register gates forced open change no output in
the three cases (``gating-open-added``). The full run stays as a listed
miss (specification, section 13.2, R49).

The workload's open shares of the register gates run from 0.0 % (the
frame record, 16 cycles of 156,435) to 83.4 % of the LTPF's cycles
(``u_ltpf.u_cg_coefficients``). The SRAM request and read gates are open
in 2.8 to 24.8 % of the cycles, and every macro enable is high exactly in
the cycles of the wrapper's registered request: 0.2 % for the frame
buffers' writes, 3.1 % for the context table, 24.8 % for the pitch
histories. Six core resets fell in the core_reset case, four of them of
the minimum 29 cycles in mid-workload with 61 to 68 of the 68 gates shut,
and each was followed by 4 to 6 correct frame packets.

``gating-cover`` was then given a rule against a gate that never shuts,
with a planted stuck enable, and both behaved (run 108).

9 Extra rules and what was not run
==================================

The kit's DRC deck with its extra rules ran outside sign-off on the base's
GDS of run 101, whose DEF is byte-identical to that of run 110 (run 113,
``make drc-extra``). The rule tables with density gave the markers of
release 3.0::

    AFil.g                          1
    TM2.c                           1
    metal1_pin_Offgrid           9216

The 9,216 off-grid pins lie inside the kit's SRAM macros, and TM2.c and
AFil.g are the chip's global densities (integration notes, section 9).
The extra rules without latch-up, tiled in 4 x 2 windows of the die, gave
no marker: all eight windows ended with status 0, in 921 to 1,359 s each
and 8,800 s in all, at 6.9 GB at most. The latch-up rules alone (run 114, ``make
drc-latchup LU_THREADS=8``) gave no marker on LU.a, LU.c, LU.c1, LU.d and
LU.d1, in 4,505 s at 10.1 GB.

The 120 MHz GDS holds the same records as the base's apart from their
dates (section 7). Both parts were run on it too, side by side on the
working build of 20c4cc8 (runs 119 and 120, ``make drc-extra
DRC_VARIANT=eco`` and ``make drc-latchup DRC_VARIANT=eco
LU_THREADS=4``). The rule tables gave the same three rules with the same
counts as the base, in 3,716 s::

    AFil.g                          1
    TM2.c                           1
    metal1_pin_Offgrid           9216

The extra rules without latch-up gave no marker, all eight windows ending
with status 0, in 971 to 1,316 s each and 9,149 s in all, at 6.8 GB at
most. The latch-up rules gave no marker on LU.a, LU.c, LU.c1, LU.d and
LU.d1, in 7,039 s at 4 threads and 8.7 GB.

Not run in this release: a whole 10 ms frame traced at the pace (section
6 takes the frame's tail as waiting) and the power at the pace on the 120
MHz database.
