..
   ===========================================================================
   verification.rst : top-level testbench and its runs
   ===========================================================================

############################
OBERLIN-LC3E verification
############################

1 Testbench
===========

The top-level testbench ``lc3e_tb`` (``tb/lc3e_tb.sv``) drives ``lc3e``
through its ports only and checks every beat that leaves it. It was written
from the OBERLIN-LC3E interface and specification, not from the RTL. The
expected output comes from the reference model through the stream test cases
in ``tests/cases``, and from the interface's rules for the few status packets
that the testbench builds itself. ``tb/axis_checks.sv`` holds the AXI4-Stream
assertions of the output port.

A run is chosen by plusargs and passes when its last line is ``BENCH PASS``.
Any failed check prints a line that begins with ``BENCH FAIL`` and the run
ends with a ``BENCH FAIL`` line. A failed assertion stops the simulation.

1.1 Clocks and resets
---------------------

``clk_core`` runs at the period given by ``+period_ns`` (8.680 ns when it is
not given) and ``clk_link`` at 31.25 ns. The link clock starts at a phase
drawn from the seed, so the two clocks meet at a different alignment in
every run. Both resets are active low and held from time 0. Every run but
``min_reset`` releases them after 64 ``clk_core`` and 16 ``clk_link`` cycles.
``scan_en``, ``test_mode`` and ``scan_in`` are held at 0. No beat on either
port is judged before the power-on reset has been released, because a
gate-level run starts from random state, but ``m_axis_tvalid`` must already
be low from the 5th ``clk_link`` edge of the power-on reset.

A reset pulse is applied at a falling edge of its own clock. A core reset
lasts at least 29 ``clk_core`` cycles and never less than 250 ns (30 cycles
at 8.333 ns), and a link reset at least 8 ``clk_link`` cycles, which is the
interface's minimum of section 3.2.

1.2 Stream input
----------------

The host model sends the beats of a case, or packets that the testbench
builds, on ``s_axis``. Beats change after the falling edge of ``clk_core``
and a beat counts as taken when ``s_axis_tvalid`` and ``s_axis_tready`` are
both high at a rising edge. Idle cycles can be inserted before any beat with
a given probability, and an idle cycle carries random ``tdata``, ``tuser``
and ``tlast`` to show that the block ignores them.

At a core reset the host stops where it is and keeps a random beat valid on
the port for the whole reset. The first beat of the next host sequence is
offered in the first cycle after ``core_rst_n`` rises. Around a link reset
the host holds back the first and the last beat of PCM frames until 64
``clk_link`` cycles after the release, because a frame that ends on the
input while the hand-off is flushed is dropped, and the model, which has no
cycle timing, cannot tell which frames the flush meets.

1.3 Stream output
-----------------

``m_axis_tready`` follows one of three patterns: always high, random with a
given percentage and occasional long low stretches, or held low. It is high
during a link reset and in the first two cycles after it, so that the port
is used in the first cycle after the reset ends. Every beat taken is stored,
and at TLAST the packet is compared with the expected list.

The expected list holds the packets of every case loaded in the run, in the
order of the output file, and the bench-built status packets at their place.
Each entry is tied to the input packet that causes it (a status packet to
its configuration packet, a frame packet to its PCM frame) when the counts
of the case agree. An entry is required, optional, matched or lost. A packet
on ``m_axis`` must equal the next required entry, or a later one when only
optional entries lie between, and those optional entries are then lost. A
packet that equals none of them fails, and is named a repeat when it equals
an entry already sent or lost.

The comparison covers ``tuser``, ``tlast``, ``tkeep`` and every bit of
``tdata`` except the fields that the interface marks as timing-dependent in
its section 5.4, which are listed in the following table together with the
fields that the testbench predicts itself.

===========================  ==========================  ==================================================
Field                        Packets                     Treatment
===========================  ==========================  ==================================================
header bits 15:0             frame packets               not compared, held to 1 to 12,000 cycles and read
                                                         as the frame's cycle count
status words 4 to 6          statistics status           not compared, held to the schedule as section 1.6
                                                         gives
