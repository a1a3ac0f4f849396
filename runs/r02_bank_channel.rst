..
   ===========================================================================
   r02_bank_channel.rst : channel between the spectrum bank pairs
   ===========================================================================

######################################
R02 Channel between the bank pairs
######################################

1 Run
=====

The first netlist (R01, 110,347 cells) was placed and globally routed on a
core derived from its area (3,038 x 2,026 um at 56 %). The planned core of
2,320 x 1,546 um could not hold it: global placement stopped because the
cells needed 124.7 % of the free area.

2 Diagnosis
===========

The congestion map showed the 80 um channel between the left and right
pairs of spectrum banks as the hot spot. Every vertical wire between the
lane array and the coefficient bus under ``u_win_ram`` passes there on
Metal2 and Metal4. A channel's capacity is the number of tracks across its
width (the article on design flow and global routing, section "Essential
Terminology for Global Routing", item 5). Negotiated congestion raises the
cost of crowded edges until nets move elsewhere (the lecture "Global
Routing", negotiated-congestion routing), but around the banks there was no
other path, so the overflow stayed at the mouths of the channel and the
capacity itself was short.

3 Fix and result
================

The cluster was hung under ``u_win_ram``, the channel was given a soft
placement blockage, and it was widened to 120 um. Global-route overflow
before and after is listed in the following table.

=============================================  =================  ==============
Step                                           Overflow, tracks   Worst region
=============================================  =================  ==============
80 um channel, cluster at its scaled place     4,166              130 %
cluster under u_win_ram, soft blockage         2,568              109 %
channel widened to 120 um                      521                111 %
=============================================  =================  ==============

Setup slack of ``clk_core`` after global route was +0.67 ns at 8.680 ns.
The worst path reported by the flow's own session, -3.51 ns on the
descriptor crossing into ``stream_out``, was timed edge to edge between the
clocks because that session lost the crossing's maximum delay; a fresh
session with the same constraints applied it.
