# Drop the second copy of cells that the merge read twice (klayout -zz -r)

# The partition's GDS carries its own copies of the kit cells and vias that
# the top also streams, and the merge reads both into the same cells. Where a
# cell now holds every shape of the partition's copy exactly twice, one copy
# goes. Some kit cells draw a shape twice themselves, so shapes are counted,
# not merged.

import os
import sys
from collections import Counter

import pya


def shape_counts(layout, cell):
    counts = Counter()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for shape in cell.shapes(index).each():
            counts[(info.layer, info.datatype, str(shape))] += 1
    return counts


path = os.environ["FINAL_GDS"]
partition = pya.Layout()
partition.read(os.environ["PARTITION_GDS"])
layout = pya.Layout()
layout.read(path)

dropped = 0
halved = 0
for source in partition.each_cell():
    if source.name == os.environ["PARTITION"]:
        continue
    cell = layout.cell(source.name)
    if cell is None:
        print(f"ERROR: cell {source.name} of the partition is missing")
        sys.exit(1)
    once = shape_counts(partition, source)
    merged = shape_counts(layout, cell)
    if merged == once:
        continue
    if merged != Counter({key: 2 * count for key, count in once.items()}):
        print(f"ERROR: cell {source.name} differs from the partition's copy")
        sys.exit(1)
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        shapes = cell.shapes(index)
        seen = Counter()
        doubles = []
        for shape in shapes.each():
            key = (info.layer, info.datatype, str(shape))
            seen[key] += 1
            if seen[key] > once[key]:
                doubles.append(shape)
        for shape in doubles:
            shapes.erase(shape)
        dropped += len(doubles)
    halved += 1

options = pya.SaveLayoutOptions()
options.format = "GDS2"
options.gds2_write_timestamps = False
layout.write(path, options)
print(f"second copies dropped: {dropped} shapes in {halved} cells")
sys.exit(0)
