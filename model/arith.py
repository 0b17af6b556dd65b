# ---------------------------------------------------------------
# arith.py: integer primitives and the step-size unit
# ---------------------------------------------------------------

import numpy as np

EXPONENT_MIN = -512
EXPONENT_MAX = 511
GUARD_BITS = 4
BOUND_BITS = 8


class ExponentRangeError(Exception):
    pass


def check_exponent(value, name):
    if not EXPONENT_MIN <= value <= EXPONENT_MAX:
        raise ExponentRangeError(f"{name} = {value} outside the 10-bit range")
    return value


# ---------------------------------------------------------------
# Fixed-point helpers
# ---------------------------------------------------------------

def sat16(value):
    return np.clip(value, -32768, 32767)


def shift_floor(value, amount):
    # Left shift for a positive amount, arithmetic right shift (floor)
    # for a negative one. Right shifts are clamped at 62, which is
    # exact for every operand below 2^62.
    if amount >= 0:
        return value << amount
    return value >> min(-amount, 62)


def round_shift(value, amount):
    # Add half, then arithmetic shift right. Amount 0 passes the value.
    if amount <= 0:
        return value
    amount = min(amount, 62)
    return (value + (1 << (amount - 1))) >> amount


def magnitude_ones(value):
    # Ones-complement magnitude: v for v >= 0, ~v for v < 0.
    return np.where(value < 0, ~value, value)


def bit_length(value):
    return int(value).bit_length()


class Tracker:
    """Largest ones-complement magnitude and nonzero flag over writes."""

    def __init__(self):
        self.maximum = 0
        self.nonzero = False

    def clear(self):
        self.maximum = 0
        self.nonzero = False

    def copy_from(self, other):
        self.maximum = other.maximum
        self.nonzero = other.nonzero

    def record(self, *components):
        for part in components:
            part = np.asarray(part, dtype=np.int64)
            if part.size == 0:
                continue
            self.maximum = max(self.maximum, int(magnitude_ones(part).max()))
            self.nonzero = self.nonzero or bool(np.any(part != 0))

    def bound(self):
        # |v| <= maximum + 1 for every written component
        return coarse(self.maximum + 1)


# ---------------------------------------------------------------
# Magnitude bounds
# ---------------------------------------------------------------
# A bound is (mantissa, exponent) with value mantissa * 2^exponent. The
# mantissa is rounded up to BOUND_BITS bits, so it lies in 1..2^BOUND_BITS.

def coarse(value):
    assert value >= 1
    exponent = max(0, value.bit_length() - BOUND_BITS)
    mantissa = (value + (1 << exponent) - 1) >> exponent
    return mantissa, exponent


def bound_product(left, right, exponent=0):
    return left[0] * right[0], left[1] + right[1] + exponent


def bound_exponent(terms):
    """Smallest exponent at which the sum of the bounds is at most 2^15 LSB."""
    base = min(term[1] for term in terms)
    total = sum(term[0] << (term[1] - base) for term in terms)
    return base + (total - 1).bit_length() - 15


# ---------------------------------------------------------------
# Aligned add of a vector term and a scalar-product term
# ---------------------------------------------------------------

def aligned_exponent(vector_term, product_term):
    """Output exponent of an aligned add from the terms' bounds.

    vector_term  = (exponent, tracker) or None
    product_term = (scalar_mantissa, scalar_exponent, exponent, tracker) or None
    Returns the exponent and whether each term takes part.
    """
    terms = []
    use_vector = vector_term is not None and vector_term[1].nonzero
    if use_vector:
        exponent, tracker = vector_term
        terms.append(bound_product(tracker.bound(), (1, 0), exponent))
    use_product = (product_term is not None and product_term[0] != 0
                   and product_term[3].nonzero)
    if use_product:
        scalar_mantissa, scalar_exponent, exponent, tracker = product_term
        terms.append(bound_product(coarse(scalar_mantissa), tracker.bound(),
                                   scalar_exponent + exponent))
    if not terms:
        return 0, False, False
    return bound_exponent(terms), use_vector, use_product


