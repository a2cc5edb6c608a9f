# Stream a routed DEF to GDS with the kit's cell and macro layouts (klayout -zz -r)

import os
import re
import sys

import pya

design = os.environ["DESIGN_NAME"]
def_file = os.environ["FINAL_DEF"]
gds_out = os.environ["FINAL_GDS"]
lef_files = [os.path.abspath(path) for path in os.environ["GDS_LEFS"].split()]
cell_gds = os.environ["GDS_FILES"].split()
allowed_empty = re.compile(os.environ.get("GDS_ALLOW_EMPTY", "^$"))

options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.map_file = os.path.abspath(os.environ["GDS_LAYER_MAP"])
lefdef.lef_files = lef_files
lefdef.read_lef_with_def = False
lefdef.dbu = 0.001

layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(design).cell_index()

# Cells from LEF hold only their abstracts: empty them, and the kit's layouts
# fill them in by name
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for path in cell_gds:
    layout.read(path)

final = pya.Layout()
final.dbu = layout.dbu
top = final.create_cell(design)
top.copy_tree(layout.cell(design))

errors = 0
for cell in final.each_cell():
    if cell.is_empty() and not allowed_empty.match(cell.name):
        print(f"ERROR: cell {cell.name} has no layout")
        errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print(f"ERROR: cell {cell.name} is not placed under {design}")
        errors += 1

# Pin shapes on metal drawing
# The DRC and extraction decks read metal on datatype 0 alone, so every pin
# shape of the top cell is also drawn there.
pin_datatype = int(os.environ.get("GDS_PIN_DATATYPE", "2"))
copied = 0
for index in list(final.layer_indexes()):
    info = final.get_info(index)
    if info.datatype != pin_datatype:
        continue
    drawing = final.layer(info.layer, 0)
    region = pya.Region(top.shapes(index))
    missing = region - pya.Region(top.shapes(drawing))
    if not missing.is_empty():
        top.shapes(drawing).insert(missing)
        copied += missing.count()
print(f"pin shapes added on drawing layers: {copied}")

# No time stamps, so that a GDS repeats byte for byte like its DEF
save = pya.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
final.write(gds_out, save)
print(f"wrote {gds_out}")
sys.exit(1 if errors else 0)
