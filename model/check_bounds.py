#!/usr/bin/env python3
"""Checks in exact arithmetic that grid-word boxes contain their prisms and that the
lane's fixed-point slab test never culls a box that the exact ray crosses."""
import argparse
import math
import random
import sys
import time
from fractions import Fraction
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import dtu_model as model  # noqa: E402
from gen_cases import INF, cross, normalize, single, single_value, tilt  # noqa: E402

SEED_PRISMS = 31
SEED_RAYS = 32


def all_children(max_level):
    """(level, path, corners) of every subtriangle of levels 1 to max_level."""
    found = []
    level = [(0, 0, model.ROOT)]
    for depth in range(max_level):
        following = []
        for _, path, corners in level:
            for number, child in enumerate(model.children(corners)):
                following.append((depth + 1, path | (number << (2 * depth)), child))
        found += following
        level = following
    return found


CHILDREN = all_children(4)


# random triangles

def random_triangle(rnd, octant=None, touching=False):
    """Shell corners in grid units; the maximum shell is displaced into the given octant."""
    size = rnd.choice((60.0, 200.0, 450.0, 700.0))
    centre = [rnd.uniform(size * 0.5, 1023.0 - size * 0.5) for _ in range(3)]
    normal = normalize([rnd.uniform(-1, 1) for _ in range(3)])
    first = normalize(cross(normal, [1.0, 0.0, 0.0] if abs(normal[0]) < 0.9 else [0.0, 1.0, 0.0]))
    second = cross(normal, first)
    if octant is None:
        octant = rnd.randrange(8)
    direction = [(-1.0 if octant >> a & 1 else 1.0) * rnd.uniform(0.05, 1.0) for a in range(3)]
    thickness = rnd.choice((0.0, 1.0, 5.0, 30.0, 120.0))
    low_shell = []
    high_shell = []
    for k in range(3):
        turn = 2.0 * math.pi * k / 3.0 + rnd.uniform(-0.4, 0.4)
        radius = size * rnd.uniform(0.5, 1.0)
        base = [centre[a] + radius * (math.cos(turn) * first[a] + math.sin(turn) * second[a]) for a in range(3)]
        offset = thickness * rnd.uniform(0.0, 1.0)
        top = [base[a] + offset * direction[a] for a in range(3)]
        low_shell.append([min(max(round(v), 0), 1023) for v in base])
        high_shell.append([min(max(round(v), 0), 1023) for v in top])
    if touching:
        # push one corner of both shells onto the low faces of the frame
        k = rnd.randrange(3)
        for a in rnd.sample(range(3), rnd.randint(1, 2)):
            low_shell[k][a] = 0
            high_shell[k][a] = 0
    return low_shell, high_shell


# part a: boxes contain prisms

def exact_point(shell, position, axis):
    i, j = position
    v0, v1, v2 = (corner[axis] for corner in shell)
    return Fraction(v0) + Fraction(i, 16) * (v1 - v0) + Fraction(j, 16) * (v2 - v0)


