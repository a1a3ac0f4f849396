..
   ===========================================================================
   r20_dropped_frames.rst : dropped frames, the flush, and the new base
   ===========================================================================

###########################################
R20 Dropped frames, the flush and the base
###########################################

Two faults of the release 4.0 RTL were seen at the ports. A frame that the
encoder dropped for full slots or an unflushed hand-off still advanced the
sample count, and a channel frame that finished during a link-reset flush
waited for the flush to end, holding the encoder and the input behind it.
Both are mended in ``stream_in`` and ``frame_ctrl`` (specification, section
9.2), and the block is laid out again in the same outline, pins, macro
places and power grid. Runs 121 to 125 and 129 to 131 are on the working
build of 373a935, and runs 127 and 128 on a clean checkout of f3c6f3f.

1 Faults and mend
=================

``stream_in`` added 240 to ``write_base`` at the 480th beat of every
complete frame. Frame control decides to take or drop the frame only in
its ``CHECK`` state, which comes a few cycles later with the encoder idle,
or after the frame before has been coded otherwise, and its drop never
gave the count back. The next frame was written 240 words on, windowed
against the dropped frame's samples, and its LTPF read pitch positions that
held no history. Frame control now pulses ``frame_taken`` or
``frame_dropped`` in ``CHECK``, ``stream_in`` sets ``write_base`` back to
the dropped frame's base, and the first beat of the next PCM frame waits
for one of the two pulses. The first 64 samples of a frame that follows
with no idle cycle can therefore never be written at a count that is then
set back. Copying those samples after a drop would have needed a read path
from the PCM memories into ``stream_in``; the wait costs the host nothing
in throughput, because those samples could not go further before the
decision either.

Frame control waited in ``PUSH`` for ``desc_ready``, which
``frame_handoff`` holds at 0 while ``handoff_ready`` is 0, so for the whole
of a link reset. It now drops the channel frame in that case, goes on with
the other channel, and pulses ``frame_flushed`` with ``frame_release`` at
the end of the PCM frame. ``stream_in`` counts that frame once in status
word 1 and not in word 3. The wait for a full queue stays.

2 Tests
=======

The four tests of ``tests/drops`` (verification plan, section 9) were
written from the interface and the rules of the mend, apart from the RTL.
Each fails on 46f6182 and passes on 373a935 (``make test-drops``)::

    ok      before encoder_drops (FAIL as expected, 0.6 s)
            error: packet 10 on m_axis (header 046422b8, 26 beats) differs from test packet 5 (frame, channel 0, sequence 2)
    ok      before flush_during_coding (FAIL as expected, 0.8 s)
            error: packet 5 on m_axis (header 0064242d, 26 beats) is not expected, the next is test packet 0 (status of operation 3, sequence 0)
    dropped-frame tests: all as expected

Each part of the mend was also taken out in turn in a scratch copy. Without
the first-beat wait only ``no_gap_after_drop`` fails; without the count
given back three tests fail; without the flush drop, its count or its
exclusion from word 3, both flush tests fail. The mended RTL also passed
with the ``clk_link`` phases of seeds 2 to 7 at both periods (48 runs).
The locked top-level testbench passes unchanged (its link-reset runs hold
frame boundaries around each reset). In the stream unit harness the planted
slot fault was caught only after 54 sweep steps instead of 27, because the
stand-in for frame control now drops the frames that met a flush in the
first 27.

3 Layout
========

The netlist holds 81,763 cells (76,967 logic cells), 31 more than release
4.0 and 0.26 % above the planned count. The flow reached GDS in 4 min 20 s
at 4 threads (run 121). The first global route overflowed by 64 tracks on
49 gcells, against 34 in release 4.0, all at the west edge of the spectrum
channel between the two middle macro pairs (x 1,195 to 1,210 um, y 630 to
780 um), with clock and lane-array nets among those crossing there::

    congestion_map: 49 gcells over capacity, 64 tracks in all, worst 6
    comment: capacity:10 usage:16 congestion:6
    bbox = (1202.4000, 770.4000) - (1209.6000, 777.6000) on Layer -

Detailed routing ended with no violation. No attempt on the overflow was
made on this base, because the mend asks for no other work; the open row
keeps its cause and attempts (``signoff/pending``).

4 Base at 115.2 MHz
===================

``make signoff`` on the working build signed off both databases (runs 123
and 124)::

    SIGNOFF PASS lc3e-base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS lc3e-eco: 30 passed; not applicable: rebuilt, levels, faults, record
    12 passed, 0 failed

The base before and after is compared in the following table.

