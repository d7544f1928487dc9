import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

definition, picture = sys.argv[1], sys.argv[2]
extra_lefs = sys.argv[3:]
platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")

# master sizes from the LEF abstracts
sizes = {}
lefs = [os.path.join(platform, name) for name in os.listdir(platform) if name.endswith(".lef")] + extra_lefs
for path in lefs:
    master = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            master = words[1]
        elif master and len(words) >= 4 and words[0] == "SIZE":
            sizes[master] = (float(words[1]), float(words[3]))
            master = None

# die and placed components of the DEF
text = open(definition).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
components = re.search(r"\nCOMPONENTS \d+ ;(.*?)END COMPONENTS", text, re.S).group(1)
placed = re.compile(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", re.S)

layout = db.Layout()
layout.dbu = 1.0 / units
top = layout.create_cell("picture")
outline = layout.layer(1, 0)
cells = layout.layer(2, 0)
macros = layout.layer(3, 0)
top.shapes(outline).insert(db.Box(die[0], die[1], die[2], die[3]))
for entry in components.split(";"):
    found = placed.search(entry)
    if not found or found.group(2) not in sizes:
        continue
    name, master, x, y, orient = found.groups()
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = db.Box(int(x), int(y), int(x) + int(width * units), int(y) + int(height * units))
    big = width * height > 20.0
    top.shapes(macros if big else cells).insert(box)

scratch = picture + ".gds"
layout.write(scratch)
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(scratch, False)
view.max_hier()
colors = {1: (0xffffff, 0x000000), 2: (0x7fa7d7, 0x7fa7d7), 3: (0xd98c3f, 0x6b3b0b)}
for node in view.each_layer():
    fill, frame = colors.get(node.source_layer, (0xffffff, 0x000000))
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = 0
view.zoom_fit()
view.save_image(picture, 600, int(600 * (die[3] - die[1]) / (die[2] - die[0])))
os.remove(scratch)
