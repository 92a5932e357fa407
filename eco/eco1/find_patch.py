#!/usr/bin/env python3
"""Netlist patch of a functional ECO, from the patched RTL's synthesized netlist and the routed layout."""

import argparse
import re
import sys
from collections import defaultdict

sys.setrecursionlimit(100000)


# Liberty: pin directions and output functions of every cell

def read_liberty(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r'\n\s*cell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text):
            body = group_body(text, match.end() - 1)
            cell = {"inputs": [], "outputs": {}, "sequential": False, "buses": {}}
            if re.search(r'\n\s*(ff|latch|statetable|clock_gating_integrated_cell)\b', body):
                cell["sequential"] = True
            for pin in re.finditer(r'\n\s*(pin|bus)\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', body):
                pin_body = group_body(body, pin.end() - 1)
                direction = re.search(r'direction\s*:\s*"?(\w+)"?', pin_body)
                direction = direction.group(1) if direction else "input"
                function = re.search(r'\n\s*function\s*:\s*"([^"]*)"', pin_body)
                name = pin.group(2)
                if pin.group(1) == "bus":
                    cell["buses"][name] = direction
                elif direction == "output":
                    cell["outputs"][name] = function.group(1) if function else None
                elif direction == "input":
                    cell["inputs"].append(name)
            cells[match.group(1)] = cell
    for cell in cells.values():
        if any(function is None for function in cell["outputs"].values()):
            cell["sequential"] = True
        for name, function in cell["outputs"].items():
            if function is not None and not cell["sequential"]:
                cell["outputs"][name] = parse_function(function)
                if set(names_in(cell["outputs"][name])) - set(cell["inputs"]):
                    cell["sequential"] = True
    return cells


def group_body(text, brace):
    depth = 0
    for position in range(brace, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[brace + 1:position]
    raise ValueError("unbalanced Liberty group")


# Boolean functions in Liberty's syntax, as trees of ("not", x), ("and", a, b), ("or", ...), ("xor", ...)

def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][\w]*|[!()*+&|^']|\d", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def expression():
        node = term()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, term())
        return node

    def term():
        node = factor()
        while peek() in ("*", "&", "^") or (peek() is not None and peek() not in (")", "+", "|")):
            operator = take() if peek() in ("*", "&", "^") else "*"
            right = factor()
            node = ("xor", node, right) if operator == "^" else ("and", node, right)
        return node

    def factor():
        token = take()
        if token == "!":
            node = ("not", factor())
        elif token == "(":
            node = expression()
            take()
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("pin", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    tree = expression()
    if position != len(tokens):
        raise ValueError(f"function not read in full: {text}")
    return tree


def names_in(tree):
    if tree[0] == "pin":
        yield tree[1]
    elif tree[0] != "const":
        for child in tree[1:]:
            yield from names_in(child)


def evaluate(tree, values, mask):
    kind = tree[0]
    if kind == "pin":
        return values[tree[1]]
    if kind == "const":
        return mask if tree[1] else 0
    if kind == "not":
        return mask ^ evaluate(tree[1], values, mask)
    left = evaluate(tree[1], values, mask)
    right = evaluate(tree[2], values, mask)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def symmetric_groups(cell, output):
    """Input pins that can swap without changing the output, as sorted groups."""
    inputs = [pin for pin in cell["inputs"] if pin in set(names_in(cell["outputs"][output]))]
    count = len(inputs)
    rows = 1 << count
    mask = (1 << rows) - 1
    columns = {}
    for index, pin in enumerate(inputs):
        value = 0
        for row in range(rows):
            if row >> index & 1:
                value |= 1 << row
        columns[pin] = value
    table = evaluate(cell["outputs"][output], columns, mask)
    groups = []
    for pin in inputs:
        for group in groups:
            swapped = dict(columns)
            swapped[pin], swapped[group[0]] = columns[group[0]], columns[pin]
            if evaluate(cell["outputs"][output], swapped, mask) == table:
                group.append(pin)
                break
        else:
            groups.append([pin])
    return groups


# Netlists, as instances with pin-to-net maps. Names are kept without Verilog's or DEF's escapes.

class Netlist:
    def __init__(self):
        self.instances = {}
        self.masters = {}
        self.ports = {}
        self.aliases = {}
        self.escaped = {}

    def drivers_and_loads(self, cells):
        self.driver = {}
        self.loads = defaultdict(list)
        for name, pins in self.instances.items():
            cell = cells.get(self.masters[name])
            for pin, net in pins.items():
                if direction_of(cell, pin) == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("port", port)
            else:
                self.loads[port].append(("port", port))
        for target, source in self.aliases.items():
            self.driver[target] = ("alias", source)
            self.loads[source].append(("alias", target))


def direction_of(cell, pin):
    if cell is None:
        return "input"
    if pin in cell["outputs"]:
        return "output"
    base = pin.split("[")[0]
    return cell["buses"].get(base, "input")


def read_verilog(path):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(path).read(), flags=re.S)
    token_pattern = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")
    netlist = Netlist()
    widths = {}
    for statement in text.split(";"):
        tokens = [next(value for value in match.groups() if value is not None) for match in token_pattern.finditer(statement)]
        escaped = [match.group(1) is not None for match in token_pattern.finditer(statement)]
        if not tokens:
            continue
        if tokens[0] in ("input", "output", "wire", "inout"):
            bits = (0, 0)
            position = 1
            if tokens[1] == "[":
                bits = (int(tokens[2]), int(tokens[4]))
                position = 6
            for name in [token for token in tokens[position:] if token != ","]:
                widths[name] = bits if tokens[1] == "[" else None
                if tokens[0] in ("input", "output"):
                    for bit in bit_names(name, widths[name]):
                        netlist.ports[bit] = tokens[0]
            continue
        if tokens[0] in ("module", "endmodule") or tokens[0] == "endmodule":
            continue
        if tokens[0] == "assign":
            target, position = read_net(tokens, 1, widths)
            source, position = read_net(tokens, position + 1, widths)
            for left, right in zip(target, source):
                netlist.aliases[left] = right
            continue
        master, name = tokens[0], tokens[1]
        pins = {}
        position = 3
        while position < len(tokens) and tokens[position] == ".":
            pin = tokens[position + 1]
            position += 3
            if tokens[position] == ")":
                position += 1
            else:
                nets, position = read_net(tokens, position, widths)
                position += 1
                if len(nets) == 1:
                    pins[pin] = nets[0]
                else:
                    for index, net in enumerate(reversed(nets)):
                        pins[f"{pin}[{index}]"] = net
            if position < len(tokens) and tokens[position] == ",":
                position += 1
        netlist.instances[name] = pins
        netlist.masters[name] = master
    return netlist


def bit_names(name, bits):
    if bits is None:
        return [name]
    high, low = bits
    step = -1 if high >= low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


def read_net(tokens, position, widths):
    """One net expression: a name, a bit of a bus, a constant, or a concatenation of these, MSB first."""
    token = tokens[position]
    if token == "{":
        nets = []
        position += 1
        while tokens[position] != "}":
            more, position = read_net(tokens, position, widths)
            nets.extend(more)
            if tokens[position] == ",":
                position += 1
        return nets, position + 1
    if "'" in token:
        width, value = token.split("'")
        digits = bin(int(value[1:].replace("_", ""), {"b": 2, "h": 16, "d": 10}[value[0].lower()]))[2:].zfill(int(width))
        return [f"const{digit}" for digit in digits], position + 1
    if position + 3 < len(tokens) and tokens[position + 1] == "[" and tokens[position + 3] == "]":
        return [f"{token}[{tokens[position + 2]}]"], position + 4
    if widths.get(token):
        return bit_names(token, widths[token]), position + 1
    return [token], position + 1


def read_def(path):
    netlist = Netlist()
    section = None
    statement = []
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS") and section is None:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section is None:
                continue
            statement.extend(words)
            if statement[-1] != ";":
                continue
            if section == "COMPONENTS":
                name = unescape(statement[1])
                netlist.instances[name] = {}
                netlist.masters[name] = statement[2]
                netlist.escaped[name] = statement[1]
            elif section == "PINS":
                direction = statement[statement.index("DIRECTION") + 1].lower()
                netlist.ports[unescape(statement[1])] = direction
            elif section == "NETS":
                net = unescape(statement[1])
                netlist.escaped[net] = statement[1]
                position = 2
                while position < len(statement) and statement[position] == "(":
                    owner, pin = statement[position + 1], statement[position + 2]
                    if owner != "PIN":
                        netlist.instances[unescape(owner)][unescape(pin)] = net
                    position += 4
            statement = []
    return netlist


def unescape(name):
    return name.replace("\\", "")


# Structural keys. Equal keys are equal functions of the same registers and ports. Buffers and inverter pairs
# are transparent, drive strengths are ignored, and pins that swap freely are sorted.

class Keys:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.table = {}
        self.keys = []
        self.memo = {}
        self.groups = {}

    def intern(self, key):
        if key not in self.table:
            self.table[key] = len(self.keys)
            self.keys.append(key)
        return self.table[key]

    def of(self, net):
        if net in self.memo:
            return self.memo[net]
        if net in ("const0", "const1"):
            key = self.intern(("const", net[-1]))
        else:
            owner, pin = self.netlist.driver.get(net, (None, None))
            if owner is None:
                raise ValueError(f"net {net} has no driver")
            if owner == "port":
                key = self.intern(("port", net))
            elif owner == "alias":
                key = self.of(pin)
            else:
                key = self.cell_key(owner, pin)
        self.memo[net] = key
        return key

    def cell_key(self, instance, output):
        master = self.netlist.masters[instance]
        cell = self.cells[master]
        if cell["sequential"]:
            return self.intern(("register", instance, output))
        tree = cell["outputs"][output]
        if tree[0] == "const":
            return self.intern(("const", str(tree[1])))
        pins = self.netlist.instances[instance]
        if tree[0] == "pin":
            return self.of(pins[tree[1]])
        if tree[0] == "not" and tree[1][0] == "pin":
            inner = self.of(pins[tree[1][1]])
            if self.keys[inner][:2] == ("cell", "not"):
                return self.keys[inner][2][0][0]
            return self.intern(("cell", "not", ((inner,),)))
        if (master, output) not in self.groups:
            self.groups[master, output] = symmetric_groups(cell, output)
        family = re.sub(r"_\d+$", "", master) + "/" + output
        inputs = tuple(tuple(sorted(self.of(pins[pin]) for pin in group)) for group in self.groups[master, output])
        return self.intern(("cell", family, inputs))


def cone(netlist, cells, net):
    """Combinational cells behind a net, up to registers, macros, ports and constants."""
    seen = set()
    stack = [net]
    while stack:
        net = stack.pop()
        owner, pin = netlist.driver.get(net, (None, None))
        if owner == "alias":
            stack.append(pin)
            continue
        if owner in (None, "port") or owner in seen:
            continue
        cell = cells.get(netlist.masters[owner])
        if cell is None or cell["sequential"]:
            continue
        seen.add(owner)
        stack.extend(netlist.instances[owner][input_pin] for input_pin in cell["inputs"]
                     if input_pin in netlist.instances[owner])
    return seen


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--layout", required=True, help="DEF of the routed start")
    parser.add_argument("--synth", required=True, help="netlist of the patched RTL")
    parser.add_argument("--start-synth", required=True, help="netlist that the start was built from")
    parser.add_argument("--register", action="append", required=True, help="RTL name of a changed register")
    parser.add_argument("--pin", default="D")
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    options = parser.parse_args()

    cells = read_liberty(options.liberty)
    layout = read_def(options.layout)
    synth = read_verilog(options.synth)
    start_synth = read_verilog(options.start_synth)
    for netlist in (layout, synth, start_synth):
        netlist.drivers_and_loads(cells)

    # The keys of all three netlists share one table, so that equal keys mean equal logic.
    layout_keys = Keys(layout, cells)
    synth_keys = Keys(synth, cells)
    start_keys = Keys(start_synth, cells)
    start_keys.table = synth_keys.table = layout_keys.table
    start_keys.keys = synth_keys.keys = layout_keys.keys

    report = []
    new_cells = []
    new_nets = {}
    reconnect = []
    touched = set()
    registers = []
    for name in options.register:
        matches = sorted(instance for instance in synth.instances
                         if instance == name or instance.startswith(name + "$") or instance.startswith(name + "["))
        if not matches:
            raise SystemExit(f"register {name} is not in the patched netlist")
        registers.extend(matches)
    for register in registers:
        if register not in layout.instances:
            raise SystemExit(f"register {register} is not in the layout")
        root = synth.instances[register][options.pin]
        layout_root = layout.instances[register][options.pin]
        layout_cone = cone(layout, cells, layout_root)
        synth_cone = cone(synth, cells, root)
        start_cone = cone(start_synth, cells, start_synth.instances[register][options.pin])

        # existing logic by key, the cone's own nets first
        existing = {}
        for instance in sorted(layout_cone):
            for pin in cells[layout.masters[instance]]["outputs"]:
                net = layout.instances[instance].get(pin)
                if net is not None:
                    existing.setdefault(layout_keys.of(net), net)
        for instance in sorted(layout_cone):
            for pin in cells[layout.masters[instance]]["inputs"]:
                net = layout.instances[instance].get(pin)
                if net is not None:
                    existing.setdefault(layout_keys.of(net), net)

        def place(net):
            key = synth_keys.of(net)
            if key in existing:
                return existing[key]
            if net in ("const0", "const1"):
                ties = [candidate for candidate in layout.driver if candidate not in ("const0", "const1")
                        and layout.driver[candidate][0] not in ("port", "alias")
                        and not cells[layout.masters[layout.driver[candidate][0]]]["sequential"]
                        and layout_keys.of(candidate) == key]
                if not ties:
                    raise SystemExit(f"the patched netlist needs the constant {net[-1]}, and the layout has no tie cell for it")
                return sorted(ties)[0]
            if net in new_nets:
                return new_nets[net]
            owner, pin = synth.driver[net]
            if owner == "alias":
                return place(pin)
            if owner == "port" and net in layout.ports:
                return net
            if owner != "port" and cells[synth.masters[owner]]["sequential"] and owner in layout.instances:
                return layout.instances[owner][pin]
            if owner == "port" or cells[synth.masters[owner]]["sequential"]:
                raise SystemExit(f"net {net} of the patched netlist has no counterpart in the layout")
            name = f"{options.prefix}net_{len(new_nets)}"
            new_nets[net] = name
            connections = {}
            for input_pin in cells[synth.masters[owner]]["inputs"]:
                if input_pin in synth.instances[owner]:
                    connections[input_pin] = place(synth.instances[owner][input_pin])
                    touched.add(connections[input_pin])
            connections[pin] = name
            new_cells.append((f"{options.prefix}cell_{len(new_cells)}", synth.masters[owner], connections))
            return name

        new_root = place(root)
        if new_root == layout_root:
            raise SystemExit(f"register {register}: the patched netlist computes the same logic as the layout")
        reconnect.append((register, options.pin, new_root))
        touched.add(new_root)
        touched.add(layout_root)

        start_nets = {start_keys.of(start_synth.instances[instance][pin])
                      for instance in start_cone for pin in cells[start_synth.masters[instance]]["outputs"]}
        kept = sum(1 for instance in synth_cone
                   if all(synth_keys.of(synth.instances[instance][pin]) in start_nets
                          for pin in cells[synth.masters[instance]]["outputs"]))
        report.append(f"register {register}: cone of {len(start_cone)} cells in the start's synthesis, "
                      f"{len(synth_cone)} in the patched synthesis, of which {kept} are logic of the start, "
                      f"{len(layout_cone)} in the layout")

    # Cells left without loads once the registers take their new inputs, repeated until none is left.
    loads = {net: list(pins) for net, pins in layout.loads.items()}
    for register, pin, _ in reconnect:
        loads[layout.instances[register][pin]].remove((register, pin))
    for _, _, connections in new_cells:
        for pin, net in connections.items():
            loads.setdefault(net, []).append(("new", pin))
    removed = []
    candidates = set().union(*(cone(layout, cells, layout.instances[register][pin]) for register, pin, _ in reconnect))
    changed = True
    while changed:
        changed = False
        for instance in sorted(candidates - set(removed)):
            outputs = [layout.instances[instance].get(pin) for pin in cells[layout.masters[instance]]["outputs"]]
            if all(net is None or not loads.get(net) for net in outputs):
                removed.append(instance)
                changed = True
                for input_pin in cells[layout.masters[instance]]["inputs"]:
                    net = layout.instances[instance].get(input_pin)
                    if net is not None:
                        loads[net].remove((instance, input_pin))
                        touched.add(net)
                touched.update(net for net in outputs if net is not None)
    removed_nets = sorted(net for net in touched if net in layout.driver and layout.driver[net][0] in removed)

    report.append(f"cells added {len(new_cells)}, removed {len(removed)}, nets added {len(new_nets)}, "
                  f"nets removed {len(removed_nets)}, existing nets with new or lost pins "
                  f"{len([net for net in touched if net not in removed_nets and not net.startswith(options.prefix)])}")
    masters = defaultdict(int)
    for _, master, _ in new_cells:
        masters[master] += 1
    report.append("added by cell: " + ", ".join(f"{master} {count}" for master, count in sorted(masters.items())))
    masters = defaultdict(int)
    for instance in removed:
        masters[layout.masters[instance]] += 1
    report.append("removed by cell: " + ", ".join(f"{master} {count}" for master, count in sorted(masters.items())))

    def tcl_name(name):
        return "{" + layout.escaped.get(name, name) + "}"

    with open(options.tcl, "w") as file:
        file.write("# Netlist patch, generated by eco/find_patch.py\n")
        file.write("set eco_cells {\n")
        for name, master, connections in new_cells:
            pins = " ".join(f"{pin} {tcl_name(net)}" for pin, net in sorted(connections.items()))
            file.write(f"    {{{name} {master} {{{pins}}}}}\n")
        file.write("}\n")
        file.write("set eco_inputs {\n")
        for register, pin, net in reconnect:
            file.write(f"    {{{tcl_name(register)} {pin} {tcl_name(net)}}}\n")
        file.write("}\n")
        file.write("set eco_removed {\n")
        for instance in removed:
            file.write(f"    {tcl_name(instance)}\n")
        file.write("}\n")
        file.write("set eco_nets {\n")
        for net in sorted(touched - set(removed_nets)):
            file.write(f"    {tcl_name(net)}\n")
        file.write("}\n")
    with open(options.report, "w") as file:
        file.write("\n".join(report) + "\n")
    print("\n".join(report))


if __name__ == "__main__":
    main()
