"""Sources of the co-simulation: two renamed copies of the RTL and a wrapper that compares their outputs."""

import argparse
import itertools
import os
import re
import sys

UNIT_KEYWORDS = (r"\b(?:module|macromodule|package|interface|program|primitive|checker)\s+"
                 r"(?:automatic\s+|static\s+)?([A-Za-z_]\w*)")
DIRECTIONS = ("input", "output", "inout", "ref")
PRINT_LIMIT = 40


def fail(message):
    sys.exit(f"cosim: {message}")


def rtl_files(root, file_list, added):
    """The project's own RTL entries of a file list, in order, then the added ones, as paths under root."""
    files = []
    for line in open(os.path.join(root, file_list)):
        entry = line.split("//")[0].strip()
        if entry.startswith("rtl/"):
            files.append(os.path.join(root, entry))
    if not files:
        fail(f"{os.path.join(root, file_list)} names no RTL file")
    for entry in added:
        path = os.path.join(root, entry)
        if not os.path.isfile(path):
            fail(f"no file {path}")
        files.append(path)
    return files


def segments(text):
    """Split Verilog text into (is_code, piece), with comments and string literals as pieces of their own."""
    pattern = re.compile(r'//[^\n]*|/\*.*?\*/|"(?:\\.|[^"\\])*"', re.S)
    position = 0
    for match in pattern.finditer(text):
        yield True, text[position:match.start()]
        yield False, match.group(0)
        position = match.end()
    yield True, text[position:]


def code_only(text):
    return "".join(piece if is_code else " " for is_code, piece in segments(text))


def rename(text, names, prefix):
    if not names:
        return text
    word = re.compile(r"(?<![\w$`\\])(" + "|".join(sorted(names, key=len, reverse=True)) + r")(?![\w$])")
    return "".join(word.sub(prefix + r"\1", piece) if is_code else piece for is_code, piece in segments(text))


def copy_renamed(files, prefix, folder):
    texts = {path: open(path).read() for path in files}
    names = set()
    for text in texts.values():
        names.update(re.findall(UNIT_KEYWORDS, code_only(text)))
    basenames = [os.path.basename(path) for path in files]
    if len(set(basenames)) < len(basenames):
        fail(f"two RTL files share a name in {' '.join(files)}")
    os.makedirs(folder, exist_ok=True)
    copies = []
    for path, text in texts.items():
        copy = os.path.join(folder, os.path.basename(path))
        with open(copy, "w") as output:
            output.write(rename(text, names, prefix))
        copies.append(copy)
    return names, copies


def closing(text, start):
    """Index of the bracket that closes the one at start."""
    depth = 0
    for index in range(start, len(text)):
        if text[index] in "([{":
            depth += 1
        elif text[index] in ")]}":
            depth -= 1
            if depth == 0:
                return index
    fail("unbalanced brackets in a module header")


def split_items(text):
    items, depth, current = [], 0, ""
    for character in text:
        if character in "([{":
            depth += 1
        elif character in ")]}":
            depth -= 1
        if character == "," and depth == 0:
            items.append(current.strip())
            current = ""
        else:
            current += character
    if current.strip():
        items.append(current.strip())
    return items


