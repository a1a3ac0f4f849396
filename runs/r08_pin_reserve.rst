..
   ===========================================================================
   r08_pin_reserve.rst : Metal2 reserve in the macro channels
   ===========================================================================

######################################
R08 Metal2 reserve in the channels
######################################

1 Run
=====

The layout of the frozen RTL (b105c1c, R06) overflowed again at its first
global route, by 214 tracks on 171 gcell edges, 130 of them on Metal2. Of
the 157 crowded gcells, 89 lay in or at the vertical channel between the
bank pairs.

2 Diagnosis
===========

The registers that capture the spectrum banks' read data are placed north
of the cluster, beside the logic that reads them, so every read bit crosses
the channel (for example ``u_spec_ram1.rdata[20]`` at 1,306, 1,239 um with
its macro pin facing south). The channel has no rows and no pins, yet the
global router still held 35 % of its Metal2 back for pin access, which
left it about one track short on each gcell edge. The same held for the
keep-outs at the channel's ends and for the core margin.

3 Fix and result
================

A hook before global routing sets the Metal2 reserve to zero and puts the
35 % back over the cell rows only; placement still sees the reserve, so
the placement is unchanged. Zeroing the reserve only inside the channel
moved the overflow to its two ends, and zeroing Metal4 as well made it far
worse (1,321 tracks). The results are listed in the following table.

======================================  ============  ============
Figure                                  Before        After
======================================  ============  ============
tracks over capacity, first route       214           23
gcell edges over capacity               171           18
setup slack, slow, 8.680 ns             +0.691 ns     +0.661 ns
hold slack, fast                        +0.054 ns     +0.044 ns
clk_core skew, slow                     0.269 ns      0.264 ns
======================================  ============  ============

The remaining overflow lies north of ``u_spec_ram0`` on Metal3, at the
corners of the bank keep-outs and in the core margin beside
``u_fbuf_ram0``, where the routes between its read registers and
``u_stream_out`` pass round its east end. No gcell edge is short of tracks,
and detailed routing still ends without violations. Reaching no overflow
probably needs a floorplan change: room at that east end, or the capture
registers kept on the macros' pin sides.

A trial clock tree with one leaf buffer size and a 0.15 ns skew bound gave
0.192 ns of skew, but only by chance above the leaves, with 409 inverters
in the tree and 16 ps less hold, so it was not adopted.

4 Sign-off
==========

The sign-off command ran in full on this layout (run 8) and ended with
these lines::

    PASS  drc          3 of 3 items passed, 1739 s
    PASS  lvs          15 of 15 items passed, 1754 s
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS lc3e: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup slack was +0.593 ns at 8.680 ns and hold slack +0.010 ns at the fast
corner, static drop 0.089 %, and power 60.5 mW on the workload. The
project's own targets still miss the cell count, the slow-corner skew and
the remaining overflow, so the block is not signed off.
