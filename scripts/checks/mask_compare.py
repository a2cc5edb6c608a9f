"""Two chip GDS files compared layer by layer, flattened, for the mask list of a metal-only re-spin."""

import argparse
import collections
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

EXAMPLES = 5


class CompareError(Exception):
    pass


def read_layer_names(path):
    """GDS layer and datatype to the kit's name, e.g. (8, 0) to Metal1.drawing."""
    names = {}
    try:
        tree = ElementTree.parse(path)
    except (OSError, ElementTree.ParseError) as error:
        raise CompareError(f"{path}: {error}")
    for entry in tree.iter("properties"):
        name = (entry.findtext("name") or "").strip()
        match = re.fullmatch(r"\s*(\d+)/(\d+)\s*(@\d+)?\s*", entry.findtext("source") or "")
        if name and match:
            names.setdefault((int(match.group(1)), int(match.group(2))), name)
    if not names:
        raise CompareError(f"{path} names no layer")
    return names


def mask_of(name):
    return name.split(".")[0]


def read_chip(path, top_name, fills):
    """The layout with every cell that it leaves empty taken from the fill files by name. A cell may
    stay empty only where a fill file holds it empty too, as the SRAM's placeholder cells."""
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CompareError(f"{path}: {error}")
    top = layout.cell(top_name)
    if top is None:
        raise CompareError(f"{path} has no cell {top_name}")

    filled = []
    empty = []
    for index in [top.cell_index()] + list(top.called_cells()):
        cell = layout.cell(index)
        if not cell.is_empty():
            continue
        donors = [source.cell(cell.name) for source in fills if source.cell(cell.name) is not None]
        full = [donor for donor in donors if not donor.is_empty()]
        if full:
            cell.copy_tree(full[0])
            filled.append(cell.name)
        elif not donors:
            empty.append(cell.name)
    if empty:
        raise CompareError(f"{path}: cells without layout under {top_name}: {' '.join(sorted(empty)[:8])}")
    return layout, top, filled


def layers_used(layout, top):
    used = {}
    for index in layout.layer_indexes():
        if not top.bbox(index).empty():
            info = layout.get_info(index)
            used[(info.layer, info.datatype)] = index
    return used


def compare_shapes(reference, reference_top, changed, changed_top, keys, tile, threads):
    """XOR of each layer, tile by tile over the flattened hierarchies."""
    processor = db.TilingProcessor()
    processor.dbu = reference.dbu
    processor.tile_size(tile, tile)
    processor.threads = threads
    empty = db.Region()
    results = []
    lines = []
    for number, (key, reference_index, changed_index) in enumerate(keys):
        for side, layout, top, index in (("a", reference, reference_top, reference_index),
                                         ("b", changed, changed_top, changed_index)):
            if index is None:
                processor.input(f"{side}{number}", empty)
            else:
                processor.input(f"{side}{number}", layout, top.cell_index(), index)
        results.append(db.Region())
        processor.output(f"x{number}", results[-1])
        lines.append(f"_output(x{number}, a{number} ^ b{number})")
    processor.queue("; ".join(lines))
    processor.execute("mask comparison")
    return results


class Labels:
    """Labels of one layout by cell, and where cells that hold labels are placed."""

    def __init__(self, layout, indices):
        self.layout = layout
        self.indices = indices
        self.local = {}
        self.bearing = {}
        self.flat_memo = {}
        for cell_index in layout.each_cell_bottom_up():
            cell = layout.cell(cell_index)
            texts = {}
            for key, index in indices.items():
                found = collections.Counter()
                for shape in cell.shapes(index).each(db.Shapes.STexts):
                    text = shape.text
                    found[(text.string, text.x, text.y)] += 1
                if found:
                    texts[key] = found
            self.local[cell_index] = texts
            self.bearing[cell_index] = bool(texts) or any(self.bearing.get(child, False)
                                                         for child in cell.each_child_cell())

    def placements(self, cell):
        """Children that hold labels, as (name, transformation) with a count; arrays are expanded."""
        found = collections.Counter()
        for instance in cell.each_inst():
            if not self.bearing[instance.cell_index]:
                continue
            name = self.layout.cell(instance.cell_index).name
            base = instance.cplx_trans
            if instance.is_regular_array():
                for i in range(instance.na):
                    for j in range(instance.nb):
                        shift = instance.a * i + instance.b * j
                        found[(name, str(db.ICplxTrans(1.0, 0.0, False, shift.x, shift.y) * base))] += 1
            else:
                found[(name, str(base))] += 1
        return found

    def flat(self, name):
        if name in self.flat_memo:
            return self.flat_memo[name]
        cell = self.layout.cell(name)
        texts = {key: collections.Counter(found) for key, found in self.local[cell.cell_index()].items()}
        for (child, trans), count in self.placements(cell).items():
            for key, found in self.flat(child).items():
                add(texts.setdefault(key, collections.Counter()), found, trans, count)
        self.flat_memo[name] = texts
        return texts


