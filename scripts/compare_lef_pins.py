#!/usr/bin/env python3
import sys
from collections import Counter


# pins of the one macro in a LEF: {name: {"DIRECTION", "USE", "shapes"}}, and its size; coordinates in nm
def read_abstract(path):
    pins = {}
    size = None
    pin = None
    layer = None
    with open(path) as lef:
        for line in lef:
            words = line.split("#")[0].replace(";", " ").split()
            if not words:
                continue
            key = words[0]
            if pin is None:
                if key == "SIZE":
                    size = " ".join(words[1:])
                elif key == "PIN":
                    pin = words[1]
                    pins[pin] = {"DIRECTION": None, "USE": None, "shapes": Counter()}
                continue
            if key == "END" and words[1:] == [pin]:
                pin = None
            elif key in ("DIRECTION", "USE"):
                pins[pin][key] = " ".join(words[1:])
            elif key == "LAYER":
                layer = words[1]
            elif key in ("RECT", "POLYGON"):
                points = tuple(round(float(word) * 1000) for word in words[1:])
                pins[pin]["shapes"][(layer, key, points)] += 1
    return size, pins


def shape_text(shape):
    layer, kind, points = shape
    return f"{layer} shape {kind} {' '.join(f'{point / 1000:g}' for point in points)}"


if len(sys.argv) != 3:
    sys.exit("usage: compare_lef_pins.py FIRST.lef SECOND.lef")
first_path, second_path = sys.argv[1:]
try:
    first_size, first = read_abstract(first_path)
    second_size, second = read_abstract(second_path)
except OSError as error:
    sys.exit(f"LEF PINS FAIL: {error}")
for path, pins in ((first_path, first), (second_path, second)):
    if not pins:
        sys.exit(f"LEF PINS FAIL: no pin in {path}")

differences = []
if first_size != second_size:
    differences.append(f"outline: SIZE {first_size} in {first_path}, {second_size} in {second_path}")
for name in sorted(set(first) | set(second)):
    if name not in second:
        differences.append(f"{name}: only in {first_path}")
        continue
    if name not in first:
        differences.append(f"{name}: only in {second_path}")
        continue
    for key in ("DIRECTION", "USE"):
        if first[name][key] != second[name][key]:
            differences.append(
                f"{name}: {key} {first[name][key]} in {first_path}, {second[name][key]} in {second_path}")
    for shape in sorted((first[name]["shapes"] - second[name]["shapes"]).elements()):
        differences.append(f"{name}: {shape_text(shape)} only in {first_path}")
    for shape in sorted((second[name]["shapes"] - first[name]["shapes"]).elements()):
        differences.append(f"{name}: {shape_text(shape)} only in {second_path}")

for line in differences:
    print(line)
shapes = sum(sum(pin["shapes"].values()) for pin in first.values())
if differences:
    print(f"LEF PINS DIFFER: {len(differences)} differences between {first_path} and {second_path}")
    sys.exit(1)
print(f"LEF PINS MATCH: {len(first)} pins with {shapes} shapes, outline {first_size}")
