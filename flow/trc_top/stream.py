# ============================================================================
# stream.py  Top GDS from the final DEF with the lane's layout merged
# ============================================================================
# Run by klayout -b with -rd platform_dir, design, def_file, lane_lef,
# lane_gds and gds_file.

import glob
import os
import sys

import pya

# The platform's technology gives the layer map. Its LEF paths are relative
# to the DEF's folder, so the LEFs are named here by absolute path instead.
technology = pya.Technology()
technology.load(os.path.join(platform_dir, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lef_dir = os.path.join(platform_dir, "lef")
lefs = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")]
lefs += sorted(glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_220121a.lef")))
lefs += [os.path.abspath(lane_lef)]
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(design).cell_index()

# Cells keep only their names from the DEF, and their layouts come from the
# kit's GDS and, for the lane, from the lane's own GDS.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
kit_cells = set()
for gds in sorted(glob.glob(os.path.join(platform_dir, "gds", "asap7sc7p5t_28_*_220121a.gds"))):
    kit = pya.Layout()
    kit.read(gds)
    kit_cells.update(cell.name for cell in kit.each_cell())
    layout.read(gds)

# The lane's standard cells are taken as the kit's cells of the same name.
# Its vias and SRAM black boxes are copied as new cells under the lane's
# prefix, so that a lane via never takes the shapes of a top via of the same
# name. The lane's own shapes and instances then fill the lane cell.
lane = pya.Layout()
lane.read(lane_gds)
lane_top = lane.cell("trc_lane")
lane_target = layout.cell("trc_lane")
if lane_top is None or lane_target is None:
    print("error: trc_lane missing from the lane GDS or the top DEF")
    sys.exit(1)
index_map = {lane_top.cell_index(): lane_target.cell_index()}
copied = [lane_top.cell_index()]
for index in lane_top.called_cells():
    name = lane.cell(index).name
    if name in kit_cells and layout.cell(name) is not None:
        index_map[index] = layout.cell(name).cell_index()
    else:
        index_map[index] = layout.create_cell("trc_lane_" + name).cell_index()
        copied.append(index)
for index in copied:
    source = lane.cell(index)
    target = layout.cell(index_map[index])
    target.copy_shapes(source)
    for inst in source.each_inst():
        array = inst.cell_inst.dup()
        array.cell_index = index_map[array.cell_index]
        target.insert(array)

result = pya.Layout()
result.dbu = layout.dbu
top = result.create_cell(design)
top.copy_tree(layout.cell(design))

errors = 0
for cell in result.each_cell():
    if cell.is_empty() and cell.name != design:
        if cell.name.startswith("trc_lane_fakeram"):
            print("black box: " + cell.name)
        else:
            print("error: no layout for " + cell.name)
            errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print("error: orphan cell " + cell.name)
        errors += 1

result.write(gds_file)
print("cells: %d, errors: %d" % (result.cells(), errors))
sys.exit(1 if errors else 0)