def shell_rounding_grid(low_shell, high_shell):
    """Grid words that round the minimum shell down and the maximum shell up, whichever lies lower."""
    grid = []
    for i, j in model.POSITIONS:
        word = 0
        for a in range(3):
            values = []
            for shell in (low_shell, high_shell):
                v0, v1, v2 = (corner[a] for corner in shell)
                values.append(16 * v0 + i * (v1 - v0) + j * (v2 - v0))
            rounded = (values[0] // 16, model.ceil_div(values[1], 16))
            word |= min(rounded) << (20 * a)
            word |= max(rounded) << (20 * a + 10)
        grid.append(word)
    return grid


def grid_for(low_shell, high_shell, fault):
    if fault == "shell-rounding":
        return shell_rounding_grid(low_shell, high_shell)
    return model.expand({"min_shell": low_shell, "max_shell": high_shell})


def check_prisms(rnd, count, fault):
    checked = 0
    failures = []
    cases = [([(0, 0, 500), (16, 0, 500), (0, 16, 500)], [(0, 0, 460), (16, 0, 461), (0, 16, 460)])]
    for n in range(count):
        cases.append(random_triangle(rnd, octant=n % 8, touching=n % 5 == 0))
    for low_shell, high_shell in cases:
        grid = grid_for(low_shell, high_shell, fault)
        for level, path, corners in CHILDREN:
            box = model.child_box(grid, corners)
            for shell in (low_shell, high_shell):
                for position in corners:
                    for a in range(3):
                        value = exact_point(shell, position, a)
                        if not box[a][0] <= value <= box[a][1]:
                            failures.append((low_shell, high_shell, level, path, a, value, box[a]))
            checked += 1
    return checked, failures


# part b: exact ray against boxes

class ExactRay:
    """The fp32 ray in grid units as integers over a common power-of-two denominator."""

    def __init__(self, record, frame_origin, exponent):
        origin = [self.read(model.field(record, 32 * a, 32)) for a in range(3)]
        inverse = [self.read(model.field(record, 96 + 32 * a, 32)) for a in range(3)]
        t_max = self.read(model.field(record, 192, 32))
        unit = Fraction(2) ** exponent
        frame = [self.read(b) for b in frame_origin]
        self.axes = []
        terms = []
        for a in range(3):
            if inverse[a] is None:
                self.axes.append(("fixed", (origin[a] - frame[a]) / unit))
            else:
                alpha = (frame[a] - origin[a]) * inverse[a]
                beta = unit * inverse[a]
                self.axes.append(("moving", alpha, beta))
                terms += [alpha, beta]
        if t_max is not None:
            terms.append(t_max)
        scale = max([t.denominator for t in terms] + [1])
        self.scaled = []
        for axis in self.axes:
            if axis[0] == "fixed":
                self.scaled.append(("fixed", axis[1]))
            else:
                self.scaled.append(("moving", int(axis[1] * scale), int(axis[2] * scale)))
        self.t_max = None if t_max is None else int(t_max * scale)

    @staticmethod
    def read(bits):
        """Exact value of an fp32 field, None for infinity, subnormals as zero."""
        exponent = (bits >> 23) & 0xFF
        if exponent == 255:
            return None
        if exponent == 0:
            return Fraction(0)
        return Fraction(single_value(bits))

    def crosses(self, box):
        start = 0
        stop = self.t_max
        for a, axis in enumerate(self.scaled):
            low, high = box[a]
            if axis[0] == "fixed":
                if not low <= axis[1] <= high:
                    return False
                continue
            _, alpha, beta = axis
            t_low = alpha + low * beta
            t_high = alpha + high * beta
            if t_low > t_high:
                t_low, t_high = t_high, t_low
            start = max(start, t_low)
            stop = t_high if stop is None else min(stop, t_high)
            if stop is not None and start > stop:
                return False
        return True


def lane_state(record, triangle_record):
    """Unpacked lane ray state, or None and the frame window in quarter steps if it reaches the frame test."""
    trace = {}
    fields = model.transform_fields(record, triangle_record, trace)
    if fields is None:
        if trace:
            return None, Fraction(trace["t_end"] - trace["t_start"], 1 << 29)
        return None, None
    return model.unpack_state(model.pack_state(fields)), None


def fp32_ray(frame_origin, exponent, origin, heading, t_max=None, ray_id=1):
    """Ray record from a grid-space origin and heading, rounded to fp32 fields."""
    unit = 2.0 ** exponent
    world = [single(single_value(frame_origin[a]) + origin[a] * unit) for a in range(3)]
    inverse = []
    for d in heading:
        inverse.append(INF if d == 0.0 else single(1.0 / (d * unit)))
    # the heading is a unit vector in grid units, so t counts grid units along the ray
    t_bits = INF if t_max is None else single(t_max)
    return model.ray_record(world, inverse, t_bits, ray_id)


def point_in_prism(low_shell, high_shell, rnd, height=None):
    u, v = rnd.random(), rnd.random()
    if u + v > 1.0:
        u, v = 1.0 - u, 1.0 - v
    h = rnd.random() if height is None else height
    point = []
    for a in range(3):
        low = low_shell[0][a] + u * (low_shell[1][a] - low_shell[0][a]) + v * (low_shell[2][a] - low_shell[0][a])
        high = high_shell[0][a] + u * (high_shell[1][a] - high_shell[0][a]) + v * (high_shell[2][a] - high_shell[0][a])
        point.append(low + h * (high - low))
    return point


def shell_normal(shell):
    e1 = [shell[1][a] - shell[0][a] for a in range(3)]
    e2 = [shell[2][a] - shell[0][a] for a in range(3)]
    n = cross(e1, e2)
    if sum(x * x for x in n) == 0.0:
        return [0.0, 0.0, 1.0]
    return normalize(n)


def random_heading(rnd, signs=None):
    if signs is None:
        signs = rnd.randrange(8)
    return normalize([(-1.0 if signs >> a & 1 else 1.0) * rnd.uniform(0.01, 1.0) for a in range(3)])


def near_parallel_heading(rnd):
    """One or two components of 0 or at most 1/64 of the largest, or just above 1/64."""
    ratios = (0.0, 1.0 / 64.0, 1.0 / 65.0, 1.0 / 100.0, 1.0 / 1000.0, 1.0 / 63.0, 1.0 / 40.0, 1.0 / 33.0, 1.0 / 31.0)
    heading = [rnd.choice((-1.0, 1.0)) * rnd.uniform(0.5, 1.0) for _ in range(3)]
    main = rnd.randrange(3)
    heading[main] = rnd.choice((-1.0, 1.0))
    for a in range(3):
        if a != main and (rnd.random() < 0.6):
            heading[a] = rnd.choice((-1.0, 1.0)) * rnd.choice(ratios) * rnd.uniform(0.9, 1.1)
    return heading


def box_surface_point(box, rnd):
    """A point on the surface of a box: a corner, an edge or a face."""
    point = [rnd.uniform(low, high) for low, high in box]
    fixed = rnd.randint(1, 3)
    for a in rnd.sample(range(3), fixed):
        point[a] = float(box[a][rnd.randrange(2)])
    return point


def frame_edge_boxes(grid):
    """(entry axis, exit axis, box) of level-4 boxes that touch two low faces of the frame."""
    found = []
    for level, path, corners in CHILDREN:
        if level != 4:
            continue
        box = model.child_box(grid, corners)
        for a in range(3):
            for b in range(3):
                if a != b and box[a][0] == 0 and box[b][0] == 0:
                    found.append((a, b, box))
    return found


def frame_edge_ray(rnd, corner_boxes):
    """A ray that enters the frame through one low face and leaves through another just after,
    clipping the edge between them inside a box, and moving slowly on the entry axis."""
    entry, leave, box = rnd.choice(corner_boxes)
    other = 3 - entry - leave
    ratio = rnd.uniform(2.0, 63.0)
    heading = [0.0, 0.0, 0.0]
    heading[entry] = 1.0 / ratio
    heading[leave] = -1.0
    heading[other] = rnd.choice((-1.0, 1.0)) * rnd.uniform(0.0, 0.5)
    point = [0.0, 0.0, 0.0]
    point[leave] = rnd.uniform(0.0, 0.3) * ratio / 64.0
    point[other] = rnd.uniform(box[other][0], box[other][1])
    back = rnd.uniform(1.0, 300.0)
    origin = [point[a] - back * heading[a] for a in range(3)]
    return origin, heading


def make_rays(rnd, low_shell, high_shell, grid, count):
    """(category, origin, heading, t_max) in grid units."""
    rays = []
    categories = ["aimed", "near-parallel", "grazing-box", "grazing-shell", "far", "inside", "short", "frame-edge"]
    corner_boxes = frame_edge_boxes(grid)
    for n in range(count):
        category = categories[n % len(categories)]
        t_max = None
        if category == "frame-edge" and not corner_boxes:
            category = "grazing-box"
        if category == "frame-edge":
            origin, heading = frame_edge_ray(rnd, corner_boxes)
        elif category == "aimed":
            target = point_in_prism(low_shell, high_shell, rnd)
            heading = random_heading(rnd)
            back = rnd.uniform(1200.0, 3000.0)
            origin = [target[a] - back * heading[a] for a in range(3)]
        elif category == "near-parallel":
            target = point_in_prism(low_shell, high_shell, rnd)
            heading = near_parallel_heading(rnd)
            back = rnd.uniform(0.0, 2000.0)
            origin = [target[a] - back * heading[a] for a in range(3)]
        elif category == "grazing-box":
            level, path, corners = rnd.choice(CHILDREN)
            box = model.child_box(grid, corners)
            target = box_surface_point(box, rnd)
            heading = near_parallel_heading(rnd) if rnd.random() < 0.3 else random_heading(rnd)
            back = rnd.uniform(0.0, 2500.0)
            origin = [target[a] - back * heading[a] for a in range(3)]
        elif category == "grazing-shell":
            shell = low_shell if rnd.random() < 0.5 else high_shell
            target = point_in_prism(low_shell, high_shell, rnd, height=0.0 if shell is low_shell else 1.0)
            heading = tilt(shell_normal(shell), 0.5 * math.pi + rnd.uniform(-0.01, 0.01), rnd)
            back = rnd.uniform(500.0, 2000.0)
            origin = [target[a] - back * heading[a] for a in range(3)]
        elif category == "far":
            target = point_in_prism(low_shell, high_shell, rnd)
            heading = random_heading(rnd)
            distance = rnd.choice((1.0e4, 1.0e5, 1.0e6, 5.0e6))
            origin = [target[a] - distance * heading[a] for a in range(3)]
        elif category == "inside":
            target = point_in_prism(low_shell, high_shell, rnd)
            heading = random_heading(rnd)
            back = rnd.uniform(0.0, 50.0)
            origin = [target[a] - back * heading[a] for a in range(3)]
        else:
            target = point_in_prism(low_shell, high_shell, rnd)
            heading = random_heading(rnd)
            back = rnd.uniform(10.0, 800.0)
            origin = [target[a] - back * heading[a] for a in range(3)]
            # ends close to the target, before or after it
            t_max = back * rnd.uniform(0.98, 1.02)
        rays.append((category, origin, heading, t_max))
    return rays


class Tally:
    def __init__(self):
        self.rays = 0
        self.retired = 0
        self.boxes = 0
        self.crossed = 0
        self.misses = []
        self.worst_tau = None
        self.worst_parallel = None
        self.by_category = {}

    def note_margin(self, tau_margin, parallel_margin, where):
        if self.worst_tau is None or tau_margin < self.worst_tau[0]:
            self.worst_tau = (tau_margin, where)
        if parallel_margin is not None:
            if self.worst_parallel is None or parallel_margin < self.worst_parallel[0]:
                self.worst_parallel = (parallel_margin, where)


def check_ray(tally, category, record, triangle_record, boxes, fault):
    frame_origin = [model.field(triangle_record, 28 + 32 * a, 32) for a in range(3)]
    exponent = model.signed(model.field(triangle_record, 124, 8), 8)
    exact = ExactRay(record, frame_origin, exponent)
    state, window = lane_state(record, triangle_record)
    widening = 0 if fault == "widening" else 1
    tally.rays += 1
    counts = tally.by_category.setdefault(category, [0, 0, 0])
    counts[0] += 1
    if state is None:
        tally.retired += 1
    for level, path, box in boxes:
        tally.boxes += 1
        if not exact.crosses(box):
            continue
        tally.crossed += 1
        counts[1] += 1
        where = (category, record, triangle_record, level, path, box)
        if state is None:
            tally.misses.append(("retired", window) + where)
            counts[2] += 1
            continue
        start, stop, parallel_slack = model.slab_interval(state, box, widening)
        tally.note_margin(stop - start, parallel_slack, where)
        if start > stop or (parallel_slack is not None and parallel_slack < 0):
            tally.misses.append(("culled", stop - start) + where)
            counts[2] += 1


def check_rays(rnd, triangles, rays_per_triangle, fault):
    tally = Tally()
    for n in range(triangles):
        low_shell, high_shell = random_triangle(rnd, octant=n % 8, touching=n % 4 == 0)
        exponent = rnd.randint(-8, 3)
        frame_origin = [single(rnd.uniform(-1000.0, 1000.0)) for _ in range(3)]
        triangle_record = model.triangle_record(n + 1, 0, frame_origin, exponent, low_shell, high_shell)
        grid = grid_for(low_shell, high_shell, fault)
        boxes = [(level, path, model.child_box(grid, corners)) for level, path, corners in CHILDREN]
        for category, origin, heading, t_max in make_rays(rnd, low_shell, high_shell, grid, rays_per_triangle):
            record = fp32_ray(frame_origin, exponent, origin, heading, t_max)
            check_ray(tally, category, record, triangle_record, boxes, fault)
    return tally


def review_case(tally, fault):
    """The review's example: a ray at z 460.75 under the minimum shell at z 500."""
    low_shell = [(0, 0, 500), (16, 0, 500), (0, 16, 500)]
    high_shell = [(0, 0, 460), (16, 0, 461), (0, 16, 460)]
    triangle_record = model.triangle_record(1, 1, [0, 0, 0], 0, low_shell, high_shell)
    grid = grid_for(low_shell, high_shell, fault)
    boxes = [(level, path, model.child_box(grid, corners)) for level, path, corners in CHILDREN]
    record = fp32_ray([0, 0, 0], 0, [-100.0, 3.0, 460.75], [1.0, 0.0, 0.0])
    check_ray(tally, "review", record, triangle_record, boxes, fault)


def describe(miss):
    reason, margin, category, record, triangle_record, level, path, box = miss
    if margin is None:
        shown = "no window"
    else:
        shown = "margin %.3f quarter steps" % margin
    return "%s (%s), %s ray %064x triangle %080x level %d path %02x box %s" % (
        reason, shown, category, record, triangle_record, level, path, box)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--fault", choices=("widening", "shell-rounding"))
    parser.add_argument("--triangles", type=int, default=120)
    parser.add_argument("--rays", type=int, default=42, help="rays per triangle")
    parser.add_argument("--prisms", type=int, default=400)
    arguments = parser.parse_args()
    begin = time.time()
    failed = False

    checked, failures = check_prisms(random.Random(SEED_PRISMS), arguments.prisms, arguments.fault)
    print("prisms: %d child boxes at levels 1 to 4, %d not containing their prism" % (checked, len(failures)))
    for failure in failures[:5]:
        print("  prism miss", failure)
    if failures or checked == 0:
        failed = True

    tally = check_rays(random.Random(SEED_RAYS), arguments.triangles, arguments.rays, arguments.fault)
    review_case(tally, arguments.fault)
    print("rays: %d, retired by the transform %d, boxes tested %d, crossed by the exact ray %d, lost of those %d" % (
        tally.rays, tally.retired, tally.boxes, tally.crossed, len(tally.misses)))
    for category, (rays, crossed, misses) in sorted(tally.by_category.items()):
        print("  %-14s rays %5d  crossed boxes %6d  lost %d" % (category, rays, crossed, misses))
    if tally.worst_tau is not None:
        margin, (category, record, triangle_record, level, path, box) = tally.worst_tau
        print("worst margin B - A of a crossed box: %d quarter steps (%s level %d)" % (margin, category, level))
        print("  ray %064x triangle %080x path %02x box %s" % (record, triangle_record, path, box))
    if tally.worst_parallel is not None:
        print("worst margin of a parallel axis: %d grid units (%s level %d)" % (
            tally.worst_parallel[0], tally.worst_parallel[1][0], tally.worst_parallel[1][3]))
    retired = [miss for miss in tally.misses if miss[0] == "retired"]
    culled = [miss for miss in tally.misses if miss[0] == "culled"]
    print("lost: %d by rays retired in the transform, %d culled by the slab test" % (
        len(retired), len(culled)))
    for miss in retired[:5] + culled[:5]:
        print("  miss", describe(miss))
    if tally.misses or tally.crossed == 0:
        failed = True

    print("time %.1f s" % (time.time() - begin))
    print("check_bounds: %s" % ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
