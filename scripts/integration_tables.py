#!/usr/bin/env python3
"""Tables of the integration notes, from the final DEF of both levels and their sign-off outputs."""

import argparse
import ast
import fnmatch
import hashlib
import json
import random
import re
import sys
import tomllib
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent / "checks"))
import lef_compare  # noqa: E402

INTERFACES = (
    ("event stream", ("s_evt_*",)),
    ("drain stream", ("m_pix_*",)),
    ("scan sync", ("sync_frame", "sync_line")),
    ("register port", ("s_axil_*",)),
    ("clocks and resets", ("core_clk", "axil_clk", "core_rst_n", "axil_rst_n")),
    ("test", ("scan_en", "test_mode", "scan_in*", "scan_out*")),
)
SUPPLIES = ("VDD", "VSS")
# A supply pin shape no longer than this at the die's edge is a strap end (um)
STRAP_END = 2.5
EDGES = ("west", "east", "north", "south")
ORIENTATIONS = {"N": "R0", "S": "R180", "W": "R90", "E": "R270",
                "FN": "MY", "FS": "MX", "FW": "MXR90", "FE": "MYR90"}
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:logic|wire)?\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*,?\s*$")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


class InputError(Exception):
    pass


class ChangeError(Exception):
    """The hand-off changed something that the integrator was told stays."""


