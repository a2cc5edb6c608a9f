#!/usr/bin/env python3
"""Hold a placed level and its flow settings to the floorplan and scan targets."""

import argparse
import re
import sys

ORIENT = {"R0": "N", "R90": "W", "R180": "S", "R270": "E",
          "MX": "FS", "MY": "FN", "MXR90": "FW", "MYR90": "FE"}


def read_settings(path):
    """NAME=VALUE lines, as make wrote them from the level's settings and the kit's."""
    settings = {}
    for number, line in enumerate(open(path), 1):
        line = line.rstrip("\n")
        if not line:
            continue
        if "=" not in line:
            raise SystemExit("%s:%d: not a NAME=VALUE line: %s" % (path, number, line))
        name, value = line.split("=", 1)
        settings[name.strip()] = value.strip()
    return settings


def setting(settings, name):
    value = settings.get(name, "")
    if not value:
        raise SystemExit("setting %s is not given" % name)
    return value


def read_lefs(paths):
    macros = {}
    layers = {}
    name = None
    layer = None
    pin = None
    for path in paths:
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"class": None, "size": None, "pins": {}}
            elif words[0] == "LAYER" and len(words) == 2 and name is None:
                layer = words[1]
            elif words[0] == "DIRECTION" and layer and name is None:
                layers[layer] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == layer:
                layer = None
            elif name and pin is None and words[0] == "PIN":
                pin = words[1].rstrip(";")
            elif name and pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif name and pin and words[0] in ("RECT", "POLYGON"):
                # Pin shape as the box around all its rectangles and polygons
                values = [float(v) for v in line.replace(";", " ").split()[1:]]
                box = [min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2])]
                old = macros[name]["pins"].get(pin)
                if old:
                    box = [min(old[0], box[0]), min(old[1], box[1]), max(old[2], box[2]), max(old[3], box[3])]
                macros[name]["pins"][pin] = box
            elif name and words[0] == "CLASS" and macros[name]["class"] is None:
                macros[name]["class"] = words[1]
            elif name and pin is None and words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return macros, layers


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = []
    for match in re.finditer(
            r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(v) for v in match.groups())
        rows.append((x, y, x + count_x * step_x, y + max(count_y, 1) * max(step_y, 0)))

    def section(name):
        match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.M | re.S)
        return match.group(1) if match else ""

    components = {}
    for entry in section("COMPONENTS").split(";"):
        match = re.match(r"\s*- (\S+) (\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        halo = re.search(r"\+ HALO (?:SOFT )?(\d+) (\d+) (\d+) (\d+)", rest)
        components[name] = {
            "master": master,
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) if place else None,
            "y": int(place.group(3)) if place else None,
            "orient": place.group(4) if place else None,
            "halo": [int(v) for v in halo.groups()] if halo else None,
        }

    pins = {}
    for entry in section("PINS").split(";"):
        match = re.match(r"\s*- (\S+) \+ NET (\S+)(.*)", entry, re.S)
        if not match or "+ SPECIAL" in entry:
            continue
        name, _, rest = match.groups()
        layer = re.search(r"\+ LAYER (\S+)", rest)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", rest)
        pins[name] = {"layer": layer.group(1) if layer else None,
                      "x": int(place.group(1)) if place else None,
                      "y": int(place.group(2)) if place else None}

    nets = {}
    for entry in section("NETS").split(";"):
        match = re.match(r"\s*- (\S+)(.*)", entry, re.S)
        if match:
            # Connections come before the first option, and routed wiring after it
            connections = match.group(2).split("+", 1)[0]
            nets[match.group(1)] = re.findall(r"\( (\S+) (\S+) \)", connections)

    blockages = re.findall(
        r"- PLACEMENT (\+ SOFT )?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", section("BLOCKAGES"))
    return {"units": units, "die": die, "rows": rows, "components": components,
            "pins": pins, "nets": nets,
            "blockages": [(bool(b[0]), *(int(v) for v in b[1:])) for b in blockages]}


class Checker:
    def __init__(self):
        self.failures = []

    def expect(self, condition, message):
        print(("ok    " if condition else "FAIL  ") + message)
        if not condition:
            self.failures.append(message)


