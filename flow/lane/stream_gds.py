# Routed DEF to GDS with the kit's cell layouts (klayout -zz -rd def=... -rd out=... -rd top=...)

import os
import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
lef_dir = os.path.join(platform, "lef")
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))

# The technology file names its LEFs relative to the DEF's folder, so they are given in full here
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.join(lef_dir, name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x64.lef",
    "fakeregfile_128x64.lef",
)]
lefdef.read_lef_with_def = False
# Halos and the port band region are layout intent, not shapes
lefdef.produce_placement_blockages = False
lefdef.produce_regions = False

# Cells take their drawn layout from the kit, and the SRAM macros, which have none, stay empty black boxes
cell_layouts = []
for name in ("asap7sc7p5t_28_L_220121a.gds", "asap7sc7p5t_28_R_220121a.gds", "asap7sc7p5t_28_SL_220121a.gds"):
    cells = pya.Layout()
    cells.read(os.path.join(platform, "gds", name))
    cell_layouts.append(cells)
lefdef.macro_layouts = cell_layouts
lefdef.macro_resolution_mode = 0

layout = pya.Layout()
def_file = globals()["def"]
layout.read(def_file, options)

top_cells = layout.top_cells()
if len(top_cells) != 1 or top_cells[0].name != top:
    raise RuntimeError(f"stream: expected one top cell {top}, found {[cell.name for cell in top_cells]}")

black_boxes = {"fakeram_256x64", "fakeregfile_128x64"}
empty = {cell.name for cell in layout.each_cell() if cell.is_empty()}
if empty - black_boxes:
    raise RuntimeError(f"stream: cells without layout: {' '.join(sorted(empty - black_boxes))}")
print(f"stream: {def_file} to {out}, black boxes: {' '.join(sorted(empty))}")
# No time stamps, so the same DEF streams to the same file
save = technology.save_layout_options
save.gds2_write_timestamps = False
layout.write(out, save)