def number(value):
    """Micrometres or nanoseconds, with a third decimal only where it is needed."""
    text = f"{value:.3f}"
    return text[:-1] if text.endswith("0") else text


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def transform(x, y, orientation):
    return {"N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
            "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x)}[orientation]


def def_sections(path, wanted):
    """{section: [statement tokens]} for the wanted sections of a DEF, and its header figures."""
    sections = defaultdict(list)
    header = {}
    current = None
    statement = []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if current is None:
                if words[0] == "UNITS":
                    header["units"] = int(words[3])
                elif words[0] == "DIEAREA":
                    header["die"] = [int(word) for word in words if word.lstrip("-").isdigit()]
                elif words[0] in wanted:
                    current = words[0]
                    statement = []
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == current:
                current = None
                continue
            statement.extend(words)
            if statement and statement[-1] == ";":
                sections[current].append(statement[:-1])
                statement = []
    if "units" not in header or len(header.get("die", [])) != 4:
        raise InputError(f"{path} has no UNITS or DIEAREA line")
    return sections, header


def read_pins(statements, units):
    """{name: pin} with direction, use and every shape in absolute micrometres."""
    pins = {}
    for tokens in statements:
        name = tokens[1]
        pin = {"name": name, "direction": None, "use": "SIGNAL", "shapes": []}
        ports = []
        index = 2
        while index < len(tokens):
            token = tokens[index]
            following = tokens[index + 1] if index + 1 < len(tokens) else None
            if token == "+" and following == "DIRECTION":
                pin["direction"] = tokens[index + 2].lower()
                index += 3
            elif token == "+" and following == "USE":
                pin["use"] = tokens[index + 2]
                index += 3
            elif token == "+" and following == "PORT":
                ports.append({"shapes": [], "place": None})
                index += 2
            elif token == "+" and following in ("LAYER", "POLYGON"):
                if not ports:
                    ports.append({"shapes": [], "place": None})
                layer = tokens[index + 2]
                index += 3
                points = []
                while index < len(tokens) and tokens[index] != "+":
                    if tokens[index] == "(":
                        points.append((int(tokens[index + 1]), int(tokens[index + 2])))
                        index += 4
                    else:
                        index += 1
                xs = [point[0] for point in points]
                ys = [point[1] for point in points]
                ports[-1]["shapes"].append((layer, min(xs), min(ys), max(xs), max(ys)))
            elif token == "+" and following in ("PLACED", "FIXED", "COVER"):
                if not ports:
                    ports.append({"shapes": [], "place": None})
                x, y, orientation = int(tokens[index + 3]), int(tokens[index + 4]), tokens[index + 6]
                ports[-1]["place"] = (x, y, orientation)
                index += 7
            else:
                index += 1
        for port in ports:
            if port["place"] is None:
                continue
            x0, y0, orientation = port["place"]
            for layer, left, bottom, right, top in port["shapes"]:
                corners = [transform(left, bottom, orientation), transform(right, top, orientation)]
                xs = [x0 + corner[0] for corner in corners]
                ys = [y0 + corner[1] for corner in corners]
                pin["shapes"].append((layer, min(xs) / units, min(ys) / units, max(xs) / units, max(ys) / units))
        pins[name] = pin
    return pins


def read_components(statements, units):
    """[(instance, master, x, y, orientation)] of every placed component."""
    components = []
    for tokens in statements:
        place = next((index for index, token in enumerate(tokens) if token in ("PLACED", "FIXED", "COVER")), None)
        if place is None:
            components.append((tokens[1], tokens[2], None, None, None))
            continue
        components.append((tokens[1], tokens[2], int(tokens[place + 2]) / units,
                           int(tokens[place + 3]) / units, tokens[place + 5]))
    return components


def read_nets(path):
    """[(net, [(instance, pin)])] of a DEF's NETS section, connections only."""
    nets = []
    inside = False
    name = None
    head = []
    with open(path) as stream:
        for line in stream:
            stripped = line.strip()
            if not inside:
                inside = stripped.startswith("NETS ")
                continue
            if stripped.startswith("END NETS"):
                break
            if stripped.startswith("- "):
                name = stripped.split()[1]
                head = [stripped]
            elif name is not None and not stripped.startswith("+"):
                head.append(stripped)
            if name is not None and (stripped.startswith("+") or stripped.endswith(";")):
                text = " ".join(head).split(" + ")[0]
                nets.append((name, CONNECTION.findall(text)))
                name = None
    if not inside:
        raise InputError(f"{path} has no NETS section")
    return nets


def rtl_ports(path, top):
    """{port bit: direction} of a module with an ANSI port list."""
    text = Path(path).read_text()
    start = re.search(rf"^module\s+{top}\b", text, re.M)
    if start is None:
        raise InputError(f"{path} has no module {top}")
    ports = {}
    for line in text[start.end():].splitlines():
        if line.strip().startswith(");"):
            break
        match = PORT.match(line.split("//")[0])
        if not match:
            continue
        direction, high, low, name = match.groups()
        if high is None:
            ports[name] = direction
        else:
            for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                ports[f"{name}[{bit}]"] = direction
    if not ports:
        raise InputError(f"no port of {top} was read from {path}")
    return ports


def interface_of(name):
    for interface, patterns in INTERFACES:
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
            return interface
    return None


def edges_of(pin, width, height):
    edges = set()
    for _, left, bottom, right, top in pin["shapes"]:
        if left <= 0.0:
            edges.add("west")
        if right >= width:
            edges.add("east")
        if bottom <= 0.0:
            edges.add("south")
        if top >= height:
            edges.add("north")
    return edges


def place_pins(pins, ports, width, height):
    """Signal pins with edge, layer and centre, and the faults that stop the tables."""
    faults = []
    for name in sorted(set(ports) - set(pins)):
        faults.append(f"port {name} has no pin in the DEF")
    for name in sorted(set(pins) - set(ports) - set(SUPPLIES)):
        faults.append(f"pin {name} is no port of the RTL")
    for name in SUPPLIES:
        if name not in pins:
            faults.append(f"supply {name} has no pin in the DEF")
    placed = []
    for name in sorted(set(pins) & set(ports)):
        pin = pins[name]
        if not pin["shapes"]:
            faults.append(f"pin {name} has no placed shape")
            continue
        edges = edges_of(pin, width, height)
        if len(edges) != 1:
            where = "on no edge" if not edges else "on the " + " and ".join(sorted(edges)) + " edges"
            faults.append(f"pin {name} lies {where}, so its edge is unknown")
            continue
        interface = interface_of(name)
        if interface is None:
            faults.append(f"pin {name} belongs to no interface of the tables")
            continue
        edge = edges.pop()
        layer, left, bottom, right, top = pin["shapes"][0]
        along = (bottom + top) / 2 if edge in ("west", "east") else (left + right) / 2
        placed.append({"name": name, "direction": ports[name], "edge": edge, "layer": layer,
                       "along": along, "x": (left + right) / 2, "y": (bottom + top) / 2,
                       "size": (right - left, top - bottom), "interface": interface})
    return placed, faults


def budgets(config_paths):
    """Ordered [[timing.port]] entries of the limits and the configuration."""
    entries = []
    for path in config_paths:
        with open(path, "rb") as stream:
            entries.extend(tomllib.load(stream).get("timing", {}).get("port", []))
    return entries


def budget_text(entries, names, mode="func"):
    """Locked budget of a group of ports, as the first matching entry of each kind gives it."""
    parts = []
    for key, label in (("input_ns", "in"), ("output_ns", "out")):
        for entry in entries:
            if mode not in entry.get("modes", [mode]) or key not in entry:
                continue
            if all(fnmatch.fnmatchcase(name, entry["name"]) for name in names):
                parts.append(f"{entry[key][1]:g} {label}")
                break
    return ", ".join(parts)


def port_delays(timing_dir):
    """{(mode, corner): {port: {(kind, bound): value}}} from the constraints as the sign-off timer read them."""
    delays = {}
    for table in sorted(Path(timing_dir).glob("*/*/sta.tsv")):
        mode, corner = table.parent.parent.name, table.parent.name
        values = defaultdict(dict)
        with open(table) as stream:
            for line in stream:
                fields = line.rstrip("\n").split("\t")
                if len(fields) < 3 or fields[0] != "sdc" or fields[1] not in ("set_input_delay", "set_output_delay"):
                    continue
                bound = "min" if "-min" in fields else "max" if "-max" in fields else None
                targets = [field[6:] for field in fields if field.startswith("ports:")]
                if bound is None or not targets:
                    raise InputError(f"{table}: unread line {' '.join(fields)}")
                kind = "input" if fields[1] == "set_input_delay" else "output"
                for port in " ".join(targets).split():
                    values[port][(kind, bound)] = float(fields[2])
        delays[(mode, corner)] = values
    if not delays:
        raise InputError(f"{timing_dir} holds no MODE/CORNER/sta.tsv")
    return delays


def span(values):
    low, high = min(values), max(values)
    return number(low) if abs(high - low) < 0.0005 else f"{number(low)} to {number(high)}"


def list_table(title, header, rows, run):
    lines = [f".. list-table:: {title}, from *{run}*", "   :header-rows: 1", ""]
    for row in [header] + rows:
        for index, cell in enumerate(row):
            bullet = "*" if index == 0 else " "
            lines.append(f"   {bullet} - {cell}" if str(cell) else f"   {bullet} -")
    return "\n".join(lines) + "\n"


def ordered_corners(corners):
    return sorted(corners, key=lambda corner: ("slow" not in corner, "typ" not in corner, corner))


def report_of(path, def_path, def_key):
    """A sign-off report, held to the DEF that it judged."""
    with open(path) as stream:
        report = json.load(stream)
    judged = {key: value for key, value in report.get("inputs", {}).items() if Path(key).name == Path(def_path).name}
    if not judged:
        raise InputError(f"{path} names no DEF {Path(def_path).name} among its inputs")
    digest = sha256(def_path)
    if digest not in judged.values():
        raise InputError(f"{def_path} ({digest[:12]}) is not the {def_key} DEF that {path} judged "
                         f"({', '.join(value[:12] for value in judged.values())}); run the sign-off on it first")
    return report, digest


def rail_drop(report, rail, path):
    """Drop of one rail in percent and in mV, from the ir check of a sign-off report."""
    item = next((item for item in report.get("checks", {}).get("ir", {}).get("items", [])
                 if item.get("name") == f"drop/{rail}"), None)
    match = re.match(r"(-?[0-9.]+(?:e-?[0-9]+)?) %.*?([0-9.]+) mV", item.get("text", "")) if item else None
    if match is None:
        raise InputError(f"{path}: no drop figure for {rail}")
    return float(match.group(1)), float(match.group(2))


def figure(report, key, path):
    value = report.get("figures", {}).get(key)
    if value is None:
        raise InputError(f"{path} has no figure {key}")
    return value


def flat_worst(path):
    """{(mode, corner): (setup, hold)} from the worst paths that the flat timing table lists."""
    worst = {}
    section = None
    for line in Path(path).read_text().splitlines():
        heading = re.match(r"^([a-z]+)_(\S+?)\.\w+ (setup|hold), worst paths", line)
        if heading:
            section = heading.groups()
            continue
        if section is None or not line.strip():
            continue
        # A start or end at a port carries its direction and clock in parentheses
        value = re.match(r"^\s+(-?[0-9.]+)\s+(\S+)(?:\s+\([^)]*\))?\s+->\s+(\S+)", line)
        if not value:
            raise InputError(f"{path}: unread worst path '{line.strip()}'")
        if section and value:
            mode, corner, kind = section
            setup, hold = worst.get((mode, corner), (None, None))
            found = (float(value.group(1)), value.group(2), value.group(3))
            worst[mode, corner] = (found, hold) if kind == "setup" else (setup, found)
            section = None
    verdict = re.search(r"^FLAT TIMING (PASS|FAIL)", Path(path).read_text(), re.M)
    if not worst or verdict is None:
        raise InputError(f"{path} holds no flat timing verdict and worst paths")
    return worst, verdict.group(1)


def sheet_resistance(path, layer):
    """RESISTANCE RPERSQ of a routing layer in a technology LEF, in ohm a square."""
    match = re.search(rf"^LAYER {layer}\s*$(.*?)^END {layer}\s*$", Path(path).read_text(), re.S | re.M)
    value = re.search(r"RESISTANCE\s+RPERSQ\s+([0-9.eE+-]+)", match.group(1)) if match else None
    if value is None:
        raise InputError(f"{path} gives no sheet resistance for {layer}")
    return float(value.group(1))


def layer_density(path, layer):
    """Minimum density in percent and the side of its check window, from a technology LEF."""
    match = re.search(rf"^LAYER {layer}\s*$(.*?)^END {layer}\s*$", Path(path).read_text(), re.S | re.M)
    minimum = re.search(r"MINIMUMDENSITY\s+([0-9.]+)", match.group(1)) if match else None
    window = re.search(r"DENSITYCHECKWINDOW\s+([0-9.]+)", match.group(1)) if match else None
    if minimum is None or window is None:
        raise InputError(f"{path} gives no density rule for {layer}")
    return float(minimum.group(1)), float(window.group(1))


def strap_rows(pin, width, height):
    """Supply shapes of one net: horizontal straps across the die, their edge pieces and the rest."""
    across, ends, others = [], Counter(), []
    for layer, left, bottom, right, top in pin["shapes"]:
        if left <= 0.0 and right >= width:
            across.append((layer, (bottom + top) / 2, top - bottom))
        elif right - left <= STRAP_END and (left <= 0.0 or right >= width):
            ends["west" if left <= 0.0 else "east", layer, round(right - left, 3), round(top - bottom, 3)] += 1
        else:
            others.append((layer, left, right, (bottom + top) / 2, top - bottom))
    return across, ends, others


def pitch_of(centres):
    steps = Counter(round(second - first, 3) for first, second in zip(centres, centres[1:]))
    return steps.most_common(1)[0][0] if steps else None


def outline_table(top_components, partition, partition_size, width, height, run):
    boxes = []
    for instance, master, x, y, orientation in sorted(top_components):
        if master != partition:
            continue
        size = partition_size if orientation in ("N", "S", "FN", "FS") else partition_size[::-1]
        boxes.append((instance, x, y, x + size[0], y + size[1], ORIENTATIONS.get(orientation, orientation)))
    if len(boxes) != 4:
        raise InputError(f"the top places {len(boxes)} copies of {partition}, not four")
    rows = [["die", f"{number(width)} x {number(height)} ({width / height:.2f}:1)",
             f"0, 0 to {number(width)}, {number(height)}", ""]]
    for instance, left, bottom, right, top, orientation in boxes:
        rows.append([f"``{instance}``", f"{number(right - left)} x {number(top - bottom)}",
                     f"{number(left)}, {number(bottom)} to {number(right)}, {number(top)}", orientation])

    # Spine and channels between the four
    west = max(box[3] for box in boxes if box[1] < width / 2)
    east = min(box[1] for box in boxes if box[1] >= width / 2)
    south = max(box[4] for box in boxes if box[2] < height / 2)
    north = min(box[2] for box in boxes if box[2] >= height / 2)
    rows.append(["spine", f"{number(east - west)} wide", f"x {number(west)} to {number(east)}", ""])
    rows.append(["channels", f"{number(north - south)} tall", f"y {number(south)} to {number(north)}", ""])
    return list_table("Outline (um)", ["Item", "Size", "Corners", "Orientation"], rows, run)


def pin_table(placed, entries, run):
    groups = defaultdict(list)
    for pin in placed:
        groups[pin["edge"], pin["interface"]].append(pin)
    rows = []
    for edge in EDGES:
        for interface, _ in INTERFACES:
            group = groups.get((edge, interface))
            if not group:
                continue
            directions = Counter(pin["direction"] for pin in group)
            count = ", ".join(f"{directions[kind]} {kind}" for kind in ("input", "output", "inout") if directions[kind])
            layers = Counter(pin["layer"] for pin in group)
            axis = "y" if edge in ("west", "east") else "x"
            sizes = {f"{number(pin['size'][0])} x {number(pin['size'][1])}" for pin in group}
            rows.append([edge, interface, count, ", ".join(f"{layer} ({layers[layer]})" for layer in sorted(layers)),
                         ", ".join(sorted(sizes)),
                         f"{axis} {number(min(pin['along'] for pin in group))} to "
                         f"{number(max(pin['along'] for pin in group))}",
                         budget_text(entries, [pin["name"] for pin in group])])
    return list_table("Signal pins by edge", ["Edge", "Interface", "Pins", "Layer (pins)", "Pin size (um)",
                                              "Centres (um)", "Budget, functional (ns)"], rows, run)


def strap_tables(pins, width, height, tech_lef, run):
    """Tables of the supply straps, and {net: (layer, straps, width)} of the straps across the die."""
    rows, extra = [], []
    summary = {}
    for name in SUPPLIES:
        across, ends, others = strap_rows(pins[name], width, height)
        for layer in sorted({strap[0] for strap in across}):
            straps = sorted(strap for strap in across if strap[0] == layer)
            centres = [strap[1] for strap in straps]
            pitch = pitch_of(centres)
            summary.setdefault(name, (layer, len(straps), min(strap[2] for strap in straps)))
            rows.append([name, layer, str(len(straps)), ", ".join(sorted({number(strap[2]) for strap in straps})),
                         number(pitch) if pitch else "", f"{number(centres[0])} to {number(centres[-1])}"])
        for (edge, layer, piece_width, piece_height), count in sorted(ends.items()):
            each = ", one at each strap end" if count == sum(strap[0] == layer for strap in across) else ""
            extra.append([name, layer, f"{count} pin shapes of {number(piece_width)} x {number(piece_height)} "
                                       f"on the {edge} edge{each}"])
        for layer, left, right, centre, strap_width in sorted(others):
            extra.append([name, layer, f"{number(strap_width)} um strap at y {number(centre)}, "
                                       f"x {number(left)} to {number(right)}"])
    if not summary:
        raise InputError("no supply strap runs across the die")
    text = list_table("Supply straps across the die, horizontal (um)",
                      ["Net", "Layer", "Straps", "Width", "Pitch", "Centres, y"], rows, run)

    # Cover against the kit's minimum density
    cover = defaultdict(float)
    for name in SUPPLIES:
        for layer, left, bottom, right, top in pins[name]["shapes"]:
            if right - left > STRAP_END:
                cover[layer] += (right - left) * (top - bottom)
    text += "\n"
    for layer, area in sorted(cover.items()):
        minimum, window = layer_density(tech_lef, layer)
        text += (f"The supply pin shapes cover {100 * area / (width * height):.1f}% of the outline on {layer}, "
                 f"where the kit's technology LEF asks at least {minimum:g}% in every {window:g} um window.\n")
    text += "\n" + list_table("Other supply pin shapes", ["Net", "Layer", "Shapes"], extra, run)
    return text, summary


def drop_tables(args, top_report, partition_report, straps, width):
    """The measured drop per rail, and the drop along the straps, which the analysis held ideal."""
    with open(args.partition_limits, "rb") as stream:
        partition_share = tomllib.load(stream).get("limits", {}).get("ir_drop_pct")
    top_share = None
    for path in args.config:
        with open(path, "rb") as stream:
            top_share = tomllib.load(stream).get("limits", {}).get("ir_drop_pct", top_share)
    if partition_share is None or top_share is None:
        raise InputError("a level's limits give no ir_drop_pct")
    total = partition_share + top_share

    drops = {}
    rows = []
    for rail in SUPPLIES:
        partition_pct, _ = rail_drop(partition_report, rail, args.partition_report)
        top_pct, top_mv = rail_drop(top_report, rail, args.top_report)
        supply_mv = top_mv / top_pct * 100
        block = partition_pct + top_pct
        drops[rail] = (block, supply_mv)
        rows.append([rail, f"{partition_pct:.3f}", f"{top_pct:.3f}", f"{block:.3f}",
                     f"{total - block:.3f} ({(total - block) * supply_mv / 100:.1f} mV of {supply_mv / 1000:.2f} V)"])
    measured = list_table(f"Static IR drop per rail (%), limit {total:g} in all",
                          ["Rail", f"Partition (share {partition_share:g})", f"Top (share {top_share:g})",
                           "Block", "Left to the die"], rows, args.run)
    power = figure(top_report, "power_mw", args.top_report)
    total_item = next((item for item in top_report.get("checks", {}).get("power", {}).get("items", [])
                       if item.get("name") == "total"), {})
    corner = re.search(r"corner (\S+)", total_item.get("text", ""))
    if corner is None:
        raise InputError(f"{args.top_report} names no corner for its power")
    measured += (f"\nThe drop is that of the workload run's activity, {power:.1f} mW for the block with its "
                 f"partitions at {corner.group(1)}.\n")

    # Along the straps
    rows = []
    for rail, (layer, count, strap_width) in sorted(straps.items()):
        block, supply_mv = drops[rail]
        sheet = sheet_resistance(args.tech_lef, layer)
        resistance = sheet * width / strap_width
        current = power / (supply_mv / 1000) / count
        both = current * resistance / 8
        one = current * resistance / 2
        rows.append([rail, f"{count} x {number(strap_width)} um, {resistance:.2f} ohm each ({sheet:g} ohm a square)",
                     f"{current:.2f}", f"{both:.2f} ({100 * both / supply_mv:.2f}%)",
                     f"{one:.2f} ({100 * one / supply_mv:.2f}%)", f"{total - block - 100 * both / supply_mv:.2f}"])
    along = list_table("Drop along the straps themselves, an estimate (not run)",
                       ["Rail", "Straps", "mA a strap", "Fed at both ends, mV", "Fed at one end, mV",
                        "Left to the die, both ends fed (%)"], rows, args.run)
    along += "\nThe estimate spreads the workload's current evenly over the straps of each rail and along them.\n"
    return measured, along


def signed(value, digits):
    """A change with its sign, and no sign on a change that rounds to zero."""
    text = f"{value:+.{digits}f}"
    return text[1:] if float(text) == 0 else text


def supply_joins(path):
    """{net: [pins]} of the supply nets in a DEF's SPECIALNETS, as their connections name them."""
    joins = {}
    inside = False
    with open(path) as stream:
        for line in stream:
            stripped = line.strip()
            if stripped.startswith("SPECIALNETS "):
                inside = True
            elif stripped.startswith("END SPECIALNETS"):
                break
            elif inside and stripped.startswith("- "):
                name = stripped.split()[1]
                pins = [pin for owner, pin in CONNECTION.findall(stripped.split(" + ")[0]) if owner != "PIN"]
                joins[name] = sorted(set(pins), key=lambda pin: (pin != name, pin))
    if not joins:
        raise InputError(f"{path} has no supply net in SPECIALNETS")
    return joins


def instance_power(path, partition=None):
    """Power of one sign-off run by kind of instance (mW): own cells, SRAMs, and the partitions' rows."""
    parts = Counter()
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or header[-1] != "total_w":
            raise InputError(f"{path}: unexpected header {' '.join(header)}")
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise InputError(f"{path}:{number}: unreadable line: {line.strip()}")
            if fields[1] == partition:
                parts["partitions"] += 1
            kind = "srams" if fields[1].startswith("RM_IHPSG13_") else "cells"
            parts[kind] += float(fields[-1]) * 1000
    return parts


def ir_log(path):
    """Power spread over one rail (mW), its supply (V) and the largest current in one segment (mA)."""
    text = Path(path).read_text()
    names = {"power": r"Total power\s*:\s*(\S+) W", "supply": r"Supply voltage\s*:\s*(\S+) V",
             "current": r"Maximum current\s*:\s*(\S+) A"}
    figures = {}
    for key, pattern in names.items():
        match = re.search(pattern, text)
        if match is None:
            raise InputError(f"{path} gives no {key}")
        figures[key] = float(match.group(1)) * (1 if key == "supply" else 1000)
    return figures


class PowerRun:
    """The power and static drop of one release, from the sign-off runs of its top and partition."""

    def __init__(self, release, top_report_path, partition_report_path, partition, top_def=None, partition_def=None):
        self.release = release
        self.top_report = json.loads(Path(top_report_path).read_text())
        self.partition_report = json.loads(Path(partition_report_path).read_text())
        top_dir, partition_dir = Path(top_report_path).parent, Path(partition_report_path).parent
        self.top_mw = figure(self.top_report, "power_mw", top_report_path)
        self.clock_mhz = 1000.0 / figure(self.top_report, "period_core_clk_ns", top_report_path)
        self.partition_mw = figure(self.partition_report, "power_mw", partition_report_path)
        top = instance_power(top_dir / "power" / "instances.tsv", partition)
        quad = instance_power(partition_dir / "power" / "instances.tsv")
        if top["partitions"] != 4:
            raise InputError(f"{top_dir}/power/instances.tsv lists {top['partitions']} copies of {partition}, "
                             f"not four")

        # The top counts each partition with its own run, so the parts must add up to its figure
        self.parts = {"own": top["cells"] + top["srams"], "cells": 4 * quad["cells"], "srams": 4 * quad["srams"]}
        if abs(quad["cells"] + quad["srams"] - self.partition_mw) > 0.01:
            raise InputError(f"{partition_dir}/power/instances.tsv adds up to {quad['cells'] + quad['srams']:.3f} mW, "
                             f"not the run's {self.partition_mw:.3f} mW")
        if abs(sum(self.parts.values()) - self.top_mw) > 0.01:
            raise InputError(f"release {release}: the top's own cells and four partitions add up to "
                             f"{sum(self.parts.values()):.3f} mW, not the top's {self.top_mw:.3f} mW")
        total = next((item for item in self.top_report.get("checks", {}).get("power", {}).get("items", [])
                      if item.get("name") == "total"), {})
        match = re.search(r"on the run (\S+), mode (\S+), corner (\S+)", total.get("text", ""))
        if match is None:
            raise InputError(f"{top_report_path} names no run, mode and corner for its power")
        self.run, self.mode, self.corner = match.groups()
        self.notes = self.top_report["checks"]["power"].get("notes", [])

        self.rails = {}
        for rail in SUPPLIES:
            self.rails[rail] = (ir_log(partition_dir / "ir" / f"{rail}.log"), ir_log(top_dir / "ir" / f"{rail}.log"))
            analysed = self.rails[rail][1]["power"]
            if abs(analysed - self.top_mw) > 0.01 * self.top_mw:
                raise InputError(f"{top_dir}/ir/{rail}.log spreads {analysed:.1f} mW, "
                                 f"not the run's {self.top_mw:.1f} mW")
        self.supply = self.rails["VDD"][1]["supply"]
        if self.supply <= 0:
            raise InputError(f"{top_dir}/ir/VDD.log gives no supply voltage")
        self.joins = (supply_joins(top_def), supply_joins(partition_def)) if top_def else None


def power_tables(new, old, partition, run):
    """Power per rail and by part, release against release, from sign-off's power and drop reports."""
    if (old.run, old.mode, old.corner) != (new.run, new.mode, new.corner):
        raise InputError(f"release {old.release}'s power is of {old.run}, {old.mode}, {old.corner}, "
                         f"release {new.release}'s of {new.run}, {new.mode}, {new.corner}")
    rows = []
    for rail in SUPPLIES:
        top_pins, partition_pins = new.joins[0].get(rail), new.joins[1].get(rail)
        if not top_pins or not partition_pins:
            raise InputError(f"no supply net {rail} in both levels' DEF")
        joins = (f"top: {', '.join(f'``{pin}``' for pin in top_pins)}; "
                 f"``{partition}``: {', '.join(f'``{pin}``' for pin in partition_pins)}")
        cells = []
        for release in (old, new):
            current = release.top_mw / release.supply
            cells.append(f"{release.top_mw:.1f} mW, {current:.1f} mA" if rail == "VDD"
                         else f"{current:.1f} mA returned")
        change = signed(new.top_mw - old.top_mw, 1)
        current = signed(new.top_mw / new.supply - old.top_mw / old.supply, 1)
        rows.append([rail, joins] + cells + [f"{change} mW, {current} mA" if rail == "VDD" else f"{current} mA"])
    releases = [f"Release {release.release}" + (f" ({release.clock_mhz:.0f} MHz)" if old.clock_mhz != new.clock_mhz
                                                 else "") for release in (old, new)]
    text = list_table(f"Power per rail on the ``{new.run.split(',')[0].split('=')[1]}`` run at {new.corner} and "
                      f"{new.supply:g} V", ["Rail", "Supply pins on the net"] + releases + ["Change"], rows, run)

    labels = (("own", "the top's own cells"), ("cells", f"four ``{partition}``, their cells"),
              ("srams", f"four ``{partition}``, their SRAMs"))
    rows = [[label, f"{old.parts[key]:.2f}", f"{new.parts[key]:.2f}", signed(new.parts[key] - old.parts[key], 2)]
            for key, label in labels]
    rows.append(["block", f"{old.top_mw:.2f}", f"{new.top_mw:.2f}", signed(new.top_mw - old.top_mw, 2)])
    text += "\n" + list_table("Power drawn from ``VDD`` by part (mW)", ["Part"] + releases + ["Change"], rows, run)
    text += "\n"
    if old.clock_mhz != new.clock_mhz:
        text += (f"Release {old.release} runs ``core_clk`` at {old.clock_mhz:.0f} MHz and release {new.release} at "
                 f"{new.clock_mhz:.0f} MHz, and the workload offers the same events per cycle to both. ")
    window = next((note for note in new.notes if note.startswith("activity is counted")), None)
    if window:
        mode = "functional" if new.mode == "func" else new.mode
        text += f"Activity {window[len('activity '):]} ns, in the {mode} mode, and glitch power is left out. "
    shared = [pin for pin in new.joins[1].get("VDD", []) if pin != "VDD"]
    if shared:
        text += (f"The SRAMs' {' and '.join(f'``{pin}``' for pin in shared)} are joined to ``VDD`` in the "
                 f"partition, so they draw from the block's ``VDD`` pins, and the kit's SRAM Liberty gives a "
                 f"macro's power as one figure for all of its supplies. ")
    currents = ", ".join(f"{max(figures['current'] for figures in new.rails[rail]):.3f} mA on {rail}"
                         for rail in SUPPLIES)
    text += (f"The largest current in one segment of either level's grid is {currents} in release "
             f"{new.release}.\n")
    return text


MEASURED = re.compile(r"^set (core|axil)_(early|late|lag) (-?[0-9.]+)$")
GROUP = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*?)"?\s*;')
PORT_DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(\[\d+:\d+\]\s*)?([^;]+);")


