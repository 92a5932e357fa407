#!/usr/bin/env python3
"""Power of the final netlist by class and by top-level instance.

Reads the final netlist and a power report with one row per instance (instance, cell, internal, switching,
leakage and total power in W). Registers, clock gates and macros belong to the instance in their name.
Synthesis flattens the logic, so a logic cell is given to the instance whose registers are nearest in its
fanout, counted in cells; a cell that reaches only output ports goes to the top level. Clock buffers and
gates form the clock network, and the reset trees' buffers the reset network.
"""

import argparse
import collections
import re
import sys

sys.setrecursionlimit(100000)

CELL = re.compile(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\\\S+|\w+)\s*\(")
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
OUTPUTS = ("X", "Y", "Q", "Q_N", "GCLK", "A_DOUT", "B_DOUT", "L_HI", "L_LO")


def cells(path):
    text = open(path).read()
    for block in re.split(r";\s*\n", text):
        lines = block.strip().splitlines()
        if not lines:
            continue
        match = CELL.match(lines[0])
        if match:
            pins = {pin: net.strip().lstrip("\\").strip() for pin, net in PIN.findall(block)}
            yield match.group(1), match.group(2).lstrip("\\"), pins


def owner(instance):
    """Top-level instance of a named cell."""
    first = instance.split(".")[0]
    if first.startswith("spare_"):
        return "spare cells"
    return first if "." in instance else None


def is_register(cell):
    return re.match(r"sg13g2_s?dfr", cell) is not None


def is_output(pin):
    return pin in OUTPUTS or pin.startswith("A_DOUT") or pin.startswith("B_DOUT")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("power")
    arguments = parser.parse_args()

    kinds, pins_of = {}, {}
    loads = collections.defaultdict(list)
    for cell, instance, pins in cells(arguments.netlist):
        if re.search(r"fill|decap|tap|antenna", cell):
            continue
        kinds[instance] = cell
        pins_of[instance] = pins
        for pin, net in pins.items():
            base = re.sub(r"\[\d+\]$", "", pin)
            if not is_output(base):
                loads[net].append((instance, pin))

    # clock network: buffers and gates reached from the clock ports through buffer inputs and gate clocks
    clock = set()
    frontier = ["clk", "ring_clk"]
    while frontier:
        net = frontier.pop()
        for load, pin in loads[net]:
            cell = kinds[load]
            if load in clock:
                continue
            if (pin == "A" and re.match(r"sg13g2_(buf|inv)", cell)) or (pin == "CLK" and "lgcp" in cell):
                clock.add(load)
                frontier.extend(net for pin, net in pins_of[load].items() if is_output(pin))

    # reset network: buffers reached from the reset synchronizers' outputs
    reset = set()
    frontier = [net for instance, pins in pins_of.items() if re.match(r"u_(core|ring)_reset\.", instance)
                for pin, net in pins.items() if pin == "Q"]
    # The scan-mode bypass of each synchronizer is a logic cell ahead of the buffers.
    first = set(frontier)
    while frontier:
        net = frontier.pop()
        for load, pin in loads[net]:
            cell = kinds[load]
            bypass = net in first and not is_register(cell) and not cell.startswith("RM_IHPSG13") and "lgcp" not in cell
            if load not in reset and ((pin == "A" and re.match(r"sg13g2_(buf|inv)", cell)) or bypass):
                reset.add(load)
                frontier.extend(net for pin, net in pins_of[load].items() if is_output(pin))

    endpoint = {}
    for instance, cell in kinds.items():
        if is_register(cell) or "lgcp" in cell or cell.startswith("RM_IHPSG13"):
            endpoint[instance] = owner(instance) or "top level"

    nearest = {}

    def reach(net):
        """(distance, Counter of instances) of the nearest registers in the fanout of a net."""
        if net in nearest:
            return nearest[net]
        nearest[net] = (10 ** 9, collections.Counter())
        best, found = 10 ** 9, collections.Counter()
        for load, pin in loads[net]:
            if load in endpoint:
                distance, counter = 0, collections.Counter({endpoint[load]: 1})
            else:
                distance, counter = 10 ** 9, collections.Counter()
                for output in (n for p, n in pins_of[load].items() if is_output(p)):
                    d, c = reach(output)
                    if d + 1 < distance:
                        distance, counter = d + 1, collections.Counter(c)
                    elif d + 1 == distance:
                        counter.update(c)
            if distance < best:
                best, found = distance, counter
            elif distance == best:
                found.update(counter)
        nearest[net] = (best, found)
        return nearest[net]

    rows = collections.defaultdict(lambda: collections.defaultdict(float))
    classes = collections.defaultdict(lambda: [0.0, 0.0, 0.0, 0.0])
    seen = 0
    for line in open(arguments.power):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "instance" or fields[0] not in kinds:
            continue
        seen += 1
        instance, cell = fields[0], fields[1]
        internal, switching, leakage, total = (float(x) * 1e3 for x in fields[2:6])
        if instance in clock:
            kind, place = "clock network", owner(instance) or "clock tree"
        elif instance in reset:
            kind, place = "reset network", "reset trees"
        elif cell.startswith("RM_IHPSG13"):
            kind, place = "memories", owner(instance)
        elif is_register(cell):
            kind, place = "registers", owner(instance) or "top level"
        elif "lgcp" in cell:
            kind, place = "clock network", owner(instance)
        else:
            kind = "logic"
            place = owner(instance)
            if place is None:
                outputs = [n for p, n in pins_of[instance].items() if is_output(p)]
                counter = collections.Counter()
                for net in outputs:
                    counter.update(reach(net)[1])
                place = counter.most_common(1)[0][0] if counter else "top level"
        rows[place][kind] += total
        classes[kind][0] += internal
        classes[kind][1] += switching
        classes[kind][2] += leakage
        classes[kind][3] += total
    if seen < len(kinds) * 0.99:
        sys.exit("power_breakdown: %d of %d cells have no power row" % (len(kinds) - seen, len(kinds)))

    kinds_order = ["registers", "clock network", "logic", "memories", "reset network"]
    print("class\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw")
    for kind in kinds_order:
        print("%s\t%.3f\t%.3f\t%.4f\t%.3f" % (kind, *classes[kind]))
    total = [sum(classes[k][i] for k in kinds_order) for i in range(4)]
    print("total\t%.3f\t%.3f\t%.4f\t%.3f" % tuple(total))
    print()
    print("instance\t" + "\t".join(k.replace(" ", "_") + "_mw" for k in kinds_order) + "\ttotal_mw")
    for place in sorted(rows, key=lambda p: -sum(rows[p].values())):
        print(place + "\t" + "\t".join("%.3f" % rows[place][k] for k in kinds_order)
              + "\t%.3f" % sum(rows[place].values()))


if __name__ == "__main__":
    main()
