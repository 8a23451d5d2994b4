# ==============================================================================
# rotation_floor.py : lower bound of every Givens root operand
# ==============================================================================
# python3 scripts/rotation_floor.py [DIAGONAL_FLOOR]   (from the project's root)

import os
import random
import sys

import numpy

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))
import unmix_model as model

floor = int(sys.argv[1]) if len(sys.argv) > 1 else model.DIAG_FLOOR
LIMIT = 1 << 32
SEARCH_TOP = 67000 ** 2
CHUNK = 1 << 24
HIGH = (1 << 23) - 1
SEED = numpy.array(model.SEED, dtype=numpy.int64)


def rnd(value, shift):
    return (value + (1 << (shift - 1))) >> shift


# ------------------------------------------------------------------------------
# Reciprocal square root over arrays
# ------------------------------------------------------------------------------
# The same steps as the reference model, for operands of one exponent. The
# model's own function checks a sample of every range below.
def root(operand, exponent):
    shift = 22 - 2 * exponent
    mantissa = operand << shift if shift >= 0 else operand >> -shift
    index = mantissa >> 18
    fraction = (mantissa >> 10) & 0xff
    upper = SEED[index - 16]
    lower = SEED[index - 15]
    estimate = upper - rnd((upper - lower) * fraction, 8)
    square = rnd(estimate * estimate, 23)
    product = rnd(mantissa * square, 22)
    return numpy.clip(rnd(estimate * ((3 << 23) - product), 24), 0, 1 << 23)


def scaled(value, shift):
    if shift >= 0:
        return numpy.clip(value << shift, -HIGH - 1, HIGH)
    return numpy.clip(rnd(value, -shift), -HIGH - 1, HIGH)


def exponent_of(value):
    return (int(value).bit_length() - 1) // 2


def chunks(first, last):
    # Pieces of [first, last) that share one exponent
    start = first
    while start < last:
        edge = 1 << (2 * exponent_of(start) + 2)
        stop = min(last, edge, start + CHUNK)
        yield start, stop, exponent_of(start)
        start = stop


def diagonals(first, last):
    for start, stop, exponent in chunks(first, last):
        operand = numpy.arange(start, stop, dtype=numpy.int64)
        reciprocal = scaled(root(operand, exponent), 5 - exponent)
        yield operand, numpy.clip(rnd(operand * reciprocal, 17), -HIGH - 1, HIGH)


def rotated(first, last):
    for start, stop, exponent in chunks(first, last):
        operand = numpy.arange(start, stop, dtype=numpy.int64)
        scale = scaled(root(operand, exponent), 16 - exponent)
        length = numpy.clip(rnd(operand, 22), -HIGH - 1, HIGH)
        yield operand, numpy.clip(rnd(length * scale, 17), -HIGH - 1, HIGH)


def sample_check(values, results, reference):
    for position in random.Random(int(values[0])).sample(range(len(values)), min(len(values), 200)):
        expected = reference(int(values[position]))
        if int(results[position]) != expected:
            sys.exit("ROTATION FLOOR FAIL: %d gives %d, the model %d" % (values[position], results[position], expected))


def model_diagonal(value):
    return model.sat(model.rnd(value * model.rsqrt_diagonal(value), 17))


def model_rotated(value):
    return model.sat(model.rnd(model.sat(model.rnd(value, 22)) * model.rsqrt_givens(value), 17))


# ------------------------------------------------------------------------------
# Diagonal of an add
# ------------------------------------------------------------------------------
add_floor = None
for operand, result in diagonals(floor + 1, 1 << 23):
    sample_check(operand, result, model_diagonal)
    low = int(result.min())
    add_floor = low if add_floor is None else min(add_floor, low)
print("smallest diagonal of an add       %d (diagonal above %d)" % (add_floor, floor))

# ------------------------------------------------------------------------------
# Diagonal of a rotation
# ------------------------------------------------------------------------------
# A pivot's b is a diagonal, so a*a + b*b >= b*b. The bound lowers until no
# operand at or above its square gives a smaller rotated diagonal.
def smallest_rotated(first):
    smallest = None
    for operand, result in rotated(first, SEARCH_TOP):
        sample_check(operand, result, model_rotated)
        low = int(result.min())
        smallest = low if smallest is None else min(smallest, low)
    return smallest


bound = add_floor
while True:
    smallest = smallest_rotated(bound * bound)
    print("rotated diagonal from b >= %-6d  %d" % (bound, smallest))
    if smallest >= bound:
        break
    bound = smallest
    if bound * bound < LIMIT:
        break

# Above the search the rounding of a*a + b*b to 22 bits and of the scale to
# its LSB cost at most 2^21 / sqrt(u) and u / 2^40, and the root's relative
# error is taken over every mantissa. From 2^45 the rounded sum saturates,
# and u stays below 2^47 because a and b are 24-bit.
mantissa = numpy.arange(1 << 22, 1 << 24, dtype=numpy.int64)
relative = float(numpy.max(numpy.abs(root(mantissa, 11) * numpy.sqrt(mantissa.astype(float)) / 2.0 ** 34 - 1.0)))
relative += 2.0 ** -23
top = float(SEARCH_TOP)
beyond = top ** 0.5 * (1 - relative) - 2.0 ** 21 / top ** 0.5 - top / 2.0 ** 40 - 1.0
saturated = HIGH * (2.0 ** 39 / 2.0 ** 23.5 * (1 - relative) - 0.5) / 2.0 ** 17 - 1.0
beyond = min(beyond, saturated)
print("root error over every mantissa    %.2e" % relative)
print("rotated diagonal above the search %.1f or more" % beyond)

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------
if beyond < bound or bound * bound < LIMIT:
    print("ROTATION FLOOR FAIL: a rotation operand can fall below 2^32 (bound %d)" % bound)
    sys.exit(1)
print("every rotation operand is at least %d^2 = %d, above 2^32" % (bound, bound * bound))
print("ROTATION FLOOR PASS")
