"""Area analysis of a routed partition and top: regions, density, congestion, reach and crossing paths."""

import argparse
import csv
import math
import re
import statistics
import sys
from collections import defaultdict

FILLER_MASTERS = re.compile(r"^sg13g2_(fill|decap)")
REPAIR_NAMES = re.compile(r"^(rebuffer|fanout|load_slew|input|output|split|wire|max_cap|max_length|remap)\d+$")
HOLD_NAMES = re.compile(r"^hold\d+$")
CLOCK_NAMES = re.compile(r"^(clkbuf_|clkload|cts_|.*_clock_(leaf|parent))")
DELAY_NAMES = re.compile(r"_clock_delay_")
CHANNEL_DENSITY = 0.70


class Unreadable(Exception):
    pass


def read_table(path, columns):
    try:
        with open(path) as text:
            rows = list(csv.reader(text, delimiter="\t", quoting=csv.QUOTE_NONE))
    except OSError as error:
        raise Unreadable("%s: %s" % (path, error.strerror))
    if not rows or rows[0] != columns:
        raise Unreadable("%s: header is not %s" % (path, " ".join(columns)))
    for number, row in enumerate(rows[1:], 2):
        if len(row) != len(columns):
            raise Unreadable("%s:%d: unreadable line: %s" % (path, number, "\t".join(row)))
    return [dict(zip(columns, row)) for row in rows[1:]]


def plain(name):
    return name.replace("\\", "")


def overlap(a, b):
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return max(0.0, width) * max(0.0, height)


def inside(box, x, y):
    return box[0] <= x < box[2] and box[1] <= y < box[3]


def area_of(box):
    return (box[2] - box[0]) * (box[3] - box[1])


# Layout of one level

class Level:
    def __init__(self, folder, shape, mouth):
        self.folder = folder
        self.shape = shape
        outline = {row["item"]: [float(row[k]) for k in ("x0", "y0", "x1", "y1")]
                   for row in read_table(folder + "/outline.tsv", ["item", "x0", "y0", "x1", "y1"])}
        if "core" not in outline or "die" not in outline:
            raise Unreadable("%s/outline.tsv has no die or core" % folder)
        self.core = outline["core"]
        self.die = outline["die"]
        self.blocks = []
        for row in read_table(folder + "/blocks.tsv", ["name", "master", "orient", "x0", "y0", "x1", "y1",
                                                       "halo_x0", "halo_y0", "halo_x1", "halo_y1"]):
            box = [float(row[k]) for k in ("x0", "y0", "x1", "y1")]
            halo = [float(row[k]) for k in ("halo_x0", "halo_y0", "halo_x1", "halo_y1")]
            self.blocks.append({"name": plain(row["name"]), "master": row["master"], "orient": row["orient"],
                                "box": box, "halo": halo})
        self.blocks.sort(key=lambda block: block["name"])
        self.rows = [[float(row[k]) for k in ("x0", "y0", "x1", "y1")]
                     for row in read_table(folder + "/rows.tsv", ["name", "x0", "y0", "x1", "y1"])]
        self.cells = []
        for row in read_table(folder + "/cells.tsv", ["name", "master", "class", "area", "x", "y"]):
            self.cells.append({"name": plain(row["name"]), "master": row["master"], "class": row["class"],
                               "area": float(row["area"]), "x": float(row["x"]), "y": float(row["y"])})
        if shape == "partition":
            self.partition_regions()
        else:
            self.top_regions(mouth)
        for cell in self.cells:
            cell["group"] = self.group(cell)
            cell["region"] = self.region(cell["x"], cell["y"])

    def partition_regions(self):
        """Bank channels between facing macros, and the band east of the column in thirds."""
        x0, y0, x1, y1 = self.core
        self.regions = {}
        self.channels = []
        column_east = max(block["box"][2] + block["halo"][2] for block in self.blocks)
        by_height = sorted(self.blocks, key=lambda block: block["box"][1])
        for lower, upper in zip(by_height, by_height[1:]):
            gap = upper["box"][1] - lower["box"][3]
            if gap <= lower["halo"][3] + upper["halo"][1]:
                continue
            self.channels.append({"lower": lower, "upper": upper,
                                  "box": [x0, lower["box"][3], column_east, upper["box"][1]]})
        if len(self.channels) != 2:
            raise Unreadable("%d bank channels found, expected 2" % len(self.channels))
        for name, channel in zip(("lower channel", "upper channel"), self.channels):
            channel["name"] = name
            self.regions[name] = channel["box"]
        third = (y1 - y0) / 3
        self.band = [column_east, y0, x1, y1]
        for k, name in enumerate(("band south", "band middle", "band north")):
            self.regions[name] = [column_east, y0 + k * third, x1, y0 + (k + 1) * third]
        self.facing = {}
        for channel in self.channels:
            self.facing[channel["lower"]["name"]] = channel["name"]
            self.facing[channel["upper"]["name"]] = channel["name"]

    def top_regions(self, mouth):
        """Spine between the partition columns in thirds, the channels between partition rows and their mouths."""
        x0, y0, x1, y1 = self.core
        boxes = [block["box"] for block in self.blocks]
        spine_low = max(box[2] for box in boxes if box[2] < x1)
        spine_high = min(box[0] for box in boxes if box[0] > x0)
        channel_low = min(box[3] for box in boxes if box[3] < y1)
        channel_high = max(box[1] for box in boxes if box[1] > y0)
        third = (y1 - y0) / 3
        self.regions = {
            "spine south": [spine_low, y0, spine_high, y0 + third],
            "spine middle": [spine_low, y0 + third, spine_high, y0 + 2 * third],
            "spine north": [spine_low, y0 + 2 * third, spine_high, y1],
            "west channel": [self.die[0], channel_low, spine_low, channel_high],
            "east channel": [spine_high, channel_low, self.die[2], channel_high],
            "west mouth": [spine_low, channel_low - mouth, spine_low + mouth, channel_high + mouth],
            "east mouth": [spine_high - mouth, channel_low - mouth, spine_high, channel_high + mouth],
        }
        self.spine = [spine_low, y0, spine_high, y1]

    def region(self, x, y):
        """First region that holds a point; mouths overlap the spine's middle third and count apart."""
        for name, box in self.regions.items():
            if "mouth" in name:
                continue
            if inside(box, x, y):
                return name
        return "elsewhere"

    def group(self, cell):
        name = cell["name"]
        if FILLER_MASTERS.match(cell["master"]) or name.startswith("FILLER"):
            return "(filler)"
        if name.startswith("spare_"):
            return "spares"
        if DELAY_NAMES.search(name):
            return "read-offset delay cells"
        if CLOCK_NAMES.match(name):
            return "clock tree"
        if HOLD_NAMES.match(name):
            return "hold buffers"
        if REPAIR_NAMES.match(name):
            return "repair buffers"
        if name.startswith("port_diode") or name.startswith("antenna"):
            return "diodes"
        if "." in name:
            parts = name.split(".")
            if parts[0].startswith("g_bank[") and len(parts) > 2:
                return parts[0] + "." + parts[1]
            return parts[0]
        return "(top level)"

    def placed(self, box):
        """Cells by centre in a box, fillers left out."""
        return [cell for cell in self.cells if cell["group"] != "(filler)" and inside(box, cell["x"], cell["y"])]

    def row_area(self, box):
        return sum(overlap(row, box) for row in self.rows)


