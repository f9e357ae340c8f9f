# ==============================================================================
# picture.py    Placement picture by unit, for klayout -zz
# ==============================================================================

# klayout -zz -r flow/common/picture.py -rd def=X.def -rd png=X.png -rd lefs="a.lef b.lef"

import re

import pya

COLOURS = [0x1f77b4, 0xff7f0e, 0x2ca02c, 0xd62728, 0x9467bd, 0x8c564b, 0xe377c2, 0x7f7f7f,
           0xbcbd22, 0x17becf, 0x393b79, 0x637939, 0x8c6d31, 0x843c39, 0x7b4173]

# cell sizes
sizes = {}
name = None
for path in lefs.split():
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            name = words[1]
        elif len(words) >= 4 and words[0] == "SIZE" and name:
            sizes[name] = (float(words[1]), float(words[3]))

# placed components, keep-outs and pins
text = open(globals()["def"]).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
components = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S).group(1)
placed = re.findall(r"-\s+(\S+)\s+(\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", components)
blockages = re.findall(r"PLACEMENT[^;]*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)

layout = pya.Layout()
layout.dbu = 1.0 / units
top = layout.create_cell("lane")
layers = {}


def layer_of(unit):
    if unit not in layers:
        layers[unit] = layout.layer(len(layers) + 1, 0, unit)
    return layers[unit]


def unit_of(instance, master):
    if master.startswith("RM_"):
        return "banks"
    if master.startswith(("sg13g2_fill", "sg13g2_decap")):
        return None
    parts = instance.replace("\\", "").split("/")
    unit = "/".join(p for p in parts[:2] if p.startswith("u_"))
    unit = re.sub(r"\[\d+\]", "", unit.split(".")[0]) if unit else "lane glue"
    return unit


for instance, master, x, y, orient in placed:
    unit = unit_of(instance, master)
    if unit is None or master not in sizes:
        continue
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = pya.DBox(float(x) / units, float(y) / units, float(x) / units + width, float(y) / units + height)
    top.shapes(layer_of(unit)).insert(box)
for box in blockages:
    values = [float(v) / units for v in box]
    top.shapes(layer_of("keep-out")).insert(pya.DBox(*values))
top.shapes(layer_of("die")).insert(pya.DBox(*die).enlarged(-0.5, -0.5))

view = pya.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
fixed = {"banks": 0xc0c0c0, "keep-out": 0xffe0e0, "die": 0x000000}
legend = []
for index, (unit, layer) in enumerate(sorted(layers.items(), key=lambda item: item[1])):
    colour = fixed.get(unit, COLOURS[index % len(COLOURS)])
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layer + 1}/0@1"
    properties.name = unit
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 1 if unit == "die" else 0
    view.insert_layer(view.end_layers(), properties)
    legend.append(f"{unit} #{colour:06x}")
view.max_hier()

pixels = int(globals().get("pixels", "900"))
box = pya.DBox(*die)
height = int(pixels * box.height() / box.width())
view.resize(pixels, height)
view.zoom_box(box.enlarged(box.width() * 0.01, box.height() * 0.01))
view.save_image(png, pixels, height)
print(f"picture: {png} ({pixels} x {height}): " + ", ".join(legend))
