..
   ===========================================================================
   r18_release3.rst : spare cells, slew limit and the metal-only change
   ===========================================================================

#####################################################
R18 Spare cells, slew limit and the metal-only change
#####################################################

Release 3.0 puts spare cells into the base, holds transition to 1.0 ns,
makes the 120 MHz database again by the timing round, and gives status
word 1 its discard flag by a metal-only change on that database
(specification, section 12). All runs here are on the working build of
the commit named in ``runs/runs.rst``, but for runs 78 to 80, which
``make signoff`` made from a clean checkout.

1 Spare cells and the base
==========================

The first base with spares (run 55) grew the core by the spare area and
signed off on everything but the specification's die area (run 57)::

    fail die_area_um2: 5.4161e+06 (at most 5.388e+06)

The die was put back. The core now takes one row of the ring margin at
its north and south edges (18.90 um left, the ring reaches 16.5 um), and
row points under hard blockages no longer ask for a group, which also
cleared 136 points at the north-east that no group could reach. Run 63
holds 79 groups, 1,027 cells and 15,337 um2 (0.99 % of the counted cells),
and the farthest row point lies 149.5 um from a group::

    spares: 64 groups on the lattice, 15 added
    spares: 79 groups, 1027 cells, 15337.1 um2, worst row distance 149.5 um, 0 of 11230 samples out of reach

Sign-off of run 59 found four clock-gate SCE pins at up to 1.10 ns against
the new 1.0 ns limit. Case analysis holds ``scan_en`` and ``test_mode`` in
both modes, so their nets had no slew in the flow. The tree step now
repairs them with the case analysis lifted (90 buffers on 73 nets). The
base of run 63 then signed off (run 64)::

    SIGNOFF PASS lc3e-base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The base before and after is compared in the following table.

==================================  ==================  ==================
Figure                              Release 2.0 (51)    Release 3.0 (64)
==================================  ==================  ==================
setup, 8.680 ns, sign-off           +0.753 ns           +0.573 ns
hold, sign-off                      +0.109 ns           +0.103 ns
setup, 8.680 ns, flow (slow)        n/a                 +0.515 ns (63)
cell area                           1.618 mm2           1.671 mm2
power, workload                     58.18 mW            58.88 mW
IR drop                             0.061 %             0.075 %
clk_core skew, project's measure    0.191 ns            0.166 ns
clk_core skew, sign-off's figure    0.198 ns            0.205 ns
utilization at global placement     56.89 %             57.33 %
first global route overflow         19 tracks           127 tracks
==================================  ==================  ==================

The skew target (0.2 ns) is held on the project's measure, the spread of
late arrivals at the registers (``checks/targets.py``); sign-off's own
figure of 0.205 ns is over it and is reported only. The first global
route overflow rose from 19 to 127 tracks with the spares, the two margin
rows and the test-control buffers; detailed routing is clean, and the
cause was not searched.

2 Timing round
==============

At 8.333 ns the base of run 63 read +0.168 ns at the slow corner in the
flow, under the 0.26 ns margin, and round 1 changed no cell::

    eco: 0 cells added, 0 resized, 0 removed, 0 of them moved in legalizing

The 120 MHz database of release 3.0 is therefore the base. It was not
signed off in this release.

In release 2.0 the frozen check counted five rerouted nets, where round 1
removed the wires of four. The two DEFs of runs 51 and 52 differ in
exactly four nets (``_045862_``, ``_045865_``, ``_063095_``,
``_063097_``, the four pins of the resized ``_131782_``), in the filler
cells next to it and in the metal fill, which the round draws again; the
special nets are the same. Sign-off names no net; section 16 shows by
elimination that the fifth is the fill. The DEFs that sign-off itself
wrote for its frozen check of run 52 (the start and the final database)
give the same picture, compared net by net in the release 3.0 session:
the wiring of the same four nets differs, the fill shapes differ (in
content, not in number) and special nets, pins, blockages and vias are
equal. The meco database shows the same pattern: its DEF differs from
the 120 MHz database's in 35 nets, 17 of them new, and in the fill, and
sign-off counts 36 rerouted nets (run 80). The 120 MHz database of
release 3.0 does not: its DEF differs from the base's in the 512 nets
whose wires the taken-back repair removed (section 8), and sign-off
counts 203, so its count is not a count of nets whose DEF text differs
(section 16).

