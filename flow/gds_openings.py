import re
import sys

import pya

# LAYERS

# The kit's layer names come from the platform's technology file. Only the
# drawing and pin purposes are material. The flow also streams markers (the
# placement blockage on a layer that the kit does not name, the outline), which
# are reported but not judged.
def material(name):
    if "." not in name:
        return False
    layer, purpose = name.split(".", 1)
    return purpose in ("drawing", "pin") and layer not in ("prBoundary", "areaid", "text")


# Where two names share a number (mcon), the material one is kept.
names = {}
for name, number, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", open(tech_file).read()):
    key = (int(number), int(datatype))
    if key not in names or not material(names[key]):
        names[key] = name
if not names:
    print("FAIL gds openings: no layer names in " + tech_file)
    sys.exit(1)

layout = pya.Layout()
layout.read(in_gds)
top = layout.top_cell()

# OPENINGS

# The keep-out must hold nothing below met5, and the corridor nothing on met3.
areas = {}
for line in open(openings_file):
    words = line.split()
    if len(words) != 5:
        print("FAIL gds openings: unread line '%s' in %s" % (line.strip(), openings_file))
        sys.exit(1)
    areas[words[0]] = pya.Box(*[round(float(value) / layout.dbu) for value in words[1:]])
if set(areas) != {"keepout", "corridor"}:
    print("FAIL gds openings: %s names %s, not the keep-out and corridor" % (openings_file, sorted(areas)))
    sys.exit(1)


def judged(area, name):
    layer = name.split(".")[0]
    return layer != "met5" if area == "keepout" else layer == "met3"


faults = []
markers = []
checked = {area: [] for area in areas}
for index in layout.layer_indexes():
    info = layout.get_info(index)
    name = names.get((info.layer, info.datatype), "%d/%d" % (info.layer, info.datatype))
    for area, box in areas.items():
        if material(name) and not judged(area, name):
            continue
        shapes = pya.Region(pya.RecursiveShapeIterator(layout, top, index, box, True)) & pya.Region(box)
        if not material(name):
            if shapes.area() > 0 and name not in markers:
                markers.append(name)
            continue
        checked[area].append(name)
        if shapes.area() > 0:
            example = shapes.bbox()
            faults.append("%d shapes on %s in the %s, within %.3f %.3f %.3f %.3f" % (
                shapes.count(), name, "keep-out" if area == "keepout" else "corridor",
                example.left * layout.dbu, example.bottom * layout.dbu,
                example.right * layout.dbu, example.top * layout.dbu))

# VERDICT

for area in sorted(areas):
    print("gds: %s checked on %s" % (area, " ".join(sorted(checked[area]))))
print("gds: markers over the openings, not judged: %s" % (" ".join(sorted(markers)) or "none"))
if not checked["corridor"]:
    faults.append("no met3 layer in the GDS")
if faults:
    for fault in faults:
        print("gds: " + fault)
    print("FAIL gds openings: %d layers draw in the keep-out or its corridor" % len(faults))
    sys.exit(1)
print("PASS gds openings: nothing drawn below met5 in the keep-out, nor on met3 in the corridor")
