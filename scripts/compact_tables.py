#!/usr/bin/env python3
"""Outline tables of the compact derivative, from the layout reports of its levels and of release 1.1."""

import argparse
import hashlib
import math
import re
import sys
import tomllib
from pathlib import Path

BANKS = ("bank 0", "bank 1", "bank 2", "bank 3")
GROUPS = (
    ("event", "event in"),
    ("remote_out", "remote update out"),
    ("remote_in", "remote update in"),
    ("drain", "drain and ``line_open``"),
    ("config", "config"),
    ("status", "status and ``init_done``"),
    ("control", "clock, reset, test, ``quad_id``"),
)
PLACES = (("u_quad0", "NW"), ("u_quad1", "NE"), ("u_quad2", "SW"), ("u_quad3", "SE"))
EDGES = (
    ("left", "west, channel mouth", "event stream"),
    ("right", "east, channel mouth", "drain stream"),
    ("top", "north, spine", "register port, sync, clocks and resets"),
    ("bottom", "south, spine", "test"),
)

NUMBER = r"(-?[0-9]+(?:\.[0-9]+)?)"
PARTITION_LINES = {
    "core": rf"core\s+{NUMBER} x {NUMBER} um, die {NUMBER} x {NUMBER} um",
    "cells": rf"cells\s+{NUMBER} um2 with scan flops",
    "macros": rf"macros\s+{NUMBER} um2",
    "utilization": rf"utilization\s+{NUMBER} %",
    "band": rf"pin band\s+{NUMBER} to {NUMBER} um",
    "arrangement": rf"arrangement\s+column, bank channels {NUMBER} and {NUMBER} um",
    "top": rf"top\s+cells {NUMBER} um2, channel {NUMBER} um, spine {NUMBER} um at {NUMBER} %, aspect {NUMBER}",
    "macro": rf"g_bank\\\[([0-3])\\\]\S* (R0|MX|MY|R180)\s+{NUMBER} {NUMBER}\s+{NUMBER} {NUMBER}",
    "group": rf"(\w+)\s+([0-9]+) pins\s+{NUMBER} to\s+{NUMBER}",
}
TOP_LINES = {
    "die": rf"die\s+{NUMBER} x {NUMBER} um, aspect {NUMBER}",
    "partition": rf"partition\s+{NUMBER} x {NUMBER} um",
    "spine": rf"spine\s+{NUMBER} um \(aspect {NUMBER}, cells {NUMBER}\)",
    "channel": rf"channel\s+{NUMBER} um",
    "cells": rf"own cells\s+{NUMBER} um2 with scan flops",
    "place": rf"(u_quad[0-3])\s+(R0|MX|MY|R180)\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}",
    "edge": rf"(left|right|top|bottom)\s+([0-9]+) pins\s+{NUMBER} to\s+{NUMBER}",
}
STAGE_LINES = {
    "utilization": rf"utilization\s+{NUMBER} %",
}
REPEATED = ("macro", "group", "place", "edge")


class InputError(Exception):
    pass


def read_report(path, patterns, required, ignore_others=False):
    """Figures of a report whose every line must match one pattern, unless others are ignored."""
    figures = {key: [] for key in REPEATED if key in patterns}
    text = Path(path).read_text()
    for line in text.splitlines():
        line = line.strip()
        if not line:
            continue
        for key, pattern in patterns.items():
            match = re.fullmatch(pattern, line)
            if match:
                break
        else:
            if ignore_others:
                continue
            raise InputError(f"{path}: unparsed line '{line}'")
        values = [(float(v) if "." in v else int(v)) if re.fullmatch(NUMBER, v) else v for v in match.groups()]
        if key in REPEATED:
            figures[key].append(values)
        elif key in figures:
            raise InputError(f"{path}: line '{key}' given twice")
        else:
            figures[key] = values
    missing = [key for key in required if not figures.get(key)]
    if missing:
        raise InputError(f"{path} has no {', '.join(missing)} line")
    return figures


def read_settings(paths):
    """Make variables of the settings files, the later files overriding the earlier."""
    settings = {}
    for path in paths:
        for line in Path(path).read_text().splitlines():
            match = re.match(r"([A-Z_0-9]+)\s*[:?]?=\s*([^#]*)", line)
            if match:
                settings[match.group(1)] = match.group(2).strip()
    return settings


def setting(settings, name):
    if name not in settings:
        raise InputError(f"no setting {name}")
    value = settings[name]
    if value.startswith("$("):
        return setting(settings, value[2:-1])
    return float(value)


