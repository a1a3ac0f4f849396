..
   ===========================================================================
   r01_first_synthesis.rst : first synthesis and the lane count
   ===========================================================================

###########################################
R01 First synthesis and the lane count
###########################################

1 Run
=====

The complete RTL was synthesized at the slow corner and 8.680 ns for the
first time, with four lanes and then with two to six, before the units were
committed. Registers keep their names and polarity.

2 Result
========

The first netlist held 110,347 cells (102,694 logic cells, 17,618
registers) and 3.08 mm2 of cells and macros, against about 33,000 cells in
the plan. The flops alone were about 0.86 mm2. The largest register groups
were the MDCT's double-buffered operand and coefficient sets (3,456 bits)
and the TNS correlation and predictor state. The synthesis estimate met
the clock with 0.30 ns to spare.

The lane count was then swept on the committed RTL of 361679b (after the
area pass of R03). The cell counts are listed in the following table.

=======  =======  ===========  ==========  ============================
LANES    Cells    Logic cells  Area, mm2   Channel frame, cycles
=======  =======  ===========  ==========  ============================
2        65,787   61,585       2.406       not supported by SNS and TNS
3        70,678   66,032       2.474       not supported by SNS and TNS
4        80,535   75,589       2.623       9,261 (workload run)
5        84,643   79,496       2.682       not measured
6        93,186   87,554       2.819       not measured
=======  =======  ===========  ==========  ============================

3 Decision
==========

SNS and TNS run exactly four lanes. With two or three lanes the MDCT takes
5,589 cycles and the LTPF 6,138 or 4,370, so the channel frame would pass
12,000 cycles even if SNS and TNS were rebuilt for fewer lanes. ``LANES``
is therefore set to 4, the value nearest 33,000 cells that meets the cycle
budget. The size against the plan stays open (R03).
