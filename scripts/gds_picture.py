import sys

import klayout.db as db
import klayout.lay as lay

gds, picture = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 800

# M3 to M7 drawing layers of the platform's map, each in a colour of its own
colors = {30: 0x4f81bd, 40: 0xc0504d, 50: 0x9bbb59, 60: 0x8064a2, 70: 0xf79646}
layout = db.Layout()
layout.read(gds)
bounds = layout.top_cell().dbbox()

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds, False)
view.max_hier()
view.clear_layers()
for layer, color in colors.items():
    node = lay.LayerPropertiesNode()
    node.source = f"{layer}/0"
    node.fill_color = color
    node.frame_color = color
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
view.zoom_box(bounds)
view.save_image(picture, width, int(width * bounds.height() / bounds.width()))
