..
   ===========================================================================
   handoff.rst : hand-off, frame buffers and stream output
   ===========================================================================

Every byte that leaves the block crosses from ``clk_core`` to ``clk_link``
inside the two frame buffers. Only packet descriptors cross through
synchronizers. ``frame_handoff`` holds the descriptor queue and its flush
handshake, and ``stream_out`` turns each descriptor into one packet on
``m_axis``.

9.1 Frame buffers
-----------------

``u_fbuf_ram0`` holds the frames of channel 0 and the status packets, and
``u_fbuf_ram1`` the frames of channel 1. Port A is written on ``clk_core`` and
port B is read on ``clk_link``, each with the registers and the three-cycle
read latency of section 5.1. The words of each buffer are used as listed in
the following table.

===========  ==========  =============================================================
Words        Buffer      Use
===========  ==========  =============================================================
0 to 99      both        frame slot 0, one coded frame of up to 400 bytes
100 to 199   both        frame slot 1
200 to 255   0           seven status slots of 8 words, at 200 + 8 i
200 to 255   1           not used
===========  ==========  =============================================================

The bit packer writes its channel's buffer. ``stream_in`` writes status
words into buffer 0 in the cycles in which the packer leaves it free
(``stat_ready``), so a frame write always wins. Status packets take the
status slots in turn. A status slot is written again only after six later
status packets have been queued, and the queue holds at most four entries,
so the packet that last used the slot has always been sent by then.

Frame control takes for each channel a slot whose ``slot_busy`` bit is 0.
A frame slot is therefore never written while a descriptor that refers to
it is queued or being sent.

9.2 Descriptors
---------------

A descriptor has ``DESC_BITS`` = 42 bits, listed in the following table.

=======  ======  ====================================================================
Bits     Field   Meaning
=======  ======  ====================================================================
41       type    0 frame, 1 status
40       buffer  frame buffer, equal to the channel for a frame
39:32    base    word address of the packet's first data word in the buffer
31:25    words   number of data words, ceil(bytes / 4)
24:16    bytes   number of data bytes
15:0     info    frame: channel-frame cycles, saturated; status: operation in 15:12,
                 result code in 7:0
=======  ======  ====================================================================

A push is taken in a cycle in which ``push`` and ``ready`` are both 1. Frame
control has priority, so ``si_ready`` is 0 in a cycle with ``fc_push``. Both
ready signals are 0 while the queue is full or ``handoff_ready`` is 0. While
the queue is full, each pusher holds ``push`` and its descriptor. While
``handoff_ready`` is 0, ``stream_in`` writes no status word and waits, but
frame control does not wait: it drops the finished channel frame, goes on
with the other channel, and reports the PCM frame to ``stream_in`` as
dropped once (``frame_flushed``) when its second channel ends.

Frame control decides whether to take a PCM frame once, in its ``CHECK``
state after the frame's last beat: it needs a free slot in each channel and
``handoff_ready`` at 1. It then pulses ``frame_taken``, or ``frame_dropped``
for a frame that it cannot take. ``stream_in`` advances the sample count by
480 at the frame's last beat and sets it back at ``frame_dropped``. It holds
the first beat of the next PCM frame until one of the two pulses, so that
no beat is written at a count that is then set back.

9.3 Descriptor queue
--------------------

The queue has four entries in registers on ``clk_core``, written at the push
and read from ``clk_link``. The write and read pointers are 3-bit binary
counters, each with a Gray-coded copy in its own register. The crossing
paths are listed in the following table. Every synchronizer is an instance
of ``sync_2ff``.

==============================  ==========  =============================================
Signal                          Into        Path
==============================  ==========  =============================================
write pointer, Gray             clk_link    two synchronizer stages, then two registers
read pointer, Gray              clk_core    two synchronizer stages
core_request, core_answer       clk_link    two synchronizer stages
link_request, link_answer       clk_core    two synchronizer stages
==============================  ==========  =============================================

The queue is full when the write pointer is four ahead of the synchronized
read pointer. On ``clk_link`` a packet is started (``desc_valid`` set) when
the delayed write pointer differs from the read pointer and no flush is
active (section 9.5). ``desc_valid`` then stays 1 until ``stream_out``
pulses ``desc_pop`` with the packet's last beat. Only then does the read
pointer advance, and ``desc_valid`` falls for at least one cycle. An entry
is therefore not reused on ``clk_core`` before every word of its packet has
been read from the frame buffer. An entry's contents are stable for at
least four ``clk_link`` cycles before the link side can select it.

``slot_busy[2 b + s]`` is 1 when a frame descriptor of buffer ``b`` and slot
``s`` (slot 1 when its base is 100 or more) is among the entries between the
synchronized read pointer and the write pointer. It is computed on
``clk_core`` and lags the pop by the synchronizer, which only delays a
write. While ``handoff_ready`` is 0 all four bits are 1.

