..
   ===========================================================================
   mdct.rst : low-delay MDCT stage
   ===========================================================================

4.3 MDCT
--------

The MDCT stage turns 960 samples of the PCM history into the 480 spectral
values X[0..479] of a channel frame. The samples are windowed and folded to
480 real values, which are paired into 240 complex values, twisted, passed
through a 240-point complex FFT and twisted again. The ``mdct`` unit holds
no arithmetic of its own. It generates the memory addresses and the lane
commands, and every value that it writes is a lane result.

4.3.1 Definition
~~~~~~~~~~~~~~~~

Frame sample s (0 to 959) is PCM sample 2 ``pcm_base`` - 480 + s, taken
modulo 1,024 in the history of the channel (section 5.3). With the window
w[s] of section 4.3.5, the stage computes, up to the rounding of each pass,

   X[k] = 1/8 sum over s of w[s] x[s] cos(pi/480 (s + 1/2 + 240)(k + 1/2))

for k = 0 to 479. The exact result is defined by the passes below, and the
reference model follows them bit for bit.

The stage runs in seven passes. Each pass consists of jobs that read their
operands, compute the sums of section 4.3.3 on a pair of lanes and write
their results. The jobs of a pass are independent, so their order is free, and a
pass starts when every write of the previous pass has been made.

The passes are listed in the following table.

========  =====  ===================  ===============  ========  =====
Pass      Jobs   Operand words a job  Table words      Products  Shift
                                      a job            a job
========  =====  ===================  ===============  ========  =====
window    120    4 PCM words          2                8         9
pre       60     4                    2                16        15
radix4a   60     4                    3 halves         28        16
radix4b   60     4                    3 halves         28        16
radix3    80     3                    2                28        16
radix5    48     5                    1                46        16
post      60     4                    4 halves         16        14
========  =====  ===================  ===============  ========  =====

4.3.2 Data layout
~~~~~~~~~~~~~~~~~

Between passes the 240 complex values d[0..239] are held in scratch. Value
d[i] is one bank word, real part in the low half, at address 64 + i / 4 of
bank i mod 4. Every pass works in place, so the result of a job goes to the
words that it read, except in the first pass, which reads the PCM history,
and the last, which writes the canonical layout of section 5.4.

The FFT is computed by decimation in frequency, so after the fourth FFT pass
the FFT output Z[k] is held in d[p(k)], with

   k = q1 + 4 q2 + 16 q3 + 48 q4,   p(k) = 60 q1 + 15 q2 + 5 q3 + q4

for q1 and q2 from 0 to 3, q3 from 0 to 2 and q4 from 0 to 4.

4.3.3 Passes
~~~~~~~~~~~~

In the formulas below, round(x, s) is the lane result of section 6, R and I
are the real and imaginary parts of an operand word, and coefficient names
refer to the table values of section 4.3.5. A value written as a sum of two
operands is formed in the operand stage of the lane. The scaling of
section 4.3.4 keeps every such sum and every result within 24 bits, so no
saturation takes place and each result is the rounded sum of exact
products.

**Window.** Job n (0 to 119) reads frame words 359 - n, 360 + n, 119 - n and
120 + n (PCM words ``pcm_base`` + 119 - n, ``pcm_base`` + 120 + n,
``pcm_base`` - 121 - n and ``pcm_base`` - 120 + n, modulo 512) and forms,
with z[s] = w[s] x[s] and w[s] the Q15 table value,

   | d[n]       = round(-z[719 - 2n] - z[720 + 2n], 9) + j round(z[239 - 2n] - z[240 + 2n], 9)
   | d[239 - n] = round(z[238 - 2n] - z[241 + 2n], 9) + j round(-z[718 - 2n] - z[721 + 2n], 9)

This is the folding of the windowed frame to u[0..479], with
d[m] = u[2m] + j u[479 - 2m].

**Pre-twiddle.** Job m (0 to 59) takes the four values d[n] for
n = 4m to 4m + 3 and multiplies each by its twist T[n]:

   | Re d[n] = round(R T.re - I T.im, 15)
   | Im d[n] = round(R T.im + I T.re, 15)

