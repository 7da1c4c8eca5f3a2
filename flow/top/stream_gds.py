# Routed top DEF to GDS with the kit's cell layouts and the lanes' own GDS
# (klayout -zz -rd def=... -rd lane_gds=... -rd out=... -rd top=...)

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
)] + [os.path.abspath(lane_lef)]
lefdef.read_lef_with_def = False
lefdef.produce_placement_blockages = False
lefdef.produce_regions = False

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

# Lanes
# The lane cell is emptied and then taken whole from the lane's GDS. Its
# standard cells and vias come back under the same names with the same layout,
# and its SRAM macros stay empty black boxes, as in the lane's own stream.
lane = layout.cell("gce_lane")
if lane is None:
    raise RuntimeError("stream: the DEF places no gce_lane")
lane.clear()
lane_options = pya.LoadLayoutOptions()
lane_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
layout.read(lane_gds, lane_options)
if layout.cell("gce_lane").is_empty():
    raise RuntimeError(f"stream: {lane_gds} holds no gce_lane")

top_cells = layout.top_cells()
if len(top_cells) != 1 or top_cells[0].name != top:
    raise RuntimeError(f"stream: after the lanes, top cells are {[cell.name for cell in top_cells]}")

black_boxes = {"fakeram_256x64", "fakeregfile_128x64"}
empty = {cell.name for cell in layout.each_cell() if cell.is_empty()}
if empty - black_boxes:
    raise RuntimeError(f"stream: cells without layout: {' '.join(sorted(empty - black_boxes))}")
print(f"stream: {def_file} with {lane_gds} to {out}, black boxes: {' '.join(sorted(empty))}")
save = technology.save_layout_options
save.gds2_write_timestamps = False
layout.write(out, save)
