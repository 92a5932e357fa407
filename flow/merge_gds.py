"""GDS of the readout block: the routed DEF streamed by the kit's layer map, with the layouts of the cells and memories."""

import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--map", required=True)
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--gds", action="append", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("output")
arguments = parser.parse_args()

# The LEF files are named one by one with their full paths. Left to the technology file, they would be looked for
# beside the DEF, and the vias would be lost with no more than a warning.
options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.map_file = arguments.map
lefdef.lef_files = arguments.lef
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 2
lefdef.macro_layout_files = arguments.gds
layout = db.Layout()
layout.read(arguments.def_file, options)

# Every cell has a layout, but the memories' empty placeholder cells.
placeholders = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)")
empty = [cell.name for cell in layout.each_cell() if cell.is_empty() and not placeholders.fullmatch(cell.name)]
if empty:
    sys.exit(f"merge_gds: {len(empty)} cells have no layout, such as {empty[0]}")
tops = layout.top_cells()
if len(tops) != 1 or tops[0].name != arguments.top:
    sys.exit(f"merge_gds: the top cells are {[cell.name for cell in tops]}, not {arguments.top} alone")

layout.write(arguments.output)
print(f"merge_gds: {arguments.output}, {layout.cells()} cells")