# Congestion from the gcell dump

class Gcells:
    def __init__(self, path):
        self.layers = []
        self.cells = []
        self.blocks = []
        try:
            text = open(path).read().splitlines()
        except OSError as error:
            raise Unreadable("%s: %s" % (path, error.strerror))
        for number, line in enumerate(text, 1):
            if line.startswith("#"):
                continue
            fields = line.split()
            try:
                if fields[0] == "units":
                    self.units = int(fields[1])
                elif fields[0] == "die":
                    self.die = [int(v) for v in fields[1:]]
                elif fields[0] == "grid_x":
                    self.grid_x = [int(v) for v in fields[1:]]
                elif fields[0] == "grid_y":
                    self.grid_y = [int(v) for v in fields[1:]]
                elif fields[0] == "block":
                    self.blocks.append([int(v) for v in fields[2:]])
                elif fields[0] == "layer":
                    self.layers.append((fields[1], fields[2]))
                else:
                    values = [int(v) for v in fields]
                    if len(values) != 2 + 2 * len(self.layers):
                        raise ValueError
                    self.cells.append(values)
            except (ValueError, IndexError):
                raise Unreadable("%s:%d: unreadable line: %s" % (path, number, line))
        if not self.layers or not self.cells or not hasattr(self, "grid_x") or not hasattr(self, "grid_y"):
            raise Unreadable("%s holds no gcell grid" % path)

    def summary(self, box):
        """Use of each direction's tracks over the gcells whose centre lies in a box (um), off the blocks."""
        u = self.units
        totals = {"horizontal": [0, 0], "vertical": [0, 0]}
        peak = 0.0
        count = 0
        nearly = 0
        full = 0
        over = 0
        by_layer = defaultdict(lambda: [0, 0])
        for values in self.cells:
            i, j = values[0], values[1]
            if i + 1 >= len(self.grid_x) or j + 1 >= len(self.grid_y):
                continue
            gx0, gx1 = self.grid_x[i], self.grid_x[i + 1]
            gy0, gy1 = self.grid_y[j], self.grid_y[j + 1]
            if gx1 <= gx0 or gy1 <= gy0:
                continue
            x = (gx0 + gx1) / 2 / u
            y = (gy0 + gy1) / 2 / u
            if not inside(box, x, y):
                continue
            if any(b[0] < gx1 and gx0 < b[2] and b[1] < gy1 and gy0 < b[3] for b in self.blocks):
                continue
            count += 1
            share = {"horizontal": [0, 0], "vertical": [0, 0]}
            for k, (layer, direction) in enumerate(self.layers):
                capacity, usage = values[2 + 2 * k], values[3 + 2 * k]
                share[direction][0] += capacity
                share[direction][1] += usage
                totals[direction][0] += capacity
                totals[direction][1] += usage
                by_layer[layer][0] += capacity
                by_layer[layer][1] += usage
                over += max(0, usage - capacity)
            worst = max(used / capacity for capacity, used in share.values() if capacity > 0) \
                if any(capacity for capacity, _ in share.values()) else 0.0
            peak = max(peak, worst)
            nearly += worst >= 0.9
            full += worst >= 1.0
        return {"gcells": count, "peak": peak, "nearly": nearly, "full": full, "over": over,
                "horizontal": totals["horizontal"][1] / max(1, totals["horizontal"][0]),
                "vertical": totals["vertical"][1] / max(1, totals["vertical"][0]),
                "layers": {layer: used / max(1, capacity) for layer, (capacity, used) in by_layer.items()}}