3 Metal-only change
===================

``eco/discard_flag.tcl`` (``make eco``, after the round) took these steps
to a clean result on run 63:

#. Routing whole every net whose pins changed moved Metal4 and Metal5
   wiring (four of them had wiring there).
#. Keeping the wiring of nets that only gain a pin moved no other layer,
   but the flag's set path, taken from D pins through four gates across
   groups, missed 8.333 ns by 0.471 ns.
#. Registering the set one cycle late met timing, but branches on
   Q(state[1]) and the spare flip-flops' Q, which drive their scan chains,
   reached Metal4.
#. Reading every register output through a clone (a spare flip-flop on
   the register's D pin, read at its own Q_N) left only Metal1, Via1,
   Metal2, Via2 and Metal3 changed.

The change of run 63 uses 17 spares in groups 53, 54, 55, 57, 58 and 59
(six flip-flops, a MUX2, an AND2, three NOR2, two NAND2, three OR2 and an
OAI21) and 31 nets, of which 10 lost a pin and were routed anew::

    discard_flag: Metal1     changed, 482282 shapes before, 482299 after
    discard_flag: Metal2     changed, 1399510 shapes before, 1399740 after
    discard_flag: Metal3     changed, 846467 shapes before, 846547 after
    discard_flag: Via1       changed, 374617 shapes before, 374634 after
    discard_flag: Via2       changed, 336902 shapes before, 337009 after
    discard_flag: 1 other nets with changed wiring: net37406

The masks made again are Metal1, Via1, Metal2, Via2 and Metal3. One
neighbour net (``net37406``) was moved by the router on those layers. No
antenna violation was found, so no repair was needed. The slack on the
changed paths at 8.333 ns, in the flow on the round's own extraction
scaled per corner, is given in the following table.

=========================================  ===============  ===============
End                                        Before           After
=========================================  ===============  ===============
``u_stream_in.state[0]``                   +1.180 ns        +0.949 ns
``u_stream_in.state[1]``                   +1.377 ns        +0.835 ns
``u_stream_in.state[2]``                   +1.371 ns        +0.951 ns
``u_stream_in.status_word[0]``             +2.236 ns        +1.916 ns
``u_fbuf_ram0.a_req_wdata[17]``            +1.271 ns        +0.596 ns
flag register ``spare_g59_dff``            n/a              +0.682 ns
=========================================  ===============  ===============

Both columns are the script's own reports on run 63. The meco
database's clk_core skew was not measured, because its clock tree is that
of the 120 MHz database, whose sinks are unchanged.

4 Sign-off of the meco database
===============================

Run 60, on the meco database of run 59, passed size, structure, sign-off's
equivalence against the patched RTL, and the frozen check (cells, base
layers, fillers and every layer from Via3 up against the 120 MHz
database). Run 65, on that of run 63, passed 20 checks before the
machine's memory limit ended it beside the base's sign-off::

    PASS  electrical   19 of 19 items passed
    PASS  slack        42 of 42 items passed
    PASS  frozen       13 of 13 items passed
    PASS  clocks       16 of 16 items passed

equiv, rtl, gatesim, mutants, power, ir, drc, lvs and the goals did not
run. The project's equivalence check of the meco netlist against the
patched RTL ended without an answer in three runs (runs 62 and 66); its
cause is in section 7. The
kit's density rules alone on the meco GDS (run 67) flag only TM2.c and
AFil.g, the chip's global densities, so every density rule on Metal1 to
TopMetal1 passes.

5 The rest of the extra rules
=============================

``make drc-extra`` now runs the extra-rule deck without its latch-up
rules in KLayout's tiled mode, in 4 x 2 windows of the die one after the
other (600 um tiles, 80 um borders, more than the 75 um reach of Pad.a1,
4 threads). Tiled mode holds every derived layer flat, about 4.8 GB per
mm2, so the whole die in one piece would take about 26 GB. Edge pairs
found across a tile line are kept once and markers cut by a tile line
are joined, since the first tiled deck gave 67 markers more than a flat
run on a clip. On a 500 x 400 um and a 1000 x 800 um clip the tiled and
windowed runs then gave the flat run's markers, rule by rule; the whole
die was not compared with a flat run. Derivations on holes and extents,
LBE.b2 and MIM.g run flat. On the GDS of the release 2.0 base (run 68)
the part finished with no marker::

    drc-extra: 267 extra rules in the run-time deck
    drc-extra: extra exit 0 after 9320 s
    drc_markers: 0 markers in 1 reports

