..
   ===========================================================================
   runs.rst : table of the flow and sign-off runs
   ===========================================================================

####
Runs
####

Every run that reached a stage of the flow is listed in the following
table. Setup slack is at the slow corner and 8.680 ns, hold slack at the
fast corner. Overflow is the global route's, in tracks. The DRC count is the
router's after detailed routing, or the sign-off deck's where stated. Area
is the standard-cell area at the stage reached. A record in this folder
gives the detail of each run that decided something.

======  =============  ================  ===========  =========  ===========  ========  ========  ==========  ======
Run     RTL            Stage reached     WNS, ns      TNS, ns    Hold, ns     Overflow  DRC       Area, mm2   Record
======  =============  ================  ===========  =========  ===========  ========  ========  ==========  ======
1       04:07 files    synthesis         +0.30        0          n/a          n/a       n/a       1.70        R01
2       04:07 files    global route      +0.67        -145 (1)   n/a          521       n/a       2.07        R02
3       04:39 files    final, GDS        +0.646       0          +0.064       36        0         1.80        R04
4       361679b        synthesis, 2-6    see R01      n/a        n/a          n/a       n/a       0.99-1.39   R01
5       b105c1c        final, GDS        +0.691       0          +0.054       214 (2)   0         1.61        R06
6       b105c1c        sign-off, full    +0.351       0          +0.043       n/a       0 (3)     1.61        R06
7       2ccc353        final, GDS        +0.661       0          +0.044       23        0         1.61        R08
8       2ccc353        sign-off, full    +0.593       0          +0.010       n/a       0 (3)     1.62        R08
9       b105c1c        global route      n/a          n/a        n/a          43        n/a       n/a         R09
10      b105c1c        global route      n/a          n/a        n/a          84        n/a       n/a         R09
11      b105c1c        final, GDS        +0.722 (4)   0          +0.012 (4)   21        0         n/a         R09
12      b105c1c        global route      n/a          n/a        n/a          27        n/a       n/a         R09
13      b105c1c        global route      n/a          n/a        n/a          32        n/a       n/a         R09
14      b105c1c        final, GDS        +0.556       0          +0.112       5         0         n/a         R09
15      b105c1c        final, GDS        n/a          n/a        +0.135 (4)   12        0         n/a         R09
16      76d0933        final, GDS        +0.555       0          +0.118       5         0         1.63        R09
17      76d0933        sign-off, full    +0.560       0          +0.115       n/a       0 (3)     1.63        R09
18      76d0933        sign-off, timing  +0.213 (5)   0          +0.115       n/a       n/a       1.63        R10
19      6b6a229        sign-off, full    +0.560       0          +0.115       n/a       0 (3)     1.63        R09
20      e3aa5cc        sign-off, ECO     +0.213 (5)   0          +0.115       n/a       0 (3)     1.63        R10
21      2ccc353        DRC, extra rules  n/a          n/a        n/a          n/a       (6)       n/a         R11
22      a83904b        final, GDS        +0.555       0          +0.118       5         0         1.63        (7)
23      6b6a229        DRC, extra rules  n/a          n/a        n/a          n/a       (8)       n/a         R11
24      bbec415 (9)    final, GDS        n/a          n/a        n/a          5         46 (10)   1.63        R12
25      bbec415 (9)    final, GDS        n/a          n/a        n/a          5         3 (10)    1.63        R12
26      bbec415 (9)    final, GDS        n/a          n/a        n/a          5         2 (10)    1.63        R12
27      38e1b50        sign-off, full    +0.440 (11)  0          +0.126 (11)  5         (12)      1.63        R12
28      247b9eb        sign-off, full    +0.560       0          +0.115       5         0 (3)     1.63        (13)
29      247b9eb        sign-off, ECO     +0.213 (5)   0          +0.115       n/a       0 (3)     1.63        (13)
30      247b9eb        DRC, latch-up     n/a          n/a        n/a          n/a       (14)      n/a         R11
31      655081b        final, GDS        +0.555       0          +0.118       5         0         n/a         R13
32      b3bf3d3 (15)   global route      n/a          n/a        n/a          402       n/a       n/a         R13
33      b3bf3d3        global route      n/a          n/a        n/a          58        n/a       n/a         R13
34      312a78c        final, GDS        +0.783       0          +0.102       45        0         n/a         R13
35      312a78c (15)   global route      n/a          n/a        n/a          123       n/a       n/a         R13
36      312a78c (15)   global route      n/a          n/a        n/a          123       n/a       n/a         R13
37      312a78c (15)   global route      n/a          n/a        n/a          10,728    n/a       n/a         R13
38      4cae04a        final, GDS        +0.572       0          +0.102       47        0         n/a         R13
39      4cae04a (16)   sign-off, full    +0.273       0          +0.103       19        0 (3)     1.63        R15
40      e6d6157 (16)   final, GDS        +0.244       0          +0.109       19        0         n/a         R15
41      e6d6157 (17)   ECO round         +0.271 (5)   0          +0.102       n/a       0         n/a         (18)
42      e6d6157 (17)   ECO round         +0.198 (5)   0          +0.109       n/a       0         n/a         (18)
43      e6d6157 (17)   ECO round         +0.398 (5)   0          +0.109       n/a       0         n/a         R15
44      8d01bdf        final, GDS        +0.594       0          +0.121       19        0         n/a         R15, R16
45      (19)           final, GDS        +0.447       0          +0.040       5         0         n/a         R14
46      (19)           final, GDS        +0.455       0          +0.130       5         0         n/a         R14
47      (19)           sign-off, layout  n/a          n/a        n/a          n/a       0 (3)     n/a         R14
48      6b86465        ECO round 1       +0.281 (5)   0          +0.121       n/a       0         n/a         R16
49      75ddca1        DRC, extra rules  n/a          n/a        n/a          n/a       (20)      n/a         R17
50      0bd5551        DRC, latch-up     n/a          n/a        n/a          n/a       0 (21)    n/a         R11
51      75ddca1        sign-off, full    +0.753       0          +0.109       19        0 (3)     1.62        R15
52      75ddca1        sign-off, ECO     +0.406 (5)   0          +0.109       n/a       0 (3)     1.62        R16
53      0bd5551        DRC, latch-up     n/a          n/a        n/a          n/a       0 (22)    n/a         R17
54      75ddca1        DRC, extra rules  n/a          n/a        n/a          n/a       (23)      n/a         R17
55      9762a6b        final, GDS        +0.510       0          +0.113       89        0         1.61        R18
56      87cf8ca        sign-off, full    n/a          n/a        n/a          n/a       n/a       n/a         R18
57      25d354b        sign-off, full    +0.702       0          +0.070       n/a       0 (3)     1.67        R18
58      f330481        ECO, metal only   n/a          n/a        n/a          n/a       0         n/a         R18
59      2dce8a3        final, GDS        +0.207       0          +0.110       125       0         1.67        R18
60      2dce8a3        sign-off, meco    n/a          n/a        n/a          n/a       n/a       1.67        R18
61      2dce8a3        sign-off, full    n/a          n/a        n/a          n/a       n/a       1.67        R18
62      c9bc69c        equivalence       n/a          n/a        n/a          n/a       n/a       n/a         R18
63      19ebca3        final, GDS        +0.515       0          +0.112       127       0         1.67        R18
64      19ebca3        sign-off, full    +0.573       0          +0.103       n/a       0 (3)     1.67        R18
65      19ebca3        sign-off, meco    passed (5)   0          passed       n/a       n/a       1.67        R18
66      19ebca3        equivalence       n/a          n/a        n/a          n/a       n/a       n/a         R18
67      19ebca3        DRC, density      n/a          n/a        n/a          n/a       (24)      n/a         R18
68      d10e60b        DRC, extra rules  n/a          n/a        n/a          n/a       0 (25)    n/a         R18
69      9edb44d        sign-off, meco    +0.226 (5)   0          +0.103       n/a       1 (26)    1.67        R18
70      9edb44d        sign-off, ECO     n/a          n/a        n/a          n/a       n/a       n/a         (27)
71      9edb44d        equivalence       n/a          n/a        n/a          n/a       n/a       n/a         R18
72      9edb44d        equivalence       n/a          n/a        n/a          n/a       n/a       n/a         R18
73      ebc17d0        sign-off, meco    n/a          n/a        n/a          n/a       0 (28)    1.67        R18
74      ebc17d0        views             n/a          n/a        n/a          n/a       n/a       n/a         R18
75      ebc17d0        DRC, extra rules  n/a          n/a        n/a          n/a       (29)      n/a         R18
76      ebc17d0        DRC, extra rules  n/a          n/a        n/a          n/a       (30)      n/a         R18
77      ebc17d0        DRC, latch-up     n/a          n/a        n/a          n/a       (31)      n/a         R18
78      ebc17d0        sign-off, full    +0.573       0          +0.103       n/a       0 (3)     1.67        (32)
79      ebc17d0        sign-off, ECO     +0.226 (5)   0          +0.103       n/a       0 (3)     1.67        (32)
80      ebc17d0        sign-off, meco    +0.226 (5)   0          +0.103       n/a       0 (3)     1.67        (32)
81      9f81b6c        DRC, tables       n/a          n/a        n/a          n/a       (33)      n/a         R18
82      9f81b6c        DRC, latch-up     n/a          n/a        n/a          n/a       (34)      n/a         R18
83      119faef        equivalence       n/a          n/a        n/a          n/a       n/a       n/a         R18
84      7f0796b        equivalence       n/a          n/a        n/a          n/a       n/a       n/a         R18
85      119faef        DRC, extra rules  n/a          n/a        n/a          n/a       (36)      n/a         R18
86      119faef        DRC, extra rules  n/a          n/a        n/a          n/a       (37)      n/a         R18
87      7f0796b        sign-off, full    +0.573       0          +0.103       n/a       0 (3)     1.67        (35)
88      7f0796b        sign-off, ECO     +0.226 (5)   0          +0.103       n/a       0 (3)     1.67        (35)
89      7f0796b        sign-off, meco    +0.226 (5)   0          +0.103       n/a       0 (3)     1.67        (35)
90      7f0796b        DRC, latch-up     n/a          n/a        n/a          n/a       (38)      n/a         R18
91      7f0796b        DRC, latch-up     n/a          n/a        n/a          n/a       (39)      n/a         R18
92      7f0796b        DRC, tables       n/a          n/a        n/a          n/a       (40)      n/a         R18
93      47aab29        DRC, latch-up     n/a          n/a        n/a          n/a       0 (43)    n/a         R18
94      47aab29        sign-off, meco    n/a          n/a        n/a          n/a       n/a       n/a         (41)
95      ee30a68        views             n/a          n/a        n/a          n/a       n/a       n/a         (42)
96      working tree   global route      n/a          n/a        n/a          843 (44)  n/a       1.61        R19
97      50eb50c        final, GDS        +0.801       0          +0.134       382       0         1.61        R19
98      50eb50c        sign-off, timing  +0.730       0          +0.120       n/a       n/a       1.68        R19
99      50eb50c        global route      -0.369 (45)  n/a        n/a          57,002    n/a       1.63        R19
100     50eb50c        final, GDS        n/a          n/a        n/a          n/a       0         n/a         R19
101     2e55993        final, GDS        n/a          n/a        n/a          34        0         1.61        R19
102     2e55993        sign-off, full    +0.640       0          +0.119       n/a       0 (3)     1.69        R19
103     2e55993        ECO round         +0.303 (46)  0          +0.133       n/a       n/a       n/a         R19
104     47aab29        sign-off, power   n/a          n/a        n/a          n/a       n/a       n/a         R19
105     47aab29        power at pace     n/a          n/a        n/a          n/a       n/a       n/a         R19
106     2e55993        power at pace     n/a          n/a        n/a          n/a       n/a       n/a         R19
107     50eb50c        gate tests        n/a          n/a        n/a          n/a       n/a       n/a         R19
108     d0b3733        gate tests        n/a          n/a        n/a          n/a       n/a       n/a         R19
109     d0b3733        views             n/a          n/a        n/a          n/a       n/a       n/a         R19
110     d0b3733        sign-off, full    +0.640       0          +0.119       34        0 (3)     1.69        R19
111     d0b3733        sign-off, ECO     +0.293 (47)  0          +0.119       n/a       0 (3)     1.69        R19
112     d0b3733        sign-off, ECO     +0.293 (47)  0          +0.119       n/a       0 (3)     1.69        R19
113     d0b3733        DRC, extra rules  n/a          n/a        n/a          n/a       (48)      n/a         R19
114     d0b3733        DRC, latch-up     n/a          n/a        n/a          n/a       0         n/a         R19
115     d0b3733        sign-off, frozen  n/a          n/a        n/a          n/a       n/a       n/a         R19 (49)
116     20c4cc8        global route      n/a          n/a        n/a          34        n/a       1.66        R19
117     working tree   global route      n/a          n/a        n/a          210 (50)  n/a       1.65        R19
118     working tree   global route      n/a          n/a        n/a          532 (51)  n/a       1.66        R19
119     d0b3733        DRC, extra rules  n/a          n/a        n/a          n/a       (52)      n/a         R19
120     d0b3733        DRC, latch-up     n/a          n/a        n/a          n/a       0         n/a         R19
121     373a935        final, GDS        +0.66        0          n/a          64        0         1.68        R20
122     373a935        ECO round         +0.178 (53)  0          +0.130       n/a       n/a       n/a         R20
123     373a935        sign-off, full    +0.519       0          +0.090       64        0 (3)     1.68        R20
124     373a935        sign-off, ECO     +0.202 (5)   0          +0.090       n/a       0 (3)     1.68        R20
125     373a935        views             n/a          n/a        n/a          n/a       n/a       n/a         R20
126     b9eea61        mutant check      n/a          n/a        n/a          n/a       n/a       n/a         R20 (54)
127     f3c6f3f        sign-off, full    +0.519       0          +0.090       64        0 (3)     1.68        R20
128     f3c6f3f        sign-off, ECO     +0.202 (5)   0          +0.090       n/a       0 (3)     1.68        R20
129     f3c6f3f        DRC, extra rules  n/a          n/a        n/a          n/a       (55)      n/a         R20
130     f3c6f3f        DRC, latch-up     n/a          n/a        n/a          n/a       0 (56)    n/a         R20
131     f3c6f3f        DRC, tables       n/a          n/a        n/a          n/a       (57)      n/a         R20
======  =============  ================  ===========  =========  ===========  ========  ========  ==========  ======

