# ============================================================================
# gds.py: stream the routed DEF with the kit's cell layouts
# ============================================================================

import os
import re
import sys

import pya


# KLayout's Python ends a script quietly with exit code 0 on sys.exit, so a
# failure prints its reason and leaves through os._exit
def fail(message):
    print(message, file=sys.stderr, flush=True)
    sys.stdout.flush()
    os._exit(1)

technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.map_file = map_file
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.read_lef_with_def = False

# Routing blockages over the macros steer the router and are not layout
options.lefdef_config.produce_blockages = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(top_cell)
if top is None:
    fail(f"gds: no cell {top_cell} in {def_file}")

# Cells from the DEF are LEF abstracts: empty them, keeping the vias, and
# take their layout from the kit's GDS files
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds_files.split():
    layout.read(path)

streamed = pya.Layout()
streamed.dbu = layout.dbu
streamed_top = streamed.create_cell(top_cell)
streamed_top.copy_tree(top)

# The SRAM layouts hold a few empty bit-cell placeholders, which are the
# only cells allowed to stay empty
placeholder = re.compile(
    r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)")
errors = 0
for cell in streamed.each_cell():
    if cell.is_empty() and not placeholder.fullmatch(cell.name):
        print(f"gds: cell {cell.name} has no layout")
        errors += 1
    if cell.cell_index() != streamed_top.cell_index() and cell.parent_cells() == 0:
        print(f"gds: cell {cell.name} is not placed under {top_cell}")
        errors += 1
if errors:
    fail(f"gds: {errors} cells without layout or parent")

streamed.write(output)
print(f"gds: {output} written, {streamed.cells()} cells")
