import os
import re
import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
sram_dir = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram")
sram = "RM_IHPSG13_1P_256x32_c2_bm_bist"

options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.map_file = os.path.join(platform, "sg13g2.map")
lefdef.lef_files = [
    os.path.join(platform, "lef", "sg13g2_tech.lef"),
    os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
    os.path.join(sram_dir, "lef", sram + ".lef"),
] + [os.path.abspath(path) for path in globals().get("block_lefs", "").split()]
lefdef.read_lef_with_def = False

# the cells' own layouts stand in for their abstracts; the reader takes relative paths from the
# DEF's folder, so the blocks' paths are made absolute
lefdef.macro_layout_files = [
    os.path.join(platform, "gds", "sg13g2_stdcell.gds"),
    os.path.join(sram_dir, "gds", sram + ".gds"),
] + [os.path.abspath(path) for path in globals().get("block_gds", "").split()]
lefdef.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cells()
if len(top) != 1:
    raise RuntimeError(f"expected one top cell, found {[cell.name for cell in top]}")

# a cell placed in the design that came only from its abstract has no layout; the SRAM's
# own empty bit-cell frames are left alone
placed = {layout.cell(index).name for index in top[0].each_child_cell()}
empty = [cell.name for cell in layout.each_cell() if cell.is_empty() and cell.name in placed]
if empty:
    raise RuntimeError(f"cells without a layout: {', '.join(sorted(empty)[:10])}")

# The blocks' layouts bring their own copies of the kit's cells, which the reader renames (NAME$1). Sign-off
# knows the kit's SRAM by name and checks a renamed copy as drawn, where its own pins lie off the grid. Each copy
# that equals the cell of that name is merged into it, and one that differs stops the merge.
def base_name(name):
    match = re.fullmatch(r"(.*)\$\d+", name)
    return match.group(1) if match else name


def signature(cell):
    shapes = sorted((str(layout.get_info(index)), cell.shapes(index).size()) for index in layout.layer_indexes()
                    if not cell.shapes(index).is_empty())
    children = sorted((base_name(instance.cell.name), str(instance.cplx_trans), instance.size())
                      for instance in cell.each_inst())
    return (str(cell.bbox()), tuple(shapes), tuple(children))


copies = {}
for cell in layout.each_cell():
    if base_name(cell.name) != cell.name and layout.has_cell(base_name(cell.name)):
        copies[cell.cell_index()] = layout.cell(base_name(cell.name)).cell_index()
differing = [layout.cell(copy).name for copy, original in copies.items()
             if signature(layout.cell(copy)) != signature(layout.cell(original))]
if differing:
    raise RuntimeError(f"cells that differ between the levels under one name: {', '.join(sorted(differing)[:10])}")
for cell in list(layout.each_cell()):
    for instance in list(cell.each_inst()):
        if instance.cell_index in copies:
            instance.cell_index = copies[instance.cell_index]
for copy in copies:
    if layout.is_valid_cell_index(copy) and layout.cell(copy).parent_cells() == 0:
        layout.prune_cell(copy, -1)
renamed = [cell.name for cell in layout.each_cell() if base_name(cell.name) != cell.name]
if renamed:
    raise RuntimeError(f"renamed cells left after the merge: {', '.join(sorted(renamed)[:10])}")
print(f"gds: {len(copies)} copies of the kit's and the blocks' cells merged into their originals")

# A GDS carries its write time in its library and structure headers. Zero times make a rebuild byte for byte the same.
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(gds_file, save_options)
print(f"gds: {gds_file}, top cell {top[0].name}, {len(list(layout.each_cell()))} cells")
