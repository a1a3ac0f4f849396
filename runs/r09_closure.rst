..
   ===========================================================================
   r09_closure.rst : closure of the base at 115.2 MHz
   ===========================================================================

##########################################
R09 Closure of the base at 115.2 MHz
##########################################

The layout of run 7 (2ccc353) signed off in run 8 but missed the project's
own targets for skew and overflow and kept a thin hold margin. Runs 9 to
16 took the causes one at a time on the frozen netlist, which is unchanged
by the lane check of 1ee0049 (synthesis gave a byte-identical netlist, and
equivalence of the frozen netlist with the changed RTL passed). Run 16 is
the closed base (76d0933).

1 Flow against sign-off
=======================

The same routed database of run 7 was timed in one session with each set
of parasitics. The results are listed in the following table.

==============================================  ==============  ==============
Parasitics                                      Setup, slow     Hold, fast
==============================================  ==============  ==============
flow's extraction, one file for every corner    +0.661 ns       +0.044 ns
sign-off's files of run 8                       +0.582 ns       +0.010 ns
flow's extraction, scaled per corner            +0.583 ns       +0.019 ns
sign-off's own report of run 8                  +0.593 ns       +0.010 ns
==============================================  ==============  ==============

Sign-off extracts once and scales the wire capacitance by 1.12 at the slow
corner and by 0.88 at the fast corner (the ``*C_UNIT`` line of its SPEF
files). The flow timed every corner on the nominal file. The SRAM views
are the same files in both, and the derates and clock arrivals come from
the same constraints. The flow now writes a SPEF for each corner
(``flow/corner_spef.py``), and its reports use them. What is left is
0.001 ns of setup and 0.009 ns of hold from the two extractions, and the
0.011 ns by which sign-off's own timer reads setup better.

2 Hold
======

The endpoints that held the margin down were all SRAM data inputs, each
fed by its own request register on a short net::

    0.0103  u_fbuf_ram1.a_req_wdata[26] -> u_fbuf_ram1.u_macro A_DIN[26]
    0.0204  u_fbuf_ram0.a_req_wdata[20] -> u_fbuf_ram0.u_macro A_DIN[20]
    0.0438  u_spec_ram3.req_wdata[32]   -> u_spec_ram3.g_256x48.u_macro
    0.0608  u_spec_ram1.req_wdata[38]   -> u_spec_ram1.g_256x48.u_macro

The SRAMs ask 0.33 ns of hold at the fast corner, and their clock pins
came about 0.1 ns after the launching registers. The repair did not stop
early: it reached its 0.100 ns margin on global-route estimates
(``worst slack min 0.100`` after the tree, 429 hold buffers after global
routing). Detailed routing then took 0.056 ns of it and sign-off's
minimum-capacitance fast corner another 0.034 ns. Hold is now repaired
again on the extracted routes after detailed routing, to 0.10 ns by the
flow's nominal extraction. A trial on run 7's routed database raised fast
hold from +0.044 to +0.121 ns on the scaled parasitics in 9 seconds.

3 Clock tree
============

The 12,471 register clock pins of ``clk_core`` were traced on run 7. The
earliest (2.110 ns at the slow corner) were the request registers of
``u_pcm_ram1`` in the south-west, on the free branch at depth 11. The
latest (2.374 ns) were the lane registers of ``u_tns`` at 580, 1,290 um,
behind ``u_cg_tns`` at the same depth, through a ``sg13g2_buf_1`` four
levels up and the crowded band north of ``u_spec_ram0``. Depth was the
same for every register. The gated branches carry 9,479 of the sinks, and
``u_cg_tns`` alone spread its 2,116 registers over 1,799 x 1,319 um and
0.246 ns. The SRAM clock pins came 0.163 ns before the registers.

The tree builder keeps skew on purpose up to its bound and reports a
routing reserve of 63 to 70 ps on top of it::

    [WARNING CTS-0912] The tree of clk_core has a skew of 227.4 ps, and routing may add 64.4 ps. That passes -max_skew.

The bound is now the 0.2 ns target less that reserve, 0.12 ns. The routed
tree still differed from its estimate by up to 0.09 ns either way, later
in the crowded band north of the spectrum cluster and earlier in the open
east. The tree is therefore evened out again on the extracted routes
after detailed routing, before the hold repair. Copies of the clock gates
(no copy was made), a tree of large buffers only (0.111 against 0.118 ns
estimated) and clock routes on Metal4 and Metal5 (0.290 ns routed) gave
nothing.

4 Macro channels
================

The floorplan change that R08 named was tried first. Each macro's request
and read-capture registers were fenced in the 36 um band along its pin
edge, and the frame buffers stood 40 um clear of the east edge. The first
global routes are listed in the following table.

=========================================================  ========  ================
Floorplan                                                  Tracks    Where
=========================================================  ========  ================
run 7                                                      23        north of
                                                                     ``u_spec_ram0``,
                                                                     east margin
pin-side fences, exclusive, and room east (run 9)          43        channel edges
pin-side fences, inclusive, and room east (run 10)         84        spread
timing-driven placement alone (run 11)                     21        east margin 7
timing-driven placement and room east (run 12)             27        channel mouth
timing-driven, fences and room east (run 13)               32        channel edges
timing-driven, room east, channel to the north row (14)    5         scattered, 1 each
as 14, Metal3 reserve 35 % in place of 50 % (run 15)       12        channel
=========================================================  ========  ================

The fences put registers with pins into the bands that had only carried
routes, and the bank crossbar then crossed the vertical channel at its
edges. They were not kept. The room east of the frame buffers cleared the
east margin every time. What then overflowed was the channel's north
mouth, a column of gcells at 1,310 um from 1,150 to 1,270 um, one track
over each, where the coefficient bus comes down from ``u_win_ram``. The
soft blockage of the channel, with its rows removed, now runs on up to the
north row's keep-out. Five tracks stay over on five gcell edges, north of
``u_spec_ram0`` and west of ``u_qspec_ram``, and detailed routing is
clean. Raising the global router's rounds from 30 to 200 changed nothing.

Timing-driven global placement was tried with this change (run 11). It
cut the setup miss before repair at the tree from -1.595 to -0.402 ns and
kept the overflow. Its repairs leave buffers and inverter pairs on the
scan nets, which the chain check now follows. It is kept.

5 Result
========

The closed base (run 16) is compared with run 7 in the following table.
Both are timed by the flow on the scaled corner parasitics.

=====================================  ==============  ==============
Figure                                 Run 7           Run 16
=====================================  ==============  ==============
setup slack, slow, 8.680 ns            +0.583 ns       +0.555 ns
setup slack, slow, 8.333 ns            not timed       +0.208 ns
hold slack, fast                       +0.019 ns       +0.118 ns
clk_core skew, slow                    0.264 ns (1)    0.192 ns
first global route, tracks over        23              5
router violations                      0               0
=====================================  ==============  ==============

1. On the nominal file, as reported then.

The sign-off command ran in full on run 16 in the working tree (run 17)
and passed every check but the record, which had no rows for the new
variant name: setup +0.560 ns, hold +0.115 ns.
