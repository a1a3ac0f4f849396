..
   ===========================================================================
   r10_eco_round0.rst : round 0 of the timing ECO
   ===========================================================================

####################################
R10 Round 0 of the timing ECO
####################################

1 Run
=====

The closed base (run 16, 76d0933) was signed off unchanged at 8.333 ns in
the ECO's configuration, both modes and every corner (run 18, the timing
group of the command). Sign-off ended with these lines::

    PASS  sdc          21 of 21 items passed, 370 s
    figures: period_ns=8.333 setup_slack_ns=0.21324 hold_slack_ns=0.11534 ...
    SIGNOFF PARTIAL lc3e-eco (not signed off): 8 passed; not run: lock, design, ...

2 Result by class
=================

The classes of the timing group are listed in the following table. Nothing
failed.

=====================================  ===================================
Class                                  Result at 8.333 ns
=====================================  ===================================
setup, both modes, every corner        passed, worst +0.213 ns (slow, func)
hold, both modes, every corner         passed, worst +0.115 ns (fast)
clocks, port skew, electrical          passed
constraints, exceptions                passed
=====================================  ===================================

The base was repaired with a setup margin of 0.35 ns, the difference of
the two periods, and the flow had foretold +0.208 ns at 8.333 ns on the
corner parasitics. The record names no margin that a round should buy,
since the ECO's targets are met with the base's own margins. No round was
made, and the ECO database is the base's (budget used: 0 of 4,208 cells).

3 Not run here
==============

The rest of the ECO configuration (equivalence, frozen comparison, layout,
decks, goals) ran in the full sign-off of the ECO database from a clean
checkout (run 20).