def manifest(folder):
    """Release and {file: sha256} of a hand-off folder's manifest."""
    path = Path(folder) / "manifest.txt"
    lines = path.read_text().splitlines()
    head = re.match(r"# Twinberry-EDU hand-off views, release (\S+), commit (\S+)", lines[0]) if lines else None
    if head is None:
        raise InputError(f"{path} names no release")
    files = {}
    for line in lines[1:]:
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        if len(fields) < 4 or not re.fullmatch(r"[0-9a-f]{64}", fields[2]):
            raise InputError(f"{path}: unreadable line: {line}")
        files[fields[0]] = fields[2]
    return head.group(1), head.group(2), files, sha256(path)


def lef_extras(path):
    """{pin: antenna lines} and the obstruction lines of each macro in a LEF."""
    antennas, obstructions = defaultdict(list), defaultdict(list)
    macro = pin = None
    in_obs = False
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "MACRO":
            macro, pin, in_obs = fields[1], None, False
        elif fields[0] == "PIN" and macro:
            pin, in_obs = fields[1], False
        elif fields[0] == "OBS":
            pin, in_obs = None, True
        elif fields[0] == "END" and len(fields) == 1 and in_obs:
            in_obs = False
        elif in_obs:
            obstructions[macro].append(" ".join(fields))
        elif pin and fields[0].startswith("ANTENNA"):
            antennas[macro, pin].append(" ".join(fields))
    return antennas, obstructions


