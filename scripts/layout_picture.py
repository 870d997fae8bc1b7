# ============================================================================
# layout_picture.py
# Picture of a placed or routed layout
# ============================================================================
#
# $PYTHON_EXE scripts/layout_picture.py BOXES_CSV PICTURE
# Cells are drawn as boxes coloured by unit, over the M6 bands kept for the top.
# The boxes come from scripts/layout_boxes.py.

import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

csv_path, picture = sys.argv[1], sys.argv[2]

# ----------------------------------------------------------------------------
# Groups and colours
# ----------------------------------------------------------------------------

groups = [
    ("macros",       None,                    0x5a5a5a),
    ("slices",       None,                    0xb8c7dc),
    ("pipeline 0",   r"u_pipe0",              0x3b7dd8),
    ("pipeline 1",   r"u_pipe1",              0x2fa37a),
    ("tables",       r"u_tables",             0xd98c1f),
    ("ingress",      r"u_ingress|u_reset",    0x7d3bd8),
    ("egress",       r"u_egress",             0xd83b5e),
    ("other",        r"",                     0x9a9a9a),
    ("M6 bands",     None,                    0xf2d675),
]
picture_layout = db.Layout()
picture_layout.dbu = 0.001
canvas = picture_layout.create_cell("picture")
layers = {name: picture_layout.layer(index + 1, 0, name) for index, (name, _, _) in enumerate(groups)}

# ----------------------------------------------------------------------------
# Boxes
# ----------------------------------------------------------------------------

for line in open(csv_path):
    name, master, *corners = line.rstrip("\n").rsplit(",", 5) if line.count(",") > 5 else line.rstrip("\n").split(",")
    box = db.DBox(*(float(value) for value in corners))
    if name == "die":
        canvas.shapes(layers["other"]).insert(db.DPath([box.p1, db.DPoint(box.right, box.bottom), box.p2,
                                                        db.DPoint(box.left, box.top), box.p1], 0.5))
        continue
    if name == "band":
        group = "M6 bands"
    elif master.startswith("fakeram"):
        group = "macros"
    elif master == "dof_slice":
        group = "slices"
    else:
        group = next(label for label, pattern, _ in groups if pattern is not None and re.search(pattern, name))
    canvas.shapes(layers[group]).insert(box)

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
staged = os.path.splitext(picture)[0] + ".oas"
picture_layout.write(staged)
view.load_layout(staged, True)
os.remove(staged)
view.max_hier()
colours = {index + 1: (name, colour) for index, (name, _, colour) in enumerate(groups)}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    name, colour = colours.get(properties.source_layer, ("", 0x000000))
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 9 if name == "M6 bands" else 0
    layer.next()
view.zoom_fit()
view.save_image(picture, 1000, 640)
print(f"wrote {picture}")
