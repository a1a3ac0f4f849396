..
   ===========================================================================
   r03_area_pass.rst : area passes against the planned size
   ===========================================================================

###############################
R03 Area against the plan
###############################

1 Attempts
==========

The plan gave about 33,000 cells, and the specification's ceiling is 66,000.
Three attempts were made to come near it without changing the arithmetic,
the schedule or the ports. The results are listed in the following table.

=====================================================  ===========  ===========  =========
Attempt                                                Logic cells  Cells        Commit
=====================================================  ===========  ===========  =========
first synthesis of the complete RTL (R01)              102,694      110,347      before 3c9fe0e
units trimmed by their authors before commit           89,252       95,822       3f001f8
bit-exact area pass on eight units                     75,589       80,535       fb1f190
=====================================================  ===========  ===========  =========

2 What the area pass changed
============================

The lane registers load every cycle and an idle accumulator holds through a
zero product, which removed the enable multiplexers (lane array -20 %). TNS
shares one window rotator, adds the four lane sums in one row and keeps its
taps in a shift register (-14 %). SNS halves its write register and reuses
the lane subtractors for the quantizer (-24 %). The rate loop, coder and
packer narrow their queues and drop two word buffers (-19 %). The MDCT
lost its generated term table (-8 %). Every unit test and the top-level
runs stayed bit-exact with the model.

3 Cause of what is left
=======================

The IHP flops have no enable pin, so every held register bit costs a
multiplexer, and registers are about half the logic area. The largest
remaining items are the MDCT's second operand and coefficient set (about
2,400 cells), the four 24 x 16 lane multipliers (about half of each lane),
the TNS recursion engine with its own multiplier and correlation sets, and
the coder's queues that keep one symbol a cycle. Removing them needs
schedule changes (the MDCT's single-job walk cost 115 cycles of windowing
over budget in a trial) or clock-gated register arrays with a test input on
the units' ports. The size stays open with 80,535 cells.
