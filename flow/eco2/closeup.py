# Close-up of ECO 2 in the final GDS: the used spares outlined, the new
# wiring drawn over the cells in the colour of its layer
# klayout -zz -r flow/eco2/closeup.py with GDS, CELLS (name and box in um a
# line), WIRING (the scratch route's DEF), PICTURE, MARGIN

import os
import re

import klayout.db as db
import klayout.lay as lay

COLOURS = {"Metal1": 0x2060FF, "Metal2": 0xFF30FF, "Metal3": 0x10B010, "Metal4": 0xFF8000}
WIDTH = 0.2

boxes = []
with open(os.environ["CELLS"]) as cells:
    for line in cells:
        name, *numbers = line.split()
        boxes.append((name, db.DBox(*[float(value) for value in numbers])))

# Segments of every net of the scratch route, in um
text = open(os.environ["WIRING"]).read()
nets = text[text.index("\nNETS "):text.index("\nEND NETS")]
segments = []
for path in re.finditer(r"(?:ROUTED|NEW) (Metal\d) \( (\d+) (\d+) \) \( (\S+) (\S+) \)", nets):
    layer, x0, y0, x1, y1 = path.groups()
    x0, y0 = int(x0), int(y0)
    x1 = x0 if x1 == "*" else int(x1)
    y1 = y0 if y1 == "*" else int(y1)
    segments.append((layer, db.DBox(min(x0, x1) / 1000, min(y0, y1) / 1000,
                                    max(x0, x1) / 1000, max(y0, y1) / 1000).enlarged(WIDTH / 2, WIDTH / 2)))

view = lay.LayoutView()
view.load_layout(os.environ["GDS"], True)
view.max_hier()

# Active alone, light on white, so that the cells stay in the background
view.set_config("background-color", "#ffffff")
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    properties.visible = (properties.source_layer, properties.source_datatype) == (1, 0)
    properties.fill_color = 0xD8D8D8
    properties.frame_color = 0xC0C0C0
    properties.dither_pattern = 0
    view.set_layer_properties(layer, properties)
    layer.next()

area = db.DBox()
for name, box in boxes:
    area += box
for name, box in segments:
    area += box
margin = float(os.environ.get("MARGIN", "10"))
view.zoom_box(area.enlarged(margin, margin))

markers = []
for layer_name, box in segments:
    marker = lay.Marker(view)
    marker.set(box)
    marker.color = COLOURS[layer_name]
    marker.frame_color = COLOURS[layer_name]
    marker.line_width = 3
    marker.dither_pattern = 0
    markers.append(marker)
for name, box in boxes:
    marker = lay.Marker(view)
    marker.set(box)
    marker.color = 0xFF2020
    marker.frame_color = 0xFF2020
    marker.line_width = 3
    marker.dither_pattern = 1
    markers.append(marker)

view.save_image(os.environ["PICTURE"], 1000, 1000)
print(f"close-up of {len(boxes)} spares and {len(segments)} wire segments in {area}")