# Straps, pins and pin access from the final DEF and the SRAM LEF

def def_sections(path, names):
    """Text of the named DEF sections, and the distance unit."""
    sections = {}
    current = None
    units = None
    with open(path) as text:
        for line in text:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            word = line.split(None, 1)[0] if line.strip() else ""
            if word in names and current is None:
                current = word
                sections[current] = []
                continue
            if current and line.startswith("END " + current):
                current = None
                continue
            if current:
                sections[current].append(line)
    missing = [name for name in names if name not in sections]
    if missing or units is None:
        raise Unreadable("%s has no %s" % (path, " or ".join(missing or ["UNITS"])))
    return sections, units


def statements(lines):
    """DEF statements of a section, each from its '-' to its ';'."""
    text = "".join(lines)
    for statement in text.split(";"):
        statement = statement.strip()
        if statement.startswith("-"):
            yield statement


def route_items(statement):
    """Wire segments and vias of a routed net: (layer, width, points, via, shape)."""
    match = re.search(r"\+\s*(ROUTED|FIXED|COVER)\s", statement)
    if not match:
        return
    body = statement[match.end():]
    for piece in re.split(r"\bNEW\b", body):
        tokens = piece.replace("(", " ( ").replace(")", " ) ").split()
        if not tokens:
            continue
        layer = tokens[0]
        width = 0
        k = 1
        if k < len(tokens) and re.fullmatch(r"\d+", tokens[k]):
            width = int(tokens[k])
            k += 1
        points = []
        via = None
        shape = None
        last = [0, 0]
        while k < len(tokens):
            token = tokens[k]
            if token == "(":
                close = tokens.index(")", k)
                values = tokens[k + 1:close]
                if len(values) < 2:
                    raise Unreadable("unreadable point in: %s" % piece.strip())
                point = [last[0] if values[0] == "*" else int(values[0]),
                         last[1] if values[1] == "*" else int(values[1])]
                points.append(point)
                last = point
                k = close + 1
            elif token == "RECT":
                close = tokens.index(")", k)
                k = close + 1
            elif token == "SHAPE" and k + 1 < len(tokens):
                shape = tokens[k + 1]
                k += 2
            elif token in ("+", "STRIPE", "FOLLOWPIN", "COREWIRE", "BLOCKRING", "RING", "IOWIRE",
                           "BLOCKWIRE", "PADRING", "FILLWIRE", "DRCFILL", "MASK", "VIRTUAL", "SPECIAL") \
                    or re.fullmatch(r"\d+", token):
                k += 1
            else:
                via = token
                k += 1
        yield layer, width, points, via, shape


def lef_pins(path, macro):
    """Signal pins of a LEF macro: name, layer, rectangle, and its size."""
    pins = {}
    size = None
    in_macro = False
    pin = None
    layer = None
    use = None
    with open(path) as text:
        for line in text:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "MACRO":
                in_macro = fields[1] == macro
            elif not in_macro:
                continue
            elif fields[0] == "SIZE":
                size = (float(fields[1]), float(fields[3]))
            elif fields[0] == "PIN":
                pin = fields[1]
                use = None
            elif fields[0] == "USE" and pin:
                use = fields[1]
            elif fields[0] == "LAYER":
                layer = fields[1]
            elif fields[0] == "RECT" and pin and use == "SIGNAL":
                pins.setdefault(pin, []).append((layer, [float(v) for v in fields[1:5]]))
            elif fields[0] == "END" and len(fields) > 1 and fields[1] == pin:
                pin = None
            elif fields[0] == "END" and len(fields) > 1 and fields[1] == macro:
                in_macro = False
    if not pins or size is None:
        raise Unreadable("%s has no macro %s with signal pins" % (path, macro))
    return pins, size