def liberty_shape(path):
    """Cells, their pins with direction, and the arcs of a Liberty file, without any value."""
    pins, arcs = {}, set()
    stack = []
    for line in Path(path).read_text().splitlines():
        opened = GROUP.match(line)
        if opened:
            stack.append([opened.group(1), opened.group(2), {}])
        else:
            attribute = ATTRIBUTE.match(line)
            if attribute and stack:
                stack[-1][2][attribute.group(1)] = attribute.group(2)
        for _ in range(line.count("}")):
            if not stack:
                raise InputError(f"{path}: unbalanced braces")
            kind, name, values = stack.pop()
            cell = next((group[1] for group in stack if group[0] == "cell"), None)
            owner = next((group[1] for group in reversed(stack) if group[0] in ("pin", "bus")), None)
            if kind in ("pin", "bus") and cell:
                pins[cell, name] = values.get("direction")
            elif kind == "timing" and cell and owner:
                arcs.add((cell, owner, values.get("related_pin"), values.get("timing_type", "combinational"),
                          values.get("timing_sense")))
    if not pins:
        raise InputError(f"{path} defines no pin")
    return pins, arcs


def netlist_ports(path, module):
    """{port: (direction, range)} of one module of a netlist."""
    ports = {}
    inside = False
    for line in Path(path).read_text().splitlines():
        if re.match(rf"^\s*module\s+{re.escape(module)}\b", line):
            inside = True
        elif inside and line.strip().startswith("endmodule"):
            break
        elif inside:
            declared = PORT_DECLARATION.match(line)
            if declared:
                for name in declared.group(3).split(","):
                    ports[name.strip()] = (declared.group(1), (declared.group(2) or "").strip())
    if not ports:
        raise InputError(f"{path} declares no port of {module}")
    return ports


def measured_sdc(path):
    """The SDC's commands with the measured arrivals and lags taken out, and those figures. The
    comments name the reference register that the layout gave, so they are left out too."""
    kept, figures = [], {}
    for line in Path(path).read_text().splitlines():
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        match = MEASURED.match(line.strip())
        if match:
            figures[f"{match.group(1)}_{match.group(2)}"] = float(match.group(3))
            kept.append(f"set {match.group(1)}_{match.group(2)} MEASURED")
        else:
            kept.append(line)
    return kept, figures


def files_named(files, folder, suffix=""):
    return sorted(name for name in files if name.startswith(folder + "/") and name.endswith(suffix))


PERIOD_VARIABLE = re.compile(r"^set core_period (\S+)$")
PORT_SET = re.compile(r"^set (\w+) \[get_ports (?:\{([^}]*)\}|([^\s{}]+))\]", re.M)
NUMBER = re.compile(r"-?[0-9]+(\.[0-9]*)?")
SAMPLES = random.Random(1)


def core_period(path):
    """The core_clk period that a functional SDC creates, as it is written there."""
    text = Path(path).read_text()
    created = re.search(r"^create_clock -name core_clk -period (\S+) ", text, re.M)
    if created is None:
        raise InputError(f"{path} creates no core_clk")
    if created.group(1) != "$core_period":
        return created.group(1)
    variable = re.search(r"^set core_period (\S+)$", text, re.M)
    if variable is None:
        raise InputError(f"{path} gives core_clk the period $core_period and never sets it")
    return variable.group(1)


def limits_period(path):
    """The functional core_clk period of the top's locked limits."""
    with open(path, "rb") as stream:
        clocks = tomllib.load(stream).get("timing", {}).get("clock", [])
    for entry in clocks:
        if entry.get("name") == "core_clk" and "func" in entry.get("modes", ["func"]) and "period_ns" in entry:
            return float(entry["period_ns"])
    raise InputError(f"{path} gives core_clk no functional period")


def evaluate(word, values):
    """A number or a Tcl expr of numbers and variables, with the variables set to values."""
    body = word[len("[expr {"):-len("}]")] if word.startswith("[expr {") and word.endswith("}]") else word
    tree = ast.parse(re.sub(r"\$(\w+)", lambda match: f"variable_{match.group(1)}", body), mode="eval")

    def value(node):
        if isinstance(node, ast.Constant) and isinstance(node.value, (int, float)):
            return float(node.value)
        if isinstance(node, ast.Name) and node.id.startswith("variable_"):
            return values.setdefault(node.id, SAMPLES.uniform(1.0, 10.0))
        if isinstance(node, ast.UnaryOp) and isinstance(node.op, ast.USub):
            return -value(node.operand)
        if isinstance(node, ast.BinOp) and isinstance(node.op, (ast.Add, ast.Sub, ast.Mult, ast.Div)):
            left, right = value(node.left), value(node.right)
            return {ast.Add: left + right, ast.Sub: left - right, ast.Mult: left * right,
                    ast.Div: left / right if right else float("nan")}[type(node.op)]
        raise ValueError(word)
    return value(tree.body)


def sdc_words(line):
    return re.findall(r"\[expr \{[^{}]*\}\]|\S+", line)


def same_figures(old, new):
    """Two commands that differ only in numbers and expressions of equal value, for any value of
    the variables that they use (to 1 ps)."""
    old_words, new_words = sdc_words(old), sdc_words(new)
    if len(old_words) != len(new_words):
        return False
    for _ in range(2):
        values = {}
        for before, after in zip(old_words, new_words):
            if before == after:
                continue
            figures = [word.startswith("[expr {") or NUMBER.fullmatch(word) for word in (before, after)]
            if not all(figures):
                return False
            try:
                if abs(evaluate(before, values) - evaluate(after, values)) > 0.001:
                    return False
            except (SyntaxError, ValueError, ZeroDivisionError):
                return False
    return True


def delay_ports(line, text):
    """The ports of an input or output delay command, through the SDC's own port variables."""
    if not re.match(r"set_(input|output)_delay ", line):
        return []
    named = re.search(r"\[get_ports (?:\{([^}]*)\}|([^\s{}]+))\]\s*$", line)
    if named:
        return (named.group(1) or named.group(2)).split()
    variable = re.search(r"\$(\w+)\s*$", line)
    sets = {name: (braced or plain).split() for name, braced, plain in PORT_SET.findall(text)}
    return sets.get(variable.group(1), []) if variable else []


