import os

import klayout.db as db

# sky130 pin shapes: the flow streams them on datatype 16, the kit's DRC and
# a parent's router read them on 20
PIN_LAYERS = [67, 68, 69, 70, 71, 72]

layout = db.Layout()
layout.read(os.environ["GDS_IN"])
top = layout.top_cell()
copied = 0
for layer in PIN_LAYERS:
    source = layout.find_layer(layer, 16)
    if source is None:
        continue
    target = layout.layer(layer, 20)
    for shape in top.shapes(source).each():
        top.shapes(target).insert(shape)
        copied += 1
if copied == 0:
    raise SystemExit("no pin shape on datatype 16 in " + os.environ["GDS_IN"])
layout.write(os.environ["GDS_OUT"])
print(f"{copied} pin shapes copied to datatype 20")