def add(total, found, trans, count, sign=1):
    transformation = db.ICplxTrans.from_s(trans)
    for (string, x, y), number in found.items():
        point = transformation * db.Point(x, y)
        total[(string, point.x, point.y)] += sign * count * number


def label_differences(reference_labels, changed_labels, name, memo):
    """Labels under a cell of the same name in both layouts, reference minus changed, by layer."""
    if name in memo:
        return memo[name]
    reference_cell = reference_labels.layout.cell(name)
    changed_cell = changed_labels.layout.cell(name)
    differences = {}
    for key in set(reference_labels.indices) | set(changed_labels.indices):
        found = collections.Counter(reference_labels.local[reference_cell.cell_index()].get(key, {}))
        found.subtract(changed_labels.local[changed_cell.cell_index()].get(key, {}))
        differences[key] = found

    reference_placed = reference_labels.placements(reference_cell)
    changed_placed = changed_labels.placements(changed_cell)
    for placement in set(reference_placed) | set(changed_placed):
        child, trans = placement
        common = min(reference_placed[placement], changed_placed[placement])
        if common:
            for key, found in label_differences(reference_labels, changed_labels, child, memo).items():
                add(differences.setdefault(key, collections.Counter()), found, trans, common)
        for labels, count, sign in ((reference_labels, reference_placed[placement] - common, 1),
                                    (changed_labels, changed_placed[placement] - common, -1)):
            if count:
                for key, found in labels.flat(child).items():
                    add(differences.setdefault(key, collections.Counter()), found, trans, count, sign)

    for key in differences:
        differences[key] = collections.Counter({label: count for label, count in differences[key].items() if count})
    memo[name] = differences
    return differences


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", required=True, help="GDS of the released chip")
    parser.add_argument("--changed", required=True, help="GDS to hold against it")
    parser.add_argument("--top", required=True, help="top cell of both")
    parser.add_argument("--fill", nargs="*", default=[],
                        help="GDS files whose cells fill those that a chip GDS leaves empty, by name")
    parser.add_argument("--layer-names", required=True, help="the kit's layer properties (.lyp)")
    parser.add_argument("--may-change", nargs="+", required=True,
                        help="masks that may differ, by the kit's layer names (Metal1 ...)")
    parser.add_argument("--tile", type=float, default=200.0, help="tile edge in um")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--list", required=True, help="mask list written (text)")
    parser.add_argument("--table", required=True, help="every layer compared (tab-separated)")
    parser.add_argument("--xor", help="GDS of the differences, on their own layers")
    args = parser.parse_args()
    started = time.time()

    try:
        names = read_layer_names(args.layer_names)
        unknown = sorted(set(args.may_change) - {mask_of(name) for name in names.values()})
        if unknown:
            raise CompareError(f"{args.layer_names} names no layer {' '.join(unknown)}")
        fills = []
        for path in args.fill:
            fill = db.Layout()
            try:
                fill.read(path)
            except RuntimeError as error:
                raise CompareError(f"{path}: {error}")
            fills.append(fill)
        reference, reference_top, reference_filled = read_chip(args.reference, args.top, fills)
        changed, changed_top, changed_filled = read_chip(args.changed, args.top, fills)
        if abs(reference.dbu - changed.dbu) > 1e-12:
            raise CompareError(f"database units differ: {reference.dbu} and {changed.dbu} um")
    except CompareError as error:
        print(f"FAIL  {error}")
        print("MASK COMPARE FAIL")
        return 1

    reference_layers = layers_used(reference, reference_top)
    changed_layers = layers_used(changed, changed_top)
    keys = [(key, reference_layers.get(key), changed_layers.get(key))
            for key in sorted(set(reference_layers) | set(changed_layers))]
    results = compare_shapes(reference, reference_top, changed, changed_top, keys, args.tile, args.threads)
    labels = label_differences(Labels(reference, reference_layers), Labels(changed, changed_layers), args.top, {})
    dbu = reference.dbu

    # One row a layer
    rows = []
    for (key, reference_index, changed_index), result in zip(keys, results):
        name = names.get(key, f"{key[0]}/{key[1]}")
        mask = mask_of(name)
        xor = result.merged()
        moved = sorted(labels.get(key, {}).items())
        rows.append({
            "name": name, "gds": f"{key[0]}/{key[1]}", "mask": mask, "may_change": mask in args.may_change,
            "reference": reference_index is not None, "changed": changed_index is not None,
            "region": xor, "xor_shapes": xor.count(), "xor_area": xor.area() * dbu * dbu,
            "labels": sum(abs(count) for _, count in moved), "label_examples": moved[:EXAMPLES],
        })
    differing = [row for row in rows if row["xor_shapes"] or row["labels"]]
    held = [row for row in differing if not row["may_change"]]
    masks = []
    for row in differing:
        if row["mask"] not in masks:
            masks.append(row["mask"])
    seconds = time.time() - started

    with open(args.table, "w") as table:
        table.write("layer\tgds\tmask\tmay_change\tin_reference\tin_changed\txor_shapes\txor_area_um2"
                    "\tlabels_changed\n")
        for row in rows:
            flags = ["yes" if row[item] else "no" for item in ("may_change", "reference", "changed")]
            table.write(f"{row['name']}\t{row['gds']}\t{row['mask']}\t" + "\t".join(flags) +
                        f"\t{row['xor_shapes']}\t{row['xor_area']:.4f}\t{row['labels']}\n")

    report = [
        f"Mask comparison of {args.changed} against {args.reference}, top cell {args.top}, flattened",
        f"Layers compared: {len(rows)}, named by {args.layer_names}",
        f"Cells filled from {' '.join(args.fill) or 'no file'}: "
        f"reference {' '.join(sorted(set(reference_filled))) or 'none'}, "
        f"changed {' '.join(sorted(set(changed_filled))) or 'none'}",
        f"Masks that may change: {' '.join(args.may_change)}",
        "",
        f"{'layer':<20} {'gds':>7} {'mask':<10} {'xor shapes':>10} {'xor area um2':>13} {'labels':>7}  verdict",
    ]
    for row in differing:
        report.append(f"{row['name']:<20} {row['gds']:>7} {row['mask']:<10} {row['xor_shapes']:>10} "
                      f"{row['xor_area']:>13.4f} {row['labels']:>7}  {'may change' if row['may_change'] else 'HELD'}")
    if not differing:
        report.append("(no layer differs)")
    report += ["", f"Masks to re-make: {', '.join(masks) if masks else 'none'}"]
    with open(args.list, "w") as listing:
        listing.write("\n".join(report) + "\n")

    if args.xor:
        output = db.Layout()
        output.dbu = dbu
        cell = output.create_cell(f"{args.top}_xor")
        for row in differing:
            gds_layer, gds_datatype = (int(value) for value in row["gds"].split("/"))
            cell.shapes(output.layer(gds_layer, gds_datatype)).insert(row["region"])
        output.write(args.xor)

    print("\n".join(report[:4]))
    for row in differing:
        where = ""
        if row["xor_shapes"]:
            box = row["region"].bbox()
            where = (f" within ({box.left * dbu:.3f} {box.bottom * dbu:.3f})"
                     f" ({box.right * dbu:.3f} {box.top * dbu:.3f})")
        print(f"{'ok   ' if row['may_change'] else 'FAIL '} {row['name']} {row['gds']}: {row['xor_shapes']} XOR shapes,"
              f" {row['xor_area']:.4f} um2{where}, {row['labels']} labels changed"
              f"{'' if row['may_change'] else ', a held mask'}")
        for (string, x, y), count in row["label_examples"]:
            print(f"        label '{string}' at {x * dbu:.3f} {y * dbu:.3f} {'removed' if count > 0 else 'added'}"
                  f"{f' {abs(count)} times' if abs(count) > 1 else ''}")
    print(f"Masks to re-make: {', '.join(masks) if masks else 'none'}")
    print(f"compared in {seconds:.0f} s on {args.threads} threads, tiles of {args.tile:g} um")
    if held:
        print(f"MASK COMPARE FAIL: {len(held)} of {len(rows)} layers differ outside {' '.join(args.may_change)}")
        return 1
    print(f"MASK COMPARE PASS: {len(differing)} of {len(rows)} layers differ, none outside {' '.join(args.may_change)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