def macro_boxes(design, macros, block_class):
    boxes = {}
    for name, component in design["components"].items():
        master = macros.get(component["master"])
        if master and master["class"] == block_class and component["x"] is not None:
            width, height = (round(v * design["units"]) for v in master["size"])
            if component["orient"] in ("W", "E", "FW", "FE"):
                width, height = height, width
            boxes[name] = (component["x"], component["y"],
                           component["x"] + width, component["y"] + height)
    return boxes


def core_box(design, boxes):
    shapes = design["rows"] + list(boxes.values())
    return (min(s[0] for s in shapes), min(s[1] for s in shapes),
            max(s[2] for s in shapes), max(s[3] for s in shapes))


def trace_chains(design, scan_data_pin, partition_master):
    """Follow scan_in[k] through SCD and Q pins, buffers and partitions to scan_out[k]."""
    loads = {}
    net_of = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            net_of[(inst, pin)] = net
            loads.setdefault(net, []).append((inst, pin))
    components = design["components"]

    def reached(net):
        # Loads of a net, seen through the buffers, hold delay cells and inverter
        # pairs that repair put on it; a load behind an odd number of inverters is dropped
        found = []
        pending = [(net, 0)]
        while pending:
            current, inverted = pending.pop()
            for inst, pin in loads.get(current, []):
                master = components.get(inst, {}).get("master", "")
                if pin == "A" and re.search(r"(^|_)(buf_\d+|dlygate\w+)$", master) and (inst, "X") in net_of:
                    pending.append((net_of[(inst, "X")], inverted))
                elif pin == "A" and re.search(r"(^|_)inv_\d+$", master) and (inst, "Y") in net_of:
                    pending.append((net_of[(inst, "Y")], 1 - inverted))
                elif not inverted:
                    found.append((inst, pin))
        return found

    chains = []
    index = 0
    while "scan_in[%d]" % index in design["pins"]:
        port_out = ("PIN", "scan_out[%d]" % index)
        net = net_of.get(("PIN", "scan_in[%d]" % index))
        flops = []
        ends = None
        while net is not None and len(flops) <= len(components):
            targets = reached(net)
            if port_out in targets:
                ends = "port"
                break
            step = [(i, p) for i, p in targets if p == scan_data_pin or
                    (i in components and components[i]["master"] == partition_master
                     and p.startswith("scan_in"))]
            if len(step) != 1:
                break
            inst, pin = step[0]
            flops.append(inst)
            if pin == scan_data_pin:
                net = net_of.get((inst, "Q"))
            else:
                net = net_of.get((inst, pin.replace("scan_in", "scan_out")))
        chains.append((index, flops, ends))
        index += 1
    return chains


def pin_box(design, macros, instance, pin):
    """A placed instance's pin as a box in DEF units, or None when its LEF has no shape for it."""
    component = design["components"][instance]
    master = macros.get(component["master"])
    if master is None or pin not in master["pins"] or component["x"] is None:
        return None
    units = design["units"]
    width, height = master["size"]
    left, bottom, right, top = master["pins"][pin]
    corners = [(left, bottom), (right, top)]
    orient = component["orient"]
    placed = []
    for x, y in corners:
        x, y = {"N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
                "W": (height - y, x), "E": (y, width - x), "FW": (y, x), "FE": (height - y, width - x)}[orient]
        placed.append((component["x"] + round(x * units), component["y"] + round(y * units)))
    return (min(p[0] for p in placed), min(p[1] for p in placed),
            max(p[0] for p in placed), max(p[1] for p in placed))