def compare_sdc(name, old_path, new_path, periods, budgets):
    """The SDC's commands of two releases, where only the measured figures may differ and, between
    releases of two periods, what the new SDC derives from core_period. A port budget that the
    limits give in ns must not follow the period (Twinberry-EDU design review, row G1). Returns the
    faults and the number of commands that follow the period."""
    old_lines, old_figures = measured_sdc(old_path)
    new_lines, new_figures = measured_sdc(new_path)
    old_period, new_period = periods
    faults = []
    for lines, period in ((old_lines, old_period), (new_lines, new_period)):
        for line in lines:
            variable = PERIOD_VARIABLE.match(line)
            if variable and float(variable.group(1)) != float(period):
                faults.append(f"{name}: core_period {variable.group(1)} ns against core_clk at {period} ns")
    old_lines = [line for line in old_lines if not PERIOD_VARIABLE.match(line)]
    new_lines = [line for line in new_lines if not PERIOD_VARIABLE.match(line)]
    text = Path(new_path).read_text()
    count = max(len(old_lines), len(new_lines))
    derived = 0
    for index, (old, new) in enumerate(zip(old_lines + [""] * (count - len(old_lines)),
                                           new_lines + [""] * (count - len(new_lines))), 1):
        follows = old_period != new_period and "$core_period" in new
        if old == new and not follows:
            continue
        at_old_period = new.replace("$core_period", old_period)
        bound = [port for port in delay_ports(new, text)
                 if any(fnmatch.fnmatchcase(port, entry["name"]) for entry in budgets)]
        # Between releases of one period such a budget differs in its figure too, and is named for
        # what it is
        newly = "$core_period" in new and "$core_period" not in old
        if bound and (follows or newly):
            faults.append(f"{name}: command {index} makes the budget of {' '.join(bound)} follow the core_clk "
                          f"period, and the limits give it in ns (design review, row G1)")
            derived += follows
            continue
        if follows and (old in (new, at_old_period) or same_figures(old, at_old_period)):
            derived += 1
            continue
        faults.append(f"{name}: command {index} differs from the previous release's beyond the measured arrivals"
                      + (" and the core_clk period" if old_period != new_period else ""))
        break
    return faults, derived, old_figures, new_figures


def lef_edges(macro, size):
    """Signal pins of a LEF macro by the edge that they touch: {pin: (edge, along, shapes)}, each
    shape as its layer and its corners relative to the pin's first shape, and the pins on no edge."""
    width, height = (float(value) for value in size)
    placed, lost = {}, []
    for name, pin in macro["pins"].items():
        if pin["use"] not in (None, "SIGNAL") or not pin["shapes"]:
            continue
        boxes = [(layer, *(float(value) for value in box)) for layer, *box in pin["shapes"]]
        left, bottom = min(box[1] for box in boxes), min(box[2] for box in boxes)
        right, top = max(box[3] for box in boxes), max(box[4] for box in boxes)
        edges = [edge for edge, hit in (("west", left <= 0.0), ("east", right >= width), ("south", bottom <= 0.0),
                                        ("north", top >= height)) if hit]
        if len(edges) != 1:
            lost.append(name)
            continue
        along = (bottom + top) / 2 if edges[0] in ("west", "east") else (left + right) / 2
        first = boxes[0]
        shapes = sorted((layer, round(x0 - first[1], 3), round(y0 - first[2], 3), round(x1 - first[1], 3),
                         round(y1 - first[2], 3)) for layer, x0, y0, x1, y1 in boxes)
        placed[name] = (edges[0], along, shapes)
    return placed, lost


def outline_change(name, macro, old, new, old_release):
    """A LEF of a release with an outline of its own against the previous release's. The size, the
    supply shapes and the obstructions may change. Every signal pin must keep its direction, layers
    and shape, its edge, its place in the order along that edge and its distance to its neighbours,
    so that all the pins of an edge move together. Returns the faults, the change table's row and
    (edge, pins, layers, first and last centre before, move) for each edge."""
    if macro not in old or macro not in new:
        return [f"{name}: no macro {macro} in both releases"], [f"``{name}``", "", ""], []
    old_macro, new_macro = old[macro], new[macro]
    faults = []
    old_pins, old_lost = lef_edges(old_macro, old_macro["size"])
    new_pins, new_lost = lef_edges(new_macro, new_macro["size"])
    for pin in sorted(set(old_lost) | set(new_lost)):
        faults.append(f"{name}: pin {pin} touches no single edge")
    for pin in sorted(set(old_pins) ^ set(new_pins)):
        faults.append(f"{name}: signal pin {pin} is {'missing' if pin in old_pins else 'new'}")
    common = sorted(set(old_pins) & set(new_pins))
    for pin in common:
        for item in ("direction", "use"):
            if old_macro["pins"][pin][item] != new_macro["pins"][pin][item]:
                faults.append(f"{name}: pin {pin} {item} {new_macro['pins'][pin][item]}, release {old_release} has "
                              f"{old_macro['pins'][pin][item]}")
        if old_pins[pin][0] != new_pins[pin][0]:
            faults.append(f"{name}: pin {pin} moved from the {old_pins[pin][0]} edge to the {new_pins[pin][0]} edge")
        elif old_pins[pin][2] != new_pins[pin][2]:
            faults.append(f"{name}: pin {pin} layers or shape {new_pins[pin][2][:2]}, release {old_release} has "
                          f"{old_pins[pin][2][:2]}")

    edges = []
    for edge in EDGES:
        pins = [pin for pin in common if old_pins[pin][0] == edge == new_pins[pin][0]]
        if not pins:
            continue
        old_order = sorted(pins, key=lambda pin: old_pins[pin][1])
        new_order = sorted(pins, key=lambda pin: new_pins[pin][1])
        if old_order != new_order:
            first = next(index for index, (before, after) in enumerate(zip(old_order, new_order)) if before != after)
            faults.append(f"{name}: the order along the {edge} edge differs from release {old_release}'s at pin "
                          f"{new_order[first]}")
            continue
        shifts = [new_pins[pin][1] - old_pins[pin][1] for pin in old_order]
        for index in range(1, len(old_order)):
            if abs(shifts[index] - shifts[index - 1]) > 0.0005:
                before, after = old_order[index - 1], old_order[index]
                faults.append(f"{name}: pins {before} and {after} on the {edge} edge are "
                              f"{number(new_pins[after][1] - new_pins[before][1])} um apart, release {old_release} "
                              f"has {number(old_pins[after][1] - old_pins[before][1])} um")
                break
        layers = Counter(new_pins[pin][2][0][0] for pin in pins)
        edges.append((edge, len(pins), ", ".join(f"{layer} ({layers[layer]})" for layer in sorted(layers)),
                      old_pins[old_order[0]][1], old_pins[old_order[-1]][1], shifts[0]))

    def supplies(macro_entry):
        return sum(len(pin["shapes"]) for pin in macro_entry["pins"].values() if pin["use"] in ("POWER", "GROUND"))

    old_size, new_size = ([float(value) for value in entry["size"]] for entry in (old_macro, new_macro))
    moved = ", ".join(f"{edge} {signed(shift, 2)}" for edge, _, _, _, _, shift in edges)
    row = [f"``{name}``",
           f"size {number(old_size[0])} x {number(old_size[1])} to {number(new_size[0])} x {number(new_size[1])}, "
           f"the signal pins moved along their edges ({moved} um), {supplies(old_macro)} to {supplies(new_macro)} "
           f"supply pin shapes, and the obstructions of the new layout",
           f"{len(common)} signal pins with their direction, layers and shape, their edge, their order along it "
           f"and their spacing (pitch, groups and the gaps between them)"]
    return faults, row, edges


def halo_components(path):
    """{instance: (master, x, y, orientation, halo)} of the placed components of a DEF, in um."""
    sections, header = def_sections(path, {"COMPONENTS"})
    units = header["units"]
    placed = {}
    for tokens in sections["COMPONENTS"]:
        place = next((index for index, token in enumerate(tokens) if token in ("PLACED", "FIXED")), None)
        if place is None:
            continue
        halo = next((int(tokens[index + 1]) / units for index, token in enumerate(tokens) if token == "HALO"), None)
        placed[tokens[1].replace("\\", "")] = (tokens[2], int(tokens[place + 2]) / units,
                                                int(tokens[place + 3]) / units, tokens[place + 5], halo)
    return placed, [value / units for value in header["die"]]