def pin_edges(level, lef):
    """Each macro's pins in the layout: edge, layers, pitch."""
    masters = {block["master"] for block in level.blocks}
    if len(masters) != 1:
        raise Unreadable("the partition has %d SRAM masters" % len(masters))
    pins, size = lef_pins(lef, masters.pop())
    edge_pins = [(name, layer, rect) for name, shapes in pins.items() for layer, rect in shapes if rect[1] <= 0.01]
    other = [name for name, shapes in pins.items() if all(rect[1] > 0.01 for _, rect in shapes)]
    xs = sorted({round((rect[0] + rect[2]) / 2, 3) for _, _, rect in edge_pins})
    steps = [b - a for a, b in zip(xs, xs[1:])]
    layers = sorted({layer for _, layer, _ in edge_pins})
    widths = sorted({round(rect[2] - rect[0], 3) for _, _, rect in edge_pins})
    return {"size": size, "count": len({name for name, _, _ in edge_pins}), "other": other, "layers": layers,
            "pitch": min(steps) if steps else 0.0, "median_pitch": statistics.median(steps) if steps else 0.0,
            "span": (xs[0], xs[-1]) if xs else (0, 0), "widths": widths}


def straps_and_access(level, def_path):
    """Power straps over each channel and the depth of pin-access wiring in each pin-edge halo."""
    sections, units = def_sections(def_path, ["SPECIALNETS", "NETS"])
    stripes = []
    for statement in statements(sections["SPECIALNETS"]):
        net = statement.split()[1]
        # Fill patches that the grid adds between straps are left out
        for layer, width, points, via, shape in route_items(statement):
            if via or len(points) != 2 or width == 0 or shape == "DRCFILL":
                continue
            (ax, ay), (bx, by) = points
            stripes.append({"net": net, "layer": layer, "width": width / units,
                            "x0": min(ax, bx) / units, "y0": min(ay, by) / units,
                            "x1": max(ax, bx) / units, "y1": max(ay, by) / units,
                            "horizontal": ay == by})
    if not stripes:
        raise Unreadable("%s: no special wiring" % def_path)

    # Pin-edge halo of each macro that faces a channel: the strip between its pin edge and its halo's edge
    strips = {}
    for channel in level.channels:
        for block, side in ((channel["lower"], "top"), (channel["upper"], "bottom")):
            x0, y0, x1, y1 = block["box"]
            if side == "top":
                strips[block["name"]] = (channel["name"], [x0, y1, x1, y1 + block["halo"][3]], y1, 1)
            else:
                strips[block["name"]] = (channel["name"], [x0, y0 - block["halo"][1], x1, y0], y0, -1)

    # Pin-access wiring: for each net on a macro signal pin, the vias and the jogs across the halo's
    # direction (wires along the edge) inside the pin-edge strip, by their depth from the edge
    depths = defaultdict(list)
    crossing_layers = defaultdict(lambda: defaultdict(int))
    pattern = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    for statement in statements(sections["NETS"]):
        macros = [plain(instance) for instance, _ in pattern.findall(statement.split("+", 1)[0])
                  if plain(instance) in strips]
        if not macros:
            continue
        for macro in set(macros):
            channel, strip, edge, sense = strips[macro]
            deepest = 0.0
            for layer, width, points, via, _ in route_items(statement):
                if via:
                    for x, y in points:
                        x, y = x / units, y / units
                        if inside(strip, x, y) or (strip[0] <= x < strip[2] and y == strip[3]):
                            deepest = max(deepest, abs(y - edge))
                    continue
                if len(points) == 2:
                    (ax, ay), (bx, by) = [(x / units, y / units) for x, y in points]
                    low_x, high_x = min(ax, bx), max(ax, bx)
                    if ay == by and strip[1] <= ay <= strip[3] and high_x > strip[0] and low_x < strip[2]:
                        deepest = max(deepest, abs(ay - edge))
                    elif ax == bx and strip[0] <= ax < strip[2]:
                        low_y, high_y = min(ay, by), max(ay, by)
                        if low_y < strip[3] and high_y > strip[1]:
                            crossing_layers[macro][layer] += 1
            depths[macro].append(deepest)
    if not depths:
        raise Unreadable("%s: no routed net reaches a macro pin" % def_path)
    return stripes, depths, crossing_layers, strips


# Crossing paths

def path_unit(level, pin, by_name, srams):
    instance = pin.rsplit("/", 1)[0] if "/" in pin else None
    if instance is None:
        return "(port)", "port"
    instance = plain(instance)
    if instance in srams:
        return level.group({"name": instance, "master": ""}).replace(".u_ram", "") + " SRAM", \
            level.facing[instance]
    cell = by_name.get(instance)
    if cell is None:
        raise Unreadable("path pin %s is on no placed cell" % pin)
    return cell["group"], cell["region"]