def box_gap(first, second):
    """Shortest rectilinear distance between two boxes."""
    dx = max(0, first[0] - second[2], second[0] - first[2])
    dy = max(0, first[1] - second[3], second[1] - first[3])
    return dx + dy


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=["quad", "top"], required=True)
    parser.add_argument("--settings", required=True,
                        help="NAME=VALUE lines of the level's and the kit's settings, as make reads them")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef-list", required=True)
    parser.add_argument("--only", choices=["read-flops"],
                        help="hold only the read-data flops, as on a routed layout")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    lef_paths = [line.strip() for line in open(args.lef_list) if line.strip()]
    macros, layers = read_lefs(lef_paths)
    design = read_def(args.def_file)
    units = design["units"]
    check = Checker()

    blocks = macro_boxes(design, macros, "BLOCK")
    core = core_box(design, blocks)
    check.expect(len(blocks) == 4, "four macros placed (%d)" % len(blocks))

    if args.only == "read-flops":
        if not settings.get("READ_FLOP_REACH"):
            raise SystemExit("the level sets no READ_FLOP_REACH")
        check_read_flops(check, design, settings, macros, blocks)
        return finish(check)

    # Routing layers
    top_layer = {"quad": "Metal5", "top": "TopMetal1"}[args.level]
    check.expect(settings.get("MAX_ROUTING_LAYER") == top_layer,
                 "signal routing ends on %s (%s)" % (top_layer, settings.get("MAX_ROUTING_LAYER")))
    order = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
    high_pins = [n for n, p in design["pins"].items()
                 if p["layer"] in order and order.index(p["layer"]) > order.index(top_layer)]
    check.expect(not high_pins, "no signal pin above %s (%d)" % (top_layer, len(high_pins)))

    # Keep-outs
    halo = round(float(setting(settings, "MACRO_PLACE_HALO")) * units)
    for name, box in sorted(blocks.items()):
        component = design["components"][name]
        check.expect(component["status"] in ("FIXED", "FIRM"), "%s is fixed" % name)
        if args.level == "quad":
            check.expect(component["halo"] is not None and min(component["halo"]) >= halo,
                         "%s keeps a halo of %s um" % (name, settings["MACRO_PLACE_HALO"]))
        inner = (box[0] - halo + 1, box[1] - halo + 1, box[2] + halo - 1, box[3] + halo - 1)
        crossing = [r for r in design["rows"] if r[0] < inner[2] and inner[0] < r[2]
                    and r[1] < inner[3] and inner[1] < r[3]]
        check.expect(not crossing, "no row within the keep-out of %s" % name)

    if args.level == "quad":
        check_quad(check, design, settings, macros, layers, blocks, core)
    else:
        check_top(check, design, settings, macros, layers, blocks, core)
    return finish(check)


def finish(check):
    if check.failures:
        print("%d floorplan or scan targets missed" % len(check.failures))
        return 1
    print("all floorplan and scan targets held")
    return 0


def check_quad(check, design, settings, macros, layers, blocks, core):
    units = design["units"]
    die = design["die"]

    # Utilization, standard cells and macros over the core
    area = 0
    for component in design["components"].values():
        master = macros.get(component["master"])
        if master is None or master["size"] is None:
            check.expect(False, "cell %s has a LEF size" % component["master"])
            return
        area += master["size"][0] * master["size"][1]
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / units ** 2
    utilization = 100.0 * area / core_area
    if settings.get("OUTLINE_TABLES"):
        # The outline comes from a release's tables, which the outline check holds
        print("note  utilization %.1f %%, a result of the netlist on the outline of %s"
              % (utilization, settings["OUTLINE_TABLES"]))
    else:
        target = float(setting(settings, "CORE_UTILIZATION"))
        check.expect(abs(utilization - target) <= 3.0,
                     "utilization %.1f %% within 3 points of %.0f %%" % (utilization, target))

    arrangement = settings.get("MACRO_ARRANGEMENT") or "rows"
    if arrangement == "rows":
        # Macro orientation: north row R0, south row MX
        middle = (core[1] + core[3]) / 2
        for name, box in sorted(blocks.items()):
            north = (box[1] + box[3]) / 2 > middle
            wanted = ORIENT["R0"] if north else ORIENT["MX"]
            got = design["components"][name]["orient"]
            check.expect(got == wanted, "%s on the %s edge stands in %s (%s)"
                         % (name, "north" if north else "south", wanted, got))
            edge = box[3] == core[3] if north else box[1] == core[1]
            check.expect(edge, "%s is flush with the core edge" % name)
        band_low = max((b[3] for b in blocks.values() if b[3] < middle), default=core[1])
        band_high = min((b[1] for b in blocks.values() if b[1] > middle), default=core[3])
        band = "the band between the SRAMs"
    elif arrangement == "column":
        # One column on the west edge, north to south R0, MX, R0, MX, so that each
        # pair's pin edges face across the pair's channel
        column = sorted(blocks, key=lambda n: -blocks[n][3])
        for index, name in enumerate(column):
            box = blocks[name]
            wanted = ORIENT["R0"] if index % 2 == 0 else ORIENT["MX"]
            got = design["components"][name]["orient"]
            check.expect(got == wanted, "%s, %d of the column from the north, stands in %s (%s)"
                         % (name, index + 1, wanted, got))
            check.expect(box[0] == core[0], "%s is flush with the west core edge" % name)
        if column:
            check.expect(blocks[column[0]][3] == core[3] and blocks[column[-1]][1] == core[1],
                         "the column runs from the north core edge to the south one")
        band_low, band_high = core[1], core[3]
        band = "the core's height"
    else:
        check.expect(False, "macro arrangement rows or column (%s)" % arrangement)
        return

    # Pins on the east edge, inside the band, on a horizontal layer
    signal_pins = design["pins"]
    misplaced = [n for n, p in signal_pins.items() if abs(p["x"] - die[2]) > units]
    check.expect(not misplaced, "every pin on the east edge (%d elsewhere)" % len(misplaced))
    outside = [n for n, p in signal_pins.items() if not band_low < p["y"] < band_high]
    check.expect(not outside, "every pin inside %s (%d outside)" % (band, len(outside)))
    vertical = [n for n, p in signal_pins.items() if layers.get(p["layer"]) != "HORIZONTAL"]
    check.expect(not vertical, "every east pin on a horizontal layer (%d not)" % len(vertical))

    if settings.get("READ_FLOP_REACH"):
        check_read_flops(check, design, settings, macros, blocks)
    check_scan(check, design, settings, None)


