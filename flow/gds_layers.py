import re
import sys

import pya

# KIT LAYERS

# Every layer and datatype that the kit's layer properties name.
kit = set()
for number, datatype in re.findall(r"<source>(\d+)/(\d+)@\d+</source>", open(layer_file).read()):
    kit.add((int(number), int(datatype)))
if not kit:
    print("FAIL gds layers: no layers named in " + layer_file)
    sys.exit(1)

layout = pya.Layout()
layout.read(in_gds)
top = layout.top_cell()

# A damaged copy with one shape on a layer outside the kit, for the check's own test.
if "foreign_copy" in globals():
    index = layout.layer(14, 0)
    top.shapes(index).insert(pya.Box(0, 0, round(1.0 / layout.dbu), round(1.0 / layout.dbu)))
    layout.write(foreign_copy)
    sys.exit(0)

# LAYERS IN USE

used = {}
for cell in layout.each_cell():
    for index in layout.layer_indexes():
        shapes = cell.shapes(index)
        if shapes.is_empty():
            continue
        info = layout.get_info(index)
        key = (info.layer, info.datatype)
        used.setdefault(key, []).append(cell.name)

foreign = sorted(key for key in used if key not in kit)
print("gds: %d layers and datatypes drawn, %d named by the kit" % (len(used), len(used) - len(foreign)))
if not used:
    print("FAIL gds layers: nothing drawn in " + in_gds)
    sys.exit(1)
for number, datatype in foreign:
    cells = used[(number, datatype)]
    print("gds: %d/%d is not a kit layer, drawn in %d cells such as %s" % (number, datatype, len(cells), cells[0]))
if foreign:
    print("FAIL gds layers: %d layers outside the kit's layer map" % len(foreign))
    sys.exit(1)
print("PASS gds layers: every drawn layer and datatype is named by the kit")
