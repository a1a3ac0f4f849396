..
   ===========================================================================
   coder.rst : arithmetic coder, bit packer and frame reader
   ===========================================================================

4.8 Arithmetic coder and bit packer
-----------------------------------

The arithmetic coder (``arith_coder``) codes the tuples 0 to ``lastnz`` - 1
of the quantized spectrum with a context-adaptive range coder, one symbol a
cycle. It hands its forward bytes and its backward bits to the bit packer
(``bit_packer``), which assembles the frame of section 4.2 in the frame
buffer of the channel. Tuple t holds the values q[2t] and q[2t+1].

4.8.1 Symbols and states
~~~~~~~~~~~~~~~~~~~~~~~~

For a tuple with magnitudes a = abs(q[2t]) and b = abs(q[2t+1]), the number of
escape levels E is 0 when the bitwise OR of a and b is below 4, and
floor(log2(a OR b)) - 1 otherwise, so that a / 2^E and b / 2^E are at most
3. The tuple is coded as E escape symbols (symbol 16) followed by the final
symbol (a / 2^E) + 4 (b / 2^E), with the divisions truncating. Escape symbol l (l = 0 to E - 1) carries two backward bits, bit
l of a and then bit l of b. The final symbol carries the sign bits of the
nonzero values, that of q[2t] first, with 1 for a negative value.

Each symbol is coded in a state. The first symbol of tuple t is coded in the
base state

    16 min(floor(t / 64), 3) + min(2 m1 + m2, 15),

where m1 and m2 are min(a + b, 15) of tuples t - 1 and t - 2 (0 before tuple
0). The symbol after l escapes (l >= 1) is coded in state 63 + min(l, 4).
There are 68 states.

4.8.2 Tables
~~~~~~~~~~~~

Each state points to one of 16 contexts. Entry i of the context lookup is
value i mod 4 of ``u_ctx_ram`` word floor(i / 4) and holds the base address
9c of the frequencies of context c in ``u_freq_ram``. Word 9c + floor(s / 2)
holds the cumulative frequency and the frequency of symbol s, the even symbol
in bits 15:0 and 31:16 and the odd symbol in bits 47:32 and 63:48. The
frequencies of a context add up to 1,024.

The bit estimate C(i, s) of symbol s in state i, in 1/16 bit, is value e mod
4 of ``u_bits_ram`` word floor(e / 4) with e = 17 i + s. It is indexed by the
state rather than by the context, so that the rate loop counts bits without
the context lookup.

The project's tables follow from the formulas below. State i below 64 uses
context 6 floor(i / 32) + min(floor((i mod 16) / 2), 5), and state 64 + j
uses context 12 + j. Context c gives symbol s the weight
w_s = 2^(12 - min(12, floor(d k / 4))). With a = s mod 4 and b = floor(s / 4),
the distance d and the slope k are as follows:

- for c below 12, k = 14 - 2 (c mod 6), d = a + b for s below 16, and
  d = 8 - (c mod 6) for the escape;
- for c from 12, k = 8, d = 4 - max(a, b) for s below 16, and d = 0 for the
  escape.

With W the sum of the 17 weights, the frequency f_s of s is
1 + floor(1007 w_s / W), and symbol 0 takes what is left to reach 1,024. The
cumulative frequency c_s is the sum of the frequencies of the symbols below
s. The coder and the frame reader accept any table in which the intervals
c_s to c_s + f_s - 1 of a context are disjoint and lie in 0 to 1,023. The
estimate C(i, s) is 1 + the smallest integer e with 2^e f^16 >= 2^160, where
f is the frequency of s in the context of state i.

4.8.3 Range coder
~~~~~~~~~~~~~~~~~

The coder holds a 24-bit ``range``, initially 0xFFFFFF, a 25-bit ``low``,
initially 0, a cache byte (empty at first) and a count of pending 0xFF
bytes. A symbol with cumulative frequency c and frequency f is coded as
follows:

    r = floor(range / 1024), low = low + r c, range = r f,

after which the interval is normalized. While range is below 2^16, range is
shifted left by 8 bits and one byte is shifted out of low. A symbol shifts
out at most two bytes.

A byte is shifted out of low as follows. When low is below 0xFF0000 or at
least 2^24, the cache byte plus the carry (bit 24 of low) is sent (if the
cache is not empty), the pending bytes are sent as (0xFF + carry) mod 256,
and bits 23:16 of low become the cache. Otherwise the count of pending bytes
rises by one. Then low becomes (low * 256) mod 2^24. Every shift of low makes
exactly one byte of the forward stream.

