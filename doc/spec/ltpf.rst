..
   ===========================================================================
   ltpf.rst : long-term postfilter stage
   ===========================================================================

4.6 Long-term postfilter
------------------------

The LTPF (``ltpf``) finds the pitch lag of each channel frame and decides
whether the long-term postfilter is active. It runs after TNS, beside the
rate loop, and owns the lane array, the PCM history of its channel, both
pitch memories and words 482 to 511 of ``u_win_ram`` from ``start`` to
``done``. The current frame is resampled to 12.8 kHz and high-passed, and the
result joins the channel's 12.8 kHz history. A 6.4 kHz signal is rebuilt
from that history in every frame. An open-loop search at 6.4 kHz is refined
at 12.8 kHz, and the normalized correlation at the refined lag is held
against a threshold. The unit's results are listed in the following table.
They are updated in the cycle of ``done`` and held until the unit is started
again.

=============  =====  ===============================================================
Register       Bits   Content
=============  =====  ===============================================================
ltpf_active    1      1 when the normalized correlation reaches the threshold (4.6.6)
pitch_index    9      refined lag T12 in 12.8 kHz samples, 26 to 236, also when
                      ``ltpf_active`` is 0
=============  =====  ===============================================================

In the formulas below, sat16 limits to -32768 to 32767, round(x, s) is the
lane rounding of section 6, and floor division rounds toward minus infinity.
Sums are exact.

4.6.1 Resampling
~~~~~~~~~~~~~~~~

The 48 kHz samples are upsampled by 4, filtered at 192 kHz and taken every
15th sample. With x[i] the channel's PCM sample 2 ``pcm_base`` + i (PCM
history index modulo 1,024), output m is

   u[m] = sum over j = 0 to 29 of h[4 j + (15 m mod 4)] x[floor(15 m / 4) - j]

   v[m] = sat16(round(u[m], 15))

for m = -1 to 127. Output -1 repeats the last output of the previous frame
and reads samples -33 to -4, which the PCM history still holds. It serves
only as the high-pass state. The 120 taps are a Hann-windowed sinc with a
cutoff of 6 kHz and a gain of 4, written by the model as

   h[k] = floor(32768 4 b w(k) sinc(b (k - 59.5)) + 0.5)

with b = 1/16, w(k) = sin^2(pi (k + 0.5) / 120) and sinc(t) = sin(pi t) /
(pi t). The taps fill the table region as given in the following table.

=============  ==========================================================
Word           Content
=============  ==========================================================
482 + j        h[4 j + r] as value r, for j = 0 to 29 and r = 0 to 3
=============  ==========================================================

The high-pass needs no coefficients, so the region is full.

4.6.2 High-pass filter
~~~~~~~~~~~~~~~~~~~~~~

A first-order high-pass with its pole at 1 - 2^-6 (a corner near 32 Hz)
gives the 12.8 kHz samples of the frame:

   y[m] = sat16(v[m] - v[m-1] + y[m-1] - floor(y[m-1] / 64))

for m = 0 to 127. The state y[-1] is the last history sample of the previous
frame, and v[-1] is the extra output of 4.6.1. The filter therefore carries
no register state from frame to frame, and zero history after the table
commit gives zero state.

4.6.3 Pitch memories
~~~~~~~~~~~~~~~~~~~~

Each pitch memory is four blocks of 128 words. The 12.8 kHz history of a
channel holds its last three frames, 384 samples, and rotates through the
blocks of its own memory. Because ``pcm_base`` is 240 n modulo 512 for frame
n, the frame count modulo 4 is

   B = (-pcm_base[5:4]) mod 4

and frame n is written to block B. Both channel frames of one stream frame
share ``pcm_base`` and so B. Let H = 128 ((B + 2) mod 4), so that history
sample i (0 to 383, frame n - 2 first) of the channel is at word
(H + i) mod 512, and the current frame's sample y[m] is history sample
256 + m. Let S = 128 ((B + c) mod 4) for channel c. The words used while
channel c runs frame n are listed in the following table, with addresses
modulo 512.

