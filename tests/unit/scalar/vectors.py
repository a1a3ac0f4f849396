# ============================================================================
# vectors.py : scalar unit operands and expected results
# ============================================================================

import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "model"))

import scalar

MASK48 = (1 << 48) - 1


def corner_operands():
    values = [0, 1, 2, 3, 127, 128, 129, 255, 256, 16383, 16384, 32767, 32768, 65535, 65536,
              (1 << 24) - 1, 1 << 24, (1 << 31) - 1, 1 << 32, (1 << 47) - 1, 1 << 47, MASK48]
    cases = []
    for x in values:
        cases.append((scalar.LOG2, x, 0))
        cases.append((scalar.ISQRT, x, 0))
        cases.append((scalar.ISQRT, x * x & MASK48, 0))
        for y in [0, 1, 2, 3, 32767, 32768, 65536, 1 << 40, (1 << 47) - 1, MASK48]:
            cases.append((scalar.DIV, x, y))
            cases.append((scalar.DIV, -x & MASK48, y))
            cases.append((scalar.DIV, x, x + y & MASK48))
            cases.append((scalar.DIV, -x & MASK48, x + y & MASK48))
    for root in [128, 129, 130, (1 << 24) - 1]:
        for delta in [-1, 0, 1]:
            cases.append((scalar.ISQRT, (root * root + delta) & MASK48, 0))
    cases.append((3, 12345, 678))
    return cases


def random_operands(generator, count):
    cases = []
    for _ in range(count):
        op = generator.choice([scalar.DIV, scalar.LOG2, scalar.ISQRT])
        width = generator.randint(1, 48)
        x = generator.getrandbits(width)
        if generator.random() < 0.5:
            x = -x & MASK48
        y = generator.getrandbits(generator.randint(1, 48))
        if op == scalar.DIV and generator.random() < 0.5:
            # quotients inside the 16-bit range
            y = (abs(scalar.wrap(x, 48)) * generator.randint(2, 1 << 16)) >> 16
            y = (y + generator.randint(0, 3)) & MASK48
        cases.append((op, x, y))
    return cases


def main():
    output = sys.argv[1]
    bad = os.environ.get("BAD_EXPECT") == "1"
    generator = random.Random(20261223)
    cases = corner_operands() + random_operands(generator, 4000)
    with open(output, "w") as handle:
        for index, (op, x, y) in enumerate(cases):
            x &= MASK48
            y &= MASK48
            result = 0 if op == 3 else scalar.result_word(op, x, y)
            latency = 1 if op == 3 else scalar.LATENCY[op]
            if bad and index == 7:
                result ^= 1
            handle.write("%x %x %012x %012x %08x\n" % (op, latency, x, y, result))
    print("scalar vectors: %d" % len(cases))


if __name__ == "__main__":
    main()