Its peak was 6,983,020 kB (window 4). The check failed once on a planted
Metal2 island in a clip (one M2.d marker more than the clip itself), and
on a missing deck, runner or layout. The 4 M2.c1 markers that run 23 saw
inside the 2P SRAMs on the earlier layout did not appear.

6 Sign-off of the meco database and its fill
============================================

Run 69, the whole sign-off of the meco database of run 63 alone, passed
29 checks, equivalence against the patched RTL, DRC, LVS, power and IR
among them, and failed one::

    FAIL  routing      5 of 6 items passed, 1623 s
            fail shorts: 1 shorts: metal fill to net37406 on Metal3 at 2487.390 1034.040 um

The script put lifted fill back wherever it kept its space from the wiring
of the changed nets, but the router had also moved ``net37406``, the
neighbour named in section 3, and a restored fill shape touched its new
Metal3 wire. The script now keeps the fill clear of every net whose wire
changed (ebc17d0)::

    discard_flag: fill kept clear of 35 nets, 1 of them moved by the router
    discard_flag: 18405 fill shapes put back, 617 left out where the new wiring runs

The rest of the change is as in section 3: the same 17 spares, the same
five layers and the same slacks. The routing and frozen checks alone on
the new database (run 73) passed::

    PASS  frozen       13 of 13 items passed, 233 s
    PASS  routing      6 of 6 items passed, 735 s

7 Equivalence of the meco netlist
=================================

``make meco-eq`` proves the meco layout's netlist against the patched RTL
with the hints of the syntheses. Runs 62 and 66 ended without an answer.
Run 72 is the set of further attempts, each with a wall budget of 900 s
and 4 threads, on the netlist of run 63:

- the patched synthesis's hints, both resets named, or both syntheses'
  hints: no answer;
- the patched synthesis's hints with registers free to merge and copy: no
  answer;
- as the first, with the flag's and leaving's spare flip-flops named in the
  copy of the netlist as the RTL's registers: no answer, though the two
  registers then pair;
- the patched RTL against the patched synthesis's netlist: equivalent;
- the patched synthesis's netlist against the layout's, gate to gate: no
  answer.

The layout's netlist is the base synthesis's with the spares joined, so
the last step of every attempt is the patched synthesis's netlist against
it. On that step the check proves 54,827 of 54,830 next-state goals. The
three left are the next states of the flag, leaving and bit 17 registers,
which read the four clone flip-flops (state[0] to [2] and status_word[0],
read at Q_N). The clones hold their registers' values from reset on, but
the check leaves them free, and a state that no run reaches then breaks
the three goals. A hint that ties each clone to its register would close
the step; the tool's notes in ``tools/README.rst`` give the jobs. Sign-off's
own equivalence check passed on the meco netlist (runs 60, 69 and 80).
Section 13 gives the form that proves it (runs 83 and 84).

8 The 120 MHz database and the first global route
=================================================

The round changed no cell, but its repair, taken back, had removed the
detailed wires of 512 nets (GRT-1347), which the round's detailed route
then wired again; the round's line ``0 nets to route again`` counts only
nets on changed cells. The frozen check counts 203 rerouted nets against
the base (run 70, frozen and goals alone)::

    PASS  frozen       5 of 5 items passed, 187 s

It judged the database, which is not the base's own file, where release
1.1's check had stopped on an unchanged one. ``make eco-eq`` proved the
round's netlist, spares included, equal to the frozen RTL (run 71, in
60 s).

clk_core skew by the project's measure (``make signoff-eco-clocks`` and
``signoff-meco-clocks`` on the working build) is 0.166 ns at the slow
corner, 0.100 ns typical and 0.077 ns fast for both the 120 MHz and the
meco database, the base's figures, as the three share one tree.

