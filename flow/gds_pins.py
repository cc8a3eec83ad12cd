import pya

# PIN SHAPES

# The block's pins are streamed on the pin purpose (datatype 16) alone. Each is
# copied to the drawing purpose (datatype 20) of its metal, so a wire of the chip
# that ends on a pin meets drawn metal.
METALS = {67: "li1", 68: "met1", 69: "met2", 70: "met3", 71: "met4", 72: "met5"}
PIN = 16
DRAWING = 20

layout = pya.Layout()
layout.read(in_gds)
top = layout.top_cell()

copied = 0
for layer_index in layout.layer_indexes():
    info = layout.get_info(layer_index)
    if info.layer not in METALS or info.datatype != PIN:
        continue
    drawing = layout.layer(info.layer, DRAWING)
    shapes = top.shapes(layer_index)
    for shape in shapes.each():
        top.shapes(drawing).insert(shape)
        copied += 1

if copied == 0:
    raise RuntimeError("gds pins: no pin shapes in the top cell of " + in_gds)
print("gds pins: %d pin shapes copied to the drawing purpose" % copied)
layout.write(out_gds)
