..
   ===========================================================================
   interface.rst : OBERLIN-LC3E port-level interface
   ===========================================================================

###############################
OBERLIN-LC3E interface
###############################

1 Design
========

``lc3e`` has one AXI4-Stream slave (``s_axis``) on ``clk_core`` and one
AXI4-Stream master (``m_axis``) on ``clk_link``. The slave carries PCM
frames of both channels and, flagged by TUSER, configuration packets. The
master returns one frame packet for every coded channel frame and one status
packet for every configuration packet. The two clocks are asynchronous.

This document gives everything that can be seen at the ports. The inside of
the block is described in the OBERLIN-LC3E specification. Numbers in this
document are decimal unless written as ``0x`` hexadecimal.

2 Ports
=======

2.1 Port list
-------------

The ports are listed in the following table. Every input is driven by
``sg13g2_buf_4`` and every output carries 20 fF. The budgets apply in the
``func`` mode. Budgets count from the mean arrival of the clock edge at the
block's registers, not from the clock pin (integration notes, section 4).
An input budget is the delay of the input after that edge, and an output
budget is the time that the receiver needs before the next one.

==================  =====  ===  ==========  ======  =================================
Port                Width  Dir  Clock       Edge    Budget
==================  =====  ===  ==========  ======  =================================
clk_core            1      in               west    8.680 ns, 8.333 ns after the ECO
core_rst_n          1      in   async       west    section 3.2
s_axis_tdata        32     in   clk_core    west    input 3.5 ns
s_axis_tuser        1      in   clk_core    west    input 3.5 ns
s_axis_tlast        1      in   clk_core    west    input 3.5 ns
s_axis_tvalid       1      in   clk_core    west    input 3.5 ns
s_axis_tready       1      out  clk_core    west    output 3.5 ns
clk_link            1      in               east    31.25 ns
link_rst_n          1      in   async       east    section 3.2
m_axis_tdata        32     out  clk_link    east    output 14 ns
m_axis_tkeep        4      out  clk_link    east    output 14 ns
m_axis_tuser        1      out  clk_link    east    output 14 ns
m_axis_tlast        1      out  clk_link    east    output 14 ns
m_axis_tvalid       1      out  clk_link    east    output 14 ns
m_axis_tready       1      in   clk_link    east    input 14 ns
scan_en             1      in   static      west    held in each mode
test_mode           1      in   static      west    held in each mode
scan_in[6:0]        7      in   clk_core    west    shift mode, input 10 ns
scan_out[6:0]       7      out  clk_core    east    shift mode, output 10 ns
scan_in[7]          1      in   clk_link    east    shift mode, input 10 ns
scan_out[7]         1      out  clk_link    east    shift mode, output 10 ns
==================  =====  ===  ==========  ======  =================================

2.2 Port registers
------------------

Every ``s_axis`` input is captured in a register directly behind its pin,
and ``s_axis_tready`` is driven directly by a register. Every ``m_axis``
output is driven directly by a register. ``m_axis_tready`` enables the output
registers of the same cycle, which the 17 ns left of the link period allow.
Because ``s_axis_tready`` is registered, the block decides two cycles ahead
whether it can take a beat, and a four-beat input buffer absorbs the beats
that are already under way when it fills.

2.3 Scan
--------

Scan chains 0 to 6 are clocked by ``clk_core`` and chain 7 by ``clk_link``.
They shift at 40 ns (25 MHz) with ``scan_en`` and ``test_mode`` at 1. In the
``func`` mode both pins are 0. ``test_mode`` opens every clock gate and takes
each reset straight from its pin.

3 Clocks and resets
===================

3.1 Clocks
----------

``clk_core`` runs at 115.2 MHz (120 MHz after the timing ECO) and
``clk_link`` at 32 MHz. They have no phase relation. Everything that crosses
between them passes either through the frame buffers or through two-stage
synchronizers, as described in the specification, section 9.