header bits 29:25            all packets                 compared with the testbench's own count per kind
                                                         (channel 0, channel 1, status) since the last link
                                                         reset, because the case files count from 0 in
                                                         each case
status word 1 bits 15:0,     status packets after a      not compared, because the frames dropped in a
status word 3                link reset in the run       flush depend on timing
status word 1 bit 17         status packets              compared with the discard flag of the case file or
                                                         of the testbench's record, and required to be 0
                                                         when ``LC3E_NO_DISCARD_FLAG`` is defined
===========================  ==========================  ==================================================

Every header is also checked against the rules of section 5.1 of the
interface: the sequence number, the channel bit of a status packet, a frame
of 20 to 400 bytes, bits 11:8 of a status header at 0, and a byte count that
equals the data beats and the ``tkeep`` of the last one.

The release 2.0 function of the base and 120 MHz databases is built with
``LC3E_NO_DISCARD_FLAG`` (``design.json``), and the ``meco`` function without
it (``design_meco.json``). Both list the same testbench and runs. With the
define, the testbench clears bit 17 of status word 1 in every expected
packet and also fails any status packet on ``m_axis`` whose word 1 has that
bit set. Without it, the discard flag is compared like every other bit.

1.4 Resets
----------

The effect of each reset on the expected list is given in the following
table. The rules follow the OBERLIN-LC3E interface, sections 3.2 and 7.

===================  ===================================================================================
Reset                Expected packets
===================  ===================================================================================
core_rst_n           Every entry not yet matched becomes optional. A packet whose first
                     ``m_axis_tvalid`` is seen within 5 ``clk_core`` and 7 ``clk_link`` cycles of the
                     fall may still be an old one and must finish with TLAST. Any later packet must
                     belong to the sequence sent after the reset.
link_rst_n           Every entry whose input packet was taken before the fall, or is taken until 64
                     ``clk_link`` cycles after the release, becomes optional. The beats taken before the
                     reset acts must be a prefix of an expected packet, which is then lost. The
                     sequence counts restart at 0.
both                 Both rules.
===================  ===================================================================================

The window of a core reset is the time until the reset acts (5 ``clk_core``
cycles from the fall), the 3 ``clk_link`` cycles until the flush request is
seen, the 3 cycles from a descriptor taken just before that to its first
``m_axis_tvalid``, and one cycle in which the testbench sees that beat.

Edges below are counted from the edge that samples the pin, which is the
first. The port checks of the following table run in every cycle.

======================================================  =================================================
Check                                                   Rule of the interface, section 3.2
======================================================  =================================================
no beat taken on ``s_axis`` at the 5th and later        ``s_axis_tready`` is 0 from the 4th edge after
``clk_core`` edges after ``core_rst_n`` falls, nor at   ``core_rst_n`` is sampled low until the 5th edge
the first 5 edges after it rises                        after it is sampled high
``m_axis_tvalid`` low at the 5th and later              ``m_axis_tvalid`` is 0 from the 4th edge after
``clk_link`` edges after ``link_rst_n`` falls, and at   ``link_rst_n`` is sampled low until the flush
the first 5 edges after it rises                        has ended
======================================================  =================================================

1.5 Output assertions
---------------------

``axis_checks`` holds the concurrent assertions of the following table on
``m_axis``, disabled while ``link_rst_n`` is low.

=====================  ==========================================================================
Assertion              Rule
=====================  ==========================================================================
valid_held             a beat offered and not taken is offered again in the next cycle
beat_stable            ``tdata``, ``tkeep``, ``tuser`` and ``tlast`` of such a beat do not change
keep_full              ``tkeep`` is 1111 on every beat but the last
keep_contiguous        ``tkeep`` of the last beat is 0001, 0011, 0111 or 1111
zero_outside_keep      bytes outside ``tkeep`` are 0
idle_between           the cycle after a taken TLAST has ``tvalid`` low
valid_known            ``tvalid`` is never unknown
=====================  ==========================================================================

1.6 Stage cycle counts
----------------------

The stage cycle counts of a statistics status (code 0x00) depend on the
RTL's timing, so they are held to the schedule of the specification,
section 4, instead of the model. Every count must stay within the limit of
the following table.

