..
   ===========================================================================
   rate_loop.rst : global gain, quantization and bit count
   ===========================================================================

4.7 Rate loop
-------------

The rate loop (``rate_loop``) chooses the global gain of a channel frame,
quantizes the filtered spectrum X[0..479] into ``u_qspec_ram``, counts the
bits that the coder will spend, and sets the last tuple, the LSB mode and the
noise level. It owns the spectrum banks from ``rate_start`` until
``rate_done``, and ``u_qspec_ram`` until it pulses ``coder_start``. It has its
own 24 x 16 multiplier and reads its tables from ``u_bits_ram``.

4.7.1 Budget
~~~~~~~~~~~~

The spectrum budget B in bits is

    B = 8 nbytes - S - 8,

where S = 49 + 40 n is the length of the side information for n active TNS
filters (section 4.2) and 8 bits cover the termination of the coder
(section 4.8.3). B is 23 at 20 bytes with both filters active.

4.7.2 Global gain estimate
~~~~~~~~~~~~~~~~~~~~~~~~~~

The spectrum is split into 60 blocks of eight values. For block b the peak
m_b is the largest magnitude of X[k] for 8b <= k < 8b + 8, and its level is

    L_b = 16 n + f + 16,  with n = floor(log2 m_b), f = floor(16 m_b / 2^n) - 16,

and L_b = 0 when m_b = 0. L_b is about 16 log2 m_b + 16 and fits in nine
bits. The levels are kept in ``u_qspec_ram`` words 0 to 29 (L_2w in bits 15:0
of word w, L_2w+1 in bits 31:16) until the quantization overwrites them.

The estimated cost of gain index g, in bits, is 7/8 of

    E(g) = sum over b of max(0, L_b - 2g).

E does not rise with g. The estimate is the smallest g in 0 to 255 with
7 E(g) <= 8 B, found by bisection in eight steps: starting from g = 0, each
step s = 128, 64, ..., 1 adds s to g when 7 E(g + s - 1) > 8 B. When no index
meets the budget the result is 255. The factor 7/8 trades unused budget
against requantizations and shortened spectra on the project's test
signals.

4.7.3 Quantization
~~~~~~~~~~~~~~~~~~

Gain index g has the mantissa G(g), entry g of the gain table, and the shift
h = 15 + floor(g / 8). With the product

    P = abs(X[k]) G(g) + 3 * 2^(h-3),

the quantized value is q[k] = sign(X[k]) min(floor(P / 2^h), 32767). The
constant is the rounding offset of 0.375 of a step. P is below 2^45 and is
formed by the 24 x 16 multiplier and one 48-bit addition.

The gain table holds 256 unsigned 16-bit entries in ``u_bits_ram`` words 384
to 447, entry g in value g mod 4 of word 384 + floor(g / 4). The project's
table has G(g) = M(g mod 8), where M(r) is the integer nearest to
2^(15 - r/8), so one gain step is 1/8 of an octave (0.75 dB). M(0) is 32768.

Word w of ``u_qspec_ram`` holds q[2w] in bits 15:0 and q[2w+1] in bits 31:16,
for w = 0 to 239, in two's complement.

4.7.4 Residual bits and noise level
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every nonzero q[k] gives one residual bit, bit h - 1 of P, which is 1 when
the value lies in the upper half of its quantization cell. The bits are
numbered in increasing k and bit j is stored in bit j mod 32 of word
240 + floor(j / 32). Words past the last bit are left as they were. Word 255
holds the count of residual bits that belong to the coded tuples (section
4.7.6) in bits 8:0, and 0 above.

For a zero q[k] the fraction F_k = floor(P / 2^(h-4)) is 0 to 15. The sums F
(of F_k) and Z (a count) run over the zero values with k below the largest k
of a nonzero q[k]. The noise level is the largest n in 0 to 7 with
2 n Z <= F, and 0 when Z is 0.

4.7.5 Bit count
~~~~~~~~~~~~~~~

The count runs over all 240 tuples in order with the symbols, states and
backward bits of section 4.8.1. It sums the bit estimates C(state, symbol)
of the symbols (in 1/16 bit) into D and the backward bits (LSBs and signs)
into N. After tuple t, when the tuple holds a nonzero value, the count of
the prefix is T(t + 1) = ceil(D / 16) + N. The estimates bound the coder's
output from above (section 4.8.3), so a prefix with T <= B always fits.

4.7.6 Requantization and the last tuple
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After the first quantization and count, T of the last nonzero tuple is
compared with B. When it exceeds B and g is below 255, g is raised by one and
the quantization and count are run once more. No further pass follows.

Of the final pass, ``lastnz`` is the largest t + 1 for a nonzero tuple t with
T(t + 1) <= B, or 0 when there is none. ``lsb_mode`` is 1 when one of the
tuples below ``lastnz`` holds an escape, and the residual count is the number
of nonzero values below tuple ``lastnz``. Values of later tuples stay in
``u_qspec_ram`` and are not coded.

4.7.7 Results
~~~~~~~~~~~~~

The following table lists the results, which are held until the next
``rate_start`` of the unit.

=============  =====  ==============================================================
Result         Bits   Content
=============  =====  ==============================================================
global_gain    8      gain index g of the final pass
lastnz         8      number of coded tuples, 0 to 240
lsb_mode       1      an escape occurs below ``lastnz``
noise_level    3      noise level of the final pass
=============  =====  ==============================================================

The unit pulses ``coder_start`` once the results and word 255 are written,
and ``rate_done`` in the following cycle, when it has released the banks and
``u_qspec_ram``.

4.7.8 Timing
~~~~~~~~~~~~

The passes of the unit and their lengths are given in the following table,
where n is the number of symbols of all 240 tuples in the pass.

=====================  ==================  ==============================================
Pass                   Cycles              Work
=====================  ==================  ==============================================
Block levels           250                 one bank word (two values) a cycle
Bisection              8 x 36              two stored levels a cycle
Quantization           500                 one value a cycle through the multiplier
Bit count              n + 60              one symbol a cycle, three tuples read ahead
Noise level, start     9                   seven trial subtractions
=====================  ==================  ==============================================

Quantization and bit count run once more after a requantization. A 400-byte
frame with one requantization and escapes in most tuples takes about 2,500
cycles to ``rate_done``, and the coder ends about 470 cycles later.
