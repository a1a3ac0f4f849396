..
   ===========================================================================
   sns.rst : spectral noise shaping
   ===========================================================================

4.4 Spectral noise shaping
--------------------------

The SNS unit (``sns``) measures the energy of X in 64 bands, reduces the
energies to 16 scale factors in the log2 domain, quantizes them with a
two-stage vector quantizer and multiplies every bin by a gain interpolated
from the quantized scale factors. X is read and written in place in the
canonical layout. The codebooks are read from ``u_freq_ram`` and the gains
from ``u_bits_ram``. The only result besides the shaped X is ``sns_vq``.

All values below are integers. floor() rounds toward minus infinity, and
round(x, s) is the rounding rule of the lane array (section 6), applied to
the exact sum x.

4.4.1 Bands
~~~~~~~~~~~

Band b (0 to 63) holds the bins start(b) to start(b + 1) - 1, with start(b)
as given in the following table. Every band is a whole number of groups of
four bins, which lets the four lanes work on one band at a time.

==============  =====================  ======  =============
Bands           start(b)               Width   Bins
==============  =====================  ======  =============
0 to 23         4 b                    4       0 to 95
24 to 47        96 + 8 (b - 24)        8       96 to 287
48 to 63        288 + 12 (b - 48)      12      288 to 479
==============  =====================  ======  =============

4.4.2 Band energies
~~~~~~~~~~~~~~~~~~~

The energy of band b is

    E[b] = sum over the band of X[k] floor(X[k] / 2^8)

which is never negative. Lane l takes the bins with k mod 4 = l as one
chain (``a`` = X[k], ``coef`` = X[k] bits 23:8), and the four raw
accumulators are added. E[b] is below 2^42.

4.4.3 Scale factors
~~~~~~~~~~~~~~~~~~~

The energies are smoothed and down-sampled to 16 sums with the weights
1, 3, 4, 4, 3, 1:

    D[i] = E[4i-1] + 3 E[4i] + 4 E[4i+1] + 4 E[4i+2] + 3 E[4i+3] + E[4i+4]

for i = 0 to 15, where E[-1] stands for E[0] and E[64] for E[63]. Each D[i]
goes to the scalar unit as it is completed, and L[i] = LOG2(D[i]) (section
7.1) is the energy in 1/256 units of log2. With Lmax the largest L[i], the
noise floor, the pre-emphasis and the mean removal follow:

    P[i] = max(L[i], Lmax - 3072) + 32 i

    sf[i] = min(8191, max(-8192, P[i] - floor(sum of P[i] / 16)))

The floor lies 12 log2 units (36 dB) below the strongest sum, and the
pre-emphasis rises by 1/8 log2 unit for each scale factor.

4.4.4 Vector quantization
~~~~~~~~~~~~~~~~~~~~~~~~~

The distance of a target vector t to a codebook entry c is the sum of
(t[n] - c[n])^2 over its dimensions. Every search takes the entry of the
smallest distance, and the lowest index among equal distances.

Stage 1 searches codebook A (32 entries) with sf[0..7], giving index a, and
codebook B (32 entries) with sf[8..15], giving index b. The first-stage
vector q1 is entry a of A followed by entry b of B. Stage 2 searches the
16-dimension codebook S (64 entries) with the residual sf - q1, giving index
s. The quantized scale factors are sfq = q1 + (entry s of S). The side
information is given in the following table.

========  =====  ===============================================
Field     Bits   Content
========  =====  ===============================================
sns_vq    15:11  index a, codebook A
          10:6   index b, codebook B
          5:0    index s, codebook S
========  =====  ===============================================

``sns_vq`` is a register of the unit and holds its value until the next
``start`` of SNS. The differences of both stages stay inside 16 bits, so
each lane takes a difference as both ``a`` and ``coef`` and the four
accumulators of an entry are added as for the energies.

4.4.5 Interpolation and gains
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Band b = 4i + j takes a gain index from two neighbouring quantized scale
factors, with the weights (in eighths) of the following table. sfq[-1]
stands for sfq[0] and sfq[16] for sfq[15].

===  ==================  ==================
j    Lower factor        Upper factor
===  ==================  ==================
0    3 x sfq[i-1]        5 x sfq[i]
1    1 x sfq[i-1]        7 x sfq[i]
2    7 x sfq[i]          1 x sfq[i+1]
3    5 x sfq[i]          3 x sfq[i+1]
===  ==================  ==================

The gain index is g[b] = min(191, max(0, round(lower + upper, 8) + 48)),
one step being 1/16 of a log2 unit of amplitude. Every bin of the band is
then replaced by round(X[k] G[g[b]], 12), saturated to 24 bits, where G is
the gain table. Both are single lane commands, so the lane array supplies
the rounding and the saturation.

4.4.6 Tables
~~~~~~~~~~~~

The codebooks fill ``u_freq_ram`` words 256 to 511 as given in the
following table. Stage-1 words hold four signed 16-bit values (value 0 in
bits 15:0), and stage-2 words hold eight signed 8-bit values (value 0 in
bits 7:0), each standing for four times its value.

===========  ======================  ===============================
Words        Codebook                Entry e, dimensions
===========  ======================  ===============================
256 to 319   A                       word 256 + 2e: 0 to 3, next: 4 to 7
320 to 383   B                       word 320 + 2e: 0 to 3, next: 4 to 7
384 to 511   S                       word 384 + 2e: 0 to 7, next: 8 to 15
===========  ======================  ===============================

The values come from the generator state(n + 1) = (1103515245 state(n) +
12345) mod 2^31 with state(0) = 1. The 512 stage-1 values take
floor(state / 2^8) mod 4096 - 2048 in the order A, B, entry, dimension. The
1,024 stage-2 values continue the sequence with the value
floor(state / 2^12) mod 256 - 128.

The gain table holds G[g] = min(32767, floor(4096 x 2^((48 - g) / 16) +
0.5)) for g = 0 to 191, in ``u_bits_ram`` words 464 to 511 (value g in word
464 + floor(g / 4), slot g mod 4). G[48] is 1.0 in Q12, and the table spans
about +18 dB to -54 dB.

4.4.7 Schedule
~~~~~~~~~~~~~~

The unit drives four lanes. Lanes above the fourth stay idle, and an array
of fewer than four lanes is not supported by this unit. The passes are
listed in the following table with their cycles at four lanes.

=============================================  =======  ================================
Pass                                           Cycles   Resources
=============================================  =======  ================================
Band energies, sums and their LOG2             225      banks, lanes, scalar unit
Noise floor, pre-emphasis, mean removal        48       registers
Stage-1 search                                 141      u_freq_ram, lanes
Residual                                       4        u_freq_ram
Stage-2 search                                 269      u_freq_ram, lanes
Quantized scale factors                        8        u_freq_ram
Interpolation, gain application, write-back    202      banks, u_bits_ram, lanes
=============================================  =======  ================================

The unit takes 898 cycles from ``start`` to ``done`` for every frame, against
the budget of 1,000. The chain of 16 LOG2 operations (13 cycles each) sets
the pace of the first pass. A group that completes a sum is held back until
the queue of sums has room, so the queue holds two sums. The interpolation
of a block of four bands runs one block ahead of its gain application, so
only two blocks of gain indices are held. Gain reads and write-backs of the
same group are nine cycles apart, so a bank pair is never read and written
in the same cycle.