==========================  ========  ===============================================
Count                       Word      Limit, ``clk_core`` cycles
==========================  ========  ===============================================
rate loop with the coder    4, high   3,800
channel frame               4, low    12,000
TNS                         5, high   2,200
LTPF                        5, low    3,800
MDCT                        6, high   3,520 (windowing 520, FFT and twiddles 3,000)
SNS                         6, low    1,000
==========================  ========  ===============================================

When a frame packet of the present sequence has been seen since the last
reset, the counts belong to the channel frame of the last such packet, and
three further rules apply. Every count is above 0, the channel frame count
equals the cycle count in that packet's header, and the channel frame is at
least as long as MDCT, SNS and TNS together with the longer of the LTPF and
the rate loop, because these stages run in turn. A core reset and a link
reset both leave the last frame unknown until the next frame packet,
because a frame that is coded and then dropped in the flush is never seen.
Before that packet only the limits are checked.

1.7 Watchdog
------------

Every run ends with a failure when it has not finished after 6 ms of
simulated time (``+watchdog_us`` changes it). Every wait for an output packet
has its own limit, and a required packet that is still missing at the end of
a run fails.

2 Stimulus
==========

2.1 Cases
---------

Each case is a pair of files written by the reference model: ``stream_in.hex``
with one input beat a line and ``stream_out.hex`` with the expected output
beats. Both end with a line of F digits, and a file without it, or with a bad
control digit, fails the run. ``boot`` starts from power-on and every other
case except ``recovery`` and ``reset_discard`` from the state that ``boot``
leaves, with budgets of 100 bytes. Before such a case the testbench sends
budget packets of 100 bytes when an earlier case left other budgets.
``recovery`` is the host sequence after a core reset: a one-beat PCM packet,
the commit and two frames. ``reset_discard`` also starts after a core reset.
The model writes no case that starts a discard after its last status
packet, so every case leaves the discard flag clear for the next one.

2.2 Built packets
-----------------

The testbench builds the packets of the following table itself. The status
it expects for each of them follows section 5.3 of the interface from its
own record of the commit, the budgets, the dropped frames, the coded
frames and the discard flag, which it takes from the last status packet of
each case and clears at a core reset.

=================================  ======================================================
Packet                             Expected answer
=================================  ======================================================
byte budget of 100 bytes           status with code 0x00
statistics request                 status with code 0x00 and 7 words
byte budget of 19 or 401 bytes     status with code 0x04, budget unchanged
byte budget of 19 or 401 bytes     status with code 0x04, budget unchanged
with its payload 40 cycles after
the header
one-beat table load with a count   status with code 0x03, no table word written
of 250 (header word 0x000000FA)
operation 7                        status with code 0x01
PCM frame of 100 beats             no frame, one more frame counted as dropped
PCM frame of 481 beats             no frame, one more frame counted as dropped, and
                                   discard flag 1 in the next status
one-beat PCM packet                discarded after a core reset
rest of a PCM frame after a core   discarded through its TLAST
reset
=================================  ======================================================

3 Runs
======

The runs are listed in the following table with the review findings (R1 to
R19 of the OBERLIN-LC3E design review) and the reset rules that each covers.
All runs compare every packet on ``m_axis`` as in section 1.3.

=============================  ========================================================================  ===============
Plusargs                       Sequence and checks                                                       Covers
=============================  ========================================================================  ===============
``+test=workload``             ``boot`` and ``workload`` at full rate with ``m_axis_tready`` high.       R2, R4
                               Prints the figures of section 4.
``+test=config +seed=2``       ``boot`` and ``config`` with 10% idle input cycles: budgets, bad          R8, R18
                               budget and operation codes, statistics, a table load and a second
                               commit between frames.
``+test=backpressure``         ``boot`` and ``pitched`` with 30% and 50% idle input cycles and           stream rules
``+seed=3``                    ``m_axis_tready`` high 60% of the time, with low stretches of up to
                               1,500 cycles.
``+test=budget``               ``budget20``, then ``budget400`` with a statistics request after its      R5, R8
                               second frame. Prints the longest frame of each.