3.2 Resets
----------

``core_rst_n`` resets the ``clk_core`` domain and ``link_rst_n`` the
``clk_link`` domain. Each reset clears its own domain only. Both are active
low and may be asserted and released at any time. Each passes a two-stage
synchronizer in its own domain, so its assertion and its release both act on
a clock edge. The edges of this section are those of the reset's own clock,
counted from the edge that samples the pin as edge 0. The enable registers
in front of the memories are cleared at edge 2, so every memory samples its
enable at 0 from edge 3. The rest of the domain is reset just after edge 3,
so its registers are sampled at their reset values from edge 4. After the
pin is sampled high, the enable registers load again at edge 2 and the rest
of the domain is first clocked at edge 4. The SRAM contents are kept.

A reset must stay asserted for at least 250 ns. Within this time every step
of the reset has to complete while the pin is still low. For either reset
these steps are one cycle to sample the pin, two synchronizer stages and the
two clear steps in its own domain (5 cycles), then three cycles of the other
domain for the flush request to pass its two-stage synchronizer. Each of the
eight steps takes at most one ``clk_link`` period of 31.25 ns, so the
minimum is 8 ``clk_link`` cycles, which is 250 ns or 29 ``clk_core`` cycles
at 8.680 ns (30 at 8.333 ns).

While a domain is in reset no port of it accepts or offers a transfer.
``s_axis_tready`` is sampled 0 at edge 4 and every later edge after
``core_rst_n`` is sampled low, and at edges 0 to 4 after it is sampled high,
so the first beat can be taken at edge 5. ``m_axis_tvalid`` is sampled 0 at
edge 4 and every later ``clk_link`` edge after ``link_rst_n`` is sampled
low, until the hand-off has been flushed and a new packet starts. Note that
a link reset ends the packet on ``m_axis`` without TLAST.

The flush after a link reset has ended at most 6 ``clk_link`` cycles and 5
``clk_core`` cycles after the ``clk_link`` edge that samples ``link_rst_n``
high, which is 231 ns at 8.680 ns and 229 ns at 8.333 ns. A frame that the
encoder takes up, or a channel frame that finishes, after that is handled as
usual.

The outcome of each reset is given in the following table.

===================  ===========================================================================
Reset                Outcome
===================  ===========================================================================
core_rst_n alone     The table commit, the budgets (back to 100 bytes), the counters, the
                     discard flag and the input buffer are cleared. Table contents stay, but a table load cut by the
                     reset must be sent again. A frame being received or coded is lost. The
                     input then discards beats up to and including the next TLAST (section
                     4.5). The link side finishes the packet on ``m_axis``. A packet queued
                     before the reset is sent whole if the link side starts it before the flush
                     request arrives (3 ``clk_link`` cycles after the reset acts), and is not
                     sent otherwise. No frame or status is written to a frame buffer until both
                     halves of the hand-off report empty.
link_rst_n alone     The packet on ``m_axis`` ends at the reset without TLAST. Packets queued
                     before the reset are dropped. A PCM frame that the encoder takes up
                     before the flush ends is dropped (section 4.2), and a channel frame that
                     finishes before the flush ends is dropped while the other channel is
                     coded as usual. Either way the PCM frame counts once in status word 1
                     and not in word 3. PCM beats are taken as usual, and the encoder and the
                     commit are not affected. The status packet of a configuration packet
                     is written only after the flush, and the input waits with it. Sequence
                     numbers restart at 0.
both together        Both outcomes above. A packet on ``m_axis`` ends at the link reset without
                     TLAST, and no packet that was queued before the resets is sent after them.
===================  ===========================================================================

Section 7 gives the outcome at each step of a packet and of the hand-off.

4 Stream input
==============

4.1 Packets
-----------

The input carries packets, each ended by a beat with TLAST. TUSER of the
first beat gives the packet's kind: 0 for a PCM frame and 1 for a
configuration packet. Every later beat of the packet must carry the same
TUSER, or the beat is malformed (section 4.5). The host may leave any number
of idle cycles between beats.