def outline_change_table(args, run):
    """Die, partition places and SRAM places of the release against the previous release's layouts.
    A release without an outline of its own must keep every size and place, halos included."""
    rows, faults = [], []
    levels = ((args.previous_top_def, args.top_def), (args.previous_partition_def, args.partition_def))
    (old_top, old_die), (new_top, new_die) = (halo_components(path) for path in levels[0])
    (old_quad, old_box), (new_quad, new_box) = (halo_components(path) for path in levels[1])

    def size(box):
        width, height = box[2] - box[0], box[3] - box[1]
        return width, height, f"{number(width)} x {number(height)}, {width * height / 1e6:.3f} mm2"

    for label, before, after in (("die", old_die, new_die), (f"``{args.partition}``", old_box, new_box)):
        old_size, new_size = size(before), size(after)
        if not args.new_outline and before != after:
            faults.append(f"the {label.strip('`')} is {new_size[2]}, release {args.previous_release} has {old_size[2]}")
        rows.append([label, old_size[2], new_size[2],
                     f"{signed(new_size[0] - old_size[0], 2)} x {signed(new_size[1] - old_size[1], 2)}, "
                     f"{100 * (new_size[0] * new_size[1] / (old_size[0] * old_size[1]) - 1):+.1f}% in area"])

    def place(entry):
        master, x, y, orientation, halo = entry
        return (f"{number(x)}, {number(y)}, {ORIENTATIONS.get(orientation, orientation)}"
                + (f", halo {number(halo)}" if halo else ""))

    for instances, master_test, owner in ((old_top, new_top), lambda master: master == args.partition, "the top"), \
            ((old_quad, new_quad), lambda master: master.startswith("RM_IHPSG13_"), f"``{args.partition}``"):
        before, after = instances
        names = sorted(name for name, entry in after.items() if master_test(entry[0]))
        if sorted(name for name, entry in before.items() if master_test(entry[0])) != names or not names:
            raise InputError(f"{owner} does not place the same blocks in releases {args.previous_release} and "
                             f"{args.release}")
        for name in names:
            if before[name][3] != after[name][3]:
                raise InputError(f"{name} is turned to {after[name][3]}, release {args.previous_release} "
                                 f"places it {before[name][3]}")
            if not args.new_outline and before[name] != after[name]:
                faults.append(f"{name} in {owner.strip('`')} stands at {place(after[name])}, release "
                              f"{args.previous_release} places it at {place(before[name])}")
            rows.append([f"``{name}`` in {owner}", place(before[name]), place(after[name]),
                         f"{signed(after[name][1] - before[name][1], 2)}, {signed(after[name][2] - before[name][2], 2)}"])
    return list_table(f"Outline and places, release {args.previous_release} against {args.release} (um, lower left "
                      f"corners)", ["Item", f"Release {args.previous_release}", f"Release {args.release}", "Change"],
                      rows, run), faults


def change_tables(args, run):
    """What release's hand-off changes against the previous one's, and the faults among what must stay."""
    new_release, new_commit, new_files, new_digest = manifest(args.handoff)
    old_release, old_commit, old_files, old_digest = manifest(args.previous_handoff)
    if new_release != args.release or old_release != args.previous_release:
        raise InputError(f"the hand-offs are of releases {new_release} and {old_release}, "
                         f"not {args.release} and {args.previous_release}")
    for pair in args.handoff_source:
        name, source = pair.split("=", 1)
        if new_files.get(name) != sha256(source):
            raise InputError(f"{args.handoff}/{name} is not {source}: run make handoff on these layouts first")
    new_root, old_root = Path(args.handoff), Path(args.previous_handoff)
    faults = []
    rows = []

    def differing(names):
        return [name for name in names if new_files.get(name) != old_files.get(name)]

    # Files that only one release has
    for name in sorted(set(old_files) - set(new_files)):
        if not name.startswith("eco/"):
            faults.append(f"{name} of release {old_release} is missing from release {new_release}")
    for name in sorted(set(new_files) - set(old_files)):
        faults.append(f"{name} is new in release {new_release}")

    # Abstracts: size, pins and obstructions must stay, unless the release has an outline of its own
    moves = []
    for name in files_named(new_files, "lef", ".lef"):
        macro = Path(name).stem
        old = lef_compare.read_abstract(old_root / name)
        new = lef_compare.read_abstract(new_root / name)
        if args.new_outline:
            found, row, edges = outline_change(name, macro, old, new, old_release)
            faults.extend(found)
            rows.append(row)
            moves.extend((macro, *edge) for edge in edges)
            continue
        faults.extend(f"{name}: {failure}" for failure in lef_compare.compare(old, new, macro))
        old_antennas, old_obstructions = lef_extras(old_root / name)
        new_antennas, new_obstructions = lef_extras(new_root / name)
        if old_obstructions[macro] != new_obstructions[macro]:
            faults.append(f"{name}: the obstructions differ from release {old_release}'s")
        pins = new.get(macro, {}).get("pins", {})
        antennas = sum(old_antennas[macro, pin] != new_antennas[macro, pin] for pin in pins)
        old_lines, new_lines = (Path(root / name).read_text().splitlines() for root in (old_root, new_root))
        kept = [[line for line in lines if not line.strip().startswith("ANTENNA")] for lines in (old_lines, new_lines)]
        plain = [sorted(lines) for lines in kept]
        if plain[0] != plain[1]:
            other = sorted(set(plain[0]) ^ set(plain[1]))
            faults.append(f"{name}: {len(other)} lines besides the antenna figures differ from release "
                          f"{old_release}'s, for example '{other[0].strip() if other else ''}'")
        changed = []
        if antennas:
            changed.append(f"antenna figures of {antennas} of {len(pins)} pins")
        if kept[0] != kept[1]:
            changed.append("the order in which the file lists its pins")
        size = new.get(macro, {}).get("size") or ("?", "?")
        rows.append([f"``{name}``", ", and ".join(changed) if changed else "nothing, the same bytes",
                     f"size {float(size[0]):g} x {float(size[1]):g}, {len(pins)} pins with direction, layers and "
                     f"shapes (the supplies among them), obstructions"])

    # Timing views: cells, pins and arcs must stay
    libraries = files_named(new_files, "lib", ".lib")
    pin_count = arc_count = 0
    for name in libraries:
        old_pins, old_arcs = liberty_shape(old_root / name)
        new_pins, new_arcs = liberty_shape(new_root / name)
        if old_pins != new_pins:
            faults.append(f"{name}: pins differ from release {old_release}'s, for example "
                          f"{sorted(set(old_pins.items()) ^ set(new_pins.items()))[:2]}")
        if old_arcs != new_arcs:
            faults.append(f"{name}: arcs differ from release {old_release}'s, for example "
                          f"{sorted(old_arcs ^ new_arcs, key=str)[:2]}")
        pin_count += len(new_pins)
        arc_count += len(new_arcs)
    rows.append([f"``lib/`` ({len(libraries)} files)",
                 f"the tables' values in {len(differing(libraries))} of {len(libraries)}",
                 f"cells, pins and arcs ({pin_count} pins and {arc_count} arcs in all)"])

    # Netlists: ports must stay
    netlists = files_named(new_files, "netlist", ".v")
    for name in netlists:
        module = Path(name).stem.replace("_sky130", "")
        if netlist_ports(old_root / name, module) != netlist_ports(new_root / name, module):
            faults.append(f"{name}: the ports of {module} differ from release {old_release}'s")
    rows.append([f"``netlist/`` ({len(netlists)} files)",
                 f"cells and nets of {len(differing(netlists))} of {len(netlists)}",
                 "every port with its direction and range"])

    # Constraints: only what the layout measures and the core_clk period may move, and the lag
    # hardly at all
    lags = defaultdict(dict)
    planned = dict(pair.split("=") for pair in args.planned_lag)
    constraints = files_named(new_files, "sdc", ".sdc")
    moved = set()
    reference = f"sdc/{args.top}.func.slow.sdc"
    if reference not in new_files or reference not in old_files:
        raise InputError(f"{reference} is not in both hand-offs")
    periods = (core_period(old_root / reference), core_period(new_root / reference))
    if abs(float(periods[1]) - args.period) > 1e-6:
        faults.append(f"{reference} runs core_clk at {periods[1]} ns, and the limits of release {new_release} at "
                      f"{args.period:g} ns")
    budgets = [entry for entry in args.budgets if "func" in entry.get("modes", ["func"])
               and ("input_ns" in entry or "output_ns" in entry)]
    derived = 0
    for name in constraints:
        found, count, old_figures, new_figures = compare_sdc(
            name, old_root / name, new_root / name, periods,
            budgets if Path(name).name.startswith(f"{args.top}.") else [])
        faults.extend(fault.replace("the previous release's", f"release {old_release}'s") for fault in found)
        derived += count
        moved.update(key for key in new_figures if new_figures[key] != old_figures.get(key))
        if Path(name).stem.startswith("edu_top.func."):
            corner = Path(name).stem.split(".")[2]
            for clock in ("core", "axil"):
                key = f"{clock}_lag"
                if key not in new_figures or key not in old_figures:
                    raise InputError(f"{name} sets no {key} in both releases")
                lags[corner][clock] = (old_figures[key], new_figures[key])
                # Only the slow corner measures the lag, and only core_clk's mean is held (row L5).
                # Elsewhere each clock takes the lag of its planned arrival.
                if corner != "slow":
                    if abs(new_figures[key] - float(planned[clock])) > 0.0005:
                        faults.append(f"{name}: {key} {new_figures[key]:.3f} ns, where the planned arrival "
                                      f"gives {float(planned[clock]):.3f} ns")
                # The lag is held to the planned mean, as row L5 holds the arrival, so two passing
                # releases can differ by up to twice the tolerance.
                elif clock == "core" and abs(new_figures[key] - float(planned[clock])) > args.lag_tolerance + 1e-9:
                    faults.append(f"{name}: {key} {new_figures[key]:.3f} ns (release {old_release} "
                                  f"{old_figures[key]:.3f} ns), more than {args.lag_tolerance:g} ns from the "
                                  f"{float(planned[clock]):.3f} ns of the planned mean arrival")
    changed = (f"the measured {', '.join(f'``{key}``' for key in sorted(moved))} of {len(differing(constraints))} of "
               f"{len(constraints)}" if moved else
               f"the comments naming the reference register, in {len(differing(constraints))} of {len(constraints)}"
               if differing(constraints) else "nothing, the same bytes")
    if periods[0] != periods[1]:
        changed = (f"the ``core_clk`` period, {periods[0]} to {periods[1]} ns, and the {derived} commands that "
                   f"derive from it, in {len(differing(constraints))} of {len(constraints)}"
                   + (f"; the measured {', '.join(f'``{key}``' for key in sorted(moved))}" if moved else ""))
    rows.append([f"``sdc/`` ({len(constraints)} files)", changed,
                 "every other command: clocks, derates, drivers, loads and the port budgets in ns"
                 if periods[0] != periods[1] else "every command: clocks, derates, drivers, loads and budgets"])

    # An extraction of an unchanged layout differs in its date line alone
    def dated_only(name):
        lines = [[line for line in (root / name).read_bytes().splitlines() if not line.startswith(b"*DATE")]
                 for root in (old_root, new_root)]
        return lines[0] == lines[1]

    def listed(names, what):
        return ", ".join(f"``{Path(name).name}``" for name in names) + what if names else ""

    for folder, what in (("spef", "every file, as extracted from the new layouts"),
                         ("gds", "every file, with new cells, placement, clock trees and routing")):
        names = files_named(new_files, folder)
        dated = [name for name in differing(names) if folder == "spef" and dated_only(name)]
        changed = [name for name in differing(names) if name not in dated]
        same = [name for name in names if name not in differing(names)]
        kept = [listed(same, ", the same bytes"), listed(dated, ", the same but for the extraction date")]
        rows.append([f"``{folder}/`` ({len(names)} files)",
                     what if len(changed) == len(names) else listed(changed, "") or "nothing",
                     " and ".join(part for part in kept if part)])
    for name in files_named(new_files, "doc"):
        rows.append([f"``{name}``", f"the page of release {new_release}" if name in differing([name]) else "nothing",
                     ""])
    extra = sorted(set(old_files) - set(new_files))
    if extra:
        rows.append([", ".join(f"``{name}``" for name in extra), f"in release {old_release} only", ""])
    text = list_table(f"Hand-off of release {new_release} against release {old_release}",
                      ["Files", "Changed", "Kept"], rows, run)
    if moves:
        rows = [[f"``{macro}``", edge, str(count), layers, f"{number(old_low)} to {number(old_high)}",
                 f"{number(old_low + shift)} to {number(old_high + shift)}", signed(shift, 2)]
                for macro, edge, count, layers, old_low, old_high, shift in moves]
        text += "\n" + list_table(f"Signal pins of both LEF files along their edges, release {old_release} against "
                                  f"{new_release} (um, pin centres)",
                                  ["Macro", "Edge", "Pins", "Layers", f"Release {old_release}",
                                   f"Release {new_release}", "Moved"], rows, run)

    rows = []
    for corner in ordered_corners(lags):
        row = [corner]
        for clock in ("core", "axil"):
            old, new = lags[corner][clock]
            row += [f"{old:.3f}", f"{new:.3f}", f"{new - old:+.3f}"]
        rows.append(row)
    text += "\n" + list_table(f"Neighbours' lag in the hand-off constraints, release {old_release} against "
                              f"{new_release} (ns; ``core_clk`` at the slow corner within "
                              f"{args.lag_tolerance:g} of its planned {float(planned['core']):.3f}, the other "
                              f"corners at the planned lag)",
                              ["Corner", f"``core_clk``, {old_release}", new_release, "change",
                               f"``axil_clk``, {old_release}", new_release, "change"], rows, run)
    text += (f"\nRelease {new_release}'s hand-off is that of commit {new_commit} (manifest sha256 {new_digest[:12]}), "
             f"release {old_release}'s that of commit {old_commit} ({old_digest[:12]}).\n")
    return text, faults, (new_digest, old_digest)


