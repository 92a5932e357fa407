"""Standard cell area of a readout netlist by unit and by cell class, and the memories' keep-outs by side.

Cells that synthesis or the layout left without a unit's name (yosys-style _N_ names, repair and hold buffers)
count to the unit of the first named cell that they drive, found breadth first. The clock and reset trees, the
spares, the port cells and the tie cells are counted apart as block-wide structures.
"""

import argparse
import collections
import fnmatch
import re

UNITS = [
    ("lanes", r"g_lane\["),
    ("capture", r"u_capture\."),
    ("window", r"u_window\."),
    ("serializer", r"u_serializer\."),
    ("kernel", r"u_kernel\."),
    ("averager", r"u_averager\."),
    ("drain", r"u_drain\."),
    ("reset synchronizers", r"u_(core|ring)_reset\."),
    ("ring node", r"u_ring\."),
    ("configuration", r"u_config\."),
    ("memory wrappers", r"u_(sum_[iq][01]|weights)\."),
]

BLOCK_WIDE = [
    ("clock tree", r"(clkbuf|clock_leaf)"),
    ("reset trees", r"reset_(core|ring)_"),
    ("spares", r"spare_"),
    ("port cells", r"(input|output)[0-9]+$|scan_(in|out)_buffer|port_buffer_"),
]


