"""Reference of the ray transform, step by step as the specification states it.

Every step is exact: floats are read as fractions and rounded only where the
text says floor or ceil.
"""

from fractions import Fraction
import math

FRAME_LOW = -2
FRAME_HIGH = 1026
TAU_LIMIT = 16383
T_LIMIT = 2 ** 62
EXP_PARALLEL = 7


def bits(value, low, width):
    return (value >> low) & ((1 << width) - 1)


class Single:
    """IEEE single-precision fields, subnormals read as zero."""

    def __init__(self, word):
        self.sign = bits(word, 31, 1)
        self.biased = bits(word, 23, 8)
        self.fraction = bits(word, 0, 23)

    @property
    def nan(self):
        return self.biased == 255 and self.fraction != 0

    @property
    def infinite(self):
        return self.biased == 255 and self.fraction == 0

    @property
    def zero(self):
        return self.biased == 0

    @property
    def significand(self):
        return (1 << 23) + self.fraction

    def value(self):
        if self.zero:
            return Fraction(0)
        magnitude = Fraction(self.significand) * Fraction(2) ** (self.biased - 150)
        return -magnitude if self.sign else magnitude


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def ceil_div(numerator, denominator):
    return -((-numerator) // denominator)


def clamp(value):
    return max(FRAME_LOW, min(FRAME_HIGH, value))


def transform(ray, frame):
    """Return (dispatch, state) for a 256-bit ray record and a 104-bit frame.

    frame holds O_x, O_y, O_z in bits [95:0] and the signed exponent E in
    [103:96]. state is the 132-bit lane ray state, meaningful when dispatch is
    true. A retired ray returns its ray id alone in the state.
    """
    origin = [Single(bits(ray, 32 * axis, 32)) for axis in range(3)]
    inverse = [Single(bits(ray, 96 + 32 * axis, 32)) for axis in range(3)]
    t_max = Single(bits(ray, 192, 32))
    ray_id = bits(ray, 224, 16)
    frame_origin = [Single(bits(frame, 32 * axis, 32)) for axis in range(3)]
    exponent = signed(bits(frame, 96, 8), 8)
    retired = (False, ray_id << 116)

    # retire rules that need no arithmetic
    if any(value.nan for value in origin + inverse + [t_max]):
        return retired
    if any(value.infinite for value in origin):
        return retired
    if any(value.zero for value in inverse):
        return retired
    if t_max.sign and not t_max.zero:
        return retired
    if all(value.infinite for value in inverse):
        return retired

    # step 1, origin in 1/256 grid units
    scale = Fraction(2) ** (8 - exponent)
    offset = []
    for axis in range(3):
        # a frame origin that is not finite has no magnitude below 2**47
        if frame_origin[axis].nan or frame_origin[axis].infinite:
            return retired
        a = math.floor(origin[axis].value() * scale)
        b = math.floor(frame_origin[axis].value() * scale)
        if abs(a) >= 2 ** 47 or abs(b) >= 2 ** 47:
            return retired
        x = a - b
        if abs(x) >= 2 ** 31:
            return retired
        offset.append(x)

    # step 2, normalized inverse
    finite = [axis for axis in range(3) if not inverse[axis].infinite]
    g = {axis: inverse[axis].biased - 127 + exponent for axis in finite}
    k = min(g.values())
    parallel = []
    e = {}
    for axis in range(3):
        if inverse[axis].infinite:
            parallel.append(True)
            continue
        e[axis] = g[axis] - k
        parallel.append(e[axis] >= 6)

    # step 3, frame entry and exit in units of 2**-29 quarter steps, widened by one grid unit u
    t0 = {}
    near = {}
    far = {}
    for axis in range(3):
        if parallel[axis]:
            continue
        sigma = -1 if inverse[axis].sign else 1
        f = inverse[axis].significand
        t0[axis] = -sigma * offset[axis] * f * 2 ** e[axis]
        t1 = t0[axis] + sigma * f * 2 ** (e[axis] + 18)
        u = sigma * f * 2 ** (e[axis] + 8)
        near[axis] = t0[axis] - u
        far[axis] = t1 + u
    entry = max(min(near[axis], far[axis]) for axis in t0)
    leave = min(max(near[axis], far[axis]) for axis in t0)
    if t_max.infinite:
        t_limit = T_LIMIT
    else:
        t_limit = min(math.floor(t_max.value() * Fraction(2) ** (31 - k)), T_LIMIT)
    t_start = max(entry, 0)
    t_end = min(leave, t_limit)
    if t_start > t_end:
        return retired

    # step 4, lane fields
    tau_max = min(ceil_div(t_end - t_start, 2 ** 29), TAU_LIMIT)
    state = (ray_id << 116) | (tau_max << 102)
    for axis in range(3):
        if parallel[axis]:
            x = offset[axis] // 256
            r = ceil_div(t_end, 2 ** 29) >> 8
            if inverse[axis].infinite:
                low, high = x - 1, x + 2
            elif inverse[axis].sign:
                low, high = x - 2 - r, x + 2
            else:
                low, high = x - 1, x + 2 + r
            field = (EXP_PARALLEL << 30) | ((clamp(high) & 0xFFF) << 12) | (clamp(low) & 0xFFF)
        else:
            f = inverse[axis].significand
            m = (f + 2 ** 12) // 2 ** 13
            lane_exponent = e[axis]
            if m == 2048:
                m = 1024
                lane_exponent += 1
            c = (t0[axis] - t_start + 2 ** 28) // 2 ** 29
            assert -(2 ** 19) < c < 2 ** 19
            field = (inverse[axis].sign << 33) | (lane_exponent << 30) | ((m - 1024) << 20) | (c & 0xFFFFF)
        state |= field << (34 * axis)
    return True, state
