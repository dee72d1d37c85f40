# The top's stream: flow/common/stream.py with each cell filled once, since
# the partitions' layouts carry their standard cells too.
import os
import re
import sys

import pya

out_dir = globals()["out_dir"]
design = globals()["design"]
final = os.path.join(out_dir, "final")
platform_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

lefs = []
layouts = []
with open(os.path.join(final, "stream.txt")) as listing:
    for line in listing:
        kind, path = line.split()
        (lefs if kind == "lef" else layouts).append(path)

# LEF paths in the platform's technology count from the DEF's folder, so
# they are given here in full, or the signal vias are lost.
technology = pya.Technology()
technology.load(os.path.join(platform_dir, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(os.path.join(final, design + ".def"), options)
top_index = layout.cell(design).cell_index()

# Every cell but the top and the vias is emptied and filled from its own
# layout, keeping the instances.
#
# A partition's layout holds the standard cells that it uses as well. Each
# cell is filled once, from the first layout that draws it: the emptied cells
# are marked as ghost cells, which a read fills, and a cell that a read has
# already filled is skipped by the next. Added together, as a plain read
# does, the standard cells of the partitions were drawn twice, and the
# sign-off run found spb_part not drawn as in its library (top-drt-4).
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
        cell.ghost_cell = True
#
# A via cell of the top's DEF can share its name with one of a partition's
# layout and differ from it (VIA_VIA56_2_2_66_58 in top-drt-4). The top's
# cell then takes a name of its own, so that the partition is drawn as in
# its library.
def drawing(cell_layout, cell):
    shapes = []
    for index in cell_layout.layer_indexes():
        info = cell_layout.get_info(index)
        for shape in cell.shapes(index).each():
            shapes.append("%d/%d %s" % (info.layer, info.datatype, shape))
    return sorted(shapes)

read_options = pya.LoadLayoutOptions()
read_options.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for path in layouts:
    block = pya.Layout()
    block.read(path)
    for cell in block.each_cell():
        if cell.name.startswith("VIA_") and layout.has_cell(cell.name):
            own = layout.cell(cell.name)
            if drawing(layout, own) != drawing(block, cell):
                print("[INFO] the top's %s is renamed %s_%s." % (cell.name, design, cell.name))
                own.name = "%s_%s" % (design, cell.name)
    layout.read(path, read_options)
    for cell in layout.each_cell():
        if cell.ghost_cell and not cell.is_empty():
            cell.ghost_cell = False

stream = pya.Layout()
stream.dbu = layout.dbu
top = stream.create_cell(design)
top.copy_tree(layout.cell(design))

# The SRAM model has no layout.
errors = 0
allowed_empty = re.compile(r"fakeram_.*")
for cell in stream.each_cell():
    if cell.is_empty() and not allowed_empty.match(cell.name):
        print("[ERROR] %s has no layout." % cell.name)
        errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print("[ERROR] %s is an orphan cell." % cell.name)
        errors += 1

save_options = pya.SaveLayoutOptions()
save_options.format = "GDS2"
stream.write(os.path.join(final, design + ".gds.tmp"), save_options)
os.replace(os.path.join(final, design + ".gds.tmp"), os.path.join(final, design + ".gds"))
print("[INFO] %d cells, %d instances in %s." % (stream.cells(), top.child_instances(), design))
sys.exit(1 if errors else 0)
