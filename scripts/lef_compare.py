"""An abstract against another level's, line by line, apart from the macro's name.

The candidate's name is read as the reference's wherever it stands as a whole word (the header, MACRO, FOREIGN and
END lines). Any other difference fails, and the first ones are printed. With --move-pin PIN the candidate is read
with the first rectangle of that pin moved by one database unit, so that the check can be seen to fail.
"""

import argparse
import difflib
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("reference", help="the reference abstract")
parser.add_argument("reference_name", help="its macro's name")
parser.add_argument("candidate", help="the abstract to compare")
parser.add_argument("candidate_name", help="its macro's name")
parser.add_argument("--move-pin", help="move the first rectangle of this pin by one unit (bad input)")
arguments = parser.parse_args()


def read(path):
    with open(path) as file:
        return file.read().splitlines()


def macro_name(lines, path):
    names = [line.split()[1] for line in lines if line.startswith("MACRO ")]
    if len(names) != 1:
        sys.exit(f"FAIL lef compare: {path} has {len(names)} macros")
    return names[0]


reference = read(arguments.reference)
candidate = read(arguments.candidate)
for lines, path, name in ((reference, arguments.reference, arguments.reference_name),
                          (candidate, arguments.candidate, arguments.candidate_name)):
    if macro_name(lines, path) != name:
        sys.exit(f"FAIL lef compare: the macro of {path} is {macro_name(lines, path)}, not {name}")

if arguments.move_pin:
    units = re.search(r"^\s*DATABASE MICRONS (\d+) ;", "\n".join(candidate), re.M)
    step = 1.0 / int(units.group(1)) if units else 0.001
    inside = False
    for index, line in enumerate(candidate):
        if re.match(rf"^\s*PIN {re.escape(arguments.move_pin)}$", line):
            inside = True
        elif inside and line.strip().startswith("RECT"):
            words = line.split()
            words[1] = f"{float(words[1]) + step:.3f}"
            words[3] = f"{float(words[3]) + step:.3f}"
            candidate[index] = re.match(r"^\s*", line).group(0) + " ".join(words)
            break
    else:
        sys.exit(f"FAIL lef compare: no rectangle of pin {arguments.move_pin} to move")

word = re.compile(rf"\b{re.escape(arguments.candidate_name)}\b")
renamed = [word.sub(arguments.reference_name, line) for line in candidate]
named = sum(1 for line in candidate if word.search(line))
differences = [line for line in difflib.unified_diff(reference, renamed, arguments.reference, arguments.candidate,
                                                     lineterm="", n=0)
               if line[:1] in "+-" and not line.startswith(("+++", "---"))]
if differences:
    print(f"FAIL lef compare: {arguments.candidate} differs from {arguments.reference} in {len(differences)} lines "
          f"apart from the macro's name")
    for line in differences[:10]:
        print(f"  {line}")
    sys.exit(1)
print(f"PASS lef compare: {arguments.candidate} equals {arguments.reference} in all {len(reference)} lines, "
      f"apart from the macro's name on {named} lines")