4.2 PCM frames
--------------

A PCM frame contains 480 beats, one for each sample time, with TLAST on the
480th. Bits 15:0 of a beat hold the sample of channel 0 and bits 31:16 the
sample of channel 1, both signed 16-bit.

Samples are counted per channel from the table commit, over the frames that
the encoder takes. The k-th frame taken after the commit (from k = 0) holds
samples 480 k to 480 k + 479, and the sample of its j-th beat is written into
the channel's PCM history at word (240 k + j / 2) mod 512 (half j mod 2).
Before the commit, PCM frames are accepted and discarded, and not counted.

A PCM frame whose TLAST comes before its 480th beat is dropped and counted as
dropped, and so is a frame cut by a beat with TUSER 1. If the 480th beat has
no TLAST, the beat is malformed, the frame is dropped and counted, and the
input discards beats through the next TLAST. A frame is also dropped and
counted when the encoder cannot take it (both frame-buffer slots of a
channel still queued on ``m_axis``, or the hand-off not yet flushed after a
reset). The encoder checks this once for both channels, when it takes up
the frame after its last beat, so the whole frame is dropped. A slot counts
as free again from the third ``clk_core`` edge after the ``clk_link`` edge
that takes the last beat of its packet, or the fourth when the first
synchronizer stage misses the change, which is within 4 ``clk_core`` cycles
(35 ns, about 1.1 ``clk_link`` cycles). A dropped frame does not advance the
sample count, so the next frame is written where the dropped one was. The
first beat of the next frame therefore waits until the encoder has taken or
dropped the frame before it (section 4.7).

The byte budget of each channel is captured at the first beat of a PCM
frame and stays with that frame until it is coded.

4.3 Configuration packets
-------------------------

A configuration packet consists of a header word and the number of payload
words that the header gives. The header fields are listed in the following
table. Reserved bits must be 0.

=======  ==========  ============================================================
Bits     Field       Meaning
=======  ==========  ============================================================
31:28    operation   0 table load, 1 byte budget, 2 table commit, 3 statistics
27:26    reserved
25:24    target      table (load) or channel (budget), 0 for the other operations
23:21    reserved
20:12    address     first 64-bit table word (table load), 0 otherwise
11       reserved
10:0     count       number of payload words after the header
=======  ==========  ============================================================

The operations are listed in the following table.

=========  ===================  ==============================================================
Operation  Name                 Payload and action
=========  ===================  ==============================================================
0          table load           count = 2 n, n 64-bit table words, each sent as two 32-bit
                                words, bits 31:0 first. The words are written to addresses
                                ``address`` to ``address + n - 1`` of the target memory:
                                0 ``u_win_ram``, 1 ``u_ctx_ram``, 2 ``u_freq_ram``,
                                3 ``u_bits_ram``. n is 1 to 512 and the last address is at
                                most 511. A load leaves the commit as it is.
1          byte budget          count = 1. The payload word, read as an unsigned 32-bit
                                number, gives the budget of channel ``target`` (0 or 1) in
                                bytes, 20 to 400. The budget applies from the next PCM frame that
                                starts after the packet. After a core reset both budgets are
                                100 bytes.
2          table commit         count = 0. Clears the PCM and pitch histories and the
                                per-channel state (about 512 ``clk_core`` cycles), sets the
                                sample count to 0 and marks the tables as committed. A
                                further commit does the same again.
3          statistics           count = 0. The status packet carries the stage cycle counts
                                of the last coded channel frame.
=========  ===================  ==============================================================

The header of every configuration packet waits in the input buffer until the
encoder is idle (no frame pending or in progress). The packet is then
carried out, but its status packet is written only while the hand-off is
not being flushed. After a reset of either kind the status therefore waits
until the flush has ended, and the input waits with it. While the input
waits, ``s_axis_tready`` falls once the buffer is full. A configuration packet is therefore always carried
out between frames, its status packet leaves after the frame packets of
every earlier PCM frame, and the counts in the status are exact.

