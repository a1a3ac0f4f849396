..
   ===========================================================================
   r05_reset_sweep.rst : late packet start after a core reset
   ===========================================================================

#####################################
R05 Late packet start after a reset
#####################################

1 Run
=====

The testbench run ``+test=reset_sweep`` places a core reset in each cycle
of a status hand-off and of a packet on ``m_axis``. On the RTL of 361679b
it failed with six errors of this kind::

    BENCH FAIL: packet 17 on m_axis repeats bench packet 24, which was due
    before a reset or already sent (at 58977.413 ns)

2 Diagnosis
===========

A trace of the hand-off showed a core reset 13.5 to 18.5 ``clk_core``
cycles after a budget packet's last beat. The link side took the status
descriptor 1.8 link cycles after the reset acted, before the flush request
arrived, which the interface allows. The packet's first beat then came six
link cycles later instead of the three that the interface states, because
the stream output issued its first frame-buffer read a cycle late and held
the header until the first word had reached its skid buffer. The old
packet so started 265 to 306 ns after the reset pin fell, against a bound
of 262 ns. The delayed write pointer, first suspected, was not involved.

3 Fix and result
================

The first read now leaves with the descriptor, and a word bypasses an
empty skid buffer (b4870ca). The results are listed in the following
table.

=======================================  ============  ============
Figure                                   Before        After
=======================================  ============  ============
latest old-packet start after the reset  305.8 ns      210.3 ns
reset_sweep errors                       6             0
directed unit case of 96 core resets     14 errors     pass
=======================================  ============  ============
