import os
import re
import sys

import pya

KINDS = {".lef": "LEF macro", ".gds": "GDS top cell", ".lib": "Liberty cell", ".v": "netlist module"}


# NAMES

# The cells that a view declares at its top.
def declared(path):
    extension = os.path.splitext(path)[1]
    if extension == ".gds":
        layout = pya.Layout()
        layout.read(path)
        return [cell.name for cell in layout.top_cells()]
    text = open(path).read()
    if extension == ".lef":
        return re.findall(r"^MACRO (\S+)", text, re.M)
    if extension == ".lib":
        return re.findall(r"^\s*cell\s*\(\s*\"?([^\s\")]+)\"?\s*\)", text, re.M)
    return re.findall(r"^\s*module\s+([^\s(#;]+)", text, re.M)


faults = []
grades = [(grade, grade_views.split()), (other, other_views.split())]
# A third grade, where one is named, is held apart from both.
if globals().get("third"):
    grades.append((third, globals().get("third_views", "").split()))
names = {}
for label, paths in grades:
    names[label] = []
    if not paths:
        faults.append("no views of the %s named" % label)
    for path in paths:
        kind = KINDS.get(os.path.splitext(path)[1])
        if kind is None or not os.path.isfile(path):
            faults.append("%s has no view %s" % (label, path))
            continue
        cells = declared(path)
        if len(cells) != 1:
            faults.append("%s declares %d cells in %s" % (label, len(cells), os.path.basename(path)))
            continue
        names[label].append((kind, os.path.basename(path), cells[0]))
        print("names: %s, %s %s in %s" % (label, kind, cells[0], os.path.basename(path)))

# Each grade's views must name one cell, and never the other grade's.
for label, found in names.items():
    cells = sorted({cell for kind, path, cell in found})
    if len(cells) > 1:
        faults.append("the views of the %s name %s" % (label, ", ".join(cells)))
for label, paths in grades[1:]:
    theirs = {cell for kind, path, cell in names[label]}
    for kind, path, cell in names[grade]:
        if cell in theirs:
            faults.append("the %s's %s %s (%s) is also the %s's" % (grade, kind, cell, path, label))
if len(grades) > 2:
    cells = {cell for kind, path, cell in names[other]}
    for kind, path, cell in names[third]:
        if cell in cells:
            faults.append("the %s's %s %s (%s) is also the %s's" % (third, kind, cell, path, other))

if faults:
    for fault in faults:
        print("names: " + fault)
    print("FAIL names: %d faults above" % len(faults))
    sys.exit(1)
print("PASS names: " + ", ".join("every view of the %s names %s" % (label, names[label][0][2]) for label, paths in grades))