4.4 Status packets and result codes
-----------------------------------

Every configuration packet is answered by exactly one status packet on
``m_axis`` (section 5.3), with the result codes of the following table. A
packet cut by a core reset and beats discarded under section 4.5 are not
answered.

======  ==============================================================================
Code    Meaning
======  ==============================================================================
0x00    done
0x01    unknown operation, or a reserved header bit set
0x02    count, target or address not allowed for the operation
0x03    TLAST before the last payload word, no TLAST on it, or TUSER 0 inside the packet
0x04    byte budget outside 20 to 400 bytes, budget unchanged
======  ==============================================================================

When several codes apply, the lowest is given. Only code 0x00 has an
effect, with one exception. In a table load, every
table word whose two halves both arrived with TUSER 1 is written, also when
the packet is answered with code 0x03. A table word of which only the low
half arrived is not written.

4.5 Malformed beats and discard
-------------------------------

A beat is malformed when it cannot belong to the packet in progress: a
configuration header with code 0x01 or 0x02 and no TLAST, a header of count
0 without TLAST (code 0x03), the last payload word of a configuration
packet without TLAST, a beat with the other TUSER inside a packet, or the
480th beat of a PCM frame without TLAST. After a
malformed beat the input discards beats up to and including the next TLAST
and then reads the next beat as the first of a packet. A malformed beat that
itself carries TLAST ends its own discard. The discard flag of status word 1
(section 5.3) reports each discard that a malformed beat starts.

After a core reset the input also discards beats up to and including the
next TLAST, because it cannot know where the host was in a packet. The host
must therefore send a one-beat PCM packet (TUSER 0, TLAST 1) after every core
reset and before its first configuration packet. That packet is discarded.

4.6 Host sequence
-----------------

After a core reset the host sends, in this order:

#. a one-beat PCM packet with TLAST, which ends the discard,
#. the table loads (at boot, or again if a load was cut by the reset),
#. the byte budgets, if they differ from 100 bytes,
#. the table commit,
#. PCM frames, with further configuration packets between them as needed.

Each configuration packet answers with a status packet, which the host should
check for code 0x00.

4.7 Back-pressure
-----------------

``s_axis_tready`` is 0 during a reset and whenever the input buffer cannot
take two more beats. The buffer drains at one beat a cycle, except in these
cases:

- A PCM beat waits while the encoder reads the PCM history of either channel
  in that cycle.
- The first beat of PCM frame n + 1 waits until the encoder has taken or
  dropped frame n, because the place of frame n + 1 depends on it (section
  4.2). With the encoder idle this is about six cycles after the last beat of
  frame n. Otherwise it is once the encoder has finished frame n - 1.
- A PCM beat of frame n + 1 beyond its first 64 samples waits until frame n
  has been coded in both channels or dropped, because the windowing of frame
  n still reads the history that these samples overwrite.
- A configuration header waits, and the input waits behind a status packet
  during a flush, as stated in section 4.3.
- The table commit holds the input for about 512 cycles.
- The status packet is written into the frame buffer in 4 or 7 cycles after
  the configuration packet, and waits for a free place in the hand-off queue.

5 Stream output
===============

5.1 Packets
-----------

Every packet on ``m_axis`` begins with one header word, followed by its data
words. TUSER is 0 on every beat of a frame packet and 1 on every beat of a
status packet. TLAST marks the last beat. TKEEP is 0xF on every beat except
the last data word of a frame packet, on which it keeps the bytes of the
frame (section 5.2). Bytes outside TKEEP are 0. Data words are little-endian:
byte 4 i + b of the packet's data is in bits 8 b + 7 to 8 b of data word i.

The header word is listed in the following table.

