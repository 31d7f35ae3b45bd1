# python3 scripts/fit_layer_capacitance.py ROUTED.def NOMINAL.spef
# Signal wire capacitance by layer (fF/um) fitted by least squares to the extracted nets of a routed design; it gives
# LAYER_CAPACITANCE in flow/config.mk.
import re
import sys

import numpy

layers = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
platform = [1e-10, 1.69121e-4, 1.82832e-4, 1.66454e-4, 8.57431e-05]

# routed length by layer
text = open(sys.argv[1]).read()
dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
nets = text[text.index("\nNETS"):text.index("\nEND NETS")]
lengths = {}
segment = re.compile(r"(?:ROUTED|NEW) (Metal\d) \( (-?\d+) (-?\d+)(?: -?\d+)? \) \( (\S+) (\S+)(?: -?\d+)? \)")
for match in re.finditer(r"^\s+- (\S+)(.*?);", nets, re.M | re.S):
    name, body = match.groups()
    if "+ USE CLOCK" in body or "ROUTED" not in body:
        continue
    length = [0.0] * len(layers)
    for layer, x0, y0, x1, y1 in segment.findall(body):
        x1 = x0 if x1 == "*" else x1
        y1 = y0 if y1 == "*" else y1
        length[layers.index(layer)] += (abs(int(x1) - int(x0)) + abs(int(y1) - int(y0))) / dbu
    lengths[name.replace("\\", "")] = length

# extracted totals
names = {}
totals = {}
scale = 1.0
mapping = False
for line in open(sys.argv[2]):
    if line.startswith("*C_UNIT"):
        value, unit = line.split()[1:3]
        scale = float(value) * {"PF": 1e3, "FF": 1.0}[unit.upper()]
    elif line.startswith("*NAME_MAP"):
        mapping = True
    elif line.startswith("*D_NET"):
        mapping = False
        key, total = line.split()[1:3]
        totals[names.get(key, key)] = float(total) * scale
    elif mapping and line.startswith("*"):
        parts = line.split()
        if len(parts) == 2:
            names[parts[0]] = parts[1].replace("\\", "")

# nets over 20 um only, so that pin stubs do not dominate
rows = []
caps = []
for name, length in lengths.items():
    if name in totals and sum(length) > 20:
        rows.append(length)
        caps.append(totals[name])
if len(rows) < 1000:
    sys.exit("only %d nets matched between the DEF and the SPEF" % len(rows))
matrix = numpy.array(rows)
caps = numpy.array(caps)
fit = numpy.linalg.lstsq(matrix, caps, rcond=None)[0]
error = numpy.sqrt(numpy.mean((matrix @ fit - caps) ** 2))
print("%d nets, rms error %.2f fF against a mean of %.2f fF" % (len(caps), error, caps.mean()))
for layer, value, stock in zip(layers, fit, platform):
    print("%-7s %.3f fF/um (platform %.3f)" % (layer, value, stock * 1e3))
print("LAYER_CAPACITANCE = " + " ".join("%s %.3f" % (layer, value) for layer, value in zip(layers[1:], fit[1:])))