===============  =================  ===============================================
Memory           Words              Content
===============  =================  ===============================================
own              H to H + 255       history samples 0 to 255, read only
own              H + 256 + m        y[m], m = 0 to 127 (block B)
own              H + 256 + k        x6[k], k = 128 to 191 (block B + 1, words 0 to 63)
other            S + k              x6[k], k = 14 to 191
other            S + 128 + m        y[m], m = 64 to 127
===============  =================  ===============================================

Block B + 1 of the own memory holds frame n - 3, which no later frame reads.
Channel 0 runs first, so the other memory's blocks B and B + 1 are free for
it (channel 1 still needs B - 2 and B - 1). Channel 1 uses blocks B + 1 and
B + 2 of memory 0, where channel 0 keeps B - 1 and B. Every scratch word is
written again before it is read, so its content never reaches a later frame.
The table commit writes zeros to all words of both memories, and the first
frame after it starts from zero history.

4.6.4 6.4 kHz signal
~~~~~~~~~~~~~~~~~~~~

With s[i] the history sample i after the current frame has been written,

   x6[k] = floor((s[2 k - 1] + 2 s[2 k] + s[2 k + 1] + 2) / 4)

for k = 14 to 191. Samples 128 to 191 come from the current frame as the
high-pass produces it. Samples 14 to 127 are rebuilt from the stored history
in the cycles that the high-pass leaves free.

4.6.5 Open-loop search and refinement
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The open-loop correlation uses the last 64 samples at 6.4 kHz and is weighted
toward short lags, to avoid picking a multiple of the pitch period:

   R6(L) = sum over n = 128 to 191 of x6[n] x6[n - L],  L = 17 to 114

   W(L) = R6(L) - q2 floor(R6(L) / 4) - q1 floor(R6(L) / 8) - q0 floor(R6(L) / 16)

where q2 q1 q0 are the bits of q = floor((L - 17) / 16), so W is close to
(1 - q / 16) R6. T6 is the smallest lag with the largest W(L). The
refinement correlates the last 64 samples of the frame at 12.8 kHz over the
lags around 2 T6:

   R12(L) = sum over n = 320 to 383 of s[n] s[n - L],  L = 2 T6 - 8 to 2 T6 + 8

and T12 is the smallest lag with the largest R12(L). Each correlation reads
the current samples from one pitch memory and the lagged samples from the
other, so every lane gets a product in every cycle.

4.6.6 Decision
~~~~~~~~~~~~~~

With R = R12(T12) and the energies

   Ec = sum over n = 320 to 383 of s[n]^2,   El = sum over n = 320 to 383 of s[n - T12]^2

the LTPF is active when

   R > 0  and  2 LOG2(R) - LOG2(Ec) - LOG2(El) >= -377

where LOG2 is the operation of the scalar unit (7.1). The constant is
2 log2(0.6) in 1/256 units, rounded up, so the rule stands for a normalized
correlation of at least 0.6 without a division.

4.6.7 Schedule
~~~~~~~~~~~~~~

The lanes work in groups of ``LANES`` chains. A resampling group computes
``LANES`` consecutive outputs and a correlation group ``LANES`` consecutive
lags. Within a group the samples enter a shift register of
P = floor((3 + 15 (LANES - 1)) / 4) + 1 samples one per cycle, so a group
takes 29 + P cycles when resampling and 63 + ``LANES`` when correlating, and
groups follow without a gap. The energies take one correlation group on two
lanes. The rebuild of 4.6.4 runs in the resampling phase between the
high-pass bursts. The phases at four lanes are given in the following
table.

================================  ======  ===============
Phase                             Groups  Cycles
================================  ======  ===============
Resampling and high-pass          33      1,386
Open-loop search                  25      1,675
Refinement                        5       335
Energies                          1       67
Three LOG2 operations                     36
Phase changes, start and done             64
Total                                     3,563
================================  ======  ===============

The total is measured by the unit testbench and is 6,138 cycles with two
lanes, 4,370 with three, 2,974 with five and 2,635 with six.