=======  ==========  ==============================================================
Bits     Field       Meaning
=======  ==========  ==============================================================
31       type        0 frame packet, 1 status packet
30       channel     channel of a frame packet, 0 in a status packet
29:25    sequence    count of earlier packets of the same kind (frames of this
                     channel, or status packets) since the link reset, modulo 32
24:16    bytes       number of data bytes that follow
15:0     info        frame: cycles of the channel frame, saturated at 65,535;
                     status: operation in 15:12, 0 in 11:8, result code in 7:0
=======  ==========  ==============================================================

5.2 Frame packets
-----------------

A frame packet carries one coded channel frame of ``bytes`` bytes (20 to
400, the budget captured with its PCM frame) in ceil(bytes / 4) data words.
On the last data word TKEEP is 0x1, 0x3, 0x7 or 0xF for a remainder of 1, 2,
3 or 0 bytes. The layout of the coded frame is given in the specification,
section 4.2.

5.3 Status packets
------------------

A status packet carries 4 data words, or 7 for a statistics request with
code 0x00. The words are listed in the following table.

=====  =======  ===================================================================
Word   Bits     Content
=====  =======  ===================================================================
0      31:0     header word of the configuration packet, as received
1      31:24    result code
1      23:18    0
1      17       discard flag (below)
1      16       1 when the tables are committed, after this packet
1      15:0     frames dropped since the previous status packet, saturated
2      31:25    0
2      24:16    byte budget of channel 1, after this packet
2      15:9     0
2      8:0      byte budget of channel 0, after this packet
3      31:16    0
3      15:0     frames coded in both channels since the last commit, after this
                packet, modulo 65,536
4      31:16    cycles of the rate loop with the coder
4      15:0     cycles of the channel frame
5      31:16    cycles of TNS
5      15:0     cycles of the LTPF
6      31:16    cycles of the MDCT
6      15:0     cycles of SNS
=====  =======  ===================================================================

The cycle counts of words 4 to 6 belong to the last channel frame coded
before the request and are counted in ``clk_core`` cycles.

The discard flag in bit 17 of word 1 is 1 when the input has started at
least one discard after a malformed beat (section 4.5) since word 1 of the
previous status packet was written, and 0 otherwise. The firmware reads it
to learn that beats were discarded after a malformed beat. This covers a
malformed PCM frame, which gets no status packet, and the beats that follow
a malformed configuration packet, whose own status packet gives its result
code. The flag follows these rules:

- Writing word 1 of a status packet into the frame buffer clears the flag.
  A discard that starts after that write is reported in the next status
  packet.
- A malformed beat in a configuration packet is answered by the packet's
  own status packet with its result code, and the discard that follows
  starts once that status packet has been queued. The flag therefore
  reports it in the next status packet.
- A malformed beat in a PCM frame starts its discard at once, so the next
  status packet reports it.
- A malformed beat that carries TLAST ends its own discard, starts none and
  leaves the flag unchanged.
- The discard after a core reset and the PCM frames discarded before the
  table commit do not set the flag. A PCM frame before the commit is
  discarded whole, whatever its beats, so even its malformed beats leave the
  flag unchanged. A core reset clears the flag.
- A link reset leaves the flag as it is. A status packet that a link reset
  drops takes the flag and the dropped count that it carried with it.

From release 4.0 on, the flag is part of the RTL, so the base and the 120
MHz database both carry it. In release 3.0 only the ``meco`` database
carried it, through a metal-only change (specification, section 12.2), and
its base and 120 MHz database gave 0 in bit 17.

5.4 Predicted fields
--------------------

The reference model predicts every bit of the output except the fields that
depend on the RTL's cycle timing: the info field (bits 15:0) of a frame
packet's header word and status words 4 to 6. The sequence numbers are
predicted for a run without link resets. The expected output files give 0
in these fields, and a testbench must not compare them.

5.5 Order and back-pressure
---------------------------

