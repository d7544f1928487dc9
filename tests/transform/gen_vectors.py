#!/usr/bin/env python3
"""Write the ray transform vectors: directed cases, then random rays."""

import argparse
import math
import random
import struct
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from ref_transform import transform  # noqa: E402

POSITIVE_INFINITY = 0x7F800000
NEGATIVE_INFINITY = 0xFF800000
QUIET_NAN = 0x7FC00000
NEGATIVE_ZERO = 0x80000000
SUBNORMAL = 0x00000123
END_MARKER = (1 << 256) - 1


def single(value):
    """Round a Python float to single precision and return its bits."""
    if math.isinf(value) or abs(value) >= 3.4028235677973366e38:
        return NEGATIVE_INFINITY if value < 0 else POSITIVE_INFINITY
    return struct.unpack("<I", struct.pack("<f", value))[0]


def from_single(word):
    return struct.unpack("<f", struct.pack("<I", word))[0]


def pack_ray(origin, inverse, t_max, ray_id):
    ray = 0
    for axis in range(3):
        ray |= origin[axis] << (32 * axis)
        ray |= inverse[axis] << (96 + 32 * axis)
    return ray | (t_max << 192) | ((ray_id & 0xFFFF) << 224)


def pack_frame(frame_origin, exponent):
    frame = 0
    for axis in range(3):
        frame |= frame_origin[axis] << (32 * axis)
    return frame | ((exponent & 0xFF) << 96)


class Cases:
    def __init__(self):
        self.vectors = []

    def add(self, ray, frame):
        self.vectors.append((ray, frame))

    def simple(self, origin, direction, t_max, frame_origin, exponent):
        """Floats are values and ints are single-precision bits; a direction float becomes its inverse."""
        origin_bits = [as_bits(value) for value in origin]
        t_bits = as_bits(t_max)
        frame_bits = [as_bits(value) for value in frame_origin]
        self.add(pack_ray(origin_bits, inverses(direction), t_bits, len(self.vectors)), pack_frame(frame_bits, exponent))


def as_bits(value):
    return value if isinstance(value, int) else single(value)


def inverses(direction):
    result = []
    for d in direction:
        if isinstance(d, int):
            result.append(d)
        elif d == 0.0:
            result.append(POSITIVE_INFINITY)
        else:
            result.append(single(1.0 / d))
    return result


