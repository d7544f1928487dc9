#!/usr/bin/env python3
"""Writes the rays of the lane loop test, with their pops and candidates from the reference model."""
import math
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))
import dtu_model as model  # noqa: E402

HEADER = "// written by tests/lane/lane_rays.py from the reference model"
INF = 0x7F800000

MIN_SHELL = [(200, 200, 300), (800, 250, 320), (300, 820, 280)]
MAX_SHELL = [(210, 195, 360), (810, 245, 380), (310, 815, 340)]
TRIANGLE_ID = 0x2A


def inverse(direction):
    return INF if direction == 0.0 else model.single_bits(1.0 / direction)


def ray_state(rnd, ray_id, tilt, target):
    """A ray from above the frame toward a point of the prism, tilted from straight down."""
    turn = rnd.uniform(0.0, 2.0 * math.pi)
    heading = [math.sin(tilt) * math.cos(turn), math.sin(tilt) * math.sin(turn), -math.cos(tilt)]
    origin = [target[a] - 1400.0 * heading[a] for a in range(3)]
    record = model.ray_record(
        [model.single_bits(v) for v in origin], [inverse(d) for d in heading], INF, ray_id)
    return model.transform(record, ([0, 0, 0], 0))


def prism_point(rnd, height):
    u = rnd.random()
    v = rnd.random()
    if u + v > 1.0:
        u, v = 1.0 - u, 1.0 - v
    point = []
    for a in range(3):
        low = MIN_SHELL[0][a] + u * (MIN_SHELL[1][a] - MIN_SHELL[0][a]) + v * (MIN_SHELL[2][a] - MIN_SHELL[0][a])
        high = MAX_SHELL[0][a] + u * (MAX_SHELL[1][a] - MAX_SHELL[0][a]) + v * (MAX_SHELL[2][a] - MAX_SHELL[0][a])
        point.append(low + height * (high - low))
    return point


def main():
    out = Path(sys.argv[1])
    out.mkdir(parents=True, exist_ok=True)
    rnd = random.Random(7)
    grid = model.expand({"min_shell": MIN_SHELL, "max_shell": MAX_SHELL})

    # candidate rays: (state, limit, cull, pops, candidates, pops at the limit)
    pool = []
    for n in range(3000):
        tilt = rnd.choice((0.05, 0.3, 0.6, 1.2, 1.45))
        height = rnd.uniform(-0.5, 3.0) if n % 3 else rnd.uniform(0.0, 1.0)
        state = ray_state(rnd, 0x400 + n, tilt, prism_point(rnd, height))
        if state is None:
            continue
        candidates, pops = model.traverse(state, grid, 4, 0)
        _, upper = model.traverse(state, grid, 3, 0)
        pool.append((state, candidates, pops, pops - upper))

    # lone rays: a miss and three lengths of walk, one of them culled at its first candidate
    lone = []
    miss = [r for r in pool if r[2] == 1 and not r[1]]
    lone.append((miss[0][0], 4, 0, miss[0][2], miss[0][1]))
    for wanted in (9, 20, 36):
        best = min(pool, key=lambda r: abs(r[2] - wanted))
        lone.append((best[0], 4, 0, best[2], best[1]))
    culled = [r for r in pool if r[1] and len(r[1]) > 2]
    state = culled[0][0]
    candidates, pops = model.traverse(state, grid, 4, 1)
    lone.append((state, 4, 1, pops, candidates))

    # a full bundle of walks of similar length, at most half of their pops at the limit level
    chosen = [r for r in pool if 12 <= r[2] <= 16 and r[3] <= 0.5 * r[2] and len(r[1]) <= 0.5 * r[2]]
    if len(chosen) < 32:
        raise SystemExit("lane_rays: only %d rays fit the bundle" % len(chosen))
    bundle = [(r[0], 4, 0, r[2], r[1]) for r in chosen[:32]]

    records = []
    words = []
    for state, limit, cull, pops, candidates in lone + bundle:
        ray_id = model.field(state, model.RAY_ID_LSB, 16)
        records.append(state | pops << 136 | len(candidates) << 152 | limit << 168 | cull << 172)
        words += [model.candidate_word(TRIANGLE_ID, ray_id, level, path) for level, path in candidates]

    corners = 0
    for k, corner in enumerate(MIN_SHELL + MAX_SHELL):
        for a in range(3):
            corners |= corner[a] << (10 * (3 * k + a))
    files = {
        "rays.hex": ["%048x" % r for r in records],
        "cands.hex": ["%016x" % w for w in words],
        "grid.hex": ["%016x" % w for w in grid],
        "triangle.hex": ["%048x" % corners],
        "counts.hex": ["%08x" % n for n in (len(lone), len(bundle), len(words), TRIANGLE_ID)],
    }
    for name, lines in files.items():
        (out / name).write_text("\n".join([HEADER] + lines) + "\n")
    for state, limit, cull, pops, candidates in lone:
        print("lone ray: %d pops, %d candidates, cull %d" % (pops, len(candidates), cull))
    print("bundle: 32 rays, %d pops, %d candidates" % (sum(r[3] for r in bundle), sum(len(r[4]) for r in bundle)))


if __name__ == "__main__":
    main()