def aligned_add(vector, vector_exponent, use_vector,
                scalar_mantissa, scalar_exponent, operand, operand_exponent,
                use_product, subtract, output_exponent):
    """sat16(round((a + s b) / 2^eo)) on a grid of 2^(eo - GUARD_BITS).

    Each term is floored to the grid before the sum. A term that is
    left out counts as zero, and its memory is not read.
    """
    total = np.zeros(np.shape(vector if use_vector else operand), dtype=np.int64)
    if use_vector:
        total = total + shift_floor(np.asarray(vector, dtype=np.int64),
                                    vector_exponent - output_exponent + GUARD_BITS)
    if use_product:
        product = scalar_mantissa * np.asarray(operand, dtype=np.int64)
        term = shift_floor(product, scalar_exponent + operand_exponent
                           - output_exponent + GUARD_BITS)
        total = total - term if subtract else total + term
    return sat16((total + (1 << (GUARD_BITS - 1))) >> GUARD_BITS)


def output_scale(mantissa, amount):
    # Symbol = mantissa * 2^amount, rounded and saturated to 16 bits.
    mantissa = np.asarray(mantissa, dtype=np.int64)
    if amount >= 0:
        return sat16(mantissa << min(amount, 17))
    return sat16(round_shift(mantissa, -amount))


# ---------------------------------------------------------------
# Scalar floating point
# ---------------------------------------------------------------
# A scalar is (mantissa, exponent) with value mantissa * 2^(exponent - 23).
# The mantissa has bit 23 set, or is 0 for the value zero (exponent 0).

ZERO = (0, 0)


def to_float(integer, exponent, name):
    if integer <= 0:
        return ZERO
    lead = integer.bit_length() - 1
    if lead >= 23:
        mantissa = integer >> (lead - 23)
    else:
        mantissa = integer << (23 - lead)
    return mantissa, check_exponent(lead + exponent, name)


def float_multiply(left, right, name):
    if left[0] == 0 or right[0] == 0:
        return ZERO
    product = left[0] * right[0]
    if product >> 47:
        return product >> 24, check_exponent(left[1] + right[1] + 1, name)
    return product >> 23, check_exponent(left[1] + right[1], name)


def float_reciprocal(value, name):
    # The reciprocal of zero is taken as zero.
    if value[0] == 0:
        return ZERO
    quotient = (1 << 47) // value[0]
    if quotient == 1 << 24:
        return 1 << 23, check_exponent(-value[1], name)
    return quotient, check_exponent(-value[1] - 1, name)


def to_vector_format(value, name):
    # 16-bit mantissa by truncation, value mantissa * 2^exponent.
    if value[0] == 0:
        return ZERO
    return value[0] >> 8, check_exponent(value[1] - 15, name)


# ---------------------------------------------------------------
# Step-size unit
# ---------------------------------------------------------------

class StepSize:
    """delta rho, one reciprocal, alpha = rho^2 g, delta g, beta = rho' delta g."""

    def __init__(self):
        self.clear()

    def clear(self):
        self.rho = ZERO
        self.rho_squared = ZERO
        self.delta = ZERO
        self.delta_rho = ZERO
        self.reciprocal = ZERO
        self.alpha_float = ZERO
        self.delta_g = ZERO
        self.beta_float = ZERO
        self.alpha = ZERO
        self.beta = ZERO

    def load_rho(self, rho_sum, rho_exponent):
        """End of the initial or residual pass. Returns True when rho is zero."""
        self.rho = to_float(rho_sum, rho_exponent, "rho")
        self.beta_float = float_multiply(self.rho, self.delta_g, "beta")
        self.beta = to_vector_format(self.beta_float, "beta vector")
        self.rho_squared = float_multiply(self.rho, self.rho, "rho squared")
        return self.rho[0] == 0

    def load_delta(self, delta_sum, delta_exponent):
        """End of the adjoint pass. Returns True when delta <= 0."""
        self.delta = to_float(delta_sum, delta_exponent, "delta")
        self.delta_rho = float_multiply(self.delta, self.rho, "delta rho")
        self.reciprocal = float_reciprocal(self.delta_rho, "reciprocal")
        self.alpha_float = float_multiply(self.rho_squared, self.reciprocal, "alpha")
        self.alpha = to_vector_format(self.alpha_float, "alpha vector")
        self.delta_g = float_multiply(self.delta, self.reciprocal, "delta g")
        return self.delta[0] == 0
