# GDS merge

import os
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
def_file = os.environ["DEF"]
out_file = os.environ["GDS"]

# Read the DEF with the platform's layer map and every LEF the layout was made with
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lef_files += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
lef_files += [os.path.join(platform, "lef", f"{macro}.lef") for macro in ("fakeregfile_128x64", "fakeregfile_64x64", "fakeram_32x46")]
lefdef.lef_files = lef_files
lefdef.macro_layout_files = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in ("R", "L", "SL")]
# Take each cell's layout from its GDS and draw nothing from LEF, so that the macros stay empty boxes
lefdef.macro_resolution_mode = 2
lefdef.read_lef_with_def = False
options.lefdef_config = lefdef

layout = pya.Layout()
layout.read(def_file, options)
print(f"gds: read {def_file}: {layout.cells()} cells")

# Check that every standard cell has a layout and only the macros are empty
top = layout.top_cell()
empty = []
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.is_empty():
        empty.append(cell.name)
macros = [name for name in empty if name.startswith("fake")]
missing = [name for name in empty if not name.startswith("fake")]
print(f"gds: {len(macros)} empty macro cells: {' '.join(sorted(macros))}")
if missing:
    print(f"gds: ERROR cells without a layout: {' '.join(sorted(missing))}")
    sys.exit(1)
if len(macros) != 3:
    print("gds: ERROR expected the three SRAM macro cells")
    sys.exit(1)

layout.write(out_file)
print(f"gds: wrote {out_file}")
