..
   ===========================================================================
   scalar_unit.rst : shared divider, log2 and inverse square root
   ===========================================================================

7.1 Scalar unit
---------------

The scalar unit (``scalar_unit``) serves SNS, TNS and the LTPF with one
sequential datapath that produces about one result bit a cycle. The stages
use it in turn and never at once, and each stage drives its request to 0
when it has none outstanding. The ports are listed in the following table.

=============  =====  ==========  ==================================================
Port           Bits   Direction   Function
=============  =====  ==========  ==================================================
sc_start       1      in          one-cycle pulse that starts an operation
sc_op          2      in          operation, valid with ``sc_start``
sc_x           48     in          first operand, valid with ``sc_start``
sc_y           48     in          second operand (DIV only), valid with ``sc_start``
busy           1      out         high from the cycle after ``sc_start`` through the
                                  cycle of ``sc_done``
sc_done        1      out         one-cycle pulse, ``sc_result`` is valid
sc_result      32     out         result, held until the next ``sc_start``
=============  =====  ==========  ==================================================

The operands are captured in the cycle of ``sc_start``. A start that arrives
while the unit is busy abandons the running operation and begins the new
one. Results narrower than 32 bits are sign-extended. The operations are
defined in the following table, where x and y are the operand values and
the latency counts the cycles from ``sc_start`` to ``sc_done``.

=====  ======  ==========================================================  =======
sc_op  Name    Result                                                      Latency
=====  ======  ==========================================================  =======
0      DIV     x signed, y unsigned. trunc(x 2^15 / y), rounded toward      19
               zero and saturated to -32768 to 32767. For y = 0 the
               result is 32767 when x >= 0 and -32768 otherwise.
1      LOG2    x unsigned. 0 for x = 0, otherwise the fixed-point log2      11
               in 1/256 units given below.
2      ISQRT   x unsigned. With s = floor(sqrt(x)), the result is           57
               0x7FFFFFFF for s = 0 and min(0x7FFFFFFF, floor(2^38 / s))
               otherwise.
3      (none)  reserved, returns 0 after one cycle                           1
=====  ======  ==========================================================  =======

LOG2 takes e = floor(log2 x) and a 17-bit mantissa m, which is x shifted
left by 15 - e or right by e - 15 (truncating), so that 2^15 <= m < 2^16.
Eight fraction bits follow, most significant first. For each bit, m is
replaced by floor(m^2 / 2^15). When the new m reaches 2^16 the bit is 1 and
m is halved (truncating), otherwise the bit is 0. The result is e 256 plus
the eight bits, 0 to 12,287.

The sequence of each operation is fixed, so its latency does not depend on
the operands. DIV forms abs(x) in the first cycle and compares it with y in the
second. When abs(x) >= y the quotient is at least 2^15 and the result
saturates, which also covers y = 0. Otherwise 15 restoring steps give the
quotient bits, and a last cycle applies the sign. LOG2 finds e in the first
cycle, normalizes in the second and spends one cycle on each fraction bit.
ISQRT runs 24 steps of the digit-by-digit square root. When s <= 128 the
result saturates. Otherwise the remainder of 2^38 after its eight leading
quotient bits, which is 128, starts 31 restoring steps of a division by s.
