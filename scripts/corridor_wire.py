import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()

blockages = text[text.index("\nBLOCKAGES "):text.index("\nEND BLOCKAGES")]
rects = [tuple(int(value) for value in match.groups())
         for match in re.finditer(r"- LAYER met3 RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", blockages)]
keepout = min(rects, key=lambda rect: rect[0])
corridors = [rect for rect in rects if rect[0] == keepout[2]]
if not corridors:
    sys.exit("corridor_wire: no met3 obstruction starts at the keep-out's east edge")
left, bottom, right, top = corridors[0]
middle = (bottom + top) // 2

nets = text.index("\nNETS ")
entry = re.compile(r"\n\s*- ").search(text, nets).start()
end = text.index(";", entry)
wire = f"\n  + ROUTED met3 ( {left + 10000} {middle} ) ( {left + 50000} * ) "
open(target, "w").write(text[:end] + wire + text[end:])
