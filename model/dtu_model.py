#!/usr/bin/env python3
"""Reference model of Snowfield-DTU at its ports, in exact integer arithmetic."""
import argparse
import json
import re
import struct
import sys
from pathlib import Path

MODEL_DIR = Path(__file__).resolve().parent
ROOT_DIR = MODEL_DIR.parent

DIVISIONS = 16
POSITIONS = [(i, j) for j in range(DIVISIONS + 1) for i in range(DIVISIONS + 1 - j)]
BANKS = 6
BANK_SIZES = [27, 27, 27, 24, 24, 24]

RESET_LIMIT = 4
RESET_CULL = 0

TRI_KIND_TRIANGLE = 0
TRI_KIND_CONFIG = 1

STATUS_TRIANGLE_DONE = 1
STATUS_CONFIG_ACK = 2

AXIS_BITS = 34
TAU_MAX_LSB = 102
RAY_ID_LSB = 116
EXP_PARALLEL = 7
TAU_MAX_LIMIT = 16383
T_LIMIT = 1 << 62
PARALLEL_MIN = -2
PARALLEL_MAX = 1026

ROOT = ((0, 0), (DIVISIONS, 0), (0, DIVISIONS))


def position_index(position):
    i, j = position
    return 17 * j - j * (j - 1) // 2 + i


def field(value, lsb, width):
    return (value >> lsb) & ((1 << width) - 1)


def signed(value, width):
    if value >> (width - 1):
        return value - (1 << width)
    return value


