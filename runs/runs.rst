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

======  =============  ================  =========  =========  =========  ========  ======  ==========  ======
Run     RTL            Stage reached     WNS, ns    TNS, ns    Hold, ns   Overflow  DRC     Area, mm2   Record
======  =============  ================  =========  =========  =========  ========  ======  ==========  ======
1       04:07 files    synthesis         +0.30      0          n/a        n/a       n/a     1.70        R01
2       04:07 files    global route      +0.67      -145 (1)   n/a        521       n/a     2.07        R02
3       04:39 files    final, GDS        +0.646     0          +0.064     36        0       1.80        R04
4       361679b        synthesis, 2-6    see R01    n/a        n/a        n/a       n/a     0.99-1.39   R01
5       b105c1c        final, GDS        +0.691     0          +0.054     214 (2)   0       1.61        R06
6       b105c1c        sign-off, full    +0.351     0          +0.043     n/a       0 (3)   1.61        R06
7       2ccc353        final, GDS        +0.661     0          +0.044     23        0       1.61        R08
8       2ccc353        sign-off, full    +0.593     0          +0.010     n/a       0 (3)   1.62        R08
======  =============  ================  =========  =========  =========  ========  ======  ==========  ======

Notes to the table:

1. The flow's session timed the descriptor crossing edge to edge (-3.51 ns);
   ``clk_core`` itself had +0.67 ns.
2. Mostly on Metal2 (130 tracks), with no gcell edge short of tracks;
   detailed routing ended without violations.
3. The kit's DRC deck without its extra rules, and LVS, both clean.

The runs before 3c9fe0e used the units as they stood in the working tree
before their first commit, so their RTL is named by the time of the
netlist.
