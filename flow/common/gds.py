import os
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

layout.write(gds_file)
print(f"gds: {gds_file}, top cell {top[0].name}, {layout.cells()} cells")