def die_goal(path):
    limits = tomllib.loads(Path(path).read_text())
    for goal in limits.get("goal", []):
        if goal.get("figure") == "die_area_um2" and "max" in goal:
            return float(goal["max"])
    raise InputError(f"{path} sets no die_area_um2 goal")


def rows_of(def_path):
    """Row height, site width and the full-width rows of a floorplan DEF, in um."""
    text = Path(def_path).read_text()
    units = re.search(r"UNITS DISTANCE MICRONS ([0-9]+)", text)
    if not units:
        raise InputError(f"{def_path} has no UNITS line")
    units = float(units.group(1))
    rows = [(int(x), int(y), int(count), int(step)) for x, y, count, step in
            re.findall(r"^ROW \S+ \S+ ([0-9]+) ([0-9]+) \S+ DO ([0-9]+) BY 1 STEP ([0-9]+) 0", text, re.M)]
    if len(rows) < 2:
        raise InputError(f"{def_path} has no rows")
    heights = sorted({y for _, y, _, _ in rows})
    row_height = min(b - a for a, b in zip(heights, heights[1:]))
    site_width = rows[0][3]
    widest = max(count for _, _, count, _ in rows)
    full = sorted(y / units for _, y, count, _ in rows if count == widest)
    return row_height / units, site_width / units, full


def track_pitch(def_path, layer):
    text = Path(def_path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS ([0-9]+)", text).group(1))
    match = re.search(rf"^TRACKS Y \S+ DO \S+ STEP ([0-9]+) LAYER {layer} ;", text, re.M)
    if not match:
        raise InputError(f"{def_path} has no horizontal tracks on {layer}")
    return int(match.group(1)) / units


def read_log(path, pattern, what):
    found = re.findall(pattern, Path(path).read_text(), re.M)
    if not found:
        raise InputError(f"{path} gives no {what}")
    return found


def sha256(path):
    return hashlib.sha256(Path(path).read_bytes()).hexdigest()


def um(value):
    return f"{value:,.2f}"


def area(value):
    return f"{value:,.0f}"


def box(values):
    return f"{um(values[0])}, {um(values[1])} to {um(values[2])}, {um(values[3])}"


def table(title, header, rows, widths=None):
    lines = [f".. list-table:: {title}", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(w) for w in widths))
    lines.append("")
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append(("   * - " if index == 0 else "     - ") + (cell if cell != "" else ""))
    return "\n".join(line.rstrip() for line in lines)


def section(name, body):
    return f".. begin {name}\n\n{body}\n\n.. end {name}\n"