def check_read_flops(check, design, settings, macros, blocks):
    """Each SRAM read-data pin drives one flop's D alone, within the reach."""
    units = design["units"]
    reach = float(setting(settings, "READ_FLOP_REACH"))
    read_pin = setting(settings, "SRAM_READ_PIN")
    bits = int(setting(settings, "SRAM_READ_BITS"))
    twins = setting(settings, "SCAN_TWINS").split()
    flops = set(twins)
    net_of = {}
    for net, connections in design["nets"].items():
        for connection in connections:
            net_of[connection] = net
    for name in sorted(blocks):
        master = macros[design["components"][name]["master"]]
        pins = [p for p in master["pins"] if re.fullmatch(re.escape(read_pin) + r"\[\d+\]", p)]
        faults = []
        longest = (0, None)
        found = 0
        for pin in sorted(pins, key=lambda p: int(p.split("[")[1].rstrip("]"))):
            net = net_of.get((name, pin))
            if net is None:
                faults.append("%s drives no net" % pin)
                continue
            loads = [c for c in design["nets"][net] if c != (name, pin)]
            if len(loads) != 1 or loads[0][1] != "D" or \
                    design["components"].get(loads[0][0], {}).get("master") not in flops:
                faults.append("%s drives %s" % (pin, " ".join("%s/%s" % c for c in loads) or "nothing"))
                continue
            flop_pin = pin_box(design, macros, *loads[0])
            sram_pin = pin_box(design, macros, name, pin)
            if flop_pin is None or sram_pin is None:
                faults.append("%s or its flop's D has no pin shape in the LEF" % pin)
                continue
            found += 1
            distance = box_gap(flop_pin, sram_pin) / units
            if distance > longest[0]:
                longest = (distance, pin)
            if distance > reach:
                faults.append("%s is %.1f um from its flop" % (pin, distance))
        check.expect(len(pins) == bits and found == bits and not faults,
                     "%s: %d of %d %s pins each drive one flop alone, %.1f um at most (%s), %.0f um allowed"
                     % (name, found, bits, read_pin, longest[0], longest[1], reach))
        for fault in faults[:4]:
            print("        %s" % fault)
        if len(faults) > 4:
            print("        and %d more" % (len(faults) - 4))