def clock_table(args, top_report, delays):
    corners = ordered_corners({key[len("clock_arrival_core_clk_func_"):-3] for key in top_report.get("figures", {})
                               if key.startswith("clock_arrival_core_clk_func_")})
    if not corners:
        raise InputError(f"{args.top_report} has no clock arrival")
    through = {}
    for line in Path(args.insertion).read_text().splitlines()[1:]:
        fields = line.split()
        if len(fields) >= 6 and re.fullmatch(r"[0-9.]+", fields[3]):
            through[fields[0]] = (float(fields[3]), float(fields[4]), float(fields[5]))
    if not through:
        raise InputError(f"{args.insertion} holds no corner")
    rows = []
    for corner in corners:
        core = figure(top_report, f"clock_arrival_core_clk_func_{corner}_ns", args.top_report)
        axil = figure(top_report, f"clock_arrival_axil_clk_func_{corner}_ns", args.top_report)

        # The lag is what the constraints took, minus each output's minimum delay
        lag = delays.get(("func", corner), {}).get("m_pix_tdata[0]", {}).get(("output", "min"))
        axil_lag = delays.get(("func", corner), {}).get("s_axil_rdata[0]", {}).get(("output", "min"))
        if lag is None or axil_lag is None:
            raise InputError(f"{args.timing}/func/{corner} has no output delays")
        inside = through.get(corner)
        rows.append([corner, number(core), number(axil),
                     f"{number(inside[0])} to {number(inside[1])}, skew {number(inside[2])}" if inside else "not run",
                     number(-lag), number(-axil_lag)])
    return list_table(f"Clock arrival by corner (ns), neighbours at {args.neighbour_insertion:g} ns",
                      ["Corner", "``core_clk``, mean at the top's registers", "``axil_clk``, mean",
                       "``core_clk`` to every flop and SRAM, both levels", "``core_clk`` lag of the neighbours",
                       "``axil_clk`` lag"], rows, args.run)


def delay_table(placed, delays, run):
    """Port delays per mode, in one row for the interfaces whose delays agree at every corner."""
    modes = sorted({mode for mode, _ in delays}, key=lambda mode: (mode != "func", mode))
    corners = ordered_corners({corner for _, corner in delays})
    rows = []
    for mode in modes:
        merged = {}
        for interface, _ in INTERFACES:
            for kind in ("input", "output"):
                names = [pin["name"] for pin in placed if pin["interface"] == interface and pin["direction"] == kind]
                cells = []
                count = 0
                for corner in corners:
                    values = delays.get((mode, corner), {})
                    bound = [name for name in names if (kind, "max") in values.get(name, {})]
                    if not bound:
                        cells.append("")
                        continue
                    count = max(count, len(bound))
                    maxima = [values[name][kind, "max"] for name in bound]
                    minima = [values[name].get((kind, "min"), 0.0) for name in bound]
                    cells.append(f"{span(maxima)} / {span(minima)}")
                if any(cells):
                    merged.setdefault(tuple(cells), []).append((f"{interface} {kind}s ({count})", count))
        for cells, groups in merged.items():
            label = ", ".join(group for group, _ in groups)
            if len(merged) == 1:
                label = f"every port with a delay ({sum(count for _, count in groups)})"
            rows.append([mode, label] + list(cells))
    return list_table("Port delays as the sign-off timer read them, maximum / minimum (ns, from the mean clock "
                      "arrival)", ["Mode", "Ports"] + corners, rows, run)


def slack_table(args, levels, flat_run):
    flat, verdict = flat_run
    rows = []
    for level, report, path in levels:
        keys = [key for key in report.get("figures", {}) if re.fullmatch(r"setup_slack_[a-z]+_.+_ns", key)]
        pairs = {tuple(key[len("setup_slack_"):-3].split("_", 1)) for key in keys}
        if not pairs:
            raise InputError(f"{path} has no slack by mode and corner")
        corners = ordered_corners({corner for _, corner in pairs})
        for mode, corner in sorted(pairs, key=lambda pair: (pair[0] != "func", pair[0], corners.index(pair[1]))):
            setup = figure(report, f"setup_slack_{mode}_{corner}_ns", path)
            hold = figure(report, f"hold_slack_{mode}_{corner}_ns", path)
            rows.append([f"``{level}``, sign-off", mode, corner, f"{setup:+.3f}", f"{hold:+.3f}"])
    corners = ordered_corners({corner for _, corner in flat})
    for (mode, corner), (setup, hold) in sorted(flat.items(), key=lambda item: (item[0][0] != "func", item[0][0],
                                                                                corners.index(item[0][1]))):
        rows.append(["both levels flat, own script", mode, corner,
                     "" if setup is None else f"{setup[0]:+.3f}", "" if hold is None else f"{hold[0]:+.3f}"])
    text = list_table("Worst slack (ns)", ["Timing", "Mode", "Corner", "Setup", "Hold"], rows, args.run)
    setup = min((paths[0] for paths in flat.values() if paths[0]), key=lambda path: path[0])
    hold = min((paths[1] for paths in flat.values() if paths[1]), key=lambda path: path[0])
    text += (f"\nThe flat run's verdict is {verdict}. Its least setup slack, {setup[0]:+.3f} ns, ends at "
             f"``{setup[2]}`` and its least hold slack, {hold[0]:+.3f} ns, at ``{hold[2]}``.\n")
    return text


def chain_table(args):
    chains = json.loads(Path(args.chains).read_text())
    if not chains:
        raise InputError(f"{args.chains} traces no chain")
    rows = []
    for chain in chains:
        segments = chain.get("segments", {})
        partition = ", ".join(f"``{name}`` {count}" for name, count in segments.items() if name)
        rows.append([str(chain["index"]), f"``{chain['clock']}``", str(chain["length"]), str(segments.get("", 0)),
                     partition])
    longest = max(chain["length"] for chain in chains)
    text = list_table("Scan chains, traced in the final netlists",
                      ["Chain", "Clock", "Flops", "Top segment", "Partition segment"], rows, args.run)
    text += (f"\nThe longest chain shifts in {longest:,} cycles, {longest * args.shift_period / 1000:.2f} us at "
             f"{1000 / args.shift_period:g} MHz.\n")
    return text


