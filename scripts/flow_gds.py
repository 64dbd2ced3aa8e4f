# Stream the final DEF to GDS with the kit's layer map and cell layouts (klayout -zz -r, with -rd def_file, gds_file and vt)
import os
import sys

import pya

kit = os.environ.get("KIT_DIR", "/opt/orfs/flow/platforms/asap7")
tags = {"LVT": "L", "RVT": "R", "SLVT": "SL"}
flavours = [tags[name] for name in vt.split()]  # noqa: F821 (set by -rd)
macros = ["fakeram_256x64", "fakeregfile_64x64"]

# The platform's technology gives the layer map. Its LEF paths are relative and count from the DEF's folder,
# so we name every LEF by its full path, or the GDS would lose its vias with only a warning.
technology = pya.Technology()
technology.load(f"{kit}/KLayout/asap7.lyt")
options = technology.load_layout_options
lefs = [f"{kit}/lef/asap7_tech_1x_201209.lef"]
lefs += [f"{kit}/lef/asap7sc7p5t_28_{tag}_1x_220121a.lef" for tag in flavours]
lefs += [f"{kit}/lef/{name}.lef" for name in macros]
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)  # noqa: F821 (set by -rd)
top = layout.top_cell()

# Standard cells from the kit's GDS replace the LEF outlines
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for tag in flavours:
    layout.read(f"{kit}/gds/asap7sc7p5t_28_{tag}_220121a.gds")

# Only the block's own tree goes out, since the kit's GDS holds every cell of the library
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top.name).copy_tree(top)
out_top = result.top_cell()

# The kit ships no layout for its SRAM models, so only they may stay empty
errors = 0
for index in out_top.each_child_cell():
    child = result.cell(index)
    if child.is_empty() and child.name not in macros:
        print(f"gds: cell {child.name} has no layout")
        errors += 1
if errors:
    sys.exit(1)

result.write(gds_file)  # noqa: F821 (set by -rd)
print(f"gds: wrote {gds_file} with top cell {out_top.name}")  # noqa: F821
