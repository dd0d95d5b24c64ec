import os
import sys

import pya

env = os.environ
top_name = env["DESIGN"]

# The technology file names its LEFs relative to the DEF's folder, and a DEF read without them loses its vias
# with only a warning. The LEFs are therefore given here by their full paths.
tech = pya.Technology()
tech.load(env["KLAYOUT_TECH"])
options = tech.load_layout_options
options.lefdef_config.lef_files = [env["TECH_LEF"]] + env["CELL_LEFS"].split() + env["MACRO_LEFS"].split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_path, options)  # noqa: F821
top = layout.cell(top_name)
if top is None:
    sys.exit(f"gds: the DEF has no cell {top_name}")

# cell layouts from the kit replace the LEF abstracts; vias stay as the DEF made them
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in env["CELL_GDS"].split():
    layout.read(path)

stream = pya.Layout()
stream.dbu = layout.dbu
stream.create_cell(top_name).copy_tree(top)
top = stream.cell(top_name)

# the kit has no layout for its fake SRAM macros, so they stay empty and sign-off takes them as their LEF pins
macros = {os.path.basename(path)[:-4] for path in env["MACRO_LEFS"].split()}
errors = []
for cell in stream.each_cell():
    if cell.is_empty() and cell.name not in macros:
        errors.append(f"cell {cell.name} has no layout")
    if cell.cell_index() != top.cell_index() and cell.parent_cells() == 0:
        errors.append(f"cell {cell.name} is placed nowhere")

# The signal routing's vias are the technology LEF's (VIA12 to VIA67); without the LEF they vanish with only a
# warning, while the grid's own vias, which the DEF defines, stay. So each of them must be placed. The grid's vias
# come in as VIA_VIA23_1_3_36_36 and the like, and only the exact LEF names count here.
counts = dict.fromkeys(("VIA12", "VIA23", "VIA34", "VIA45", "VIA56", "VIA67"), 0)
for instance in top.each_inst():
    name = instance.cell.name
    for via in counts:
        if name == f"VIA_{via}":
            counts[via] += instance.size()
for via, count in counts.items():
    print(f"gds: {count} {via} placed")
    if not count:
        errors.append(f"no {via} in the routing")

if errors:
    for error in errors:
        print(f"gds: FAIL {error}")
    sys.exit(1)
save = pya.SaveLayoutOptions()
save.format = "GDS2"
stream.write(gds_path, save)  # noqa: F821
print(f"gds: {gds_path} written, {sum(1 for _ in stream.each_cell())} cells")  # noqa: F821

# layout picture: the routing and the cells one level down
view = pya.LayoutView()
view.load_layout(gds_path, True)  # noqa: F821
view.load_layer_props(os.path.join(os.path.dirname(env["KLAYOUT_TECH"]), "asap7.lyp"))
view.add_missing_layers()
view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.min_hier_levels = 0
view.max_hier_levels = 1
view.zoom_fit()
view.save_image(picture, 1800, 960)  # noqa: F821
print(f"gds: {picture} drawn")  # noqa: F821