def tie_table(args, partition_components):
    """SRAM pins that the partition's layout drives from tie cells."""
    masters = {component[0]: component[1] for component in partition_components}
    macros = {name for name, master in masters.items() if master.startswith("RM_IHPSG13_")}
    if not macros:
        raise InputError(f"{args.partition_def} places no SRAM")
    ties = defaultdict(lambda: defaultdict(set))
    for _, connections in read_nets(args.partition_def):
        levels = {masters.get(instance, "") for instance, _ in connections}
        levels = {master for master in levels if "tielo" in master or "tiehi" in master}
        if len(levels) != 1:
            continue
        value = "0" if "tielo" in levels.pop() else "1"
        for instance, pin in connections:
            if instance in macros:
                ties[re.sub(r"\[\d+\]$", "", pin)][value].add((instance, pin))
    rows = []
    for pin in sorted(ties):
        for value in sorted(ties[pin]):
            bits = ties[pin][value]
            instances = len({instance for instance, _ in bits})
            rows.append([f"``{pin}``", value, str(instances), str(len(bits) // instances)])
    return list_table(f"SRAM pins tied in the partition's layout ({len(macros)} SRAMs)",
                      ["Pin", "Tied to", "SRAMs", "Bits each"], rows, args.run)


def verdict_table(levels, run):
    rows = []
    for level, report, digest in levels:
        checks = report.get("checks", {})
        passed = [name for name, check in checks.items() if check.get("status") == "pass"]
        idle = sorted(name for name, check in checks.items() if check.get("status") == "n/a")
        failed = sorted(name for name, check in checks.items() if check.get("status") not in ("pass", "n/a"))
        rows.append([f"``{level}``", report.get("verdict", "none"), str(len(passed)), ", ".join(failed) or "none",
                     ", ".join(idle) or "none", ", ".join(report.get("not_run", [])) or "none", digest[:12]])
    return list_table("Sign-off verdicts", ["Level", "Verdict", "Checks passed", "Failed", "Not applicable",
                                            "Not run", "DEF sha256"], rows, run)


def pin_list(placed, top, digest, run, title, command):
    lines = [f".. Generated by scripts/integration_tables.py ({command}) from the final DEF of",
             f"   {top} (sha256 {digest[:12]}). Edit the script, not this file.", "",
             "=" * len(title), title, "=" * len(title), "",
             f"Every signal pin of the top as the final layout of *{run}* places it, by edge and then",
             "along it. Positions are the pin centres in um from the die's lower left corner, and each pin",
             "is a rectangle of the size given, touching its edge. The supply pins are in *Twinberry-EDU",
             "integration notes*, section Power.", "",
             ".. csv-table::", "   :header: Pin, Direction, Edge, Layer, x, y, Size (um), Interface", ""]
    order = {edge: index for index, edge in enumerate(EDGES)}
    for pin in sorted(placed, key=lambda pin: (order[pin["edge"]], pin["along"], pin["name"])):
        lines.append(f"   ``{pin['name']}``, {pin['direction']}, {pin['edge']}, {pin['layer']}, {number(pin['x'])}, "
                     f"{number(pin['y'])}, {number(pin['size'][0])} x {number(pin['size'][1])}, {pin['interface']}")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--partition-def", required=True)
    parser.add_argument("--rtl", required=True, help="RTL file with the top module's port list")
    parser.add_argument("--top", default="edu_top")
    parser.add_argument("--partition", default="edu_quad")
    parser.add_argument("--top-level", help="the top's sign-off level, where it is not named as the module")
    parser.add_argument("--partition-level", help="the partition's sign-off level, where it is not named as the module")
    parser.add_argument("--config", nargs="+", required=True, help="the top's limits and sign-off configuration")
    parser.add_argument("--partition-limits", required=True)
    parser.add_argument("--top-report", required=True)
    parser.add_argument("--partition-report", required=True)
    parser.add_argument("--timing", required=True, help="the top's sign-off timing folder")
    parser.add_argument("--insertion", required=True, help="table of the own clock-insertion script")
    parser.add_argument("--chains", required=True, help="traced chains of the top's scan-shift script")
    parser.add_argument("--flat", required=True, help="table of the own flat timing script")
    parser.add_argument("--tech-lef", required=True, help="the kit's technology LEF, for the straps")
    parser.add_argument("--neighbour-insertion", type=float, required=True, help="ns")
    parser.add_argument("--shift-period", type=float, required=True, help="ns")
    parser.add_argument("--run", required=True, help="title of the run record the figures come from")
    parser.add_argument("--release", required=True, help="the release that the tables describe")
    parser.add_argument("--handoff", required=True, help="the release's hand-off folder")
    parser.add_argument("--handoff-source", action="append", default=[],
                        help="FILE=PATH: a hand-off file that must be this build's PATH")
    parser.add_argument("--previous-release", required=True, help="the release that it replaces")
    parser.add_argument("--previous-handoff", required=True, help="that release's hand-off folder")
    parser.add_argument("--previous-top-report", required=True, help="that release's sign-off report of the top")
    parser.add_argument("--previous-partition-report", required=True)
    parser.add_argument("--new-outline", action="store_true",
                        help="the release has an outline of its own: the LEF files change in size and pin places")
    parser.add_argument("--previous-top-def", help="the previous release's final top DEF, for the outline table")
    parser.add_argument("--previous-partition-def", help="its final partition DEF")
    parser.add_argument("--lag-tolerance", type=float, required=True,
                        help="how far the core_clk lag at the slow corner may lie from its planned figure (ns)")
    parser.add_argument("--planned-lag", action="append", default=[], metavar="CLOCK=NS", required=True,
                        help="the lag that each clock's planned arrival gives, held at the typical and fast corners")
    parser.add_argument("--tables", required=True, help="fragment included by the integration notes")
    parser.add_argument("--pin-list", required=True, help="page with every pin")
    parser.add_argument("--title", default="Twinberry-EDU top pins", help="title of the pin page")
    parser.add_argument("--command", default="make integration-tables", help="the command that writes both files")
    args = parser.parse_args()
    if (args.new_outline or args.previous_top_def or args.previous_partition_def) and not (
            args.previous_top_def and args.previous_partition_def):
        parser.error("the outline table needs both --previous-top-def and --previous-partition-def")
    args.period = limits_period(args.config[0])
    args.budgets = budgets(args.config)

    # Pins of the top against the RTL's ports
    sections, header = def_sections(args.top_def, {"PINS", "COMPONENTS"})
    units = header["units"]
    die = [value / units for value in header["die"]]
    width, height = die[2] - die[0], die[3] - die[1]
    pins = read_pins(sections["PINS"], units)
    placed, faults = place_pins(pins, rtl_ports(args.rtl, args.top), width, height)
    if faults:
        for fault in faults:
            print(f"FAIL  {fault}")
        print(f"INTEGRATION TABLES FAIL ({len(faults)} faults in {args.top_def})")
        return 1

    # Sign-off outputs of the same layouts
    top_report, top_digest = report_of(args.top_report, args.top_def, "top")
    partition_report, partition_digest = report_of(args.partition_report, args.partition_def, "partition")
    partition_sections, partition_header = def_sections(args.partition_def, {"COMPONENTS"})
    partition_units = partition_header["units"]
    partition_die = [value / partition_units for value in partition_header["die"]]
    partition_size = (partition_die[2] - partition_die[0], partition_die[3] - partition_die[1])
    delays = port_delays(args.timing)

    # Tables between the markers that the notes' include directives cut at
    partition_level = args.partition_level or args.partition
    top_level = args.top_level or args.top
    straps, strap_summary = strap_tables(pins, width, height, args.tech_lef, args.run)
    power = power_tables(PowerRun(args.release, args.top_report, args.partition_report, args.partition,
                                  args.top_def, args.partition_def),
                         PowerRun(args.previous_release, args.previous_top_report, args.previous_partition_report,
                                  args.partition), args.partition, args.run)
    changes, change_faults, handoff_digests = change_tables(args, args.run)
    if args.previous_top_def:
        outline_changes, outline_faults = outline_change_table(args, args.run)
        change_faults += outline_faults
    if change_faults:
        for fault in change_faults:
            print(f"FAIL  {fault}")
        raise ChangeError(f"{len(change_faults)} changes against release {args.previous_release} that must not be")
    measured, along = drop_tables(args, top_report, partition_report, strap_summary, width)
    tables = {
        "outline": outline_table(read_components(sections["COMPONENTS"], units), args.partition, partition_size,
                                 width, height, args.run),
        "pins": pin_table(placed, budgets(args.config), args.run),
        "straps": straps,
        "drop": measured,
        "strap drop": along,
        "power": power,
        "clocks": clock_table(args, top_report, delays),
        "delays": delay_table(placed, delays, args.run),
        "slack": slack_table(args, ((partition_level, partition_report, args.partition_report),
                                    (top_level, top_report, args.top_report)), flat_worst(args.flat)),
        "chains": chain_table(args),
        "ties": tie_table(args, read_components(partition_sections["COMPONENTS"], partition_units)),
        "verdicts": verdict_table(((partition_level, partition_report, partition_digest),
                                   (top_level, top_report, top_digest)), args.run),
        "changes": changes,
    }
    if args.previous_top_def:
        tables["outline changes"] = outline_changes
    text = (f".. Generated by scripts/integration_tables.py ({args.command}) from the final DEF of\n"
            f"   {args.top} (sha256 {top_digest[:12]}) and of {args.partition} ({partition_digest[:12]}) and\n"
            f"   from the sign-off outputs of both, of *{args.run}*, and from the hand-offs of release\n"
            f"   {args.release} (manifest {handoff_digests[0][:12]}) and {args.previous_release} "
            f"({handoff_digests[1][:12]}) with release {args.previous_release}'s sign-off runs"
            f"{' and final DEF files' if args.previous_top_def else ''}.\n"
            f"   Edit the script, not this file.\n\n")
    text += "".join(f".. begin {name}\n\n{table}\n.. end {name}\n\n" for name, table in tables.items())
    Path(args.tables).write_text(text.rstrip("\n") + "\n")
    Path(args.pin_list).write_text(pin_list(placed, args.top, top_digest, args.run, args.title, args.command))

    print(f"{len(placed)} signal pins and {len(SUPPLIES)} supplies of {args.top} on "
          f"{len({pin['edge'] for pin in placed})} edges")
    print("INTEGRATION TABLES PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except ChangeError as error:
        print(f"FAIL  {error}")
        print("INTEGRATION TABLES FAIL")
        sys.exit(1)
    except (OSError, InputError, ValueError, KeyError, tomllib.TOMLDecodeError, lef_compare.LefError) as error:
        print(f"FAIL  {error}")
        print("INTEGRATION TABLES FAIL")
        sys.exit(1)
