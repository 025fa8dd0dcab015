import os
import re
import sys

import pya

platform = os.environ["PLATFORM_DIR"]
top_name = os.environ["DESIGN_TOP"]
black_boxes = re.compile(os.environ["GDS_BLACK_BOXES"])

# READ THE DEF
# The LEF paths are given in full, because the platform's technology file
# names them relative to the DEF's folder and the vias would be lost.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lef_files += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
lef_files += [os.path.join(platform, "lef", f"{macro}.lef") for macro in os.environ["MACROS"].split()]
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(in_def, options)
top = layout.cell(top_name)

# CELL LAYOUTS
# The abstracts from the LEFs are dropped and the kit's GDS is read in their
# place. The fakeram and fakeregfile macros have no GDS and stay empty.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for vt in ("R", "L", "SL"):
    layout.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds"))

stream = pya.Layout()
stream.dbu = layout.dbu
stream.create_cell(top_name).copy_tree(top)

errors = 0
for cell in stream.each_cell():
    if cell.is_empty() and cell.name != top_name:
        if black_boxes.match(cell.name):
            print(f"gds: {cell.name} kept as a black box")
        else:
            print(f"gds: ERROR {cell.name} has no layout")
            errors += 1
    if cell.name != top_name and cell.parent_cells() == 0:
        print(f"gds: ERROR orphan cell {cell.name}")
        errors += 1
if errors:
    sys.exit(1)

stream.write(out_gds)
print(f"gds: wrote {out_gds} with {stream.cells()} cells")