def directed(cases):
    frame = [0.0, 0.0, 0.0]

    # ordinary rays into the cube from each octant
    for sx in (-1, 1):
        for sy in (-1, 1):
            for sz in (-1, 1):
                origin = [512.0 - sx * 700.0, 512.0 - sy * 650.0, 512.0 - sz * 600.0]
                direction = [sx * 1.0, sy * 0.9, sz * 0.8]
                cases.simple(origin, direction, float("inf"), frame, 0)

    # origin inside the cube, axis-aligned and diagonal
    cases.simple([100.5, 200.25, 300.125], [1.0, 0.0, 0.0], 5000.0, frame, 0)
    cases.simple([100.5, 200.25, 300.125], [0.0, -1.0, 0.0], 5000.0, frame, 0)
    cases.simple([100.5, 200.25, 300.125], [0.0, 0.0, 1.0], float("inf"), frame, 0)
    cases.simple([512.0, 512.0, 512.0], [0.3, -0.4, 0.5], float("inf"), frame, 0)
    cases.simple([512.0, 512.0, 512.0], [-1.0, -1.0, -1.0], float("inf"), frame, 0)

    # negative infinite inverse counts as infinite, not negative
    cases.simple([512.0, 512.0, 512.0], [1.0, NEGATIVE_INFINITY, 0.5], float("inf"), frame, 0)

    # near-parallel components at the e >= 6 boundary
    for ratio in (31.0, 32.0, 33.0, 63.0, 64.0, 65.0, 1000.0, 1.0e6):
        cases.simple([500.0, 500.0, 500.0], [1.0, 1.0 / ratio, -1.0 / ratio], 2000.0, frame, 0)
        cases.simple([500.0, 500.0, 500.0], [-1.0 / ratio, 1.0, 1.0 / ratio], float("inf"), frame, 0)

    # significand rounding carries into the exponent
    for inverse in (0x3FFFFFFF, 0x3FFFF000, 0x3FFFEFFF, 0x3F800FFF, 0x3F801000, 0x42FFF000, 0xC2FFF000):
        cases.simple([10.0, 20.0, 30.0], [inverse, single(1.0), single(-1.0)], float("inf"), frame, 0)

    # exponent one below parallel, rounding up to 6
    cases.simple([10.0, 20.0, 30.0], [single(1.0), 0x427FF000, single(1.0)], float("inf"), frame, 0)
    cases.simple([10.0, 20.0, 30.0], [single(1.0), 0x427FE000, single(-1.0)], float("inf"), frame, 0)
    cases.simple([10.0, 20.0, 30.0], [single(-1.0), 0xC27FF000, single(1.0)], float("inf"), frame, 0)

    # retire rules
    cases.simple([QUIET_NAN, 1.0, 1.0], [1.0, 1.0, 1.0], 10.0, frame, 0)
    cases.simple([1.0, 1.0, 1.0], [1.0, QUIET_NAN, 1.0], 10.0, frame, 0)
    cases.simple([1.0, 1.0, 1.0], [1.0, 1.0, 1.0], QUIET_NAN, frame, 0)
    cases.simple([POSITIVE_INFINITY, 1.0, 1.0], [1.0, 1.0, 1.0], 10.0, frame, 0)
    cases.simple([1.0, NEGATIVE_INFINITY, 1.0], [1.0, 1.0, 1.0], 10.0, frame, 0)
    cases.simple([1.0, 1.0, 1.0], [1.0, 0x00000000, 1.0], 10.0, frame, 0)
    cases.simple([1.0, 1.0, 1.0], [1.0, NEGATIVE_ZERO, 1.0], 10.0, frame, 0)
    cases.simple([1.0, 1.0, 1.0], [1.0, 1.0, SUBNORMAL], 10.0, frame, 0)
    cases.simple([1.0, 1.0, 1.0], [1.0, 1.0, 1.0], -1.0, frame, 0)
    cases.simple([1.0, 1.0, 1.0], [1.0, 1.0, 1.0], NEGATIVE_INFINITY, frame, 0)
    cases.simple([1.0, 1.0, 1.0], [POSITIVE_INFINITY, NEGATIVE_INFINITY, POSITIVE_INFINITY], 10.0, frame, 0)
    cases.simple([1.0, 1.0, 1.0], [1.0, 1.0, 1.0], 10.0, [QUIET_NAN, 0.0, 0.0], 0)
    cases.simple([1.0, 1.0, 1.0], [1.0, 1.0, 1.0], 10.0, [0.0, 0.0, POSITIVE_INFINITY], 0)

    # t_max of zero, negative zero and subnormal gives a zero limit
    for t_max in (0x00000000, NEGATIVE_ZERO, SUBNORMAL, SUBNORMAL | NEGATIVE_ZERO):
        cases.simple([1.0, 1.0, 1.0], [1.0, 1.0, 1.0], t_max, frame, 0)
        cases.simple([-1.0, 1.0, 1.0], [1.0, 1.0, 1.0], t_max, frame, 0)

    # subnormal and signed zero origins read as zero
    cases.simple([SUBNORMAL, NEGATIVE_ZERO, SUBNORMAL | NEGATIVE_ZERO], [1.0, 0.5, 0.25], 1.0e9, frame, 0)

    # short t_max, grazing and missing rays
    cases.simple([-10.0, 5.0, 5.0], [1.0, 0.0, 0.0], 9.0, frame, 0)
    cases.simple([-10.0, 5.0, 5.0], [1.0, 0.0, 0.0], 10.0, frame, 0)
    cases.simple([-10.0, 5.0, 5.0], [1.0, 0.0, 0.0], 10.5, frame, 0)
    cases.simple([-10.0, -10.0, 5.0], [1.0, 1.0, 0.0], 10.0, frame, 0)
    cases.simple([-10.0, 1100.0, 5.0], [1.0, 1.0, 0.0], float("inf"), frame, 0)
    cases.simple([-10.0, 1034.0, 5.0], [1.0, -1.0, 0.0], float("inf"), frame, 0)
    cases.simple([2000.0, 5.0, 5.0], [1.0, 0.0, 0.0], float("inf"), frame, 0)
    cases.simple([1024.0, 5.0, 5.0], [1.0, 0.0, 0.0], float("inf"), frame, 0)
    cases.simple([1024.0, 5.0, 5.0], [-1.0, 0.0, 0.0], 0.0, frame, 0)

    # tau_max saturation and the 2**62 limit on T
    cases.simple([0.0, 0.0, 0.0], [1.0e-6, 1.0e-6, 1.0e-6], float("inf"), frame, 0)
    cases.simple([0.0, 0.0, 0.0], [1.0e-3, 2.0e-3, 3.0e-3], 3.0e38, frame, 0)
    cases.simple([0.0, 0.0, 0.0], [1.0e-3, 2.0e-3, 3.0e-3], 1.0e-30, frame, 0)
    cases.simple([0.0, 0.0, 0.0], [1.0e30, 2.0e30, 3.0e30], 1.0e-30, frame, 0)
    cases.simple([0.0, 0.0, 0.0], [1.0e-30, 2.0e-30, 3.0e-30], 1.0e-30, frame, 0)

    # origin range limits: |X| just below and at 2**31, |A| at 2**47
    for exponent in (0, -8, 8):
        grid = 2.0 ** exponent
        for units in (2 ** 23 - 1, 2 ** 23, -(2 ** 23) + 1, -(2 ** 23)):
            cases.simple([units * grid, 3.0 * grid, 3.0 * grid], [1.0, 1.0, 1.0], float("inf"), frame, exponent)
        cases.simple([(2 ** 23 - 2 ** -8) * grid, 0.0, 0.0], [-1.0, 1.0, 1.0], float("inf"), frame, exponent)
        cases.simple([-(2 ** 23 - 2 ** -8) * grid, 0.0, 0.0], [1.0, 1.0, 1.0], float("inf"), frame, exponent)
    for value in (2.0 ** 39, 2.0 ** 39 - 2.0 ** 15, -(2.0 ** 39), -(2.0 ** 39) + 2.0 ** 15):
        cases.simple([value + 100.0, 10.0, 10.0], [1.0, 1.0, 1.0], float("inf"), [value, 0.0, 0.0], 0)
        cases.simple([value, 10.0, 10.0], [-1.0, 1.0, 1.0], float("inf"), [value - 2048.0, 0.0, 0.0], 0)

    # far frames at extreme exponents, with origins a few grid units from the frame
    for exponent in (-128, -100, -20, 20, 100, 127):
        grid = 2.0 ** exponent
        base = 3.0e5 * grid
        if 1.0e-30 < base < 1.0e30:
            cases.simple([base + 5.0 * grid, base + 500.0 * grid, base - 3.0 * grid],
                         [1.0 / grid, -0.5 / grid, 0.7 / grid], float("inf"), [base, base, base], exponent)
        else:
            origin = [0x00800003, 0x00800004, 0x00800005]
            frame_origin = [0x00800000, 0x00800000, 0x00800000]
            cases.simple(origin, [1.0, 1.0, 1.0], float("inf"), frame_origin, exponent)
            cases.simple(origin, [1.0e30, -1.0e30, 1.0e-30], float("inf"), frame_origin, exponent)

    # rays whose entry rounding sits on a half step
    cases.simple([-0.5, 0.5, 0.5], [2.0, 1.0, 1.0], float("inf"), frame, 0)
    cases.simple([-1.0 / 128, 1.0, 1.0], [1.0, 1.0, 1.0], float("inf"), frame, 0)
    cases.simple([-3.0 / 256, 1.0, 1.0], [1.0, 3.0, 5.0], float("inf"), frame, 0)


