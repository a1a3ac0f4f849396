..
   ===========================================================================
   r07_mutants.rst : answers to the surviving mutants
   ===========================================================================

###############################
R07 Surviving mutants
###############################

1 Run
=====

The mutant check of the full pass (R06) caught 90 % of all mutants and 85 %
of those in control logic, above its bars, and left six survivors. Each
got a better test or a reason why no port can show it. The check was then
run again on the improved testbench.

2 Survivors
===========

The survivors and their answers are listed in the following table.

=====  ==========================================  =========================================================
No.    Mutant                                      Answer
=====  ==========================================  =========================================================
20     frame_ctrl: stage counts never captured     caught: every statistics status is held to the stage
                                                   budgets, nonzero counts and the last frame's cycle field
90     stream_in: input buffer always popped       caught: budget packets whose payload arrives 40 cycles
       for the channel-1 budget                    after the header, behind one-beat table loads
6      mdct: pending mask bit of lane 1 inverted   not visible: lane 1 writes only banks 1 and 3 in a fixed
                                                   schedule, and the mutant acts on bank 2
17     sram_2p: port B enabled during the link     not visible: port B never writes, and its read data is
       clear                                       overwritten before the stream output uses it
98     sram_1p: read capture during the core       not visible: the capture lands inside the reset, and
       clear (u_spec_ram3)                         owners use read data only three cycles after a request
104    lane_array: busy stuck at 1                 not visible: busy only opens the clock gate, and idle
                                                   lanes hold their accumulators through a zero product
=====  ==========================================  =========================================================

3 Result
========

The repeated check reported these lines::

    PASS  mutants      2 of 2 items passed, 395 s
    all      93.333 % (at least 85), 28 of 30 caught
    control  90 % (at least 70), 18 of 20 caught

All twelve runs pass on the design. The answers for 6, 17, 98 and 104 rest
on the reasoning in section 7 of the verification plan and on a probe of
the bank writes that was not kept.