def solve_core(cells, macros, utilization, margin_x, margin_y, top_cells, top_channel,
               spine_utilization, aspect, macro_width, macro_height):
    """Core height before rounding at which the top comes to its aspect, as the floorplan solves it."""
    core = (cells + macros) / (utilization / 100.0)

    def error(height):
        top_core = 2 * (height + 2 * margin_y) + top_channel
        spine = top_cells / (spine_utilization / 100.0) / top_core
        width = 2 * (core / height + 2 * margin_x) + spine + 2 * margin_x
        return width - aspect * (top_core + 2 * margin_y), spine

    low, high = 4 * macro_height, core / macro_width
    while high - low > 0.001:
        middle = (low + high) / 2
        if error(middle)[0] > 0:
            low = middle
        else:
            high = middle
    return core, low, core / low, error(low)[1]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default="build", help="build folder of both releases' layouts")
    parser.add_argument("--flow", default="flow", help="flow settings folder")
    parser.add_argument("--signoff", default="signoff", help="sign-off configurations")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()
    build = Path(args.build)
    flow = Path(args.flow)

    quad = read_report(build / "quad_compact/1_floorplan/floorplan.rpt", PARTITION_LINES,
                       ("core", "cells", "macros", "utilization", "band", "arrangement", "top", "macro", "group"))
    release_quad = read_report(build / "quad/1_floorplan/floorplan.rpt", PARTITION_LINES,
                               ("core", "cells", "macros", "utilization", "band", "macro", "group"))
    top = read_report(build / "top_compact/1_floorplan/floorplan.rpt", TOP_LINES,
                      ("die", "partition", "spine", "channel", "cells", "place", "edge"))
    release_top = read_report(build / "top/1_floorplan/floorplan.rpt", TOP_LINES,
                              ("die", "partition", "spine", "channel", "cells", "place", "edge"))
    stages = {}
    for level in ("quad", "quad_compact"):
        stages[level, "place"] = read_report(build / level / "3_place/place.rpt", STAGE_LINES,
                                             ("utilization",), ignore_others=True)["utilization"][0]
        stages[level, "route"] = read_report(build / level / "5_route/5_route.rpt", STAGE_LINES,
                                             ("utilization",), ignore_others=True)["utilization"][0]
    settings = read_settings([flow / "quad/settings.mk", flow / "compact.mk", flow / "quad_compact/settings.mk"])
    top_settings = read_settings([flow / "top/settings.mk", flow / "compact.mk", flow / "top_compact/settings.mk"])
    quad_goal = die_goal(Path(args.signoff) / "edu_quad_compact.limits.toml")
    top_goal = die_goal(Path(args.signoff) / "edu_top_compact.limits.toml")
    row_height, site_width, full_rows = rows_of(build / "quad_compact/1_floorplan/1_floorplan.def")
    pitch = track_pitch(build / "top_compact/1_floorplan/1_floorplan.def", "Metal3")
    if track_pitch(build / "top_compact/1_floorplan/1_floorplan.def", "Metal5") != pitch:
        raise InputError("Metal3 and Metal5 have different horizontal pitches in the compact top")
    reach = read_log(build / "quad_compact/3_place/3_place.log",
                     r"^Read-data flops: ([0-9]+) beside their pins, ([0-9.]+) um at most$", "read-data flop reach")
    overflow = read_log(build / "top_compact/5_route/5_route.log",
                        r"^Global route overflow(.*): ([0-9]+) tracks$", "global-route overflow")
    violations = read_log(build / "top_compact/5_route/route.rpt", r"^router violations\s+([0-9]+)$",
                          "router violations")
    finals = {name: sha256(build / name) for name in
              ("quad_compact/final/edu_quad.def", "top_compact/final/edu_top.def", "quad/final/edu_quad.def")}

    # Partition figures
    core_width, core_height, die_width, die_height = quad["core"]
    margin_x = (die_width - core_width) / 2
    margin_y = (die_height - core_height) / 2
    r_core_width, r_core_height, r_die_width, r_die_height = release_quad["core"]
    macro_boxes = {int(bank): (orient, values) for bank, orient, *values in quad["macro"]}
    release_boxes = {int(bank): (orient, values) for bank, orient, *values in release_quad["macro"]}
    if sorted(macro_boxes) != [0, 1, 2, 3] or sorted(release_boxes) != [0, 1, 2, 3]:
        raise InputError("a floorplan report does not place banks 0 to 3")
    macro_width = macro_boxes[0][1][2] - macro_boxes[0][1][0]
    macro_height = macro_boxes[0][1][3] - macro_boxes[0][1][1]
    halo = setting(settings, "MACRO_PLACE_HALO")
    column_east = max(values[2] for _, values in macro_boxes.values())
    band_width = margin_x + core_width - column_east - halo
    upper_channel, lower_channel = quad["arrangement"]
    channel_rows = {}
    for name, low_bank, high_bank in (("upper", 1, 0), ("lower", 3, 2)):
        low = macro_boxes[low_bank][1][3]
        high = macro_boxes[high_bank][1][1]
        channel_rows[name] = [y for y in full_rows if low <= y and y + row_height <= high]
    top_cells, top_channel, spine_estimate, spine_utilization, aspect = quad["top"]
    utilization = setting(settings, "CORE_UTILIZATION")
    core_target, solved_height, solved_width, solved_spine = solve_core(
        quad["cells"][0], quad["macros"][0], utilization, margin_x, margin_y, top_cells, top_channel,
        spine_utilization, aspect, macro_width, macro_height)
    rows = round(core_height / row_height)
    if rows != math.ceil(solved_height / row_height - 1e-9):
        raise InputError(f"the report's core height {core_height} is not the solved {solved_height:.2f} um rounded up to rows")
    pins = {name: (count, low, high) for name, count, low, high in quad["group"]}
    release_pins = {name: (count, low, high) for name, count, low, high in release_quad["group"]}
    for name, _ in GROUPS:
        if name not in pins or name not in release_pins:
            raise InputError(f"a floorplan report has no pin group {name}")
    pin_low = min(low for _, low, _ in pins.values())
    pin_high = max(high for _, _, high in pins.values())
    r_pin_low = min(low for _, low, _ in release_pins.values())
    r_pin_high = max(high for _, _, high in release_pins.values())

    # Top figures
    t_die_width, t_die_height, t_aspect = top["die"]
    r_die_w, r_die_h, r_aspect = release_top["die"]
    spine, spine_for_aspect, spine_for_cells = top["spine"]
    r_spine, r_spine_aspect, r_spine_cells = release_top["spine"]
    t_core_height = t_die_height - 2 * margin_y
    r_t_core_height = r_die_h - 2 * margin_y
    spine_use = top["cells"][0] / (spine * t_core_height)
    r_spine_use = release_top["cells"][0] / (r_spine * r_t_core_height)
    channel = top["channel"][0]
    tracks = int(channel / pitch + 1e-6)
    event_pins = {side: count for side, count, _, _ in top["edge"]}["left"]
    places = {name: (orient, values) for name, orient, *values in top["place"]}
    release_places = {name: (orient, values) for name, orient, *values in release_top["place"]}
    edges = {side: (count, low, high) for side, count, low, high in top["edge"]}
    release_edges = {side: (count, low, high) for side, count, low, high in release_top["edge"]}

    out = []
    out.append(".. Generated by scripts/compact_tables.py (python3 scripts/compact_tables.py -o "
               "doc/compact_tables.rst,\n"
               "   after make synth-compact quad_compact-finish top_compact-finish quad-finish top-floorplan)\n"
               "   from the floorplan, placement and routing reports of edu_quad_compact and edu_top_compact,\n"
               "   final DEF sha256 " + finals["quad_compact/final/edu_quad.def"][:12] + " and "
               + finals["top_compact/final/edu_top.def"][:12] + ", and of release 1.1's\n"
               "   edu_quad (" + finals["quad/final/edu_quad.def"][:12] + ") and edu_top floorplan. "
               "Edit the script, not this file.\n")

    out.append(section("partition outline", table(
        "Partition outline (um)",
        ["Item", "Release 1.1", "Release 2.0"],
        [
            ["SRAMs", "two rows of two", "one column of four"],
            ["core", f"{um(r_core_width)} x {um(r_core_height)}", f"{um(core_width)} x {um(core_height)}"],
            ["rows of " + um(row_height), f"{round(r_core_height / row_height)}", f"{rows}"],
            ["die", f"{um(r_die_width)} x {um(r_die_height)}", f"{um(die_width)} x {um(die_height)}"],
            ["die area (um2)", area(r_die_width * r_die_height), area(die_width * die_height)],
            ["die-area goal (um2)", "", area(quad_goal)],
            ["margin, each side in x and in y", f"{um((r_die_width - r_core_width) / 2)} and "
             f"{um((r_die_height - r_core_height) / 2)}", f"{um(margin_x)} and {um(margin_y)}"],
            ["cells with scan flops (um2)", area(release_quad["cells"][0]), area(quad["cells"][0])],
            ["SRAMs (um2)", area(release_quad["macros"][0]), area(quad["macros"][0])],
            ["utilization at floorplan", f"{release_quad['utilization'][0]:.1f}%", f"{quad['utilization'][0]:.1f}%"],
            ["utilization after placement", f"{stages['quad', 'place']:.1f}%", f"{stages['quad_compact', 'place']:.1f}%"],
            ["utilization after routing", f"{stages['quad', 'route']:.1f}%", f"{stages['quad_compact', 'route']:.1f}%"],
            ["bank channels, SRAM to SRAM", "", f"{um(upper_channel)} and {um(lower_channel)}"],
            ["full rows in each bank channel", "",
             f"{len(channel_rows['upper'])} and {len(channel_rows['lower'])}"],
            ["logic band clear of the SRAM halos",
             f"{um(release_boxes[0][1][1] - release_boxes[2][1][3] - 2 * halo)} high, the core's width",
             f"{um(band_width)} wide, the core's height"],
            ["pins on the east edge", f"{um(r_pin_low)} to {um(r_pin_high)}", f"{um(pin_low)} to {um(pin_high)}"],
        ], (34, 33, 33))))

    out.append(section("sram places", table(
        "SRAM places in the partition (um, lower left to upper right)",
        ["SRAM", "Release 1.1", "Release 2.0", "Pin edge, release 2.0"],
        [[f"``g_bank[{bank}]``",
          f"{release_boxes[bank][0]}, {box(release_boxes[bank][1])}",
          f"{macro_boxes[bank][0]}, {box(macro_boxes[bank][1])}",
          "south" if macro_boxes[bank][0] == "R0" else "north"] for bank in range(4)],
        (14, 34, 34, 18))))

    out.append(section("partition pins", table(
        "Partition pin groups, east edge (um from the die's south edge)",
        ["Group", "Pins", "Release 1.1", "Release 2.0"],
        [[label, f"{pins[name][0]}", f"{um(release_pins[name][1])} to {um(release_pins[name][2])}",
          f"{um(pins[name][1])} to {um(pins[name][2])}"] for name, label in GROUPS]
        + [["all", f"{sum(p[0] for p in pins.values())}", f"{um(r_pin_high - r_pin_low)} long",
            f"{um(pin_high - pin_low)} long"]],
        (34, 10, 28, 28))))

    out.append(section("top outline", table(
        "Top outline (um)",
        ["Item", "Release 1.1", "Release 2.0"],
        [
            ["die", f"{um(r_die_w)} x {um(r_die_h)}", f"{um(t_die_width)} x {um(t_die_height)}"],
            ["aspect", f"{r_aspect:.3f}:1", f"{t_aspect:.3f}:1"],
            ["die area (um2)", area(r_die_w * r_die_h), area(t_die_width * t_die_height)],
            ["die-area goal (um2)", "", area(top_goal)],
            ["partition", f"{um(release_top['partition'][0])} x {um(release_top['partition'][1])}",
             f"{um(top['partition'][0])} x {um(top['partition'][1])}"],
            ["channel", um(release_top["channel"][0]), um(channel)],
            [f"channel tracks at {um(pitch)}, Metal3 and Metal5", f"{2 * int(release_top['channel'][0] / pitch + 1e-6)}",
             f"{2 * tracks}, of which the event stream takes {event_pins}"],
            ["top's own cells with scan flops (um2)", area(release_top["cells"][0]), area(top["cells"][0])],
            ["spine for the aspect", um(r_spine_aspect), um(spine_for_aspect)],
            ["spine for the own cells at the spine's utilization",
             f"{um(r_spine_cells)} at {setting(read_settings([flow / 'top/settings.mk']), 'SPINE_UTILIZATION'):.0f}%",
             f"{um(spine_for_cells)} at {setting(top_settings, 'SPINE_UTILIZATION'):.0f}%"],
            ["spine, the larger rounded up to sites", um(r_spine), um(spine)],
            ["spine utilization at floorplan", f"{100 * r_spine_use:.1f}%", f"{100 * spine_use:.1f}%"],
        ], (40, 30, 30))))

    out.append(section("top places", table(
        "Partition places in the top (um, lower left to upper right)",
        ["Instance", "Place", "Orientation", "Release 1.1", "Release 2.0"],
        [[f"``{name}``", place, places[name][0], box(release_places[name][1]), box(places[name][1])]
         for name, place in PLACES],
        (12, 8, 12, 34, 34))))

    out.append(section("top pins", table(
        "Top pins by edge (um along the edge)",
        ["Edge", "Ports", "Pins", "Release 1.1", "Release 2.0"],
        [[label, ports, f"{edges[side][0]}", f"{um(release_edges[side][1])} to {um(release_edges[side][2])}",
          f"{um(edges[side][1])} to {um(edges[side][2])}"] for side, label, ports in EDGES],
        (20, 30, 8, 21, 21))))

    overflow_rows = [["global-route overflow" + (where if where else ""), f"{tracks_over} tracks"]
                     for where, tracks_over in overflow]
    out.append(section("layout figures", table(
        "Compact levels after layout",
        ["Item", "Figure"],
        [["read-data flops beside their SRAM pins", f"{reach[-1][0]}, {float(reach[-1][1]):.2f} um at most "
          f"(limit {setting(settings, 'READ_FLOP_REACH'):.0f} um)"]]
        + [["top: " + row[0], row[1]] for row in overflow_rows]
        + [["top: detailed-router violations", violations[-1]]],
        (60, 40))))

    Path(args.output).write_text("\n".join(out))

    # Derivation figures for the specification's text
    print(f"core target {core_target:,.0f} um2 at {utilization:.0f}%")
    print(f"solved core {solved_width:.2f} x {solved_height:.2f} um, spine {solved_spine:.2f} um")
    print(f"rounded core {core_width:.2f} x {core_height:.2f} um ({rows} rows, "
          f"{round(core_width / site_width)} sites)")
    print(f"spine at 43% with the solved height {solved_spine:.2f}, built {spine:.2f} um")
    print(f"pin centre {(pin_low + pin_high) / 2:.2f}, channel centres "
          f"{(macro_boxes[1][1][3] + macro_boxes[0][1][1]) / 2:.2f} and "
          f"{(macro_boxes[3][1][3] + macro_boxes[2][1][1]) / 2:.2f}")
    print(f"channel rows upper {channel_rows['upper'][0]:.2f}-{channel_rows['upper'][-1] + row_height:.2f}, "
          f"lower {channel_rows['lower'][0]:.2f}-{channel_rows['lower'][-1] + row_height:.2f}")
    print(f"wrote {args.output}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (InputError, OSError, tomllib.TOMLDecodeError, ValueError) as error:
        print(f"compact_tables: {error}", file=sys.stderr)
        sys.exit(1)