The coder ends with j = 1 flush byte when range >= 2^17 and with j = 2
otherwise. Low is rounded up to a multiple of 2^(24 - 8j), j bytes are
shifted out as above, and the cache and the pending bytes are sent. The
forward stream so holds n + j bytes, where n is the number of shifts of the
normalization, and any bits that follow it in the frame decode to the same
symbols.

Because ``range`` is at least 2^16 before a symbol, the truncation of r
costs less than 0.023 bit a symbol, and every estimate carries 1/16 bit for
it. The forward stream is therefore at most ceil(D / 16) + 8 bits long, with
D the sum of the estimates of the coded symbols. These 8 bits are the
termination overhead of section 4.7.1.

4.8.4 Coder timing
~~~~~~~~~~~~~~~~~~

The coder reads up to three tuples ahead from ``u_qspec_ram``, forms one
symbol and its state a cycle, reads the context lookup and then the
frequency word of the symbol, and places cumulative frequency and frequency
in a seven-entry symbol queue. The interval update takes one symbol a cycle
from the head of the queue. The bytes that it shifts out are
registered once and pass through a four-entry queue to the carry stage,
which sends at most one byte a cycle. The update waits while the byte queue
has fewer than two free entries, which happens when a run of pending bytes
is sent.

The coder passes its output to the bit packer on the ports of the following
table.

=============  =====  ==================================================================
Port           Bits   Function
=============  =====  ==================================================================
fwd_valid      1      ``fwd_byte`` is the next byte of the forward stream
fwd_byte       8      forward byte
bwd_valid      1      ``bwd_bits`` holds the next field of the backward stream
bwd_count      5      length of the field, 1 to 16
bwd_bits       16     field in bits ``bwd_count`` - 1 : 0, sent from the high end
=============  =====  ==================================================================

``coder_done`` is pulsed in the cycle after the last forward byte.

4.8.5 Bit packer
~~~~~~~~~~~~~~~~

The packer writes the frame of ``nbytes`` bytes into ``u_fbuf_ram`` of the
channel from base word 0 for slot 0 and 100 for slot 1, with byte i in bits
8 (i mod 4) + 7 : 8 (i mod 4) of word base + floor(i / 4). Bytes of the last word past the frame's end
are 0. Every word of the frame is written once, as a whole word.

The backward stream starts with the side information of section 4.2. Its
length S depends only on ``tns_active``. The coder's backward bits start at
backward bit S, which is bit S mod 8 of byte ``nbytes`` - 1 - floor(S / 8),
and follow in the order in which the coder sends them. With M backward bits in all and F forward
bytes, the gap of G = 8 nbytes - 8 F - M bits holds the residual bits. Bit r
of the gap is bit 7 - (r mod 8) of byte F + floor(r / 8), so the gap is
filled from the most significant end of each byte. The first min(G, R)
residual bits (R from word 255 of ``u_qspec_ram``) are written, and the rest
of the gap is 0.

Inside the packer the frame is handled as one bit string in which bit 8i + 7
- x is bit x of byte i. The forward stream then runs upward from position 0,
the backward stream runs downward from position 8 ``nbytes`` - 1, and each
32-bit word of the frame is its string word with the bits of every byte
reversed.

Forward words are written as they fill. Backward words are written as they
fill, except for the word that holds backward bit S, which is kept. When the
coder is done, the words from the partly filled forward word to the partly
filled backward word are written with the residual bits. When ``side_start``
arrives, the side information is written from the frame's end and merged
into the kept word, and ``done`` is pulsed with ``frame_bytes`` =
``nbytes``. The gap words take one cycle each after the coder has ended, and
``done`` follows ``side_start`` by 16 cycles when they are written by then.

4.8.6 Frame reader
~~~~~~~~~~~~~~~~~~

A frame is read from its bytes, ``nbytes`` and the tables alone. The side
information is read from the backward stream. The range decoder loads the
first three bytes into a 24-bit ``code`` and sets range to 0xFFFFFF. For a
symbol in a state it sets r = floor(range / 1024), takes the symbol s with
r c_s <= code < r (c_s + f_s), subtracts r c_s from code and sets
range = r f_s. While
range is below 2^16, range and code are shifted left by 8 bits and the next
byte enters code. Bytes past the frame's end read as 0.

Escapes, LSBs and signs are read in the order of section 4.8.1 from the
backward stream. After tuple ``lastnz`` - 1 the forward stream has n + j
bytes, with n the number of byte shifts and j from the final range as in
section 4.8.3, which locates the gap. The reader then takes min(G, number of
nonzero values) residual bits and checks that the rest of the gap is 0.
