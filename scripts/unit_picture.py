# klayout -zz -r scripts/unit_picture.py -rd def=DEF -rd out=PNG [-rd width=PIXELS]
# Macros and placed standard cells coloured by unit, without wires. Registers keep their unit's name; every other
# cell takes the unit that most of its neighbours on signal nets belong to, over a few rounds.
import collections
import os
import re
import tempfile

import pya

def_file = globals().get("def")
png_file = globals().get("out")
pixels = int(globals().get("width", "1600"))
pdk = os.environ["PDK_ROOT"] + "/ihp-sg13g2"
platform = os.environ["FLOW_HOME"] + "/platforms/ihp-sg13g2"

units = [
    ("plane units", ("u_light_plane", "u_shadow_plane"), 0x1f77b4),
    ("normal unit", ("u_normal",), 0x2ca02c),
    ("lighting unit", ("u_light",), 0xbcbd22),
    ("shader", ("u_shade",), 0xd62728),
    ("shadow unit and key store", ("u_shadow", "u_keystore"), 0x9467bd),
    ("decimator", ("u_decimate",), 0x8c564b),
    ("delay lines", ("u_video", "u_key"), 0x17becf),
    ("bus slave and settings", ("u_regs", "u_active"), 0xff7f0e),
]
unit_of_prefix = {prefix: index for index, (_, prefixes, _) in enumerate(units) for prefix in prefixes}
skipped_masters = re.compile(r"sg13g2_(fill|decap|antenna)")

# cell sizes
sizes = {}
lefs = [platform + "/lef/sg13g2_stdcell.lef"]
lefs += [pdk + "/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x%s_c2_bm_bist.lef" % size for size in ("64", "48", "16")]
for lef in lefs:
    master = None
    for line in open(lef):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            master = words[1]
        elif len(words) >= 4 and words[0] == "SIZE" and master:
            sizes[master] = (float(words[1]), float(words[3]))

# placement and connectivity from the DEF
text = open(def_file).read()
dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
components = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
cells = {}
for match in re.finditer(r"^\s+- (\S+) (\S+)(.*?);", components, re.M | re.S):
    name, master, rest = match.groups()
    place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", rest)
    if not place or master not in sizes:
        continue
    cells[name] = (master, int(place.group(1)), int(place.group(2)))
nets = text[text.index("\nNETS"):text.index("\nEND NETS")]
pins = collections.defaultdict(list)
for match in re.finditer(r"^\s+- (\S+)(.*?);", nets, re.M | re.S):
    body = match.group(2)
    if "+ USE CLOCK" in body:
        continue
    members = re.findall(r"\( (\S+) \S+ \)", body.split("+ ROUTED")[0])
    members = [member for member in members if member in cells]
    if 2 <= len(members) <= 32:
        for member in members:
            pins[member].append(members)

# units: registers by name, other cells by their neighbours
unit = {}
for name in cells:
    prefix = re.match(r"(u_[a-z_]+)\.", name)
    if prefix and prefix.group(1) in unit_of_prefix:
        unit[name] = unit_of_prefix[prefix.group(1)]
for _ in range(4):
    found = {}
    for name in cells:
        if name in unit or skipped_masters.match(cells[name][0]):
            continue
        votes = collections.Counter(unit[other] for members in pins[name] for other in members if other in unit)
        if votes:
            found[name] = votes.most_common(1)[0][0]
    if not found:
        break
    unit.update(found)

# drawing
layout = pya.Layout()
layout.dbu = 1.0 / dbu
top = layout.create_cell("lsg")
macro_layer = layout.layer(100, 0)
other_layer = layout.layer(99, 0)
die_layer = layout.layer(101, 0)
unit_layers = [layout.layer(index + 1, 0) for index in range(len(units))]
top.shapes(die_layer).insert(pya.Box(*die))
for name, (master, x, y) in cells.items():
    width, height = sizes[master]
    box = pya.Box(x, y, x + round(width * dbu), y + round(height * dbu))
    if master.startswith("RM_IHPSG13"):
        top.shapes(macro_layer).insert(box)
    elif skipped_masters.match(master):
        continue
    elif name in unit:
        top.shapes(unit_layers[unit[name]]).insert(box)
    else:
        top.shapes(other_layer).insert(box)
scratch = tempfile.NamedTemporaryFile(suffix=".gds", delete=False).name
layout.write(scratch)

view = pya.LayoutView()
view.load_layout(scratch, True)
view.clear_layers()
view.max_hier()

def add_layer(layer, colour, frame, dither):
    node = pya.LayerPropertiesNode()
    node.source = "%d/0@1" % layer
    node.fill_color = colour
    node.frame_color = frame
    node.dither_pattern = dither
    node.width = 1
    view.insert_layer(view.end_layers(), node)

add_layer(101, 0xffffff, 0x000000, 1)
add_layer(100, 0xc8c8c8, 0x404040, 0)
add_layer(99, 0x9a9a9a, 0x9a9a9a, 0)
for index, (_, _, colour) in enumerate(units):
    add_layer(index + 1, colour, colour, 0)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
box = pya.DBox(die[0] / dbu, die[1] / dbu, die[2] / dbu, die[3] / dbu)
height = int(pixels * box.height() / box.width())
view.save_image_with_options(png_file, pixels, height, 0, 0, 0, box, False)
os.unlink(scratch)

counts = collections.Counter(unit.values())
for index, (label, _, colour) in enumerate(units):
    print("%-28s #%06x %6d cells" % (label, colour, counts[index]))
print("%-28s #%06x %6d cells" % ("unassigned", 0x9a9a9a,
                                 sum(1 for name, (master, _, _) in cells.items()
                                     if name not in unit and not skipped_masters.match(master)
                                     and not master.startswith("RM_IHPSG13"))))