def module_header(files, top):
    """Imports, parameters and ports of module top, the ports as (direction, type, name)."""
    for path in files:
        text = code_only(open(path).read())
        match = re.search(r"\bmodule\s+" + top + r"\b", text)
        if match:
            break
    else:
        fail(f"module {top} is not declared in {' '.join(files)}")

    position = match.end()
    imports = []
    while True:
        rest = re.match(r"\s*import\b[^;]*;", text[position:])
        if not rest:
            break
        imports.append(" ".join(rest.group(0).split()))
        position += rest.end()

    parameters = []
    rest = re.match(r"\s*#\s*\(", text[position:])
    if rest:
        start = position + rest.end() - 1
        end = closing(text, start)
        keyword = "parameter"
        for item in split_items(text[start + 1:end]):
            item = " ".join(item.split())
            first = item.split()[0]
            if first in ("parameter", "localparam"):
                keyword = first
            else:
                item = f"{keyword} {item}"
            name = re.findall(r"([A-Za-z_]\w*)\s*(?:\[[^\]]*\]\s*)*=", item)
            if not name:
                fail(f"parameter without a default in module {top}: {item}")
            parameters.append((keyword, name[-1], item))
        position = end + 1

    rest = re.match(r"\s*\(", text[position:])
    if not rest:
        fail(f"module {top} has no ANSI port list")
    start = position + rest.end() - 1
    end = closing(text, start)
    ports = []
    direction, kind = None, None
    for item in split_items(text[start + 1:end]):
        words = " ".join(item.split())
        name = re.search(r"([A-Za-z_]\w*)$", words)
        if not name:
            fail(f"port of module {top} not understood (unpacked or interface port?): {words}")
        declared = words[:name.start()].strip()
        if declared:
            first = declared.split()[0]
            if first not in DIRECTIONS:
                fail(f"port of module {top} without a direction: {words}")
            direction = first
            kind = declared[len(first):].strip() or "logic"
            if kind.startswith("["):
                kind = "logic " + kind
        elif direction is None:
            fail(f"module {top} has a non-ANSI port list")
        ports.append((direction, kind, name.group(1)))
    return imports, parameters, ports