**Radix 4.** Each job takes the four inputs x0 to x3 at d[b], d[b + L],
d[b + 2L] and d[b + 3L] and the twiddles W1, W2 and W3 of its position n.
Pass radix4a has b = n, L = 60 and Wq = W^(q n) for n = 0 to 59. Pass
radix4b has b = 60 m + n, L = 15 and Wq = W^(4 q n) for m = 0 to 3 and
n = 0 to 14. With s0 = x0 + x1 + x2 + x3, s1 = (x0 - x2) - j (x1 - x3),
s2 = (x0 + x2) - (x1 + x3) and s3 = (x0 - x2) + j (x1 - x3), the outputs are

   | y0 = round(2^14 s0, 16)
   | yq = round(Wq sq, 16) for q = 1 to 3

where each complex product is expanded into real products, for example
Re y1 = round(W1.re (R0 - R2) + W1.re (I1 - I3) - W1.im (I0 - I2) + W1.im (R1 - R3), 16).
Output yq is written to d[b + q L].

**Radix 3.** Job 5 m + n (m = 0 to 15, n = 0 to 4) takes x0 to x2 at
d[15 m + n + 5 p] (p = 0 to 2) and the values a, b, ac and bc of twiddle exponent q n
for q = 1 and 2 (section 4.3.5). With sign e = +1 for q = 1
and -1 for q = 2,

   | Re y0 = round(2^14 (R1 + R2) + 2^14 R0, 16)
   | Im y0 = round(2^14 (I1 + I2) + 2^14 I0, 16)
   | Re yq = round(a R0 - b I0 - ah (R1 + R2) + bh (I1 + I2) + e ac (I1 - I2) + e bc (R1 - R2), 16)
   | Im yq = round(a I0 + b R0 - ah (I1 + I2) - bh (R1 + R2) - e ac (R1 - R2) + e bc (I1 - I2), 16)

Here ah and bh are a and b shifted right arithmetically by one bit, which
the unit forms from the stored a and b. Output yq is written to
d[15 m + n + 5 q].

**Radix 5.** Job m (0 to 47) takes x0 to x4 at d[5 m + p] (p = 0 to 4). With the
constants c1, c2, s1 and s2 of section 4.3.5,

   | Re y0 = round(2^14 (R0 + (R1 + R4) + (R2 + R3)), 16)
   | Im y0 = round(2^14 (I0 + (I1 + I4) + (I2 + I3)), 16)
   | Re yq = round(2^14 R0 + C1 (R1 + R4) + C2 (R2 + R3) + S1 (I1 - I4) + S2 (I2 - I3), 16)
   | Im yq = round(2^14 I0 + C1 (I1 + I4) + C2 (I2 + I3) - S1 (R1 - R4) - S2 (R2 - R3), 16)

for q = 1 to 4, where C1, C2, S1 and S2 are the values of the following
table. Output yq is written to d[5 m + q].

===  =====  =====  =====  =====
q    C1     C2     S1     S2
===  =====  =====  =====  =====
1    c1     c2     s1     s2
2    c2     c1     s2     -s1
3    c2     c1     -s2    s1
4    c1     c2     -s1    -s2
===  =====  =====  =====  =====

**Post-twiddle.** Job 12 q4 + 4 q3 + q1 takes Z[k] for q2 = 0 to 3, read
from d[p(k)], and writes two values of the canonical layout for each:

   | X[2k]       = round(R T.re - I T.im, 14)
   | X[479 - 2k] = round(-R T.im - I T.re, 14)

Here T is the twist T[k]. X[2k] is written alone into the low half of word k
and X[479 - 2k] into the high half of word 239 - k.

4.3.4 Scaling
~~~~~~~~~~~~~

The shifts are chosen so that a full-scale 16-bit input never overflows. A
pre-added operand must stay below 2^23, so every value that enters a radix
pass is kept below 2^22 in magnitude. The following table gives the bound of
the complex magnitude after each pass for any input, in units of the
stored value.

=========  =====================================  ===========
Pass       Gain                                   Bound
=========  =====================================  ===========
window     2^15 x 2^-9, two terms a part          2^22 a part
pre        1/2 (magnitude up to 2^22.5 before)    2^21.5
radix4a    4/4                                    2^21.5
radix4b    4/4                                    2^21.5
radix3     3/4                                    2^21.09
radix5     5/4                                    2^21.41
post       1                                      2^21.41
=========  =====================================  ===========

The radix-5 pass may grow beyond 2^22 because no pre-added sum follows it.
The overall gain from the windowed samples to X is 2^6 / 2^9 = 1/8. With
full-scale square waves matched to single bins, the model reaches about
2^20.4 at the output and 2^21.5 in a pre-added operand, and its error
against the exact transform of the quantized window stays about 85 dB
below the signal.