def random_rays(cases, count, rng):
    for _ in range(count):
        choice = rng.random()
        if choice < 0.7:
            exponent = rng.randint(-12, 12)
        elif choice < 0.9:
            exponent = rng.randint(-60, 60)
        else:
            exponent = rng.randint(-128, 127)
        grid = 2.0 ** exponent
        cube = 1024.0 * grid

        frame_choice = rng.random()
        if frame_choice < 0.3:
            frame_origin = [0.0, 0.0, 0.0]
        elif frame_choice < 0.8:
            frame_origin = [rng.uniform(-50.0, 50.0) * cube for _ in range(3)]
        else:
            frame_origin = [rng.choice((-1, 1)) * rng.uniform(1.0, 2.0 ** rng.randint(0, 20)) * cube for _ in range(3)]

        reach = rng.choice((0.2, 1.0, 3.0, 100.0, 5000.0, 3.0e6))
        origin = [frame_origin[axis] + cube * rng.uniform(0.5 - reach, 0.5 + reach) for axis in range(3)]

        if rng.random() < 0.7:
            target = [frame_origin[axis] + cube * rng.uniform(-0.1, 1.1) for axis in range(3)]
            direction = [target[axis] - origin[axis] for axis in range(3)]
        else:
            direction = [rng.gauss(0.0, 1.0) for _ in range(3)]
        direction_scale = 2.0 ** rng.randint(-30, 30)
        direction = [d * direction_scale for d in direction]
        for axis in range(3):
            roll = rng.random()
            if roll < 0.08:
                direction[axis] = 0.0
            elif roll < 0.18:
                direction[axis] *= 2.0 ** -rng.randint(4, 30)

        length = math.sqrt(sum(d * d for d in direction)) or 1.0
        t_choice = rng.random()
        if t_choice < 0.4:
            t_max = float("inf")
        elif t_choice < 0.8:
            t_max = rng.uniform(0.0, 3.0) * cube * math.sqrt(3.0) * (reach + 1.0) / length
        else:
            t_max = 2.0 ** rng.randint(-140, 127)

        origin_bits = [single(value) for value in origin]
        frame_bits = [single(value) for value in frame_origin]
        inverse_bits = inverses(direction)
        t_bits = single(t_max) if t_max < 3.4e38 else POSITIVE_INFINITY
        if rng.random() < 0.02:
            pick = rng.randrange(7)
            noise = rng.choice((QUIET_NAN, POSITIVE_INFINITY, NEGATIVE_INFINITY, SUBNORMAL, NEGATIVE_ZERO, 0))
            if pick < 3:
                origin_bits[pick] = noise
            elif pick < 6:
                inverse_bits[pick - 3] = noise
            else:
                t_bits = noise
        ray_id = rng.randrange(1 << 16)
        cases.add(pack_ray(origin_bits, inverse_bits, t_bits, ray_id), pack_frame(frame_bits, exponent))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--count", type=int, default=3000, help="random rays after the directed cases")
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--output", type=Path,
                        default=Path(__file__).resolve().parents[1] / "cases" / "transform_vectors.hex")
    args = parser.parse_args()

    cases = Cases()
    directed(cases)
    random_rays(cases, args.count, random.Random(args.seed))

    dispatched = 0
    lines = ["// generated by tests/transform/gen_vectors.py from tests/transform/ref_transform.py, do not edit",
             "// count, then per vector: ray record, frame, {dispatch, ray state}, then an end marker"]
    lines.append(f"{len(cases.vectors):064x}")
    for ray, frame in cases.vectors:
        dispatch, state = transform(ray, frame)
        dispatched += dispatch
        lines.append(f"{ray:064x}")
        lines.append(f"{frame:064x}")
        lines.append(f"{(int(dispatch) << 132) | state:064x}")
    lines.append(f"{END_MARKER:064x}")
    args.output.write_text("\n".join(lines) + "\n")
    print(f"{args.output}: {len(cases.vectors)} vectors, {dispatched} dispatched")


if __name__ == "__main__":
    main()
