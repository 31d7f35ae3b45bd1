import sys

import pya

# TopMetal2 (134) and TopVia2 (133) belong to the chip
CHIP_LAYERS = {133: "TopVia2", 134: "TopMetal2"}

layout = pya.Layout()
layout.read(gds)
top = layout.top_cell()

found = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.layer not in CHIP_LAYERS:
        continue
    shapes = top.begin_shapes_rec(index)
    count = 0
    while not shapes.at_end():
        count += 1
        shapes.next()
    if count:
        print(f"{top.name}: {count} shapes on {CHIP_LAYERS[info.layer]} ({info.layer}/{info.datatype})")
        found += count

print(f"{top.name}: {found} shapes on TopVia2 and TopMetal2")
sys.exit(1 if found else 0)