def ceil_div(numerator, denominator):
    return -((-numerator) // denominator)


# ieee single fields

class Single:
    __slots__ = ("kind", "sign", "exponent", "significand")

    def __init__(self, bits):
        self.sign = (bits >> 31) & 1
        self.exponent = (bits >> 23) & 0xFF
        fraction = bits & 0x7FFFFF
        self.significand = (1 << 23) + fraction
        if self.exponent == 255:
            self.kind = "nan" if fraction else "inf"
        elif self.exponent == 0:
            # subnormals are read as zero
            self.kind = "zero"
        else:
            self.kind = "normal"

    def floor_scaled(self, shift):
        """floor(value * 2**shift) of a finite value."""
        if self.kind == "zero":
            return 0
        magnitude_shift = self.exponent - 150 + shift
        value = -self.significand if self.sign else self.significand
        if magnitude_shift >= 0:
            return value << magnitude_shift
        return value >> -magnitude_shift


# ray transform

def frame_fields(frame):
    """Frame origin (three Single) and exponent from a triangle record or a tuple."""
    if isinstance(frame, int):
        origin = [Single(field(frame, 28 + 32 * a, 32)) for a in range(3)]
        exponent = signed(field(frame, 124, 8), 8)
        return origin, exponent
    origin_bits, exponent = frame
    return [Single(b) for b in origin_bits], exponent


def transform_fields(ray_record, frame, trace=None):
    """Lane ray fields as a dict, or None for a retired ray. A trace dict, if given,
    receives the frame window of a ray that reaches the frame test."""
    origin = [Single(field(ray_record, 32 * a, 32)) for a in range(3)]
    inverse = [Single(field(ray_record, 96 + 32 * a, 32)) for a in range(3)]
    t_max = Single(field(ray_record, 192, 32))
    ray_id = field(ray_record, 224, 16)
    frame_origin, exponent = frame_fields(frame)

    # retirement on the inputs
    if any(v.kind == "nan" for v in origin + inverse + [t_max]):
        return None
    if any(v.kind == "inf" for v in origin):
        return None
    if any(v.kind == "zero" for v in inverse):
        return None
    if t_max.sign and t_max.kind != "zero":
        return None
    if all(v.kind == "inf" for v in inverse):
        return None
    # a frame origin that is not finite puts every ray out of range
    if any(v.kind in ("nan", "inf") for v in frame_origin):
        return None

    # step 1, origin in 1/256 grid units
    origin_fixed = []
    for a in range(3):
        scaled_ray = origin[a].floor_scaled(8 - exponent)
        scaled_frame = frame_origin[a].floor_scaled(8 - exponent)
        if abs(scaled_ray) >= 1 << 47 or abs(scaled_frame) >= 1 << 47:
            return None
        difference = scaled_ray - scaled_frame
        if abs(difference) >= 1 << 31:
            return None
        origin_fixed.append(difference)

    # step 2, normalized inverse
    finite = [a for a in range(3) if inverse[a].kind == "normal"]
    grid_exponent = {a: inverse[a].exponent - 127 + exponent for a in finite}
    k = min(grid_exponent.values())
    axes = []
    for a in range(3):
        v = inverse[a]
        if v.kind == "inf":
            axes.append({"parallel": True, "infinite": True, "sign": v.sign})
            continue
        e = grid_exponent[a] - k
        if e >= 6:
            axes.append({"parallel": True, "infinite": False, "sign": v.sign, "e": e})
            continue
        significand = (v.significand + (1 << 12)) >> 13
        lane_exponent = e
        if significand == 2048:
            significand = 1024
            lane_exponent = e + 1
        axes.append({
            "parallel": False,
            "sign": v.sign,
            "F": v.significand,
            "e": e,
            "lane_exponent": lane_exponent,
            "m": significand - 1024,
        })

    # step 3, frame entry
    entry = None
    leave = None
    for a in range(3):
        axis = axes[a]
        if axis["parallel"]:
            continue
        direction = -1 if axis["sign"] else 1
        t0 = -direction * origin_fixed[a] * axis["F"] * (1 << axis["e"])
        t1 = t0 + direction * axis["F"] * (1 << (axis["e"] + 18))
        axis["t0"] = t0
        step = direction * axis["F"] * (1 << (axis["e"] + 8))
        near, far = min(t0 - step, t1 + step), max(t0 - step, t1 + step)
        entry = near if entry is None else max(entry, near)
        leave = far if leave is None else min(leave, far)
    if t_max.kind == "inf":
        t_limit = T_LIMIT
    else:
        t_limit = min(t_max.floor_scaled(31 - k), T_LIMIT)
    t_start = max(entry, 0)
    t_end = min(leave, t_limit)
    if trace is not None:
        trace.update(t_start=t_start, t_end=t_end)
    if t_start > t_end:
        return None

    # step 4, lane fields
    tau_max = min(ceil_div(t_end - t_start, 1 << 29), TAU_MAX_LIMIT)
    reach = ceil_div(t_end, 1 << 29) >> 8
    for a in range(3):
        axis = axes[a]
        if not axis["parallel"]:
            axis["c"] = (axis["t0"] - t_start + (1 << 28)) >> 29
            assert abs(axis["c"]) < 1 << 19
            continue
        x = origin_fixed[a] >> 8
        if axis["infinite"]:
            low, high = x - 1, x + 2
        elif axis["sign"]:
            low, high = x - 2 - reach, x + 2
        else:
            low, high = x - 1, x + 2 + reach
        axis["x_min"] = min(max(low, PARALLEL_MIN), PARALLEL_MAX)
        axis["x_max"] = min(max(high, PARALLEL_MIN), PARALLEL_MAX)

    return {
        "axes": axes,
        "tau_max": tau_max,
        "ray_id": ray_id,
        "origin_fixed": origin_fixed,
        "k": k,
        "t_start": t_start,
        "t_end": t_end,
    }


def pack_state(fields):
    state = 0
    for a, axis in enumerate(fields["axes"]):
        if axis["parallel"]:
            word = (EXP_PARALLEL << 30)
            word |= (axis["x_max"] & 0xFFF) << 12
            word |= axis["x_min"] & 0xFFF
        else:
            word = axis["sign"] << 33
            word |= axis["lane_exponent"] << 30
            word |= axis["m"] << 20
            word |= axis["c"] & 0xFFFFF
        state |= word << (AXIS_BITS * a)
    state |= fields["tau_max"] << TAU_MAX_LSB
    state |= fields["ray_id"] << RAY_ID_LSB
    return state


def transform(ray_record, frame):
    """Lane ray state (132 bits), or None for a retired ray."""
    fields = transform_fields(ray_record, frame)
    if fields is None:
        return None
    return pack_state(fields)


def unpack_state(state):
    axes = []
    for a in range(3):
        word = field(state, AXIS_BITS * a, AXIS_BITS)
        exponent = field(word, 30, 3)
        if exponent == EXP_PARALLEL:
            axes.append({
                "parallel": True,
                "x_min": signed(field(word, 0, 12), 12),
                "x_max": signed(field(word, 12, 12), 12),
            })
        else:
            axes.append({
                "parallel": False,
                "sign": field(word, 33, 1),
                "lane_exponent": exponent,
                "m": field(word, 20, 10),
                "c": signed(field(word, 0, 20), 20),
            })
    return {
        "axes": axes,
        "tau_max": field(state, TAU_MAX_LSB, 14),
        "ray_id": field(state, RAY_ID_LSB, 16),
    }


# shell expansion

def triangle_fields(record):
    shells = []
    for base in (132, 222):
        corners = []
        for k in range(3):
            corners.append(tuple(field(record, base + 30 * k + 10 * a, 10) for a in range(3)))
        shells.append(corners)
    return {
        "kind": field(record, 0, 2),
        "id": field(record, 2, 16),
        "count": field(record, 18, 10),
        "min_shell": shells[0],
        "max_shell": shells[1],
    }


def grid_word(shells, position):
    i, j = position
    word = 0
    for a in range(3):
        values = []
        for corners in shells:
            v0, v1, v2 = (corner[a] for corner in corners)
            values.append(16 * v0 + i * (v1 - v0) + j * (v2 - v0))
        low = min(values) // 16
        high = ceil_div(max(values), 16)
        word |= low << (20 * a)
        word |= high << (20 * a + 10)
    return word


def expand(triangle):
    """The 153 grid words of a triangle record (or its field dict), in position order."""
    fields = triangle_fields(triangle) if isinstance(triangle, int) else triangle
    shells = (fields["min_shell"], fields["max_shell"])
    return [grid_word(shells, p) for p in POSITIONS]


def word_bounds(word):
    return [(field(word, 20 * a, 10), field(word, 20 * a + 10, 10)) for a in range(3)]


# pop and slab test

def midpoint(p, q):
    return ((p[0] + q[0]) // 2, (p[1] + q[1]) // 2)


def children(corners):
    a, b, c = corners
    ab, bc, ca = midpoint(a, b), midpoint(b, c), midpoint(c, a)
    return [(a, ab, ca), (ab, b, bc), (ca, bc, c), (bc, ca, ab)]


def pop_positions(corners):
    a, b, c = corners
    return [a, b, c, midpoint(a, b), midpoint(b, c), midpoint(c, a)]


def child_box(grid, corners):
    bounds = [word_bounds(grid[position_index(p)]) for p in corners]
    return [(min(b[a][0] for b in bounds), max(b[a][1] for b in bounds)) for a in range(3)]


def slab_interval(state, box, widening=1):
    """A, B and the smallest slack of the parallel axes, of one box against a lane ray state."""
    ray = unpack_state(state) if isinstance(state, int) else state
    start = 0
    stop = ray["tau_max"]
    parallel_slack = None
    for a in range(3):
        axis = ray["axes"][a]
        low, high = box[a]
        if axis["parallel"]:
            slack = min(high + widening - axis["x_min"], axis["x_max"] - (low - widening))
            parallel_slack = slack if parallel_slack is None else min(parallel_slack, slack)
            continue
        slope = (1024 + axis["m"]) << axis["lane_exponent"]
        if axis["sign"]:
            near = axis["c"] - ((high + widening) * slope >> 8)
            far = axis["c"] - ((low - widening) * slope >> 8)
        else:
            near = axis["c"] + ((low - widening) * slope >> 8)
            far = axis["c"] + ((high + widening) * slope >> 8)
        start = max(start, near)
        stop = min(stop, far)
    return start, stop, parallel_slack


def slab(state, box):
    """(survives, key) of one box against a lane ray state (packed or unpacked)."""
    start, stop, parallel_slack = slab_interval(state, box)
    passes = parallel_slack is None or parallel_slack >= 0
    return passes and start <= stop, start


def pop(grid, state, corners):
    """The four children of one pop in sorted order: (child, corners, box, survives, key)."""
    tested = []
    for number, child in enumerate(children(corners)):
        box = child_box(grid, child)
        survives, key = slab(state, box)
        tested.append((number, child, box, survives, key))
    survivors = sorted((t for t in tested if t[3]), key=lambda t: (t[4], t[0]))
    culled = [t for t in tested if not t[3]]
    return survivors + culled


def traverse(state, grid, limit, cull):
    """Candidates (level, path) in traversal order, and the number of pops."""
    ray = unpack_state(state) if isinstance(state, int) else state
    candidates = []
    pops = 0
    stack = []
    item = (0, 0, ROOT)
    while item is not None:
        level, path, corners = item
        pops += 1
        survivors = [t for t in pop(grid, ray, corners) if t[3]]
        child_level = level + 1
        entries = [(child_level, path | (t[0] << (2 * level)), t[1]) for t in survivors]
        if child_level == limit:
            if cull and entries:
                candidates.append(entries[0][:2])
                break
            candidates.extend(e[:2] for e in entries)
        elif entries:
            stack.append(entries)
        while stack and not stack[-1]:
            stack.pop()
        item = stack[-1].pop(0) if stack else None
    return candidates, pops


# port words

def candidate_word(triangle_id, ray_id, level, path):
    return (1 << 63) | (triangle_id << 46) | (ray_id << 30) | (level << 27) | (path << 19)


def status_word(code, identifier, rejected=0):
    return (1 << 63) | (1 << 62) | (code << 60) | (identifier << 44) | (rejected << 43)


def config_fields(record):
    return {
        "tag": field(record, 2, 16),
        "limit": field(record, 18, 3),
        "cull": field(record, 21, 1),
        "override": field(record, 22, 1),
    }


class Result:
    def __init__(self):
        self.words = []
        self.triangle_pops = []
        self.pops = 0
        self.candidates = 0
        self.rays = 0
        self.retired = 0
        self.triangles = 0


def run(tri_records, rays):
    """Expected port words in canonical order, with pop counts per triangle."""
    result = Result()
    limit = RESET_LIMIT
    cull = RESET_CULL
    next_ray = 0
    for record in tri_records:
        kind = field(record, 0, 2)

        if kind == TRI_KIND_CONFIG:
            config = config_fields(record)
            rejected = int(not 1 <= config["limit"] <= 4)
            if not rejected:
                limit = config["limit"]
                cull = config["cull"]
            result.words.append(status_word(STATUS_CONFIG_ACK, config["tag"], rejected))
            continue
        if kind != TRI_KIND_TRIANGLE:
            continue

        triangle = triangle_fields(record)
        if next_ray + triangle["count"] > len(rays):
            raise ValueError("triangle %d needs more rays than given" % triangle["id"])
        grid = expand(triangle)
        pops = 0
        for ray_record in rays[next_ray:next_ray + triangle["count"]]:
            result.rays += 1
            state = transform(ray_record, record)
            if state is None:
                result.retired += 1
                continue
            candidates, ray_pops = traverse(state, grid, limit, cull)
            pops += ray_pops
            ray_id = field(ray_record, 224, 16)
            for level, path in candidates:
                result.words.append(candidate_word(triangle["id"], ray_id, level, path))
            result.candidates += len(candidates)
        next_ray += triangle["count"]
        result.words.append(status_word(STATUS_TRIANGLE_DONE, triangle["id"]))
        result.triangle_pops.append(pops)
        result.pops += pops
        result.triangles += 1
    if next_ray != len(rays):
        raise ValueError("%d rays belong to no triangle" % (len(rays) - next_ray))
    return result


# self checks

def subtriangles(max_level):
    level = [ROOT]
    found = []
    for _ in range(max_level + 1):
        found += level
        level = [child for t in level for child in children(t)]
    return found


def load_bank_table(path):
    table = json.loads(Path(path).read_text())
    bank = [None] * len(POSITIONS)
    word = [None] * len(POSITIONS)
    for entry in table["positions"]:
        n = entry["index"]
        if position_index((entry["i"], entry["j"])) != n:
            raise ValueError("bank table position %d is misnumbered" % n)
        bank[n] = entry["bank"]
        word[n] = entry["word"]
    return bank, word


def load_bank_package():
    text = (ROOT_DIR / "rtl" / "common" / "dtu_bank_table_pkg.sv").read_text()
    entries = re.findall(r"8'd(\d+): entry = \{3'd(\d+), 5'd(\d+)\};", text)
    return {int(n): (int(b), int(w)) for n, b, w in entries}


def check_bank_table(path=MODEL_DIR / "bank_table.json"):
    errors = []
    bank, word = load_bank_table(path)
    if None in bank:
        return ["bank table misses positions"]

    found = subtriangles(3)
    upright = 0
    for t in found:
        (ai, aj), (bi, bj), (ci, cj) = t
        if (bi - ai) > 0 or (cj - aj) > 0:
            upright += 1
        banks = {bank[position_index(p)] for p in pop_positions(t)}
        if len(banks) != BANKS:
            errors.append("pop %s reads banks %s" % (t, sorted(banks)))
    if len(found) != 85 or upright in (0, 85):
        errors.append("expected 85 subtriangles in both orientations, got %d" % len(found))

    for k in range(len(POSITIONS) // 2):
        if bank[2 * k] == bank[2 * k + 1]:
            errors.append("positions %d and %d share bank %d" % (2 * k, 2 * k + 1, bank[2 * k]))

    for b in range(BANKS):
        words = sorted(word[n] for n in range(len(POSITIONS)) if bank[n] == b)
        if words != list(range(BANK_SIZES[b])):
            errors.append("bank %d holds words %s" % (b, words))

    package = load_bank_package()
    if len(package) != len(POSITIONS):
        errors.append("bank package has %d entries" % len(package))
    for n in range(len(POSITIONS)):
        if package.get(n) != (bank[n], word[n]):
            errors.append("bank package differs at position %d" % n)
    return errors


def single_bits(value):
    return struct.unpack(">I", struct.pack(">f", value))[0]


def ray_record(origin, inverse, t_max, ray_id):
    record = 0
    for a in range(3):
        record |= origin[a] << (32 * a)
        record |= inverse[a] << (96 + 32 * a)
    record |= t_max << 192
    record |= ray_id << 224
    return record


def triangle_record(triangle_id, count, frame_origin, exponent, min_shell, max_shell):
    record = TRI_KIND_TRIANGLE | (triangle_id << 2) | (count << 18)
    for a in range(3):
        record |= frame_origin[a] << (28 + 32 * a)
    record |= (exponent & 0xFF) << 124
    for base, corners in ((132, min_shell), (222, max_shell)):
        for k in range(3):
            for a in range(3):
                record |= corners[k][a] << (base + 30 * k + 10 * a)
    return record


def config_record(tag, limit, cull, override):
    return TRI_KIND_CONFIG | (tag << 2) | (limit << 18) | (cull << 21) | (override << 22)


INF = 0x7F800000
NEG_INF = 0xFF800000
NAN = 0x7FC00000


def check_cases():
    errors = []

    def expect(name, got, wanted):
        if got != wanted:
            errors.append("%s: got %r, expected %r" % (name, got, wanted))

    zero_frame = ([0, 0, 0], 0)

    # straight down z through (512.5, 300.25), origin above the frame
    down = ray_record(
        [single_bits(512.5), single_bits(300.25), single_bits(2000.0)],
        [INF, INF, single_bits(-1.0)], INF, 7)
    fields = transform_fields(down, zero_frame)
    z = fields["axes"][2]
    expect("down z fields", (z["sign"], z["lane_exponent"], z["m"], z["c"]), (1, 0, 0, 4100))
    expect("down tau_max", fields["tau_max"], 4104)
    expect("down x interval", (fields["axes"][0]["x_min"], fields["axes"][0]["x_max"]), (511, 514))
    expect("down y interval", (fields["axes"][1]["x_min"], fields["axes"][1]["x_max"]), (299, 302))
    state = transform(down, zero_frame)
    wanted_state = (1 << 33 | 4100) << 68
    wanted_state |= ((7 << 30) | (302 << 12) | 299) << 34
    wanted_state |= (7 << 30) | (514 << 12) | 511
    wanted_state |= (4104 << 102) | (7 << 116)
    expect("down state", state, wanted_state)

    # z planes 99 and 111 give tau 3704 and 3656
    expect("down slab hit", slab(state, [(500, 520), (290, 310), (100, 110)]), (True, 3656))
    expect("down slab beside", slab(state, [(516, 520), (290, 310), (100, 110)])[0], False)
    expect("down slab touching", slab(state, [(515, 520), (290, 310), (100, 110)])[0], True)

    # the ray enters at plane 1025, so t_max of 1000 ends it 25 grid units later and 900 before it enters
    short = ray_record(
        [single_bits(512.5), single_bits(300.25), single_bits(2000.0)],
        [INF, INF, single_bits(-1.0)], single_bits(1000.0), 8)
    short_fields = transform_fields(short, zero_frame)
    expect("short tau_max", short_fields["tau_max"], 100)
    expect("short retired", transform_fields(
        ray_record([single_bits(512.5), single_bits(300.25), single_bits(2000.0)],
                   [INF, INF, single_bits(-1.0)], single_bits(900.0), 8), zero_frame), None)

    # significand rounding up to 2048 moves into the exponent
    inverse = 0x3FFFF000 | 0x800
    along = ray_record(
        [single_bits(-10.0), single_bits(100.0), single_bits(100.0)],
        [inverse, INF, INF], INF, 9)
    along_fields = transform_fields(along, zero_frame)
    x = along_fields["axes"][0]
    expect("along rounding", (x["m"], x["lane_exponent"]), (0, 1))

    # retirements
    good = [single_bits(1.0)] * 3
    for name, record in (
        ("nan origin", ray_record([NAN] + good[1:], good, INF, 1)),
        ("infinite origin", ray_record([INF] + good[1:], good, INF, 1)),
        ("zero inverse", ray_record(good, [0] + good[1:], INF, 1)),
        ("subnormal inverse", ray_record(good, [1] + good[1:], INF, 1)),
        ("negative t_max", ray_record(good, good, single_bits(-1.0), 1)),
        ("nan t_max", ray_record(good, good, NAN, 1)),
        ("all infinite", ray_record(good, [INF, NEG_INF, INF], INF, 1)),
        ("far origin", ray_record([single_bits(1e30)] + good[1:], good, INF, 1)),
    ):
        expect(name, transform(record, zero_frame), None)
    expect("negative zero t_max", transform(ray_record(
        [single_bits(5.0)] * 3, good, 0x80000000, 1), zero_frame) is None, False)

    # grid word rounding of a shell below the other (positions on the ab edge)
    flat = {"min_shell": [(0, 0, 500), (16, 0, 500), (0, 16, 500)],
            "max_shell": [(0, 0, 460), (16, 0, 461), (0, 16, 460)]}
    grid = expand(flat)
    expect("grid word at (8, 0)", word_bounds(grid[position_index((8, 0))]), [(8, 8), (0, 0), (460, 500)])
    expect("grid word at (16, 0)", word_bounds(grid[position_index((16, 0))]), [(16, 16), (0, 0), (461, 500)])
    expect("grid word at (1, 0)", word_bounds(grid[position_index((1, 0))]), [(1, 1), (0, 0), (460, 500)])

    # flat triangle hit straight on at (100, 100), then at (250, 250) where two root boxes overlap
    plane = {"min_shell": [(0, 0, 100), (1000, 0, 100), (0, 1000, 100)],
             "max_shell": [(0, 0, 110), (1000, 0, 110), (0, 1000, 110)]}
    grid = expand(plane)
    down_at = lambda x, y, ray_id: ray_record(
        [single_bits(x), single_bits(y), single_bits(2000.0)], [INF, INF, single_bits(-1.0)], INF, ray_id)
    hit = transform(down_at(100.0, 100.0, 3), zero_frame)
    expect("hit limit 2", traverse(hit, grid, 2, 0), ([(2, 0), (2, 12)], 3))
    expect("hit limit 4", traverse(hit, grid, 4, 0), ([(4, 0x30), (4, 0xF0)], 7))
    expect("hit limit 4 cull", traverse(hit, grid, 4, 1), ([(4, 0x30)], 5))
    overlap = transform(down_at(250.0, 250.0, 4), zero_frame)
    expect("overlap limit 1", traverse(overlap, grid, 1, 0), ([(1, 0), (1, 3)], 1))
    expect("overlap limit 1 cull", traverse(overlap, grid, 1, 1), ([(1, 0)], 1))

    # port order with a rejected packet ahead of the first triangle
    tri = triangle_record(5, 2, [0, 0, 0], 0, plane["min_shell"], plane["max_shell"])
    records = [config_record(1, 5, 1, 0), tri, config_record(2, 1, 0, 1), tri]
    rays = [down_at(100.0, 100.0, 3), down_at(250.0, 250.0, 4)] * 2
    result = run(records, rays)
    expect("run head", result.words[:3], [
        status_word(STATUS_CONFIG_ACK, 1, 1), candidate_word(5, 3, 4, 0x30), candidate_word(5, 3, 4, 0xF0)])
    expect("run tail", result.words[-6:], [
        status_word(STATUS_CONFIG_ACK, 2, 0),
        candidate_word(5, 3, 1, 0), candidate_word(5, 3, 1, 3),
        candidate_word(5, 4, 1, 0), candidate_word(5, 4, 1, 3),
        status_word(STATUS_TRIANGLE_DONE, 5)])
    expect("run pops", result.triangle_pops[1], 2)
    return errors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", action="store_true")
    parser.add_argument("--bank-table", type=Path, default=MODEL_DIR / "bank_table.json")
    arguments = parser.parse_args()
    if not arguments.check:
        parser.error("nothing to do, give --check")
    errors = []
    try:
        errors += check_bank_table(arguments.bank_table)
        errors += check_cases()
    except Exception as error:
        errors.append("self check crashed: %r" % error)
    for error in errors:
        print("error:", error)
    if errors:
        print("dtu_model check: FAIL (%d errors)" % len(errors))
        return 1
    print("dtu_model check: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