def wrapper(top, new_top, reference_top, imports, parameters, reference_parameters, ports):
    lines = [f"module {top}"]
    lines += [f"  {line}" for line in imports]
    overrides = [name for keyword, name, _ in parameters if keyword == "parameter"]
    if parameters:
        lines.append("#(")
        lines.append(",\n".join(f"  {item}" for _, _, item in parameters))
        lines.append(") (")
    else:
        lines.append("(")
    lines.append(",\n".join(f"  {direction} {kind} {name}" for direction, kind, name in ports))
    lines.append(");")
    lines.append("")

    outputs = [(kind, name) for direction, kind, name in ports if direction == "output"]
    if not outputs:
        fail(f"module {top} has no output")
    width = max(len(name) for _, _, name in ports)
    lines.append("  // outputs of the release")
    lines += [f"  {kind} reference_{name};" for kind, name in outputs]
    lines.append("")

    def instance(module, label, connect, passed):
        header = f"  {module}"
        if passed:
            header += " #(\n" + ",\n".join(f"    .{name} ({name})" for name in passed) + "\n  )"
        body = ",\n".join(f"    .{name.ljust(width)} ({connect(direction, name)})" for direction, _, name in ports)
        return [f"{header} {label} (", body, "  );", ""]

    lines.append("  // design under change, driving the ports")
    lines += instance(new_top, "u_new", lambda direction, name: name, overrides)
    lines.append("  // release on the same inputs")
    reference_overrides = [name for name in overrides if name in reference_parameters]
    lines += instance(reference_top, "u_reference",
                      lambda direction, name: f"reference_{name}" if direction == "output" else name,
                      reference_overrides)

    lines += [
        "  // comparison",
        "  longint core_edges = 0;",
        "  longint ring_edges = 0;",
        "  longint differences = 0;",
        "",
        "  function automatic void difference(string port, string new_value, string reference_value,",
        "                                      string edge_name);",
        "    differences++;",
        f"    if (differences <= {PRINT_LIMIT})",
        '      $display("COSIM DIFF %0.3f ns %s %s: new %s, release %s", $realtime, edge_name, port, new_value,',
        "               reference_value);",
        f"    if (differences == {PRINT_LIMIT})",
        '      $display("COSIM further differences are counted, not printed");',
        "  endfunction",
        "",
        "  function automatic void compare(string edge_name);",
    ]
    for _, name in outputs:
        lines.append(f"    if ({name} !== reference_{name})")
        lines.append(f'      difference("{name}", $sformatf("%h", {name}), $sformatf("%h", reference_{name}),')
        lines.append("                 edge_name);")
    lines += [
        "  endfunction",
        "",
        "  always @(posedge clk) begin",
        "    core_edges++;",
        '    compare("clk rise");',
        "  end",
        "",
        "  always @(negedge clk) begin",
        "    core_edges++;",
        '    compare("clk fall");',
        "  end",
        "",
        "  always @(posedge ring_clk) begin",
        "    ring_edges++;",
        '    compare("ring_clk rise");',
        "  end",
        "",
        "  always @(negedge ring_clk) begin",
        "    ring_edges++;",
        '    compare("ring_clk fall");',
        "  end",
        "",
        "  final begin",
        '    $display("COSIM edges: clk %0d, ring_clk %0d", core_edges, ring_edges);',
        '    $display("COSIM compared %0d edges, %0d differences", core_edges + ring_edges, differences);',
        "    if (differences > 0) begin",
        '      $display("COSIM FAIL");',
        '      $error("cosim: %0d differences from the release", differences);',
        "    end",
        "  end",
        "",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True, help="folder with the release's rtl/ and file list")
    parser.add_argument("--new", required=True, help="folder with the changed rtl/ and file list")
    parser.add_argument("--file-list", default="tb/readout_tb.f")
    parser.add_argument("--top", default="readout")
    parser.add_argument("--add-rtl", action="append", default=[],
                        help="RTL file that the file list leaves out, such as a level's wrapper")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    reference_files = rtl_files(arguments.reference, arguments.file_list, arguments.add_rtl)
    new_files = rtl_files(arguments.new, arguments.file_list, arguments.add_rtl)

    # ports must match before anything is compared
    _, reference_parameters, reference_ports = module_header(reference_files, arguments.top)
    _, _, new_ports = module_header(new_files, arguments.top)

    def shape(ports):
        return [(direction, kind.replace(" ", ""), name) for direction, kind, name in ports]

    for before, after in itertools.zip_longest(shape(reference_ports), shape(new_ports)):
        if before != after:
            fail(f"the ports of {arguments.top} differ from the release's: {before} against {after}")

    reference_names, reference_copies = copy_renamed(reference_files, "ref_", os.path.join(arguments.out, "ref"))
    new_names, new_copies = copy_renamed(new_files, "new_", os.path.join(arguments.out, "new"))
    clashes = {name for _, _, name in new_ports} & (reference_names | new_names)
    if clashes:
        fail(f"ports named like a module or package cannot be renamed apart: {' '.join(sorted(clashes))}")

    # wrapper under the top's own name
    imports, parameters, ports = module_header(new_copies, "new_" + arguments.top)
    passed = {name for keyword, name, _ in reference_parameters if keyword == "parameter"}
    for keyword, name, _ in parameters:
        if keyword == "parameter" and name not in passed:
            print(f"cosim: the release has no parameter {name}, it keeps its own default")
    wrapper_path = os.path.join(arguments.out, f"{arguments.top}.sv")
    with open(wrapper_path, "w") as output:
        output.write(wrapper(arguments.top, "new_" + arguments.top, "ref_" + arguments.top, imports, parameters,
                             passed, ports))

    # file list of the bench with both copies and the wrapper in place of the RTL
    entries = []
    placed = False
    for line in open(os.path.join(arguments.new, arguments.file_list)):
        if line.split("//")[0].strip().startswith("rtl/"):
            if not placed:
                entries += reference_copies + new_copies + [wrapper_path]
                placed = True
            continue
        entries.append(line.rstrip("\n"))
    with open(os.path.join(arguments.out, "cosim.f"), "w") as output:
        output.write("\n".join(entries) + "\n")

    outputs = sum(direction == "output" for direction, _, _ in ports)
    print(f"cosim: {len(reference_copies)} files of the release, {len(new_copies)} new, "
          f"{len(ports)} ports with {outputs} outputs compared")


if __name__ == "__main__":
    main()
