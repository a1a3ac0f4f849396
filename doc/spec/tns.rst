..
   ===========================================================================
   tns.rst : temporal noise shaping
   ===========================================================================

4.5 Temporal noise shaping
--------------------------

The TNS unit (``tns``) fits an order-8 prediction filter to each of two
frequency ranges of the shaped X, quantizes its reflection coefficients,
decides from the prediction gain whether the filter is used, and filters X
in place in the ranges whose filter is active. The ranges are given in the
following table. Both start and end on a bank address, eight bins apart.

========  ============  ==============  ===================
Filter    Bins          Bank addresses  tns_active bit
========  ============  ==============  ===================
0         64 to 223     8 to 27         1
1         224 to 383    28 to 47        0
========  ============  ==============  ===================

In the equations below, s and e are the first bin and one past the last bin
of a range. floor() rounds toward minus infinity, round(x, s) is
floor((x + 2^(s-1)) / 2^s) for s > 0, sat(x, n) limits x to n-bit two's
complement, and DIV is the scalar unit's operation (section 7.1).

4.5.1 Autocorrelation
~~~~~~~~~~~~~~~~~~~~~

For each range the unit forms the signed 48-bit sums (wrapping as the lane
accumulators do)

    R[j] = sum for k = s to e - 1 - j of floor(X[k] / 2^8) X[k + j]

for the lags j = 0 to 8. Lane l takes the anchors k with k mod 4 = l as
one chain per lag (``a`` = X[k + j], ``coef`` = X[k] bits 23:8), and the
four raw accumulators are added. Each lag is brought to 24 bits as it
arrives, with the shift that lag 0 (the first to arrive) sets:

    n = max(0, bitlength(R[0]) - 22),    r[j] = sat(floor(R[j] / 2^n), 24)

4.5.2 Levinson-Durbin recursion
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The recursion keeps the predictor a[0..8] in Q12 (a[0] = 4096, the others
start at 0) and the error E, which starts at max(1, r[0]). For each order
m = 1 to 8:

#. acc = sat(round(sum for i = 0 to m - 1 of a[i] r[m - i], 12), 24).
#. k = DIV(-acc, E), the reflection coefficient in Q15.
#. a[i] = sat(a[i] + round(k a[m - i], 15), 16) for i = 1 to m - 1, all
   from the values before this step, and a[m] = round(k, 3).
#. E = max(1, E + round(k acc, 15)).

Each k is quantized as it is found (section 4.5.3). The filter is active
when 2 r[0] > 3 E after the eighth order, a prediction gain above 1.76 dB.
An all-zero range gives k = 0 at every order and an inactive filter.

4.5.3 Quantization
~~~~~~~~~~~~~~~~~~

The quantizer has 16 thresholds T[0..15] and 17 levels Q[0..16] in Q15.
The index of k is the number of thresholds with k >= T[n], 0 to 16, and
the quantized coefficient is Q[index]. The table is given below.

=============  ==========================================  ============================
Words          Values                                      Formula
=============  ==========================================  ============================
448 to 452     Q[0..16], Q[n] in word 448 + floor(n / 4),  min(32767, floor(32768
               slot n mod 4, slots above Q[16] are 0       sin((n - 8) pi / 17) + 0.5))
453 to 456     T[0..15], T[n] in word 453 + floor(n / 4),  floor(32768
               slot n mod 4                                sin((n - 7.5) pi / 17) + 0.5)
=============  ==========================================  ============================

The TNS region is words 448 to 463 of ``u_bits_ram``, and words 457 to 463
are unused. The indices are sent in the side information as given in the
following table. They are left as found also for an inactive filter.

============  =======  ==================================================
Field         Bits     Content
============  =======  ==================================================
tns_active    1        filter 0 is active
              0        filter 1 is active
tns_coef      79:40    filter 0, coefficient 1 in bits 79:75 to
                       coefficient 8 in bits 44:40
              39:0     filter 1, in the same order
============  =======  ==================================================

Both fields are registers of the unit and hold their values until the next
``start`` of TNS.

4.5.4 Filtering
~~~~~~~~~~~~~~~

The lattice FIR of the quantized coefficients would take two dependent
products for each of its eight stages, which cannot keep four lanes busy.
The unit therefore evaluates the direct form, after a step-up conversion in
Q15. Starting from c[0] = 32768, for each m = 1 to 8:

    c[i] = c[i] + round(Q_m c[m - i], 15) for i = 1 to m - 1, from the values
    before this step, and c[m] = Q_m

where Q_m is the quantized coefficient of order m. Every abs(c[i]) stays below
2^22. With u = max(0, bitlength(OR of abs(c[1]) to abs(c[8])) - 15), the taps
are h[0] = 2^(14-u) and h[i] = round(c[i], 1 + u), all inside 16 bits, and
the filter of an active range replaces X by

    Y[k] = sat(round(sum for i = 0 to 8 of h[i] X[k - i], 14 - u), 24)

for k = s to e - 1, where X is the spectrum before filtering and X[k - i]
is taken as 0 for k - i < s. This is the lattice filter up to the rounding
of the step-up and of the taps.

The outputs are computed from the top of the range downward, four adjacent
outputs at a time (one lane each, nine products a chain), so every bin is
read before it is overwritten. An inactive filter leaves its range
unchanged.

4.5.5 Schedule
~~~~~~~~~~~~~~

The unit drives four lanes. Lanes above the fourth stay idle, and an array
of fewer than four lanes is not supported by this unit. A recursion engine
with its own 24 x 16 multiplier runs the recursion, the quantization and the
step-up beside the lane passes. The step-up of order m follows the
quantization of its coefficient, and both the predictor and the step-up
vector are updated in place, the two products of each pair (i, m - i) being
issued before either is written back. The passes overlap as in the following
table (cycles at four lanes, both filters active).

====================================  ==============  ==========================
Pass                                  Cycles          Resources
====================================  ==============  ==========================
Autocorrelation, filter 0             1 to 370        banks, lanes
Autocorrelation, filter 1             370 to 739      banks, lanes
Recursion and step-up, filter 0       382 to 847      engine, scalar unit,
                                                      u_bits_ram
Filtering, filter 0                   848 to 1,221    banks, lanes
Recursion and step-up, filter 1       848 to 1,295    engine, scalar unit,
                                                      u_bits_ram
Taps, filter 1                        1,296 to 1,313  engine
Filtering, filter 1                   1,314 to 1,689  banks, lanes
====================================  ==============  ==========================

The taps of filter 1 replace those of filter 0 only once the filtering of
filter 0 has ended. The unit takes 1,689 cycles when filter 1 is active and
1,316 cycles otherwise, against the budget of 2,200. The lower bank address
of each pair is read at the second tap of a group, because the write-back of
the group two places back takes the first tap's cycle.