# Tables

def rst_table(header, rows):
    widths = [max(len(str(value)) for value in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(value).ljust(width) for value, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def regions_command(args):
    level = Level(args.partition, "partition", args.mouth)
    srams = {block["name"]: level.facing.get(block["name"], "column") for block in level.blocks}
    with open(args.output, "w") as out:
        out.write("name\tmaster\tregion\n")
        for cell in level.cells:
            out.write("%s\t%s\t%s\n" % (cell["name"], cell["master"], cell["region"]))
        for name, region in srams.items():
            out.write("%s\tSRAM\t%s\n" % (name, region))


def report_command(args):
    quad = Level(args.partition, "partition", args.mouth)
    top = Level(args.top, "top", args.mouth)
    out = []
    say = out.append
    row_height = statistics.median(row[3] - row[1] for row in quad.rows)

    # Channel content by group
    say("Bank channels by group (cells by centre, fillers left out)\n")
    band_cells = quad.placed(quad.band)
    band_rows = quad.row_area(quad.band)
    band_density = sum(cell["area"] for cell in band_cells) / band_rows
    table = []
    channel_figures = {}
    for channel in quad.channels:
        cells = quad.placed(channel["box"])
        by_group = defaultdict(lambda: [0, 0.0])
        for cell in cells:
            by_group[cell["group"]][0] += 1
            by_group[cell["group"]][1] += cell["area"]
        for group, (count, area) in sorted(by_group.items(), key=lambda item: -item[1][1]):
            table.append([channel["name"], group, count, "%.0f" % area])
        total = sum(cell["area"] for cell in cells)
        rows_box = quad.row_area(channel["box"])
        row_length = rows_box / row_height / max(1, sum(1 for row in quad.rows if overlap(row, channel["box"]) > 0))
        row_count = sum(1 for row in quad.rows if overlap(row, channel["box"]) > 0)
        channel_figures[channel["name"]] = {"cells": len(cells), "area": total, "rows": row_count,
                                            "row_length": row_length, "row_area": rows_box,
                                            "height": channel["box"][3] - channel["box"][1]}
        table.append([channel["name"], "total", len(cells), "%.0f" % total])
    say(rst_table(["channel", "unit or kind", "cells", "um2"], table))
    say("")
    table = []
    for name, figures in channel_figures.items():
        one_row = figures["row_length"] * row_height
        table.append([name, "%.2f" % figures["height"], figures["rows"], "%.1f" % figures["row_length"],
                      "%.0f" % figures["area"], "%.1f %%" % (100 * figures["area"] / figures["row_area"]),
                      "%.1f" % (figures["area"] / (CHANNEL_DENSITY * one_row)),
                      "%.1f" % (figures["area"] / (band_density * one_row))])
    say("Rows needed (band density %.1f %% on its rows)\n" % (100 * band_density))
    say(rst_table(["channel", "height um", "rows now", "row um", "cells um2", "density on rows",
                   "rows at 70 %", "rows at band density"], table))
    say("")

    # Density by region, on rows and on the core
    def density_rows(level, regions):
        rows = []
        for name, box in regions:
            cells = level.placed(box)
            area = sum(cell["area"] for cell in cells)
            row_area = level.row_area(box)
            rows.append([name, len(cells), "%.0f" % area, "%.0f" % row_area, "%.0f" % area_of(box),
                         "%.1f %%" % (100 * area / row_area) if row_area else "no rows",
                         "%.1f %%" % (100 * area / area_of(box))])
        return rows

    macro_area = sum(area_of(block["box"]) for block in quad.blocks)
    cells_all = [cell for cell in quad.cells if cell["group"] != "(filler)"]
    cell_area = sum(cell["area"] for cell in cells_all)
    row_area = sum(area_of(row) for row in quad.rows)
    core_area = area_of(quad.core)
    halo_area = sum(overlap([b["box"][0] - b["halo"][0], b["box"][1] - b["halo"][1], b["box"][2] + b["halo"][2],
                             b["box"][3] + b["halo"][3]], quad.core) for b in quad.blocks) - macro_area
    say("Partition density\n")
    say(rst_table(["measure", "um2", "density"], [
        ["cells (fillers left out), %d" % len(cells_all), "%.0f" % cell_area, ""],
        ["core, utilization (cells and SRAMs over core)", "%.0f" % core_area,
         "%.1f %%" % (100 * (cell_area + macro_area) / core_area)],
        ["core less SRAMs", "%.0f" % (core_area - macro_area), "%.1f %%" % (100 * cell_area / (core_area - macro_area))],
        ["core less SRAMs and halos", "%.0f" % (core_area - macro_area - halo_area),
         "%.1f %%" % (100 * cell_area / (core_area - macro_area - halo_area))],
        ["rows outside the halos, %d rows" % len(quad.rows), "%.0f" % row_area, "%.1f %%" % (100 * cell_area / row_area)],
    ]))
    say("")
    regions = [(name, box) for name, box in quad.regions.items()] + [("band", quad.band)]
    say("Partition density by region (rows outside the halos, and the region's core box)\n")
    say(rst_table(["region", "cells", "cells um2", "rows um2", "core um2", "on rows", "on core"],
                  density_rows(quad, regions)))
    say("")
    say("Top density by region\n")
    say(rst_table(["region", "cells", "cells um2", "rows um2", "core um2", "on rows", "on core"],
                  density_rows(top, list(top.regions.items()) + [("spine", top.spine)])))
    say("")

    # Congestion
    for name, level, folder in (("Partition", quad, args.partition), ("Top", top, args.top)):
        grid = Gcells(folder + "/gcells.txt")
        table = []
        items = list(level.regions.items()) + ([("band", quad.band)] if level is quad else [("spine", top.spine)])
        for region, box in items:
            figures = grid.summary(box)
            table.append([region, figures["gcells"], "%.1f %%" % (100 * figures["horizontal"]),
                          "%.1f %%" % (100 * figures["vertical"]), "%.1f %%" % (100 * figures["peak"]),
                          figures["nearly"], figures["full"], figures["over"]])
        whole = grid.summary([-1e9, -1e9, 1e9, 1e9])
        table.append(["whole level", whole["gcells"], "%.1f %%" % (100 * whole["horizontal"]),
                      "%.1f %%" % (100 * whole["vertical"]), "%.1f %%" % (100 * whole["peak"]),
                      whole["nearly"], whole["full"], whole["over"]])
        say("%s global route: track use by region (gcells clear of blocks)\n" % name)
        say(rst_table(["region", "gcells", "horizontal", "vertical", "fullest gcell", "at 90 %", "at 100 %",
                       "tracks over"], table))
        say("")
        layer_rows = []
        for region, box in items:
            figures = grid.summary(box)
            layer_rows.append([region] + ["%.0f %%" % (100 * figures["layers"].get(layer, 0))
                                          for layer, _ in grid.layers])
        say(rst_table(["region"] + [layer for layer, _ in grid.layers], layer_rows))
        say("")

    # Read-data flops and delay cells
    flops = read_table(args.partition + "/read_flops.tsv",
                       ["macro", "pin", "flop", "master", "pin_x", "pin_y", "flop_x", "flop_y", "gap",
                        "centre_distance"])
    by_macro = defaultdict(list)
    for flop in flops:
        by_macro[plain(flop["macro"])].append(flop)
    table = []
    for block in quad.blocks:
        entries = by_macro.get(block["name"], [])
        if len(entries) != 32 or len({entry["pin"] for entry in entries}) != 32:
            raise Unreadable("%s: %d read-data loads on %d pins, expected one flop on each of 32"
                             % (block["name"], len(entries), len({entry["pin"] for entry in entries})))
        gaps = [float(entry["gap"]) for entry in entries]
        centres = [float(entry["centre_distance"]) for entry in entries]
        regions_here = {quad.region(float(entry["flop_x"]), float(entry["flop_y"])) for entry in entries}
        table.append([block["name"].split(".")[0], quad.facing[block["name"]], len(entries),
                      "%.2f" % statistics.mean(gaps), "%.2f" % max(gaps), "%.2f" % max(centres),
                      ", ".join(sorted(regions_here))])
    say("Read-data flops against their A_DOUT pins (um; gap between boxes, and centre to centre)\n")
    say(rst_table(["bank", "faces", "flops", "mean gap", "worst gap", "worst centre", "placed in"], table))
    say("")
    delays = read_table(args.partition + "/delay_cells.tsv",
                        ["cell", "master", "x", "y", "flops", "nearest", "farthest"])
    by_bank = defaultdict(list)
    for cell in delays:
        by_bank[cell["cell"].split("_clock_delay_")[0]].append(cell)
    table = []
    for bank, cells in sorted(by_bank.items()):
        table.append([bank, len(cells), ", ".join(sorted({quad.region(float(c["x"]), float(c["y"])) for c in cells})),
                      "%.0f" % min(float(c["nearest"]) for c in cells),
                      "%.0f" % max(float(c["farthest"]) for c in cells)])
    if not table:
        raise Unreadable("no read-offset delay cells")
    say("Read-offset delay cells (um, centre to centre to the flops that their chain clocks)\n")
    say(rst_table(["bank", "cells", "placed in", "nearest flop", "farthest flop"], table))
    say("")

    # Straps, pin edge and pin access
    edge = pin_edges(quad, args.lef)
    say("SRAM pin edge: %d signal pins on the edge at y = 0 of the LEF (%s), %.2f um pitch at least, "
        "%.2f um median, from x %.2f to %.2f um, widths %s um; pins off that edge: %s\n"
        % (edge["count"], ", ".join(edge["layers"]), edge["pitch"], edge["median_pitch"], edge["span"][0],
           edge["span"][1], ", ".join("%.2f" % w for w in edge["widths"]), ", ".join(edge["other"]) or "none"))
    stripes, depths, crossing, strips = straps_and_access(quad, args.def_file)
    table = []
    for channel in quad.channels:
        box = channel["box"]
        lower_halo = channel["lower"]["box"][3] + channel["lower"]["halo"][3]
        upper_halo = channel["upper"]["box"][1] - channel["upper"]["halo"][1]
        for layer in sorted({s["layer"] for s in stripes}):
            over = [s for s in stripes if s["layer"] == layer and s["horizontal"] and box[1] <= s["y0"] <= box[3]
                    and s["x0"] < box[2] and s["x1"] > box[0]]
            upright = [s for s in stripes if s["layer"] == layer and not s["horizontal"]
                       and s["y0"] <= box[1] and s["y1"] >= box[3] and box[0] <= s["x0"] <= box[2]]
            if over:
                ys = sorted({round(s["y0"], 3) for s in over})
                in_halo = [y for y in ys if y < lower_halo or y > upper_halo]
                pitch = sorted({round(b - a, 2) for a, b in zip(ys, ys[1:])})
                table.append([channel["name"], layer, "horizontal", len(ys),
                              ", ".join("%.2f" % w for w in sorted({s["width"] for s in over})),
                              ", ".join("%.2f" % p for p in pitch[:3]) if pitch else "-",
                              "%d (y %s)" % (len(in_halo), ", ".join("%.2f" % y for y in in_halo)) if in_halo else "0"])
            if upright:
                xs = sorted({round(s["x0"], 3) for s in upright})
                pitch = sorted({round(b - a, 2) for a, b in zip(xs, xs[1:])})
                table.append([channel["name"], layer, "vertical", len(xs),
                              ", ".join("%.2f" % w for w in sorted({s["width"] for s in upright})),
                              ", ".join("%.2f" % p for p in pitch[:3]) if pitch else "-", "-"])
    say("Power straps over each channel (channel box from SRAM edge to SRAM edge)\n")
    say(rst_table(["channel", "layer", "direction", "straps", "width um", "pitch um", "inside a halo"], table))
    say("")
    table = []
    for macro, values in sorted(depths.items()):
        values = sorted(values)
        halo = strips[macro][1][3] - strips[macro][1][1]
        table.append([macro.split(".")[0], strips[macro][0], len(values), "%.2f" % max(values),
                      "%.2f" % values[int(0.99 * (len(values) - 1))],
                      sum(1 for v in values if v > 5.0), sum(1 for v in values if v > 10.0),
                      ", ".join("%s %d" % item for item in sorted(crossing[macro].items())), "%.1f" % halo])
    say("Pin-access wiring in each pin-edge halo: depth from the SRAM edge of the vias and of wires along "
        "the edge, per net on an SRAM signal pin (um)\n")
    say(rst_table(["bank", "faces", "nets", "deepest", "99th pct", "beyond 5", "beyond 10",
                   "straight crossings by layer", "halo"], table))
    say("")

    # Crossing paths
    paths = read_table(args.paths, ["set", "start", "end", "slack"])
    if not paths:
        raise Unreadable("%s holds no path" % args.paths)
    by_name = {cell["name"]: cell for cell in quad.cells}
    srams = {block["name"] for block in quad.blocks}
    groups = defaultdict(lambda: [0, math.inf])
    for path in paths:
        start_unit, start_region = path_unit(quad, path["start"], by_name, srams)
        end_unit, end_region = path_unit(quad, path["end"], by_name, srams)
        key = (path["set"], start_unit, end_unit)
        groups[key][0] += 1
        groups[key][1] = min(groups[key][1], float(path["slack"]))
        if path["set"] not in ("read", "forward"):
            start_side = "band" if path["set"].startswith("band") else "channel"
            region_kind = "band" if start_region.startswith("band") else "channel"
            if start_side != region_kind:
                raise Unreadable("path from %s in %s counted as %s" % (path["start"], start_region, path["set"]))
    table = []
    for (name, start_unit, end_unit), (count, worst) in sorted(groups.items(), key=lambda item: (item[0][0], item[1][1])):
        table.append([name, start_unit, end_unit, count, "%+.3f" % worst])
    say("Paths between a channel and the band, and the bank paths, at the slow corner (worst slack per "
        "endpoint, grouped by start and end unit)\n")
    say(rst_table(["paths", "start unit", "end unit", "endpoints", "worst ns"], table))
    say("")

    # Bank logic by register group, in the channels and in the band
    groups = defaultdict(lambda: [0, 0.0, 0, 0.0])
    for cell in quad.cells:
        if not cell["group"].endswith(".u_bank") or cell["region"] == "elsewhere":
            continue
        part = cell["name"].split(".")[2]
        stem = "(logic)" if part.startswith("_") else re.sub(r"[\[$].*", "", part)
        if stem == "u_ram":
            stem = "u_ram (tie cells of the SRAM's unused inputs)"
        slot = 0 if "channel" in cell["region"] else 2
        groups[stem][slot] += 1
        groups[stem][slot + 1] += cell["area"]
    table = [[stem, values[0], "%.0f" % values[1], values[2], "%.0f" % values[3]]
             for stem, values in sorted(groups.items(), key=lambda item: -item[1][1])]
    say("Bank logic of all four banks by register group (cells and um2)\n")
    say(rst_table(["group", "in channels", "um2", "in band", "um2 "], table))
    say("")

    # Dense outline
    # The column keeps its four SRAMs and the halo between banks 1 and 2; the rest of the core
    # height is split between the two channels. A channel's rows lie between its two pin-edge halos.
    lower, upper = quad.channels
    macro_height = statistics.median(block["box"][3] - block["box"][1] for block in quad.blocks)
    between = upper["lower"]["box"][1] - lower["upper"]["box"][3]
    row_length = channel_figures["lower channel"]["row_length"]
    core_height = args.rows * row_height
    channel_height = (core_height - 4 * macro_height - between) / 2
    placement_cells = sum(cell["area"] for cell in cells_all
                          if cell["group"] not in ("clock tree", "hold buffers", "repair buffers",
                                                   "read-offset delay cells"))
    say("Dense outline: %d rows, core height %.2f um, channels of %.2f um each beside %.2f um of SRAMs and "
        "%.2f um between banks 1 and 2, channel rows %.1f um long, band %.1f um wide\n"
        % (args.rows, core_height, channel_height, 4 * macro_height, between, row_length, args.band_width))
    table = []
    for name, figures in channel_figures.items():
        one_row = row_length * row_height
        need_70 = math.ceil(figures["area"] / (CHANNEL_DENSITY * one_row))
        need_band = math.ceil(figures["area"] / (band_density * one_row))
        for halo in args.halos:
            rows_fit = int((channel_height - 2 * halo) / row_height + 1e-6)
            table.append([name, "%.0f" % figures["area"], need_70, need_band, "%.1f" % halo, rows_fit,
                          "%.1f %%" % (100 * figures["area"] / (rows_fit * one_row)),
                          "%.2f" % (need_70 * row_height + 2 * halo)])
    say(rst_table(["channel", "cells um2", "rows at 70 %", "rows at band density", "pin-edge halo um",
                   "rows that fit", "density in them", "height for 70 % um"], table))
    say("")
    table = []
    band_rows_dense = args.band_width * core_height
    for halo in args.halos:
        rows_fit = int((channel_height - 2 * halo) / row_height + 1e-6)
        rows_total = band_rows_dense + 2 * rows_fit * row_length * row_height
        table.append(["%.1f" % halo, 2 * rows_fit, "%.0f" % rows_total,
                      "%.1f %%" % (100 * cell_area / rows_total), "%.1f %%" % (100 * placement_cells / rows_total)])
    say("Dense partition: row area outside the halos and the density it implies, for %.0f um2 of routed cells "
        "and %.0f um2 without the tree, hold and repair buffers and delay cells\n" % (cell_area, placement_cells))
    say(rst_table(["pin-edge halo um", "channel rows", "row area um2", "routed cells", "cells at placement"], table))
    say("")
    text = "\n".join(out) + "\n"
    with open(args.output, "w") as file:
        file.write(text)
    print(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    sub = parser.add_subparsers(dest="command", required=True)
    regions = sub.add_parser("regions", help="region of every cell of the partition, for the timing step")
    regions.add_argument("--partition", required=True)
    regions.add_argument("--mouth", type=float, default=100.0)
    regions.add_argument("-o", "--output", required=True)
    report = sub.add_parser("report", help="tables of the analysis")
    report.add_argument("--partition", required=True)
    report.add_argument("--top", required=True)
    report.add_argument("--paths", required=True)
    report.add_argument("--def", dest="def_file", required=True, help="the partition's final DEF")
    report.add_argument("--lef", required=True, help="the SRAM's LEF")
    report.add_argument("--mouth", type=float, default=100.0, help="um of spine counted as a channel's mouth")
    report.add_argument("--rows", type=int, default=283)
    report.add_argument("--band-width", type=float, default=470.7)
    report.add_argument("--halos", type=float, nargs="+", default=[15.0, 5.0],
                        help="pin-edge halos to size the dense channels with (um)")
    report.add_argument("-o", "--output", required=True)
    args = parser.parse_args()
    try:
        if args.command == "regions":
            regions_command(args)
        else:
            report_command(args)
    except Unreadable as error:
        print("area analysis: %s" % error, file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
