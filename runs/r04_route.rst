..
   ===========================================================================
   r04_route.rst : first routed block and the channel reserve
   ===========================================================================

######################################
R04 First routed block
######################################

1 Run
=====

The netlist of the RTL of 04:39 (93,648 cells, units before the area pass)
was taken from the floorplan through the clock tree, repair in both modes,
global and detailed routing, antenna repair, fill and GDS, on a core
derived from the netlist (2,868 x 1,913 um, 56 %).

2 Diagnosis and fix
===================

The first global route had 2,475 tracks of overflow, 1,417 of them in the
120 um channel between the bank pairs and 300 in the east margin beside
``u_fbuf_ram0``. The channel has no cell pins, yet the router held back
65 % of its Metal2 tracks for pin access, so it kept only about a third of
its capacity. The reserve was cut to 35 %, the rows, rails and supply vias
were taken out of the channel, and the east pins were kept clear of the
frame buffers. The results before and after are listed in the following
table.

=====================  ===================  ================  ============
Step                   Overflow, tracks     Bank channel      East margin
=====================  ===================  ================  ============
first global route     2,475                1,417             300
Metal2 reserve 35 %    212                  52                85
final                  36                   0                 10
=====================  ===================  ================  ============

3 Result
========

Detailed routing started with 991 violations and ended with none after six
iterations. Antenna repair placed 3,869 diodes at the SRAM pins and left no
violation. Setup slack at the slow corner, extracted, was +0.646 ns and
hold slack at the fast corner +0.064 ns. Static drop was 0.15 % on VDD and
0.18 % on VSS. The clock skew of ``clk_core`` at the slow corner was
0.229 ns, above the 0.2 ns of section 8 of the specification; a tree
built with a 0.15 ns skew bound made it worse (0.242 ns) and cut fast hold
to 0.013 ns, so the bound went back to 0.2 ns.
