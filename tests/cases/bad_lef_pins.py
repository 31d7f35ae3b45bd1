#!/usr/bin/env python3
# a copy of a LEF abstract with one pin moved by one track along its edge: bad_lef_pins.py IN.lef OUT.lef PIN
import sys

source, target, name = sys.argv[1:]
with open(source) as lef:
    lines = lef.read().split("\n")


# the first RECT of every pin: {pin: (line index, layer, x0, y0, x1, y1)}
def first_rects():
    rects = {}
    pin = None
    layer = None
    for index, line in enumerate(lines):
        words = line.replace(";", " ").split()
        if words[:1] == ["PIN"]:
            pin = words[1]
        elif words[:1] == ["END"] and words[1:] == [pin]:
            pin = None
        elif pin and words[:1] == ["LAYER"]:
            layer = words[1]
        elif pin and words[:1] == ["RECT"] and pin not in rects:
            rects[pin] = (index, layer, *map(float, words[1:5]))
    return rects


rects = first_rects()
if name not in rects:
    sys.exit(f"bad_lef_pins: no pin {name} with a RECT in {source}")
index, layer, x0, y0, x1, y1 = rects[name]

# A pin stub is longer across the edge than along it, so it moves along its short side. One track is the smallest
# spacing to another pin on the same layer and the same edge.
along = 1 if x1 - x0 > y1 - y0 else 0
start = (x0, y0)[along]
spacings = [abs(rect[2 + along] - start) for pin, rect in rects.items()
            if pin != name and rect[1] == layer and rect[3 - along] == (y0, x0)[along] and rect[2 + along] != start]
if not spacings:
    sys.exit(f"bad_lef_pins: no other pin beside {name} on {layer}")
track = min(spacings)

moved = [x0, y0, x1, y1]
moved[along] += track
moved[along + 2] += track
indent = lines[index][:len(lines[index]) - len(lines[index].lstrip())]
lines[index] = f"{indent}RECT  {' '.join(f'{value:g}' for value in moved)} ;"
with open(target, "w") as lef:
    lef.write("\n".join(lines))
print(f"bad_lef_pins: {name} moved by {track:g} um on {layer} in {target}")
