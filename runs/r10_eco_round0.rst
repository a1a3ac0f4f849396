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
checkout (run 20). Its first attempt, at 6b6a229, stopped at the power
check, because the workload run still clocked ``clk_core`` at 8.680 ns::

    FAIL  power        3 of 4 items passed, 682 s
            fail period/clk_core: the workload test=workload runs clk_core at 8.68 ns, and the mode func signs it off at 8.333 ns

The ECO's workload now passes ``+period_ns=8.333`` to the testbench
(e3aa5cc), and run 20 was made again from that commit. Its frozen check
stopped on the unchanged database::

    ERROR frozen       0 of 1 items passed, 18 s
            error run: frozen.start is the final layout itself

The check cannot judge an ECO database that equals its start, so it stands
in ``signoff/pending`` as a tool item. The project's comparison of macros,
supply wiring, pins and die (``checks/frozen_layout.py``) and the change
budget (``checks/eco_budget.py``, 0 cells changed) passed in its place.

4 Frozen check again
====================

The frozen check was run again alone with the command's version 1.6d, on
the ECO database of the clean-checkout build of run 20
(``signoff run signoff/lc3e.toml -D variant=eco --only frozen``). It
stopped in the same way, and the pending row took it as open::

    OPEN  frozen       0 of 1 items passed, 13 s
            error run: frozen.start is the final layout itself

Both tool items therefore stay in ``signoff/pending``.