def read_lef(paths):
    sizes, outputs, macro = {}, collections.defaultdict(set), None
    for path in paths:
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE" and macro:
                sizes[macro] = float(words[1]) * float(words[3])
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and pin and words[1] == "OUTPUT":
                outputs[macro].add(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return sizes, outputs


def read_netlist(path):
    text = open(path).read()
    cells = []
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", body, re.S):
            pins[pin] = net
        cells.append((master, name.lstrip("\\"), pins))
    return cells


def cell_class(master, name):
    if master.startswith(("sg13g2_fill", "sg13g2_decap")):
        return None
    if name.startswith("spare_"):
        return "spares"
    if re.match(r"sg13g2_(s?dfrbp|dfrbpq|sdfrbpq)", master):
        return "flip-flops"
    if "gcp" in master:
        return "clock gates"
    for label, pattern in BLOCK_WIDE:
        if re.match(pattern, name):
            return label
    if name.startswith("hold"):
        return "hold buffers"
    if re.match(r"(rebuffer|fanout|load_slew|remap|split|wire|max_length)", name):
        return "repair buffers"
    if master.startswith("sg13g2_tie"):
        return "tie cells"
    if master.startswith("sg13g2_antenna"):
        return "antenna diodes"
    return "combinational"


def unit_of_name(name):
    for label, pattern in UNITS:
        if re.match(pattern, name):
            return label
    return None


def attribute(cells, outputs):
    loads = collections.defaultdict(list)
    driven = collections.defaultdict(list)
    for index, (master, name, pins) in enumerate(cells):
        for pin, net in pins.items():
            if pin in outputs.get(master, ()):
                driven[index].append(net)
            else:
                loads[net].append(index)
    units = [unit_of_name(name) for _, name, _ in cells]
    for start in range(len(cells)):
        if units[start]:
            continue
        seen, queue, found = {start}, collections.deque([start]), None
        while queue and not found:
            index = queue.popleft()
            for net in driven[index]:
                for load in loads.get(net, ()):
                    if units[load]:
                        found = units[load]
                        break
                    if load not in seen:
                        seen.add(load)
                        queue.append(load)
                if found:
                    break
        units[start] = found or "top level"
    return units


def keepouts(def_path, halo_pin, halo_edge, wide_edges, lef_sizes):
    text = open(def_path).read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / scale for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    memories = []
    for name, master, x, y, orientation in re.findall(
            r"- (\S+) (RM_\S+)\s+\+ (?:FIXED|PLACED|FIRM) \( (\S+) (\S+) \) (\S+)", text):
        width, height = lef_sizes[master]
        memories.append((name.replace("\\", ""), float(x) / scale, float(y) / scale, width, height, orientation))
    rows = []
    boxes = []
    for name, x, y, width, height, orientation in memories:
        pins_south = orientation in ("N", "FN")
        halo = {"south": halo_edge, "north": halo_edge, "west": halo_edge, "east": halo_edge}
        halo["south" if pins_south else "north"] = halo_pin
        for pattern, edge, value in wide_edges:
            if fnmatch.fnmatch(name.replace("\\", ""), pattern):
                halo[edge] = float(value)
        box = (max(die[0], x - halo["west"]), max(die[1], y - halo["south"]), min(die[2], x + width + halo["east"]),
               min(die[3], y + height + halo["north"]))
        boxes.append(box)
        sides = {
            "south": (box[2] - box[0]) * max(0.0, y - box[1]),
            "north": (box[2] - box[0]) * max(0.0, box[3] - y - height),
            "west": max(0.0, x - box[0]) * height,
            "east": max(0.0, box[2] - x - width) * height,
        }
        rows.append((name, "south" if pins_south else "north", width * height, sides))
    return rows, union(boxes)


def union(boxes):
    xs = sorted({value for box in boxes for value in (box[0], box[2])})
    ys = sorted({value for box in boxes for value in (box[1], box[3])})
    area = 0.0
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            if any(box[0] <= x0 and x1 <= box[2] and box[1] <= y0 and y1 <= box[3] for box in boxes):
                area += (x1 - x0) * (y1 - y0)
    return area


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--halo-pin", type=float)
    parser.add_argument("--halo-edge", type=float)
    parser.add_argument("--halo-wide", nargs=3, action="append", default=[], metavar=("MEMORY", "EDGE", "UM"))
    arguments = parser.parse_args()

    sizes, outputs = read_lef(arguments.lef)
    cells = read_netlist(arguments.netlist)
    units = attribute(cells, outputs)
    by_class, by_unit, counts = collections.Counter(), collections.Counter(), collections.Counter()
    matrix = collections.Counter()
    total = 0.0
    for (master, name, _), unit in zip(cells, units):
        if master.startswith("RM_"):
            continue
        label = cell_class(master, name)
        if label is None:
            continue
        if master not in sizes:
            raise SystemExit(f"area breakdown: no size for {master} ({name})")
        area = sizes[master]
        total += area
        by_class[label] += area
        counts[label] += 1
        if label in dict(BLOCK_WIDE) or label in ("spares", "tie cells"):
            unit = "block-wide"
        by_unit[unit] += area
        matrix[unit, label] += area

    print(f"standard cells: {sum(counts.values())} cells, {total:.0f} um2")
    print("\nby cell class")
    for label, area in by_class.most_common():
        print(f"  {label:22s} {counts[label]:6d} {area:10.0f} {100 * area / total:5.1f}%")
    print("\nby unit")
    for unit, area in by_unit.most_common():
        flops = matrix[unit, "flip-flops"]
        print(f"  {unit:22s} {area:10.0f} {100 * area / total:5.1f}%  flip-flops {flops:9.0f}")

    if arguments.def_file:
        memory_sizes = {}
        for path in arguments.lef:
            text = open(path).read()
            for macro, width, height in re.findall(r"MACRO (RM_\S+).*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S):
                memory_sizes[macro] = (float(width), float(height))
        rows, keepout = keepouts(arguments.def_file, arguments.halo_pin, arguments.halo_edge, arguments.halo_wide,
                                 memory_sizes)
        wide = "".join(f", {edge} of {pattern} {value} um" for pattern, edge, value in arguments.halo_wide)
        print(f"\nkeep-outs (halo {arguments.halo_pin} um at the pins, {arguments.halo_edge} um elsewhere{wide})")
        print(f"  {'memory':12s} {'pins':6s} {'memory':>9s} {'south':>8s} {'north':>8s} {'west':>8s} {'east':>8s}")
        memory_total = halo_total = 0.0
        for name, pins, area, sides in rows:
            memory_total += area
            halo_total += sum(sides.values())
            print(f"  {name:12s} {pins:6s} {area:9.0f} " + " ".join(f"{sides[side]:8.0f}" for side in ("south", "north", "west", "east")))
        print(f"  memories {memory_total:.0f} um2, halos {halo_total:.0f} um2 by side, "
              f"{memory_total + halo_total - keepout:.0f} um2 of it counted twice, keep-outs {keepout:.0f} um2 as a union")


if __name__ == "__main__":
    main()