def check_top(check, design, settings, macros, layers, blocks, core):
    units = design["units"]
    die = design["die"]
    width = (die[2] - die[0]) / units
    height = (die[3] - die[1]) / units
    aspect = float(setting(settings, "DIE_ASPECT"))
    check.expect(abs(width / height - aspect) <= 0.05, "outline %.0f x %.0f um, aspect %.2f within 0.05 of %.2f"
                 % (width, height, width / height, aspect))

    wanted = {"u_quad0": ("NW", "R0"), "u_quad1": ("NE", "MY"),
              "u_quad2": ("SW", "MX"), "u_quad3": ("SE", "R180")}
    centre_x = (die[0] + die[2]) / 2
    centre_y = (die[1] + die[3]) / 2
    for name, (corner, orient) in wanted.items():
        if name not in blocks:
            check.expect(False, "%s is placed" % name)
            continue
        box = blocks[name]
        where = ("N" if (box[1] + box[3]) / 2 > centre_y else "S") + \
                ("W" if (box[0] + box[2]) / 2 < centre_x else "E")
        check.expect(where == corner, "%s sits %s (%s)" % (name, corner, where))
        got = design["components"][name]["orient"]
        check.expect(got == ORIENT[orient], "%s stands in %s (%s)" % (name, orient, got))
    channel_limit = float(setting(settings, "CHANNEL_WIDTH"))
    if len(blocks) == 4 and all(n in blocks for n in wanted):
        for west, east in (("u_quad0", "u_quad2"), ("u_quad1", "u_quad3")):
            gap = (blocks[west][1] - blocks[east][3]) / units
            check.expect(0 < gap <= channel_limit, "channel between %s and %s is %.1f um, %.0f um at most"
                         % (west, east, gap, channel_limit))
        channel_low = max(blocks["u_quad2"][3], blocks["u_quad3"][3])
        channel_high = min(blocks["u_quad0"][1], blocks["u_quad1"][1])
        soft = [b for b in design["blockages"] if b[0] and b[2] >= channel_low - 1 and b[4] <= channel_high + 1]
        check.expect(len(soft) >= 2, "soft blockages hold both channels (%d)" % len(soft))
    else:
        channel_low = channel_high = None

    sides = {"west": [r"s_evt_"], "east": [r"m_pix_"],
             "north": [r"s_axil_", r"sync_", r"core_clk$", r"axil_clk$", r"core_rst_n$", r"axil_rst_n$"],
             "south": [r"scan_", r"test_mode$"]}
    for side, patterns in sides.items():
        names = [n for n in design["pins"] if any(re.match(p, n) for p in patterns)]
        coordinate = {"west": ("x", die[0]), "east": ("x", die[2]),
                      "south": ("y", die[1]), "north": ("y", die[3])}[side]
        wrong = [n for n in names if abs(design["pins"][n][coordinate[0]] - coordinate[1]) > units]
        check.expect(names and not wrong, "%d pins on the %s edge (%d elsewhere)" % (len(names), side, len(wrong)))
        if side in ("west", "east") and channel_low is not None:
            away = [n for n in names if not channel_low <= design["pins"][n]["y"] <= channel_high]
            check.expect(not away, "%s stream pins at the channel mouth (%d away)" % (side, len(away)))

    check_scan(check, design, settings, "edu_quad")


def check_scan(check, design, settings, partition_master):
    twins = setting(settings, "SCAN_TWINS").split()
    plain = set(twins[0::2])
    scan = set(twins[1::2])
    components = design["components"]
    unscanned = [n for n, c in components.items() if c["master"] in plain]
    check.expect(not unscanned, "every flop is a scan flop (%d are not)" % len(unscanned))

    counts = setting(settings, "SCAN_CHAINS").split()[1::2]
    expected = sum(int(c) for c in counts)
    chains = trace_chains(design, setting(settings, "SCAN_DATA_PIN"), partition_master)
    complete = [c for c in chains if c[2] == "port" and c[1]]
    check.expect(len(complete) == expected and len(chains) == expected,
                 "%d scan chains from scan_in to scan_out (%d complete of %d)" % (expected, len(complete), len(chains)))
    stitched = set()
    no_end = settings.get("SCAN_NO_END", "").replace("*", ".*")
    for index, flops, _ in complete:
        stitched.update(flops)
        last = [f for f in flops if components.get(f, {}).get("master") in scan]
        if last and no_end:
            check.expect(not re.fullmatch(no_end, last[-1].replace("\\", "")),
                         "chain %d does not end on a synchronizer first stage" % index)
    loose = [n for n, c in components.items() if c["master"] in scan and n not in stitched]
    check.expect(not loose, "every scan flop on a chain (%d not)" % len(loose))


if __name__ == "__main__":
    sys.exit(main())
