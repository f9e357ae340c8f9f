# ==============================================================================
# layout_picture.py    Small picture of a routed GDS, for klayout -zz
# ==============================================================================

# klayout -zz -r flow/common/layout_picture.py -rd gds=X.gds -rd lyp=sg13g2.lyp -rd png=X.png -rd width=1200
#   [-rd show=TopMetal2,TopMetal1] [-rd window=X0,Y0,X1,Y1]
# show: only these layers (by name as in the .lyp), in place of the usual set;
# window: a part of the die, in um, in place of the whole.

import pya

width = int(globals().get("width", "1200"))
only = [name for name in globals().get("show", "").split(",") if name]
window = [float(value) for value in globals().get("window", "").split(",") if value]
if window and len(window) != 4:
    raise RuntimeError("layout_picture.py: window needs X0,Y0,X1,Y1 in um")
hidden = ("Activ", "GatPoly", "Cont", "pSD", "nSD", "NWell", "PWell", "ThickGateOx", "Substrate", "EXTBlock",
          "prBoundary", "Metal1", "Via1", "TopMetal", "TopVia")

view = pya.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(lyp)
view.max_hier()

# Layers
# The device and first-metal layers of the cells, and the top metals of the
# power grid, are left out: at this scale they hide the routing and macros.
shown = 0
properties = view.begin_layers()
while not properties.at_end():
    layer = properties.current()
    if only:
        visible = layer.source_layer >= 0 and (layer.name in only or layer.name.split(".")[0] in only)
    else:
        visible = layer.source_layer >= 0 and not any(layer.name.startswith(word) for word in hidden)
    layer.visible = visible
    shown += 1 if visible else 0
    view.set_layer_properties(properties, layer)
    properties.next()
if shown == 0:
    raise RuntimeError(f"layout_picture.py: no layer of {lyp} shown")

# Picture
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
box = pya.DBox(*window) if window else view.active_cellview().cell.dbbox()
height = max(1, round(width * box.height() / box.width()))
view.resize(width, height)
view.zoom_box(box)
view.save_image(png, width, height)
print(f"layout_picture.py: {png} {width} x {height}, {shown} layers shown")