4.3.5 Tables
~~~~~~~~~~~~

The stage uses words 0 to 459 of ``u_win_ram``. Values are signed 16 bits,
value 0 of a word in bits 15:0. A real value v is stored in Q14 as
q14(v) = floor(16384 v + 1/2) and the window in Q15 as
q15(v) = min(32767, floor(32768 v + 1/2)). The layout is given in the
following table.

==========  =========================================================================
Words       Contents
==========  =========================================================================
0 to 239    window, two words for job n of the window pass: word 2n holds
            w[719 - 2n], w[720 + 2n], w[239 - 2n], w[240 + 2n], word 2n + 1 holds
            w[238 - 2n], w[241 + 2n], w[718 - 2n], w[721 + 2n], each in Q15
240 to 359  twist, word 240 + i holds T[2i].re, T[2i].im, T[2i+1].re, T[2i+1].im,
            with T[m] = exp(-j pi (8 m + 1) / 3840) in Q14
360 to 448  FFT twiddles, word 360 + i holds W^(2i) and W^(2i+1) as real and
            imaginary parts, with W = exp(-j 2 pi / 240) in Q14, exponents 0 to 177
449 to 458  radix-3 values, word 449 + 2 n holds a, b, ac, bc for exponent n and
            word 450 + 2 n the same for exponent 2 n (n = 0 to 4)
459         radix-5 constants c1, c2, s1, s2
==========  =========================================================================

The window is a low-delay shape that rises over 600 samples, falls over 180
samples and ends in 180 zeros:

   | w[s] = sin(pi/2 (s + 1/2) / 600) for s < 600
   | w[s] = cos(pi/2 (s - 600 + 1/2) / 180) for 600 <= s < 780
   | w[s] = 0 for s >= 780

For a radix-3 job of position n and q = 1 or 2, with the angle
t = -2 pi q n / 15, the values are a = q14(cos t), b = q14(sin t),
ac = q14(cos t sqrt(3)/2) and bc = q14(sin t sqrt(3)/2). The radix-5 constants are c1 = q14(cos 2pi/5),
c2 = q14(cos 4pi/5), s1 = q14(sin 2pi/5) and s2 = q14(sin 4pi/5).

4.3.6 Schedule
~~~~~~~~~~~~~~

The lanes work in pairs, and each pair runs one job. The even lane of a
pair computes the real part of every output and the odd lane the imaginary
part, in step, so the real lane writes the whole word when both results
return. With an odd ``LANES`` the last lane stays idle. The jobs of a pass
run in rounds of ``LANES`` / 2 jobs, every pair running the same sequence
of products, so a round lasts as many cycles as a job has products on one
lane. The words of the next round are read into a second set of operand
registers while a round runs, one bank or PCM word and one table word a
cycle. The window pass is bound by its PCM reads (four a job), and the
others by their products.

A result is written as soon as its output word is complete. A write takes
its bank ahead of a read, and the read waits. The pre- and post-twiddle
passes give the reads the bank instead, because their reads never stay on
one bank for two cycles, so a waiting write loses at most one cycle. With
three pairs the post-twiddle keeps writes first. In the pre-twiddle, pair
m takes the four points of its job in an order turned by m, so that the
pairs write different banks in the same cycle. The reads of a round may
start while the round before it still waits for the running round,
because the first word arrives four cycles after its request.

The following table gives the cycles measured by the unit testbench, from
``start`` to the first cycle of the pre-twiddle pass and from there to
``done``. The schedule does not depend on the data.

=====  =========  ===================================
LANES  Window     Pre-twiddle, FFT and post-twiddle
=====  =========  ===================================
2      617        4,972
3      617        4,972
4      499        2,592
5      499        2,592
6      499        2,098
=====  =========  ===================================

4.3.7 Resources
~~~~~~~~~~~~~~~

The unit owns the lane array, the four banks, ``u_win_ram`` (read only) and
the PCM history of the channel (read only) from ``start`` to ``done``. It
uses bank addresses 64 to 123 as scratch and leaves X[0..479] at addresses
0 to 59. It passes no value to a later stage other than through the banks.
The lane tag carries the output kind (bits 11:10), the bank (bits 9:8) and
the bank address (bits 7:0) of each result. The kinds are 0 (no write, the
partner lane writes), 1 (whole word, with the partner's result as the
imaginary half), 2 (low half) and 3 (high half).
