import os
import re
import sys

import klayout.db as db

definition, output = sys.argv[1], sys.argv[2]
platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
flavours = ["R", "L", "SL"]
levels = {
    "dtu_lane": (["fakeregfile_64x64", "fakeregfile_32x46", "fakeregfile_128x64"], {}),
    "dtu_top": (["fakeram_256x128", "fakeram7_64x256"], {"dtu_lane": "build/dtu_lane"}),
}
macros, blocks = levels[os.environ["DESIGN"]]

# the memories ship no layout, so their cells stay empty as in the platform's own flow
allowed_empty = re.compile(r"fake(regfile|ram)_.*|fakeram7_.*")

# layer map and reader options from the platform's technology, LEFs named in full
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lefs += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{flavour}_1x_220121a.lef") for flavour in flavours]
lefs += [os.path.join(platform, "lef", f"{macro}.lef") for macro in macros]
lefs += [os.path.abspath(os.path.join(folder, "views", f"{block}.lef")) for block, folder in blocks.items()]
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(definition, options)
top = layout.top_cell()

# cells from the DEF's abstracts are emptied and filled from the cell layouts, vias kept
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for flavour in flavours:
    layout.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{flavour}_220121a.gds"))

merged = db.Layout()
merged.dbu = layout.dbu
design = merged.create_cell(top.name)
design.copy_tree(top)

# hardened blocks from their own GDS, whose cells copy_tree renames where they clash
for block, folder in blocks.items():
    source = db.Layout()
    source.read(os.path.join(folder, "final.gds"))
    target = merged.cell(block)
    if target is None:
        sys.exit(f"gds: no instance of {block}")
    target.clear()
    target.copy_tree(source.cell(block))

errors = 0
for cell in merged.each_cell():
    if cell.is_empty() and not allowed_empty.match(cell.name):
        print(f"gds: cell {cell.name} has no layout")
        errors += 1
    elif cell.is_empty():
        print(f"gds: cell {cell.name} left empty")
    if cell.name != top.name and cell.parent_cells() == 0:
        print(f"gds: orphan cell {cell.name}")
        errors += 1
if errors:
    sys.exit(f"gds: {errors} errors, nothing written")

save = db.SaveLayoutOptions()
save.format = "GDS2"
merged.write(output + ".part", save)
os.replace(output + ".part", output)
print(f"gds: {output} with {merged.cells()} cells")