``+test=signal``               ``unvoiced`` (noise, silence, quiet noise) and ``pitched`` (tone at the   R1, R3
                               longest lag, five frames in sequence).
``+test=core_reset +seed=4``   Core reset in a table load of ``boot`` (then ``boot`` again), in a PCM    R11, R12, R13,
                               frame, in a frame packet on ``m_axis``, in a frame packet held by         R15, R17, R19,
                               ``m_axis_tready`` low for 60 us, between packets, and up to 150 cycles    core reset
                               before a frame's first packet (the frame write). Each is followed by
                               ``recovery``, whose first beat is offered in the first cycle after the
                               release.
``+test=link_reset +seed=5``   Link reset in the first status packet of ``workload``, in a frame         R11, link reset
                               packet and under a packet that waits for ``m_axis_tready``, with the
                               input running. The last two frames and a statistics status numbered
                               from 0 must follow in full.
``+test=both_resets +seed=6``  Both resets together in a frame packet, then a link reset followed by a   R11, both
                               core reset three cycles later, each followed by ``recovery``.
``+test=min_reset +seed=7``    Power-on reset, then core alone, link alone and both together, each at    R11, minimum
                               its minimum length and at a random point of ``workload``.                 length
``+test=reset_sweep``          Core reset at each of 96 ``clk_core`` cycles after a budget packet, then  R11, R16,
                               link reset and both resets together at each of 32 ``clk_link`` cycles     transfer
                               after one, so across the status write, the hand-off and every beat of     between the
                               the status packet. Each is followed by a request that must be answered    clocks
                               in full. Then link resets in the frame packets of ``budget20`` with the
                               port slowed, and ``recovery``.
``+test=idle``                 20,000 idle ``clk_core`` cycles before ``boot`` and again before          R10
                               traffic, a status packet held for 2,000 ``clk_link`` cycles by
                               ``m_axis_tready``, then ``workload``.
``+test=malformed +seed=8``    Built wrong-length frames and bad packets of section 2.2 with their       R13, R19,
                               status, the ``malformed`` case, then a core reset in a PCM frame after    resynchronization,
                               which the host ends the frame instead of sending the one-beat packet.     discard flag
                               Each late-payload budget follows four one-beat table loads, so the
                               input buffer holds only words that read as a valid budget while the
                               payload is awaited. Between the two, the discard flag cases:
                               ``discard``, ``two_discards``, ``discard_race`` twice (first as
                               written, then with ``m_axis`` drained before each configuration
                               packet so that its status is written at once), and a 481-beat frame
                               followed by a core reset and ``reset_discard``, whose status packets
                               must give flag 0.
=============================  ========================================================================  ===============

The checks of section 1.4 act at every reset of every run.

4 Figures
=========

The ``workload`` run prints the lines of the following table.

====================================  =============================================================================
Line                                  Value
====================================  =============================================================================
``FIGURE frame_cycles``               largest cycle count in the header of a frame packet
``FIGURE frame_latency_ns``           longest time from the taken TLAST of a PCM frame to the TLAST of its channel 1
                                      packet, over frames whose earlier frames had all started their channel 1
                                      packet when the TLAST was taken (the encoder was idle)
``FIGURE stage_mdct_cycles``          MDCT, from the statistics status of the case
``FIGURE stage_sns_cycles``           SNS
``FIGURE stage_tns_cycles``           TNS
``FIGURE stage_ltpf_cycles``          LTPF
``FIGURE stage_rate_coder_cycles``    rate loop with the coder
``FIGURE stage_frame_cycles``         the channel frame of the statistics status
====================================  =============================================================================

The run fails when no frame packet, no measured frame or no statistics status
gave its figure, or when the stage counts were not checked against a frame
packet as section 1.6 gives. Because PCM beats beyond the first 64 of a
frame wait until the previous frame is coded, every frame of ``workload``
finds the encoder idle at its last beat while the encoder still works on
eight frames in a row, so the run also gives the switching activity for
power.

5 Build
=======

The testbench is built with Verilator 5.046 from the project's root. The
memory models of the PDK need ``FUNCTIONAL``, and the clock gate cell needs
the PDK's primitive file beside its cell file:

.. code-block:: sh

   SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
   CELLS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
   verilator --binary --timing -Wno-fatal -j 4 --build-jobs 4 --top-module lc3e_tb \
       -DFUNCTIONAL --timescale 1ns/1ps -o lc3e_tb \
       tb/lc3e_tb.sv tb/axis_checks.sv rtl/*.sv \
       $SRAM/RM_IHPSG13_1P_512x64_c2_bm_bist.v $SRAM/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
       $SRAM/RM_IHPSG13_1P_512x16_c2_bm_bist.v $SRAM/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
       $SRAM/RM_IHPSG13_1P_256x32_c2_bm_bist.v $SRAM/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
       $SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
       $SRAM/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
       $CELLS/sg13g2_udp.v $CELLS/sg13g2_stdcell.v
   obj_dir/lc3e_tb +test=workload +period_ns=8.680

Add ``-DLC3E_NO_DISCARD_FLAG`` to build the release 2.0 function, as
``design.json`` does.

6 Checks seen failing
=====================

Every check was seen failing once. The checks of the testbench itself were
run against a behavioral stand-in of the block that could be told to break
one rule at a time, and the comparison and the file checks also against the
RTL with corrupted case files. The stage-count checks and the late budget
payload were seen failing against the RTL with one change made in a copy of
a single file. The failures seen are listed in the following table.

=============================================  ==================================================================
Bad input                                      Failure seen
=============================================  ==================================================================
one bit of a frame word flipped in an          ``packet 10 on m_axis differs from workload packet 5``, with the
expected file                                  beat and the bits
end mark missing from a case file              ``stream_in.hex line 963: no end mark or a bad control digit``
case folder missing                            ``cannot read tests/cases/boot/stream_in.hex``
``s_axis_tready`` high in a core reset         ``s_axis took a beat 5 cycles after core_rst_n fell``
``m_axis_tvalid`` high in a link reset         ``m_axis_tvalid is high 5 cycles after link_rst_n fell``
a frame packet sent twice                      ``packet 11 on m_axis repeats workload packet 6``
queued packets kept over a core reset          ``packet 8 on m_axis differs from bench packet 5``
one data bit of a frame flipped                ``packet 9 on m_axis differs from workload packet 5``
``m_axis_tvalid`` dropped before the beat was  assertion ``valid_held``
taken
a frame packet never sent                      ``packet 10 on m_axis differs from workload packet 6``
sequence numbers kept over a link reset        ``header 88101000 carries sequence 4, expected 0``
``tkeep`` 1111 on a partial last word          ``m_axis packet of 61 beats, header 40ed0bb9 gives 237 bytes``
dropped count one too high                     ``packet 0 on m_axis differs from boot packet 0``
no idle cycle between two packets              assertion ``idle_between``
a byte outside ``tkeep`` not 0                 assertion ``zero_outside_keep``
stage counts never captured (all 0)            ``statistics status gives no cycle count of the MDCT, SNS, TNS,
                                               LTPF, rate loop with the coder, channel frame``
MDCT count 1,000 cycles too high               ``statistics status gives 4091 cycles of the MDCT, above its 3520``
SNS count of 999 cycles                        ``statistics status gives stages of 8969 cycles in a channel frame
                                               of 8888``
channel frame count one too high               ``statistics status gives a channel frame of 8889 cycles, the last
                                               frame packet 8888``
frame header with a cycle count of 0           ``frame header 00a00000 gives a channel frame of 0 cycles``
budget of channel 1 taken from a stale input   ``packet 17 on m_axis differs from bench packet 12``, with budget
buffer entry while the payload is awaited      250 in place of 100 in status word 2
release 2.0 RTL under the testbench without    ``packet 5 on m_axis differs from bench packet 0``, word 1
``LC3E_NO_DISCARD_FLAG``                       ``01010002`` in place of ``01030002``, then the same in the
                                               ``malformed``, ``discard``, ``two_discards`` and ``discard_race``
                                               cases until the run stopped after 10 failures
``meco`` RTL under the testbench with          ``status word 1 01030002 has the discard flag set``
``LC3E_NO_DISCARD_FLAG``
flag also set by a beat that carries TLAST,    ``packet 24 on m_axis differs from workload packet 19`` in the
so by the 480th beat of every frame            ``workload`` run, and nine more runs failed
flag not set by a TUSER 1 beat in a PCM frame  ``packet 46 on m_axis differs from discard_race packet 3``
flag not set by a 480th beat without TLAST     ``packet 5 on m_axis differs from bench packet 0``
flag not set by the discard after a malformed  ``packet 25 on m_axis differs from malformed packet 6``
configuration packet
flag kept over a core reset                    ``packet 85 on m_axis differs from reset_discard packet 0``, and
                                               ``packet 10 on m_axis differs from recovery packet 0`` in the
                                               ``core_reset`` run
flag cleared at the write of status word 0     ``packet 5 on m_axis differs from bench packet 0``
flag set in a PCM frame in a cycle in which    ``packet 22 on m_axis differs from workload packet 19`` in the
no beat leaves the input buffer                ``link_reset`` run
=============================================  ==================================================================

The two runs against the wrong function were built with the define seen
only by the RTL or only by the testbench. The flag rows were each made by
one change to the flag register of a copy of ``rtl/stream_in.sv``, and all
twelve runs were repeated on each.

7 Mutants without an effect at the ports
========================================

Six mutants that the sign-off mutant check leaves alive change nothing at
the ports under the input sequences that the interface allows, so no test
of this testbench can catch them. The release 4.0 draw left the first four
alive (run 102). The present draw (run 123) leaves the same four and two in
``stream_in`` and ``frame_ctrl``, whose edited text moved the draw, and the
dropped-frame tests (section 9) catch neither. The read capture of
``u_spec_ram3`` is clocked through its gate, whose enable is the same
``read_pending``. They are listed in the following table with the reason
for each.

==============================  ==============================================================================
Mutant                          Why no port can show it
==============================  ==============================================================================
``rtl/mdct.sv:1151``, bit 0 of  The inverted mask is used only when lane 1 writes bank 2. An odd lane writes
``pending_mask[lane]``          only in the post-twiddle, the high half of word 239 - k, whose bank is
inverted for lane 1 in the      (3 - q1) mod 4. The pairs take the jobs of a pass in turn and q1 steps
mask of bank 2                  fastest, so with four lanes pair 0 runs only the jobs of even q1 and lane 1
                                writes banks 3 and 1 alone. The schedule does not depend on the data, and
                                every pass has an even number of jobs, so this holds in every frame.
``rtl/sram_2p.sv:55``, port B   The extra reads during the link-side clear leave the frame buffer
enable of ``u_fbuf_ram0`` set   unchanged, because port B never writes. Their data is captured into the
instead of cleared during the   wrapper's read register once, at the second ``clk_link`` edge after the
link-side clear                 clear ends, which is the edge at which the link domain leaves its reset.
                                The stream output takes read data only three cycles after a read of its
                                own, and that read captures new data first.
``rtl/sram_1p.sv:45``, read     The macro is not enabled during the clear, so the capture only copies its
capture of ``u_spec_ram3`` set  last output into the read register, at the latest one edge after the clear
instead of cleared during the   ends, while the core domain is still in its second reset step. Every owner
core-side clear                 of the banks takes their data only in the third cycle after a request of
                                its own (specification, section 7), and that request captures new data first.
``rtl/lane_array.sv:254``,      ``busy`` only opens the lane array's clock gate. With the gate always open,
``busy`` held at 1              an idle lane carries a zero operand with acc = 1, so the accumulator keeps
                                its value, and the result registers that follow are read only with
                                ``res_valid``, which follows the commands exactly as before. Only the clock
                                power of the lane array changes.
``rtl/stream_in.sv:479``,       ``pcm_final`` is read only together with ``pcm_en``, which falls in the same
``pcm_final`` set instead of    cycle, and every PCM write loads ``pcm_final`` again with its own value, so
cleared when a PCM write ends   the flag is never seen between writes.
``rtl/frame_ctrl.sv:233``,      ``ltpf_seen`` is needed only when the LTPF ends before the rate loop and
``ltpf_seen`` never set in      the coder. The LTPF takes 3,563 cycles in every frame (specification,
``CODE``                        section 4.6.7) and the rate loop with the coder about 2,970 cycles at most for
                                a 400-byte frame (section 4.7.8). Full-scale noise at 400 bytes gave 1,508
                                to 1,557 and 420 to 469 cycles in the model. This holds for the present
                                schedule only, and a slower rate loop would make the mutant visible.
==============================  ==============================================================================

A mutant of the discard flag made by hand in a copy of ``rtl/stream_in.sv``,
which gives the clear at the write of status word 1 priority over the set,
also passed all twelve runs. The set needs the input in its PCM or push
state and the clear needs it in its status state, so the two never fall in
the same cycle and the priority cannot be seen. ``discard_race`` still
places the malformed beat 2 to 9 beats after a configuration packet,
because the interface only promises that such a discard is reported in the
next status packet.

8 Clock gate and SRAM enable tests
==================================

The tests of ``tests/gating`` run this testbench with small modules bound
into the design (``tests/gating/README.rst``). They are listed in the
following table with their results on the release 4.0 RTL. Each has a
planted counterpart that was seen to fail.

====================  ===============================================================  ===========
Target                Check                                                            Result
====================  ===============================================================  ===========
gating-open           workload, budget and core_reset (seed 4) with every gate forced  fails (miss)
                      open give the same output beats, figures and summary
gating-open-added     the same with the nine unit gates left as they are               passes
gating-cover          open share of each gate in the workload, none open in every      passes
                      cycle; every gate output follows its clock with ``test_mode``
                      at 1
sram-enable           every macro enable equals the wrapper's registered ``en``, and   passes
                      ``en`` is high only on a unit's request
reset-shut            core resets of the minimum length in the workload, with the      passes
                      57 register gates of the core domain held shut
====================  ===============================================================  ===========

The full gating-open stays in as a listed miss. With their gates forced
open, MDCT, SNS and TNS take lane results that belong to other stages, so
the output stops after 40 beats; the release 3.0 RTL fails in the same way.
Only a capture in test mode sees this (specification, section 13.2). The
workload keeps each SRAM macro enabled only in the cycles of its requests:
from 0.2 % of the cycles (frame buffer writes) to 24.8 % (pitch
histories). gating-cover also fails on a gate that is open in every cycle
of its clock, which a stuck enable gives, and its planted counterpart holds
the enable of ``u_win_ram``'s read gate high. A gate that opens more often
than it needs, but not always, is seen only in the open shares and in the
sign-off power figure.

9 Dropped-frame and flush tests
===============================

The testbench ``tests/drops/lc3e_drops_tb.sv`` boots the block like this
testbench and checks at the ports how frames are dropped by the encoder and
by a link-reset flush (interface, sections 3.2 and 4.2). It compares every
packet with the reference model, which is told the fate of each frame,
sequence numbers included (``tests/drops/README.rst``). ``make test-drops``
runs each test on the present RTL and on the RTL of 46f6182, from before
these rules were mended, with the results of the following table.

===================  ===========================================================  =========  ===========
Test                 Sequence                                                     Present    46f6182
===================  ===========================================================  =========  ===========
encoder_drops        ``m_axis_tready`` held 0, five frames back to back, frames   passes     fails
                     2 to 4 dropped, then frame 5 coded against frame 1
no_gap_after_drop    frame 3 follows the dropped frame 2 with no idle cycle and   passes     fails
                     is coded against frame 1
flush_during_coding  link reset of 40,000 cycles while frame 0 is coded, frame 1  passes     fails
                     ends during it and is dropped, frame 2 coded after frame 0
flush_splits_frame   channel 0 of frame 1 finishes in the flush and is dropped,   passes     fails
                     channel 1 is sent
===================  ===========================================================  =========  ===========

The tests have known limits. The reset of ``flush_splits_frame`` is placed
from the measured delays of the frame before, so it relies on a similar
coding time (about 370 cycles apart, against a margin of 1,000). The wait
of the first beat of a frame for the encoder's decision is not timed at the
ports, only seen through the coding of the next frame. Every test uses one
signal at 100-byte budgets.