Packets leave in the order in which they were queued. The frame packets of
a PCM frame leave as channel 0 and then channel 1, after those of every
earlier frame. A status packet leaves after the frame packets of every PCM
frame received before its configuration packet, and before those of every
later frame.

``m_axis_tvalid`` stays high and every output stays unchanged until the beat
is taken with ``m_axis_tready``. With ``m_axis_tready`` held at 1 a packet is
sent at one beat a cycle, and at least one idle cycle separates packets.

6 Conflicts
===========

The following table lists each case in which two requests can meet on one
resource, with its outcome.

=================================  =================================================================
Requests                           Outcome
=================================  =================================================================
PCM write against the encoder's    The encoder's read wins. The PCM beat waits in that cycle and is
read of the PCM history            written in the next free cycle.
PCM frame n + 1 against the        The first beat of frame n + 1 waits until the encoder has taken or
windowing of frame n               dropped frame n, and samples 64 and later wait until frame n is
                                   coded or dropped (section 4.7).
Table load against a running       The header waits until the encoder is idle, so a table never
frame                              changes under a frame.
Byte budget against a frame in     The header waits until the encoder is idle. Budgets are captured
progress                           at the first beat of each PCM frame, so a change never acts on a
                                   frame already started on the input.
Table commit against a running     The header waits until the encoder is idle, as for a table load.
frame
Frame-buffer write (port A)        Never the same slot. A slot is written only when no queued or
against read (port B)              outgoing packet refers to it, and the queue frees an entry only
                                   at the last beat of its packet.
Status write against a frame       Both use frame buffer 0. The frame write wins, and the status
write                              word is written in the next cycle in which the packer leaves
                                   buffer 0 free. Status words use words 200 to 255, which no frame
                                   slot overlaps.
New frames and status packets      No descriptor is queued and no status word is written until both
against the flush after a reset    halves of the hand-off report empty. A PCM frame that the encoder
                                   takes up meanwhile is dropped and counted. A channel frame that
                                   finishes meanwhile has been written into its slot, which no
                                   packet reads after a link reset, and is dropped. A configuration
                                   packet is carried out and its status waits, with the input
                                   behind it.
Frame packet against status        Free. Their order on ``m_axis`` is the order of section 5.5.
packet on the hand-off queue
=================================  =================================================================

7 Reset outcomes in detail
==========================

The following table gives the outcome of a reset at each step of a packet on
``m_axis`` and of the hand-off. A packet is queued when its descriptor has
been written into the hand-off queue on ``clk_core``. It is started when the
link side takes its descriptor, at most 3 ``clk_link`` cycles before its
first ``m_axis_tvalid``, and it is on the port until its last beat is
taken.

==============================  ========================  ========================  ========================
Step when the reset arrives     core_rst_n                link_rst_n                both
==============================  ========================  ========================  ========================
no packet queued or on port     nothing is lost on        nothing is lost on        nothing is lost on
                                ``m_axis``                ``m_axis``                ``m_axis``
queued, write pointer not yet   not sent                  not sent                  not sent
seen by the link side
queued and seen by the link     sent whole if started     not sent                  not sent
side, not yet started           before the flush
                                request is seen, else
                                not sent
packet on the port              sent to its end, with     ends at the reset         ends at the reset
                                TLAST                     without TLAST             without TLAST
last beat taken, read pointer   the entry is already      the entry is already      the entry is already
not yet seen on ``clk_core``    sent, not sent again      sent, not sent again      sent, not sent again
flush handshake in progress     the handshake starts      the handshake starts      both start again
                                again                     again
==============================  ========================  ========================  ========================

After the flush both halves report empty, and the next frame or status packet
is queued and sent as usual. A frame whose coding was under way at a core
reset is lost without a count, since the counters are cleared too. After a
link reset, a PCM frame that the encoder takes up or a channel frame that
finishes before the flush ends is dropped, and its PCM frame counts once in
status word 1 and not in word 3 (section 3.2).