Notes to the table:

1. The flow's session timed the descriptor crossing edge to edge (-3.51 ns);
   ``clk_core`` itself had +0.67 ns.
2. Mostly on Metal2 (130 tracks), with no gcell edge short of tracks;
   detailed routing ended without violations.
3. The kit's DRC deck without its extra rules, and LVS, both clean.
4. On the nominal extraction, before the flow timed each corner on its own
   parasitics (330607c). Run 11's slow-corner hold was -0.011 ns.
5. At 8.333 ns, the ECO's period.
6. Stopped before the deck of the extra rules finished; 9,331 markers in
   the finished tables.
7. The flow after the comment fix of review item R20, rebuilt from run 19's netlist.
   DEF, database, netlist and SPEF are byte-identical to run 19's, and the
   GDS differs in its dates only.
8. 9,334 markers in the rule tables and density, 4 in the extra rules
   without their latch-up rules; the latch-up rules did not finish. All
   but the 118 density markers lie inside the kit's SRAMs.
9. Metal fill trials in a working tree on run 19's routed database, with
   the fill settings of ``runs/r12_metal_fill.rst``. Run 26's settings are
   those of bbec415.
10. Density markers of the kit's density deck; the kit's metal tables were
    clean on runs 25 and 26.
11. The flow's extraction. ``clk_core`` skew at the slow corner was
    0.222 ns, so the layout target check failed.
