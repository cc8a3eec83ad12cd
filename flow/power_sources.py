import re
import sys

# FEED POINTS

# The chip's grid meets the block's met5 supply straps at the block's west and east
# edges, so each strap is fed 1 um inside both of its ends. The points are written
# as a power table that the sign-off configuration includes.
INSET = 1.0

straps = {}
net = None
inside = False
with open(sys.argv[1]) as design:
    for line in design:
        if line.startswith("SPECIALNETS"):
            inside = True
            continue
        if line.startswith("END SPECIALNETS"):
            break
        if not inside:
            continue
        match = re.match(r"^\s*- (\S+)", line)
        if match:
            net = match.group(1)
            continue
        match = re.search(r"met5 (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)", line)
        if match and match.group(3) == match.group(5):
            west, y, east = (int(match.group(index)) / 1000.0 for index in (2, 3, 4))
            straps.setdefault(net, []).append((y, west, east))

if sorted(straps) != ["VDD", "VSS"]:
    sys.exit("power sources: met5 straps found for %s, not VDD and VSS" % sorted(straps))

lines = ["[power]"]
for name in ("VDD", "VSS"):
    pairs = []
    for y, west, east in sorted(straps[name]):
        pairs.append('["met5", %.2f, %.2f], ["met5", %.2f, %.2f]' % (west + INSET, y, east - INSET, y))
    lines.append("sources.%s = [\n    %s]" % (name, ",\n    ".join(pairs)))
with open(sys.argv[2], "w") as table:
    table.write("\n".join(lines) + "\n")
