import re
import sys

# FEED POINTS

# The chip's grid meets the block's met5 supply straps at the block's west and east
# edges, so each strap is fed 1 um inside both of its ends. The points are printed
# as the sources of the sign-off configuration's power table.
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

lines = []
for name in ("VDD", "VSS"):
    pairs = []
    for y, west, east in sorted(straps[name]):
        pairs.append('["met5", %.2f, %.2f], ["met5", %.2f, %.2f]' % (west + INSET, y, east - INSET, y))
    lines.append("sources.%s = [\n    %s]" % (name, ",\n    ".join(pairs)))
text = "\n".join(lines) + "\n"

# CHECK

# Given the sign-off configuration, the points there must be these. The straps
# follow the outline, which follows the synthesized area until it is frozen.
if len(sys.argv) > 2:
    with open(sys.argv[2]) as configuration:
        if text not in configuration.read():
            sys.exit("power sources: %s does not feed the straps of %s; update it from make power-sources"
                     % (sys.argv[2], sys.argv[1]))
    print("power sources: %s feeds every met5 strap at both ends" % sys.argv[2])
else:
    sys.stdout.write(text)