12. Both sign-off runs were ended by the machine's memory limit while DRC,
    LVS and the RTL comparison ran. The checks that had finished passed
    (23 of the base, 24 of the ECO database besides its open frozen item).
13. ``make signoff`` from a clean checkout of 247b9eb, whose layout
    scripts equal those of a83904b. Every figure written to ``runs/signoff.csv``
    equals that of runs 19 and 20. The SHA-256 sums of the base's final
    files, for comparison with later rebuilds, are

    - ``6_final.odb``
      c44325649269be6ea0dc8036dbfc89138c0eda110e9b5d3959a2dee3a1cf6271
    - ``6_final.def``
      216c49b116283867165affd1d630645ccbd193eabdfa717dcc1fc4ae31d608a1
    - ``6_final.v``
      691784d82e3901579e00aa271c13ee6e39bde06eec4e81b354c1406675b8415a

14. The deck's latch-up rules alone (``make drc-latchup``) on the GDS of
    run 28, stopped after 10,180 s with no rule finished.

15. Settings tried in a working tree on the commit named; not kept.
16. The working tree of the commit named with a setup margin of 0.12 ns.
17. The working tree of the commit named: the ECO round on run 39 without
    fill (41), on run 40 with a margin of 0.12 ns (42) and of 0.40 ns (43).
