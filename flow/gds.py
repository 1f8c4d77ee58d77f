import os
import sys

import klayout.db as db

def_path, gds_path = sys.argv[1], sys.argv[2]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
lefs = [
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x128.lef",
    "fakeregfile_64x64.lef",
]
cell_layouts = ["asap7sc7p5t_28_R_220121a.gds", "asap7sc7p5t_28_SL_220121a.gds"]
# the SRAM macros have no layout in the kit, so they keep the pins and outline of their LEF
abstract_cells = {"fakeram_256x128", "fakeregfile_64x64"}

technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.join(platform, "lef", name) for name in lefs]
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(def_path, options)
top = layout.top_cell()

# cell layouts replace the LEF views
replaced = set()
for name in cell_layouts:
    library = db.Layout()
    library.read(os.path.join(platform, "gds", name))
    for library_cell in library.each_cell():
        cell = layout.cell(library_cell.name)
        if cell is None or library_cell.name in replaced:
            continue
        cell.clear()
        cell.copy_tree(library_cell)
        replaced.add(library_cell.name)

missing = []
for cell in top.each_child_cell():
    name = layout.cell(cell).name
    if name not in replaced and name not in abstract_cells and not name.startswith("VIA"):
        missing.append(name)
if missing:
    sys.exit(f"gds: no layout for {len(missing)} cells, such as {sorted(missing)[:5]}")

layout.write(gds_path)
print(f"gds: {top.name} with {len(replaced)} cell layouts merged, {gds_path}")
