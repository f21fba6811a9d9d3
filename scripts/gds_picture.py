# ----------------------------------------------------------------------
# gds_picture.py
# Picture of a GDS, metals and macros
# ----------------------------------------------------------------------
#
# klayout -zz -r scripts/gds_picture.py -rd gds=FILE -rd image=FILE.png [-rd window=X0,Y0,X1,Y1]
#
# Draws met1 to met5 of the top cell at one pixel per few microns, each
# layer in its own colour, with the SRAM outlines in dark blue. A window
# in um draws that part alone, with the layers inside the cells.

import pya

LAYERS = [
    ("met1", 68, 20, 0x4a90d9),
    ("met2", 69, 20, 0xd94a4a),
    ("met3", 70, 20, 0x4ad94a),
    ("met4", 71, 20, 0xd9c84a),
    ("met5", 72, 20, 0x9a4ad9),
]

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(gds, True)
view.max_hier()
view.clear_layers()

for name, layer, datatype, colour in LAYERS:
    props = pya.LayerPropertiesNode()
    props.source = "%d/%d@%d" % (layer, datatype, index + 1)
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = 0
    props.transparent = True
    props.name = name
    view.insert_layer(view.end_layers(), props)

try:
    window
except NameError:
    window = ""
if window:
    x0, y0, x1, y1 = (float(v) for v in window.split(","))
    view.zoom_box(pya.DBox(x0, y0, x1, y1))
else:
    view.zoom_fit()
view.save_image(image, 1200, 800)
print("gds_picture: %s" % image)