18. Trials of the round's script; their figures are in R15 where they
    decided something.
19. The metal fill trials on the routed database of run 31, in a working
    tree of 655081b: the fill drawn before the routed repairs (45) and
    after them (46), and the sign-off command's routing, DRC and LVS
    checks on run 46 (47).
20. The rule tables and density on the GDS of run 44, whose geometry is
    that of run 51: 9,216 off-grid Metal1 pin markers inside the kit's
    SRAMs, TM2.c and AFil.g. The extra rules without latch-up were stopped
    unfinished after 12,356 s (R17).
21. On the GDS of run 31, the layout of run 28; five rules, no marker.
22. On the GDS of run 44, whose geometry is that of run 51; five rules,
    no marker, 8,072 s (R17).
23. As run 49, on the GDS of the ECO database (run 48, whose geometry is
    that of run 52): the same markers; the extra rules stopped unfinished
    after 5,898 s (R17).

24. Density rules alone (the kit's runner, density only) on the meco GDS
    of run 63: only TM2.c and AFil.g, the chip's global densities.
25. The extra rules without latch-up, tiled in 4 x 2 windows, on the GDS
    of the release 2.0 base (run 44's geometry), with the scripts of
    release 3.0.
26. One short of metal fill to ``net37406`` on Metal3, where the
    metal-only change put lifted fill back beside a net that the router
    had moved; 29 checks passed, DRC and LVS among them.
27. The frozen check and the goals alone on the 120 MHz database of
    run 63: frozen passed (0 cells changed, 203 nets rerouted).
28. The routing and frozen checks alone on the meco database after the
    fill fix of ebc17d0: no short, frozen 13 of 13.
29. ``make drc-extra`` on the meco GDS: the rule tables give 9,216
    off-grid Metal1 pin markers inside the kit's SRAMs, TM2.c and AFil.g;
    the extra rules without latch-up, tiled, give no marker (11,889 s).
30. ``make drc-extra`` on the base GDS: the extra part was ended by the
    machine's memory limit in window 2 after 3,378 s, and two rule tables
    were killed while the runner ended with its own verdict.
31. ``make drc-latchup`` on the meco GDS, ended by the machine's memory
    limit after 1,899 s, beside the 120 MHz sign-off.
32. ``make signoff`` from a clean checkout of ebc17d0 (empty build
    folder): SIGNOFF PASS for the base (28 passed), the 120 MHz database
    (29 passed) and the meco database (29 passed); the lock check had no
    locked folder beside the checkout and was not applicable. The
    project's steps gave 14 passed and 1 failed (``meco-eq``, no
    answer). The meco DEF is byte-identical to that of the working
    build on which runs 73 to 77 were made.
33. ``make drc-extra DRC_PARTS=tables`` on the base GDS, with the check of
    9f81b6c: 38 of 38 rule tables ended; 9,216 off-grid Metal1 pin markers
    inside the kit's SRAMs, TM2.c and AFil.g (3,853 s).
34. ``make drc-latchup`` on the meco GDS again, beside the DRC of run 81:
    LU.a, LU.c, LU.c1, LU.d and LU.d1 with no marker (8,062 s).
35. ``make signoff`` from a clean checkout of 7f0796b (empty build
    folder, empty HOME): SIGNOFF PASS for the base (28 passed), the 120
    MHz database (29 passed) and the meco database (29 passed); the
    project's steps gave 15 passed and 0 failed, ``meco-eq`` among them
    (equivalent in both jobs). The three DEFs are byte-identical to those
    of runs 78 to 80, and every figure written to ``runs/signoff.csv``
    equals theirs (7,547 s in all).
36. ``make drc-extra DRC_VARIANT=eco`` on the 120 MHz GDS: the extra
    rules without latch-up, tiled, give no marker (12,671 s, peak
    6.8 GB); the rule tables ended with the angle table killed by the
    machine's memory limit beside the base sign-off of run 87, and the
    target failed on it (run 92 made the tables again).
37. ``make drc-extra DRC_PARTS=extra`` on the base GDS: no marker
    (12,685 s, eight windows, peak 6.5 GB).
38. ``make drc-latchup`` on the base GDS, ended by the machine's memory
    limit after 4,707 s beside the meco sign-off of run 89; not run again.
39. ``make drc-latchup LU_THREADS=8`` on the 120 MHz GDS: LU.a, LU.c,
    LU.c1, LU.d and LU.d1 with no marker (5,470 s, peak 9.9 GB).
40. The rule tables alone on the 120 MHz GDS again: 38 of 38 tables
    ended; 9,216 off-grid Metal1 pin markers inside the kit's SRAMs,
    TM2.c and AFil.g, as on the base and meco GDS (4,421 s).
41. The frozen check alone on the meco database: 13 of 13 items passed,
    36 nets rerouted, as in run 89. Its DEFs are compared in R18,
    section 16.
42. ``make views-check`` on the views of run 74, with the corner-order
    check of ``checks/view_corners.py``: 48 clock-to-output arcs in
    corner order in each of the three databases.
43. ``make drc-latchup DRC_VARIANT=base LU_THREADS=8`` on the base GDS,
    alone on the machine: LU.a, LU.c, LU.c1, LU.d and LU.d1 with no
    marker, 4,270 s, peak 10.1 GB.

44. The first global route of a layout without the reset tree, with 63
    of the 68 gates in the RTL.
45. Setup slack after the tree at 8.680 ns; the global route stopped
    (``GRT-0116``).
46. At 8.333 ns on the round's scaled parasitics; no end under the
    margins, so the round changed nothing.
47. At 8.333 ns. The frozen check and the change goal stopped on the
    unchanged database (R19, section 7).
48. The rule tables: 9,216 off-grid Metal1 pin markers inside the kit's
    SRAMs, TM2.c and AFil.g; the extra rules without latch-up, tiled: 0.
49. The frozen check alone, tried again on the databases of runs 110
    and 111: it stopped as in run 111.
50. 20c4cc8's flow with a soft blockage, no rows and no Metal2 reserve
    in the gap east of ``u_spec_ram3``.
51. 20c4cc8's flow with the placer's routability target at 0.9.
52. On the 120 MHz GDS, as (48): the same markers in the rule tables,
    0 in the extra rules without latch-up.
53. At 8.333 ns on the round's parasitics, before the round; it ended at
    +0.276 ns after resizing 16 cells and adding one hold buffer.
54. The mutant check alone, with the dropped-frame tests as an extra
    bench of the sign-off configuration; the same six survivors.
55. On the base GDS of run 121: the rule tables give the markers of
    (48) in 3,822 s; the extra rules without latch-up, tiled, 0 markers
    in 9,081 s.
56. On the base GDS of run 121, at 8 threads beside other runs: 4,716 s,
    9.6 GB.
57. The rule tables on the 120 MHz GDS of run 122: the markers of (48),
    in 4,076 s.

Runs 121 to 125 were made on the working build of 373a935, the RTL that
mends the dropped frames, by ``make gds``, ``make eco``, ``make signoff``
and ``make views views-check`` (81,763 cells), and run 126 in the working
tree of b9eea61 with the same RTL. Runs 127 and 128 are ``make signoff``
from a clean checkout of f3c6f3f, whose base and ECO DEFs are
byte-identical to those of runs 121 and 122. Runs 129 to 131 were made
on the working build's GDS.

Runs 96 to 114 were made on the gated RTL of release 4.0, whose synthesis
is the same from 50eb50c on (81,732 cells), on the working build of the
commit named, but for runs 99 and 100, made in scratch copies of run 97's
build, run 96, made while the gates of MDCT, LTPF and TNS were being
written, runs 104 and 105, made on the release 3.0 base, and runs 110
and 111, ``make signoff`` from a clean checkout of d0b3733, whose base DEF
is byte-identical to that of run 101. A full
sign-off of run 97 and a first ``make signoff`` from a clean checkout of
d0b3733 were stopped, the first when the tree bound changed and the
second when the disk filled; neither is counted.

Runs 115, 119 and 120 were made on the working build of 20c4cc8, whose
databases are byte-identical to those of runs 110 and 111. Runs 116 to 118 were made
in scratch copies of 20c4cc8 on the netlist of run 101, each from an
empty build folder to the first global route; the area there is the
placer's movable area.

Runs 55 to 95 were made on the frozen netlist of b105c1c, whose synthesis
is byte-identical in every run, and the meco runs on the netlist of the
patched copy of ``stream_in``. Runs 55 to 77, 81 to 86 and 90 to 95 were
made on the working build of the commit named, runs 78 to 80 by ``make
signoff`` from a clean checkout of ebc17d0, and runs 87 to 89 by ``make
signoff`` from a clean checkout of 7f0796b.

Runs 31 to 53 were made on the frozen netlist of b105c1c, whose synthesis
is byte-identical in every run. Runs 51 and 52 are ``make signoff`` from a
clean checkout of 75ddca1; their base DEF and netlist are byte-identical
to those of run 44, and their ECO DEF to that of run 48.

Runs 9 to 17 were made on the frozen netlist of b105c1c with the flow of
the working tree before 76d0933, and 17 and 18 with that commit's flow in
the working tree. Runs 19 and 20 are the sign-off of both databases from a
clean checkout by ``make signoff``, the ECO's made again at e3aa5cc. Runs
28 and 29 are the same sign-off from a clean checkout of 247b9eb.

The runs before 3c9fe0e used the units as they stood in the working tree
before their first commit, so their RTL is named by the time of the
netlist.