==================================  ==================  ==================
Figure                              Release 4.0 (110)   Present (123)
==================================  ==================  ==================
setup, 8.680 ns, sign-off           +0.640 ns           +0.519 ns
hold, sign-off                      +0.119 ns           +0.090 ns
cell area                           1.686 mm2           1.681 mm2
power, workload                     40.31 mW            40.14 mW
workload energy                     54,737 nJ           54,510 nJ
IR drop                             0.045 %             0.052 %
clk_core skew, project's measure    0.179 ns            0.169 ns
utilization at global placement     57.43 %             57.46 %
first global route overflow         34 tracks           64 tracks
line and branch coverage            98.2 %, 95.7 %      98.2 %, 95.6 %
mutants caught                      28 of 30, 18 of 20  28 of 30, 16 of 20
==================================  ==================  ==================

The workload's figures (9,261 cycles a channel frame) are unchanged,
because the mend acts only when a frame is dropped.

The mutant check left six mutants alive, the four of release 4.0 and two
at lines that the edits moved into the draw: ``pcm_final`` set instead of
cleared at the end of a PCM write in ``stream_in``, and ``ltpf_seen`` never
set in ``frame_ctrl``. Neither changes a port under the present schedule
(verification plan, section 7). The mutant check alone, with the
dropped-frame tests added as an extra bench of the sign-off configuration,
left the same six (run 126)::

    PASS  mutants      2 of 2 items passed, 275 s
            note: survivor 104 (control): rtl/stream_in.sv:479: the value after 'end else if (pcm_ready) begin' inverted, in the logic of u_stream_in.pcm_final
            note: survivor 112 (control): rtl/frame_ctrl.sv:233: the case match for 'if (tns_done) begin' stuck at 1, in the logic of u_frame_ctrl.ltpf_seen

5 120 MHz database
==================

At 8.333 ns the new base reads +0.178 ns setup at the slow corner and
+0.130 ns hold at the fast corner on the round's parasitics, so six ends
lie under the round's setup margin of 0.26 ns (run 122)::

    eco: before slow setup   0.178 ns  hold   0.373 ns
    eco: 1 cells added, 16 resized, 0 removed, 0 of them moved in legalizing
    eco: after  slow setup   0.276 ns  hold   0.373 ns

The project's count gives 17 changed cells of the 109,543 counted, against
a budget of 4,381, and sign-off's change goal 28 against its bar of 4,152,
since it also counts 11 cells whose origin moved when they were resized.
Because the database changed, sign-off's frozen check compared it with the
base and passed (5 of 5 items), so the two ``tool:`` rows of release 4.0
for this check and the change goal are taken out of ``signoff/pending``.
At sign-off the database has +0.202 ns setup at 8.333 ns, +0.090 ns hold,
41.75 mW and 54,472 nJ on the workload, and 0.054 % IR drop. The round's
netlist is proved equivalent to the RTL.

6 Views
=======

``make views`` and ``make views-check`` built and read back the views of
both databases (run 125). Every model holds the 98 signal pins of the
abstract, and the 48 clock-to-output arcs of each database are in corner
order::

    views-check: base/slow paths 94 setup 4.769 ns hold 1.560 ns
    views-check: eco/slow paths 94 setup 4.422 ns hold 1.560 ns
    view_corners: 48 clock-to-output arcs, 0 out of corner order; largest fast/slow ratio 0.408

The clock-to-output delay of ``m_axis_tvalid`` at the smallest table
entry is 1.61 ns slow, 0.98 ns typical and 0.63 ns fast, against 1.74,
1.06 and 0.68 ns in release 4.0.

7 Clean checkout
================

``make signoff`` from a clean checkout of f3c6f3f, which adds the drop
tests to the sign-off's coverage and mutant runs, rebuilt both databases
byte for byte (the base and ECO DEFs equal those of runs 121 and 122) and
signed them off again (runs 127 and 128)::

    SIGNOFF PASS lc3e-base: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS lc3e-eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    12 passed, 0 failed

Every figure equals that of runs 123 and 124, apart from coverage, which
the drop tests raise to 98.4 % of lines and 95.7 % of branches; the
design's own testbench alone gives 98.2 % and 95.6 %, which is what binds.
The lock check is not applicable in a clean clone, and ``signoff lock``
passes in the working tree.

8 Extra rules
=============

The kit's deck with its extra rules ran outside sign-off on the base GDS
(runs 129 and 130). The rule tables gave the markers of release 4.0, all
inside the kit's SRAMs or of the chip's global density, and the extra
rules and the latch-up rules gave none::

    AFil.g                          1
    TM2.c                           1
    metal1_pin_Offgrid           9216
    drc-extra: extra exit 0 after 9081 s
    drc_markers: 0 markers in 9 reports
    Rule LU.a: 0 error(s)
    drc-latchup: exit 0 after 4716 s, 4716.36 s 9644936 kB

On the 120 MHz GDS only the rule tables ran, with the same markers (run
131). Its extra and latch-up rules were not run, because they would not
have finished in the time left before the hand-off.

9 Not run
=========

The kit's extra DRC rules and latch-up rules were not run on the 120 MHz
GDS, and the power at the 48 kHz pace was not measured on the present
base. No attempt on the overflow was made here.
