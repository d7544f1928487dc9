import csv
import struct
import sys
import zlib

# usage: ir_map.py IR_FOLDER LIMIT_PCT UM_PER_PIXEL PICTURE
folder, limit_pct, step, picture = sys.argv[1], float(sys.argv[2]), float(sys.argv[3]), sys.argv[4]
supply = 0.7


def read_drops(net):
    drops = {}
    with open(f"{folder}/{net}.voltage.csv") as table:
        for row in csv.DictReader(table):
            volts = float(row["Voltage"])
            drop = supply - volts if net == "VDD" else volts
            x = int(float(row["X location"]) / step)
            y = int(float(row["Y location"]) / step)
            # spread each node over its neighbours, so that a macro's single node shows
            for key in ((x + dx, y + dy) for dx in (-1, 0, 1) for dy in (-1, 0, 1)):
                drops[key] = max(drops.get(key, 0.0), drop)
    return drops


def colour(fraction):
    # blue through green and yellow to red at the limit, white above it
    if fraction > 1.0:
        return (255, 255, 255)
    stops = [(0.0, (20, 30, 120)), (0.35, (0, 160, 80)), (0.7, (240, 220, 0)), (1.0, (220, 0, 0))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return tuple(int(a + (b - a) * t) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


maps = [read_drops("VDD"), read_drops("VSS")]
width = max(x for drops in maps for x, _ in drops) + 1
height = max(y for drops in maps for _, y in drops) + 1
for drops in maps:
    for key in [key for key in drops if min(key) < 0]:
        del drops[key]
gap = 4
bar = 6
limit = supply * limit_pct / 100

# VDD map on the left, VSS on the right, north up, colour bar from 0 to the limit below
rows = []
for y in reversed(range(height)):
    row = []
    for index, drops in enumerate(maps):
        for x in range(width):
            row.append(colour(drops[(x, y)] / limit) if (x, y) in drops else (0, 0, 0))
        if index == 0:
            row.extend([(255, 255, 255)] * gap)
    rows.append(row)
total = len(rows[0])
rows.extend([[(255, 255, 255)] * total] * gap)
rows.extend([[colour(x / (total - 1)) for x in range(total)]] * bar)

raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in rows)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))


with open(picture, "wb") as out:
    out.write(b"\x89PNG\r\n\x1a\n")
    out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", total, len(rows), 8, 2, 0, 0, 0)))
    out.write(chunk(b"tEXt", b"Software\x00scripts/ir_map.py"))
    out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    out.write(chunk(b"IEND", b""))
