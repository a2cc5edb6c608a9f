# Close-up of the ECO's cells in the final GDS, each new cell outlined
# klayout -zz -r flow/eco1/closeup.py with GDS, CELLS (name and box in um a line), PICTURE, MARGIN

import os

import klayout.db as db
import klayout.lay as lay

gds = os.environ["GDS"]
margin = float(os.environ.get("MARGIN", "10"))
boxes = []
with open(os.environ["CELLS"]) as cells:
    for line in cells:
        name, *numbers = line.split()
        boxes.append((name, db.DBox(*[float(value) for value in numbers])))

view = lay.LayoutView()
view.load_layout(gds, True)
view.max_hier()

# Active and gate poly only, so the cells stand out
shown = {(1, 0), (5, 0)}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    properties.visible = (properties.source_layer, properties.source_datatype) in shown
    view.set_layer_properties(layer, properties)
    layer.next()

area = db.DBox()
for name, box in boxes:
    area += box
view.zoom_box(area.enlarged(margin, margin))

markers = []
for name, box in boxes:
    marker = lay.Marker(view)
    marker.set(box)
    marker.color = 0xFF2020
    marker.frame_color = 0xFF2020
    marker.line_width = 3
    marker.dither_pattern = 1
    markers.append(marker)

view.save_image(os.environ["PICTURE"], 900, 675)
print(f"close-up of {len(boxes)} cells in {area}")