9.4 Stream output
-----------------

``stream_out`` takes a descriptor when it is idle and ``desc_valid`` is 1,
and keeps its own copy for the packet. It reads the data words from port B,
one a cycle, into a four-word skid buffer. The first read is issued from the
descriptor itself in the cycle in which it is taken. A later read is issued
only when the skid buffer can hold every word that is still in the
three-cycle read pipeline, so no word is lost when ``m_axis_tready`` falls.
The header word is loaded into the output registers when the first data word
is one cycle from the skid buffer, so a packet, once started, is sent at one
beat a cycle while ``m_axis_tready`` stays 1.

The output registers load from the skid buffer whenever ``m_axis_tvalid`` is
0 or ``m_axis_tready`` is 1. A word that leaves the read pipeline while the
skid buffer is empty is loaded in the same cycle. The bytes outside TKEEP are
masked to 0. Three 5-bit sequence counters (status packets and the frames of
each channel) count the packets started since the link reset.

The first ``m_axis_tvalid`` of a packet is set three ``clk_link`` cycles after
``desc_valid`` rises. This latency is part of the bound on an old packet
after a core reset (section 9.5), so it must not grow.

9.5 Flush after a reset
-----------------------

Each reset clears its own half of the queue. The two halves are brought back
to the same state by two four-phase handshakes, one for each reset. The
requests are set by the reset itself. The handshakes are listed in the
following table.

==============  ===================================  ====================================
Step            After a core reset                   After a link reset
==============  ===================================  ====================================
request         ``core_request`` = 1 (reset value),  ``link_request`` = 1 (reset value),
                write pointer 0                      read pointer 0, no packet on port
answer          link side lets the packet on the     core side sets its write pointer to
                port finish, sets its read pointer   0, dropping every queued entry, and
                to 0 and sets ``link_answer``        sets ``core_answer``
release         core side clears ``core_request``    link side clears ``link_request``
                when it sees the answer              when it sees the answer
end             link side clears ``link_answer``     core side clears ``core_answer``
                when it sees the request fall        when it sees the request fall
==============  ===================================  ====================================

``handoff_ready`` is 1 when no request and no answer is seen on
``clk_core``. No descriptor is queued, no status word is written and no PCM
frame is taken up by frame control before it rises. After a core reset the
encoder therefore writes no frame slot until then, so a packet still on the
port is never overwritten. A frame taken before a link reset is still coded
and written into its slots during the flush, which is safe because the link
reset cut the packet on the port and cleared its reads. The link side starts no packet while any
request or answer is seen on ``clk_link``.

The synchronized write pointer passes two more registers than the request
flags. A core reset clears the write pointer and raises ``core_request`` in
the same cycle. Without the delay the link side could see the cleared
pointer first, take the difference to its read pointer for new entries and
send old entries again. With the delay the request always arrives first.
A descriptor that the link side started before the request arrived (up to
three ``clk_link`` cycles after the core reset acts) is sent whole, because
its frame-buffer words are not written again until the flush has ended. Its
first beat is therefore shown at most six ``clk_link`` cycles after the core
reset acts, and no packet queued before the reset appears later than that.

9.6 Reset outcomes
------------------

The outcome at each step of the hand-off is given in the following table.
Both handshakes run at once when both resets are asserted.

===============================  ===============================  ===============================
Step when the reset acts         core reset                       link reset
===============================  ===============================  ===============================
push taken, write pointer        entry dropped, since the core    entry dropped by the answer
still in the synchronizer        pointer is cleared
write pointer seen, packet not   started and sent whole if the    not started, dropped
started                          request is not yet seen, else
                                 dropped
packet on the port               finished with TLAST, then the    cut at once without TLAST,
                                 answer                           skid buffer and reads cleared
last beat taken, read pointer    entry already sent, read         entry already sent, queue
still in the synchronizer        pointer set to 0 by the answer   emptied by the answer
during a flush handshake         request raised again, the        request raised again, the
                                 handshake repeats                handshake repeats
===============================  ===============================  ===============================

9.7 Verification
----------------

The unit harness in ``tests/unit/stream`` runs ``stream_in``,
``frame_handoff`` and ``stream_out`` with both frame buffers and a stand-in
for frame control. It replays every generated case against its expected
output, and sweeps core, link and combined resets of minimum length at 24
offsets after a push, after a pop and after each beat of a packet, checking
that no port takes a transfer in reset, that AXI4-Stream outputs hold under
back-pressure, that no slot is written while it is queued or being sent, and
that no packet is sent twice, out of order or from before a core reset
after the flush. A directed case places a core reset at each of 32 core
cycles after a budget request, so that some resets meet the link side as it
starts the status packet, and checks the six-cycle bound of section 9.5.
