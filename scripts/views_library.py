"""The hand-off views of several levels read as one library, as the chip reads them.

Each level's GDS top cell, abstract macro, timing model cells and netlist module must carry the level's name, so
no two levels share one. Every other cell that two GDS files share by name (kit cells, memories and the vias that
the merge writes) must have the same shapes on every layer, since the chip keeps one copy of each. With
--bad-input the first via cell of the second level's GDS is read with one shape moved by one database unit.
"""

import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--level", nargs=2, action="append", metavar=("NAME", "FOLDER"), required=True,
                    help="a level and its views folder; give two or more")
parser.add_argument("--bad-input", action="store_true")
arguments = parser.parse_args()

failures = []


def names(path, pattern):
    with open(path) as file:
        return re.findall(pattern, file.read(), re.M)


layouts = {}
for level, folder in arguments.level:
    found = {
        "abstract": names(f"{folder}/{level}.lef", r"^MACRO (\S+)$"),
        "netlist": names(f"{folder}/{level}.v", r"^module (\S+) ?\("),
        "slow model": names(f"{folder}/{level}_slow.lib", r'^\s*cell \("?([^")]+)"?\) \{'),
        "fast model": names(f"{folder}/{level}_fast.lib", r'^\s*cell \("?([^")]+)"?\) \{'),
    }
    layout = db.Layout()
    layout.read(f"{folder}/{level}.gds")
    found["GDS"] = [cell.name for cell in layout.top_cells()]
    for view, cells in found.items():
        if cells != [level]:
            failures.append(f"{level}: the {view} holds {cells}, not {level} alone")
    layouts[level] = layout

if arguments.bad_input:
    layout = layouts[arguments.level[1][0]]
    via = next(cell for cell in layout.each_cell() if cell.name.startswith("VIA") and not cell.is_empty())
    layer = next(index for index in layout.layer_indexes() if not via.shapes(index).is_empty())
    shape = next(iter(via.shapes(layer).each()))
    shape.transform(db.Trans(1, 0))
    print(f"bad input: one shape of {via.name} in {arguments.level[1][0]} moved by one unit")


# A cell's own shapes by layer, and its instances by child name and placement. Children shared by name are
# compared in their own turn, so the whole hierarchy is compared without flattening it.
def shapes(layout, cell):
    by_layer = {}
    for index in layout.layer_indexes():
        if not cell.shapes(index).is_empty():
            by_layer[str(layout.get_info(index))] = db.Region(cell.shapes(index))
    instances = sorted(f"{layout.cell(instance.cell_index).name} {instance.dcplx_trans} {instance.a} {instance.b} "
                       f"{instance.na} {instance.nb}" for instance in cell.each_inst())
    return by_layer, instances


levels = list(layouts)
shared = 0
for first in range(len(levels)):
    for second in range(first + 1, len(levels)):
        a, b = layouts[levels[first]], layouts[levels[second]]
        common = {cell.name for cell in a.each_cell()} & {cell.name for cell in b.each_cell()}
        shared += len(common)
        for name in sorted(common):
            (shapes_a, instances_a), (shapes_b, instances_b) = shapes(a, a.cell(name)), shapes(b, b.cell(name))
            if instances_a != instances_b or shapes_a.keys() != shapes_b.keys() or \
                    any(not (shapes_a[key] ^ shapes_b[key]).is_empty() for key in shapes_a):
                failures.append(f"{levels[first]} and {levels[second]}: cell {name} differs")

for failure in failures:
    print(f"FAIL views library: {failure}")
if failures:
    sys.exit(1)
print(f"PASS views library: {', '.join(levels)} each named alone in GDS, abstract, models and netlist; "
      f"{shared} cells shared by name between pairs, all with equal shapes")