The first global route's overflow of 127 tracks lies in one place: every
edge of ``congestion.rpt`` is horizontal, at x 590 to 641 um and y 561 to
655 um, at the south-west corner of ``u_spec_ram2`` (610.08, 653.94, FS),
and spare group 27 stands in it (its flip-flop at 639.84, 585.90 um). The
overflow is gone after the router's first passes (detailed routing is
clean). Moving the group out of that corner was not tried, since it
changes the base's placement and every database after it.

The report names the nets that use each of its 68 edges (the release 3.0
session read it on the working build of the base, whose DEF equals run
78's): 1,444 entries, of which 912 are buffer nets (``netN``) and 260
unnamed nets of synthesis, 149 bits of ``u_sns.lane_a`` and 43 of
``u_sns.lane_coef``, 44 of ``u_tns.held``, 11 SRAM read-data nets, 22
clock nets and 3 scan inputs. No net of a spare group is among them. The
edges have 14 to 22 horizontal tracks (43 of them 19) and overflow by 1 to
4. The group's cells stand in the region, but the demand comes from the
lane buses and their buffers that pass the macro's corner, so moving the
group alone is not expected to clear it.

9 Sign-off from a clean checkout
================================

``make signoff`` from a clean checkout of ebc17d0 into an empty build
folder rebuilt the three databases and signed each off (runs 78 to 80)::

    SIGNOFF PASS lc3e-base: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS lc3e-eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    SIGNOFF PASS lc3e-meco: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    failed: meco-eq
    14 passed, 1 failed

The lock check has no locked folder beside a clean checkout. The figures
are given in the following table; those of the base equal run 64's, and
``runs/signoff.csv`` holds all three.

===============================  ===============  ===============  ===============
Figure                           Base (78)        120 MHz (79)     meco (80)
===============================  ===============  ===============  ===============
period                           8.680 ns         8.333 ns         8.333 ns
setup, worst corner              +0.573 ns        +0.226 ns        +0.226 ns
hold, worst corner               +0.103 ns        +0.103 ns        +0.103 ns
power, workload                  58.88 mW         61.27 mW         61.27 mW
static drop, VSS                 0.075 %          0.079 %          0.079 %
clk_core skew, project, slow     0.166 ns         0.166 ns         0.166 ns
clk_core skew, sign-off figure   0.205 ns         0.205 ns         0.205 ns
cells changed, nets rerouted     n/a              0, 203           0, 36
synthesized cells                81,536           81,536           81,614
===============================  ===============  ===============  ===============

The meco database's frozen check kept every cell, the base layers and
every layer from Via3 up against the 120 MHz database, and its
equivalence check proved 12,956 of 12,956 registers' next states against
the patched RTL's synthesis. The meco DEF of the clean build is
byte-identical to that of the working build (runs 73 to 77). The
project's steps that passed were the table check, the equivalence check
of the timing round's netlist, four-state simulation, scan shift on the base and meco
netlists (eight chains, 1,792 to 1,793 flops and 363), macro registers,
layout targets, clk_core skew of the 120 MHz and meco databases, the ECO
change budget and the frozen-layout comparison. ``meco-eq`` ended as in
section 7.

The sign-off command's clk_core skew figure is 0.205 ns on all three
databases, over the 0.2 ns of the project's measure, which reads
0.166 ns at the slow corner on each; both are recorded here as release
2.0's were (0.198 and 0.191 ns).

10 Hand-off views
=================

``make views`` built the views of the three databases on the working
build of ebc17d0, and ``make views-check`` read each Liberty model back
with its abstract (run 74)::

    views-check: base/slow paths 94 setup 4.049 ns hold 1.479 ns
    views-check: eco/slow paths 94 setup 3.702 ns hold 1.479 ns
    views-check: meco/slow paths 94 setup 3.702 ns hold 1.479 ns

Each timing view is written in a session of its own, one corner at a
time.

11 The kit's extra rules on release 3.0
=======================================

``make drc-extra`` and ``make drc-latchup`` ran on release 3.0 as far as
the machine's memory and the session allowed. Each ran beside the
sign-off runs, with a lower claim on memory, so that the memory limit
would end a DRC run rather than a sign-off. The runs are listed in the
following table.

================  ======================  ===========================================  ====
Database          Part                    Result                                       Run
================  ======================  ===========================================  ====
meco              rule tables, density    9,216 metal1_pin_Offgrid inside the SRAMs,   75
                                          TM2.c, AFil.g; 38 of 38 tables ended,
                                          5,049 s
meco              extra rules, tiled      0 markers, 267 rules in 8 windows,           75
                                          11,889 s, peak 6.8 GB
meco              latch-up                ended by the memory limit after 1,899 s      77
                                          beside the 120 MHz sign-off
meco              latch-up, again         0 markers, 5 rules, 8,062 s, peak 9.3 GB     82
base              extra rules, tiled      ended by the memory limit in window 2        76
                                          after 3,378 s, beside the 120 MHz
                                          sign-off
base              rule tables, density    run again alone: the same markers as on      81
                                          meco; 38 of 38 tables ended, 3,853 s
120 MHz           all parts               not run
================  ======================  ===========================================  ====

The meco database's extra rules without latch-up finished with no
marker::

    window 8 (2121.120,952.560,2908.160,1985.120) exit 0, 1351.98 s 5841020 kB
    drc-extra: extra exit 0 after 11889 s
    drc_markers: 0 markers in 1 reports

Its rule tables give release 2.0's markers: the off-grid Metal1 pins
inside the kit's SRAMs, and the chip's global densities TM2.c and AFil.g.
Every other density rule, Metal1 to TopMetal1 among them, passes.

The first base run's rule tables ended with the runner's own verdict
although the memory limit had killed the KLayout of two of its tables
(``gatpolyfiller`` and ``nwell``), whose logs stop before their end. The
target now fails when a table's log does not report its end (9f81b6c).
The check failed on a runner stub that leaves one table unfinished and
passed when both ended. The meco run's 38 table logs were read against
the same rule by hand, since that run started before the change; all 38
ended.

12 Not run
==========

The extra rules on the base and the 120 MHz database, and the latch-up
rules on both, were not run to their end by run 82; on the meco
database every part ended (runs 75 and 82): a run of the
extra part takes about 3 hours on this machine, and two of them beside
a sign-off exceed its memory. Section 15 gives the runs that followed,
which ended every part on the base and the 120 MHz database.

13 Equivalence of the meco netlist, proved
==========================================

A clone equals its register only from the first clock edge on: at power-up
the two may differ, and the flag and leaving registers then take values
that no run of the patched RTL gives. Every form of section 7 asked the
layout's netlist to act as the RTL from its first frame, or from a reset
that leaves the data path's registers unset. Run 83 tried the forms that
remained on the gate-to-gate step, each with a wall budget of 900 s and 4
threads:

- hints that pair each clone and its register, and the two new registers,
  with the synthesis's registers: all 54,830 next-state goals proved, the
  start not shown; the full job ended without an answer under mode
  settled, under a reset of both designs with the data path's unset
  registers chosen after the reset or coupled, and with the layout's
  netlist started by the reset;
- the same hints with one tick of ``clk_core`` and then one of
  ``clk_link`` unseen before the layout's netlist must act as some
  power-up of the synthesis: equivalent in 79 s (with four ticks as well).

``make meco-eq`` now runs the patched RTL against its own synthesis and
then that synthesis against the meco layout's netlist in the last form
(7f0796b; ``tools/README.rst`` gives the jobs). Run 84, on the working
build, proved both in 91 s::

    meco_hints: 10 map lines on 6 golden registers
    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of
    mode replace, with registers free (not paired one to one), ...

The pairing file ``eco/discard_flag.registers`` names the flag's and the
leaving flip-flop by the nets on their Q_N pins; the clones are found by
their D nets. The check failed on a copy of the meco netlist with an AOI21
in place of the flag's OAI21 (no answer, so the target failed). The same
job also proved without hints and with the two names of the pairing file
swapped, since the check believes no hint and found that pairing itself.

The claim is weaker than one from the first frame by that one tick of each
clock. A clone loads its register's D net at every edge of ``clk_core``
(the change script requires that both are clocked from the tree's leaves),
so after one edge they agree, and the flag and leaving registers are reset
by the core reset as the RTL's are.

14 Sign-off from a clean checkout of 7f0796b
============================================

``make signoff`` from a clean checkout of 7f0796b into an empty build
folder, with an empty HOME, rebuilt the three databases, signed each off
and ran the project's steps (runs 87 to 89, 7,547 s)::

    SIGNOFF PASS lc3e-base: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS lc3e-eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    SIGNOFF PASS lc3e-meco: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    15 passed, 0 failed

The three DEFs are byte-identical to those of runs 78 to 80, and so is
every figure that the runs wrote to ``runs/signoff.csv``; the table of
section 9 holds for them. ``meco-eq`` proved both of its jobs. The lock
check has no locked folder beside a clean checkout.

15 The kit's extra rules on the base and 120 MHz databases
==========================================================

The parts that section 12 left were run on the GDS of the working build,
whose DEFs equal those of runs 78 to 80 and 87 to 89. They ran beside the
clean-checkout sign-off of section 14, with a lower claim on memory. The
runs are listed in the following table; section 11 holds the meco
database's.

================  ======================  ===========================================  ====
Database          Part                    Result                                       Run
================  ======================  ===========================================  ====
base              extra rules, tiled      0 markers, 267 rules in 8 windows,           86
                                          12,685 s, peak 6.5 GB
base              latch-up                ended by the memory limit after 4,707 s      90
                                          beside the meco sign-off
base              latch-up, 8 threads,    0 markers, 5 rules, 4,270 s, peak 10.1 GB    93
                  alone
120 MHz           extra rules, tiled      0 markers, 12,671 s, peak 6.8 GB             85
120 MHz           rule tables, density    the angle table killed by the memory         85
                                          limit; the target failed on it
120 MHz           rule tables, again      the same markers as on base and meco;        92
                                          38 of 38 tables ended, 4,421 s
120 MHz           latch-up, 8 threads     0 markers, 5 rules, 5,470 s, peak 9.9 GB     91
================  ======================  ===========================================  ====

Every database now has its rule tables, density and extra rules without
latch-up run to their end: the only markers are the 9,216 off-grid Metal1
pins inside the kit's SRAMs and the chip's global densities TM2.c and
AFil.g, and every density rule on Metal1 to TopMetal1 passes. The
latch-up rules ended with no marker on the meco and 120 MHz databases
(runs 82 and 91) and, run again with nothing else on the machine, on the
base (run 93, on the GDS of the working build of 47aab29, whose DEF
equals those of runs 78 and 87). Every part of the kit's extra rules has
now ended on each of the three databases.


16 The fifth rerouted net
=========================

``flow/def_nets.py`` compares the NETS sections of two DEFs net by net:
whose text differs, whose connections differ, and whose set of wires, vias
and patches differs whatever the order in which the DEF writes them. It
also compares the special nets and the fill as sets of shapes. It was run
on the start and final DEFs that sign-off's frozen check wrote for three
comparisons: release 2.0's ECO database against its base (run 52's
DEFs), release 3.0's 120 MHz database against the base (run 70), and the
meco database against the 120 MHz database (run 94, the frozen check
alone on the working build of 47aab29, whose DEFs are those of runs 87 to
89). The results are listed in the following table.

==================================  ===========  ===========  ===========
Figure                              Release 2.0  120 MHz      meco
==================================  ===========  ===========  ===========
nets whose DEF text differs         4            512          18
nets whose wiring differs           4            202          18
nets whose wiring differs in        0            310          0
order only
new nets                            0            0            17
nets rerouted, by sign-off          5            203          36
special nets                        equal        equal        equal
fill shapes only in start, final    6, 6         472, 465     615, 444
==================================  ===========  ===========  ===========

In each comparison sign-off's count is one more than the new nets and the
nets whose wiring differs. Outside the NETS section, the two DEFs of each
pair differ only in the fill (and, in release 2.0, in the filler cells
beside the resized cell); pins, blockages, vias, special nets and, in
release 3.0, the components are equal. No net outside those counted
differs in any way, so the one more is the fill, which the round and the
metal-only change each draw again on the layers that they route and which
the count takes as one item. Sign-off names no net, so this rests on the
DEFs alone. The 120 MHz database's count of 203 takes no net whose wires
were written again in another order (310 of the 512 nets whose wires the
repair removed came back as before).

``def_nets.py`` ends with status 2 on a NETS line that it can't parse and
on a section whose net count differs from its header; both were seen on
small planted DEFs.
