import os
import sys

import klayout.db as db

# sky130 pin layers li1 to met5: each pin shape on datatype 16 must also be
# drawn on datatype 20, or a parent's wires can stop short of it
PIN_LAYERS = {67: "li1", 68: "met1", 69: "met2", 70: "met3", 71: "met4", 72: "met5"}

layout = db.Layout()
layout.read(os.environ["CHECK_GDS"])
top = layout.top_cell()
failures = []
if top.name != "quail_acq":
    failures.append(f"top cell is {top.name}, not quail_acq")

pin_shapes = 0
for number, name in PIN_LAYERS.items():
    pins = layout.find_layer(number, 16)
    if pins is None or top.shapes(pins).is_empty():
        continue
    drawing = layout.find_layer(number, 20)
    pin_region = db.Region(top.shapes(pins))
    drawn = db.Region() if drawing is None else db.Region(top.shapes(drawing))
    uncovered = (pin_region - drawn).count()
    pin_shapes += top.shapes(pins).size()
    print(f"gds: {name} {top.shapes(pins).size()} pin shapes, {uncovered} pieces not drawn on datatype 20")
    if uncovered:
        failures.append(f"{name}: {uncovered} pieces of pin shapes on datatype 16 are not drawn on datatype 20")
if pin_shapes == 0:
    failures.append("no pin shape on datatype 16")

for failure in failures:
    print("FAIL: " + failure)
if failures:
    print(f"views: {len(failures)} GDS checks failed")
    sys.exit(1)
print("views: GDS passed")
