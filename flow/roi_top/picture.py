# =============================================================================
# picture.py    Placed top by unit, for klayout -zz
# =============================================================================

# klayout -zz -r flow/roi_top/picture.py -rd def=X.def -rd plan=floorplan.json
#   -rd png=X.png -rd lefs="a.lef b.lef" [-rd congestion=congestion.rpt]
# A global route's congestion report (global_route -congestion_report_file)
# marks its overflowing gcells.

import json
import re

import pya

# -----------------------------------------------------------------------------
# Colours
# -----------------------------------------------------------------------------
UNITS = [
    ("u_frame_build", 0x2ca02c),
    ("u_uplink",      0xd62728),
    ("u_downlink",    0x1f77b4),
    ("u_timebase",    0x17becf),
    ("u_roi_bcast",   0x9467bd),
    ("u_tap",         0xff7f0e),
    ("u_bist",        0xbcbd22),
    ("u_reset",       0x8c564b),
    ("u_frame_buf",   0x000000),
    ("port buffers",  0xe377c2),
    ("top level",     0x7f7f7f),
]
FIXED = {"blockage": 0xfbe3e3, "region": 0x404040, "lane": 0xb0b8c8, "frame buffer": 0x6a7288,
         "overflow": 0xff0000, "die": 0x000000}

# -----------------------------------------------------------------------------
# Cell sizes and the placed design
# -----------------------------------------------------------------------------
sizes = {}
name = None
for path in lefs.split():
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            name = words[1]
        elif len(words) >= 4 and words[0] == "SIZE" and name:
            sizes[name] = (float(words[1]), float(words[3]))

text = open(globals()["def"]).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
components = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S).group(1)
placed = re.findall(r"-\s+(\S+)\s+(\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", components)
blockages = re.findall(r"PLACEMENT[^;]*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
numbers = json.load(open(plan))

layout = pya.Layout()
layout.dbu = 1.0 / units
top = layout.create_cell("roi_top")
layers = {}
order = ["blockage"] + [unit for unit, _ in UNITS] + ["lane", "frame buffer", "region", "overflow", "die"]
for index, key in enumerate(order):
    layers[key] = layout.layer(index + 1, 0, key)


def unit_of(instance, master):
    if master.startswith(("sg13g2_fill", "sg13g2_decap")):
        return None
    if master == "roi_lane":
        return "lane"
    if master.startswith("RM_IHPSG13_2P"):
        return "frame buffer"
    head = instance.replace("\\", "").split("/")[0]
    for unit, _ in UNITS:
        if head == unit:
            return unit
    if head.startswith("input") and master.startswith("sg13g2_buf"):
        return "port buffers"
    return "top level"


def box(values):
    return pya.DBox(*values)


for values in blockages:
    top.shapes(layers["blockage"]).insert(box([float(v) / units for v in values]))

for instance, master, x, y, orient in placed:
    unit = unit_of(instance, master)
    if unit is None or master not in sizes:
        continue
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    x0 = float(x) / units
    y0 = float(y) / units
    top.shapes(layers[unit]).insert(pya.DBox(x0, y0, x0 + width, y0 + height))

for boxes in numbers["regions"].values():
    for values in boxes:
        top.shapes(layers["region"]).insert(pya.DPath([pya.DPoint(values[0], values[1]),
                                                       pya.DPoint(values[2], values[1]),
                                                       pya.DPoint(values[2], values[3]),
                                                       pya.DPoint(values[0], values[3]),
                                                       pya.DPoint(values[0], values[1])], 4.0))

# -----------------------------------------------------------------------------
# Congestion from the global route
# -----------------------------------------------------------------------------
congestion = globals().get("congestion", "")
if congestion:
    pattern = r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)"
    for values in re.findall(pattern, open(congestion).read()):
        top.shapes(layers["overflow"]).insert(pya.DBox(*(float(v) for v in values)))

top.shapes(layers["die"]).insert(box(die).enlarged(-0.5, -0.5))

# -----------------------------------------------------------------------------
# Image
# -----------------------------------------------------------------------------
view = pya.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
colours = dict(UNITS)
colours.update(FIXED)
legend = []
for key in order:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layers[key] + 1}/0@1"
    properties.name = key
    properties.fill_color = colours[key]
    properties.frame_color = colours[key]
    properties.dither_pattern = 1 if key in ("die", "region") else 0
    view.insert_layer(view.end_layers(), properties)
    legend.append(f"{key} #{colours[key]:06x}")
view.max_hier()

pixels = int(globals().get("pixels", "1600"))
area = pya.DBox(*die)
height = int(pixels * area.height() / area.width())
view.resize(pixels, height)
view.zoom_box(area.enlarged(area.width() * 0.005, area.height() * 0.01))
view.save_image(png, pixels, height)
print(f"picture: {png} ({pixels} x {height}): " + ", ".join(legend))
