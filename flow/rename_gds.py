"""Copy of a block's GDS whose top cell takes another name, for a level whose hand-off views take its own name."""

import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--top", required=True, help="the top cell's name in the input")
parser.add_argument("--name", required=True, help="the top cell's name in the output")
parser.add_argument("input")
parser.add_argument("output")
arguments = parser.parse_args()

layout = db.Layout()
layout.read(arguments.input)
tops = layout.top_cells()
if len(tops) != 1 or tops[0].name != arguments.top:
    sys.exit(f"rename_gds: the top cells are {[cell.name for cell in tops]}, not {arguments.top} alone")
if layout.cell(arguments.name) is not None:
    sys.exit(f"rename_gds: {arguments.input} already has a cell {arguments.name}")
tops[0].name = arguments.name
layout.write(arguments.output)
