#!/usr/bin/env python3
import re
import sys

BLOCK_MASTER = "dtu_lane"
EDGE_UM = 0.5


def read_block_size(lef_path):
    text = open(lef_path).read()
    match = re.search(r"MACRO\s+%s\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)" % BLOCK_MASTER, text, re.S)
    if not match:
        sys.exit("clock crossing: FAIL, no SIZE for %s in %s" % (BLOCK_MASTER, lef_path))
    return float(match.group(1)), float(match.group(2))


def read_def(def_path):
    text = open(def_path).read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    components = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    nets = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.S | re.M)
    if not units or not components or not nets:
        sys.exit("clock crossing: FAIL, %s has no UNITS, COMPONENTS or NETS section" % def_path)
    return int(units.group(1)), components.group(1), nets.group(1)


def block_boxes(components, units, size):
    boxes = {}
    for statement in components.split(";"):
        match = re.search(r"-\s+(\S+)\s+%s\b.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)"
                          % BLOCK_MASTER, statement, re.S)
        if match:
            x, y = int(match.group(2)) / units, int(match.group(3)) / units
            width, height = size if match.group(4) in ("N", "S", "FN", "FS") else size[::-1]
            boxes[match.group(1)] = (x + EDGE_UM, y + EDGE_UM, x + width - EDGE_UM, y + height - EDGE_UM)
    return boxes


def overlaps(segment, box):
    x1, y1, x2, y2 = segment
    return min(x1, x2) < box[2] and max(x1, x2) > box[0] and min(y1, y2) < box[3] and max(y1, y2) > box[1]


def def_clock_segments(nets, units):
    for statement in re.split(r"\n\s*-\s", nets)[1:]:
        name = statement.split()[0]
        if not re.search(r"\+\s+USE\s+CLOCK", statement):
            continue
        for path in re.split(r"\+\s+ROUTED|\bNEW\b", statement)[1:]:
            layer = path.split()[0]
            points = []
            x = y = None
            for token_x, token_y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", path):
                x = x if token_x == "*" else int(token_x) / units
                y = y if token_y == "*" else int(token_y) / units
                points.append((x, y))
            for start, end in zip(points, points[1:]):
                yield name, layer, (start[0], start[1], end[0], end[1])


def guide_segments(guide_path, clock_names):
    name = None
    for line in open(guide_path):
        fields = line.split()
        if len(fields) == 1 and fields[0] not in "()":
            name = fields[0]
        elif len(fields) == 5 and name in clock_names:
            x1, y1, x2, y2 = (int(value) for value in fields[:4])
            yield name, fields[4], (x1, y1, x2, y2)


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit("usage: check_clock_crossing.py LEVEL.def BLOCK.lef [ROUTE.guide]")
    units, components, nets = read_def(sys.argv[1])
    boxes = block_boxes(components, units, read_block_size(sys.argv[2]))
    if not boxes:
        sys.exit("clock crossing: FAIL, no %s instance in %s" % (BLOCK_MASTER, sys.argv[1]))
    if len(sys.argv) == 4:
        clock_names = set(re.findall(r"\n\s*-\s+(\S+)[^;]*?\+\s+USE\s+CLOCK", nets))
        scaled = lambda box: tuple(value * units for value in box)
        boxes = {name: scaled(box) for name, box in boxes.items()}
        segments = guide_segments(sys.argv[3], clock_names)
        source = "guides"
    else:
        segments = def_clock_segments(nets, units)
        source = "routes"
    crossing = {}
    count = 0
    for name, layer, segment in segments:
        count += 1
        for block, box in boxes.items():
            if overlaps(segment, box):
                crossing.setdefault(name, set()).add("%s on %s" % (block, layer))
    if count == 0:
        sys.exit("clock crossing: FAIL, no clock %s read" % source)
    for name in sorted(crossing):
        print("clock crossing: %s over %s" % (name, ", ".join(sorted(crossing[name]))))
    verdict = "FAIL" if crossing else "PASS"
    print("clock crossing: %s, %d clock nets over a block, from %d pieces of %s" % (verdict, len(crossing), count, source))
    return 1 if crossing else 0


if __name__ == "__main__":
    sys.exit(main())
