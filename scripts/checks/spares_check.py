#!/usr/bin/env python3
"""Hold a level's spare cells to their settings: clusters and mix, places kept since legalization,
ties, open outputs, flop clocks and the reach figure."""

import argparse
import fnmatch
import re
import sys
from decimal import Decimal

from def_reader import ReadError, cell_box, read_def, read_lefs

SETTINGS = ("SPARE_MIX", "SPARE_CHANNEL_EXTRA", "SPARE_TIE_FANOUT", "SPARE_GRID", "SPARE_ANCHORS",
            "SPARE_REACH", "SPARE_PATTERN")
REQUIRED = ("SPARE_MIX", "SPARE_TIE_FANOUT", "SPARE_GRID", "SPARE_REACH", "SPARE_PATTERN")
TIES = {"tielo": "low", "tiehi": "high"}
REGIONS = {"b": "band", "c": "channel", "s": "spine"}
# Spare flop inputs and what each must be on; any other input only needs a net
FLOP_INPUTS = {"D": "low", "RESET_B": "high", "SCE": "scan_en", "CLK": "clock"}
SCAN_ENABLE = "scan_en"
CORE_CLOCK = "core_clk"
LEFT_OUT_CLASSES = ("SPACER", "ANTENNACELL", "WELLTAP", "ENDCAP")
CHANGES_SHOWN = 8


class Failures:
    def __init__(self):
        self.lines = []

    def add(self, message):
        self.lines.append(message)


def read_settings(path):
    settings = {}
    for number, line in enumerate(open(path), 1):
        line = line.rstrip("\n")
        if not line:
            continue
        if "=" not in line:
            raise ReadError(f"{path}:{number}: not a NAME=VALUE line: {line}")
        name, value = line.split("=", 1)
        settings[name.strip()] = value.strip()
    missing = [name for name in REQUIRED if not settings.get(name)]
    if missing:
        raise ReadError(f"{path}: no {', '.join(missing)}")
    return settings


def pairs(text, setting):
    words = text.split()
    if len(words) % 2:
        raise ReadError(f"{setting} is not a list of master count pairs")
    counts = {}
    for master, count in zip(words[0::2], words[1::2]):
        if not count.isdigit():
            raise ReadError(f"{setting}: count {count} of {master} is not a number")
        counts[master] = counts.get(master, 0) + int(count)
    return counts


def kind_of(master):
    return re.sub(r"_\d+$", "", master.removeprefix("sg13g2_"))


def bank_channels(design, macros):
    """Gaps between neighbouring macros wider than both halos together, as bank channels, from the
    lowest up. Each is its two macros and the box between their halos."""
    boxes = []
    for name, component in design.components.items():
        if macros.get(component["master"], {}).get("class") == "BLOCK":
            halo = component["halo"] or (0, 0, 0, 0)
            boxes.append((cell_box(design, macros, name), halo, name))
    boxes.sort(key=lambda item: item[0][1])
    channels = []
    for (lower, lower_halo, lower_name), (upper, upper_halo, upper_name) in zip(boxes, boxes[1:]):
        overlap = min(lower[2], upper[2]) - max(lower[0], upper[0])
        if overlap > 0 and upper[1] - lower[3] > lower_halo[3] + upper_halo[1]:
            box = (max(lower[0], upper[0]), lower[3] + lower_halo[3],
                   min(lower[2], upper[2]), upper[1] - upper_halo[1])
            channels.append({"lower": lower_name.replace("\\", ""), "upper": upper_name.replace("\\", ""),
                             "box": box})
    return channels


def channel_label(channel, units):
    box = channel["box"]
    return (f"between {channel['lower']} and {channel['upper']} (y {box[1] / units:.2f} to {box[3] / units:.2f} um, "
            f"{(box[3] - box[1]) / units:.2f} um between the halos)")


def expected_clusters(settings, channels):
    """Cluster name: (region, domain) from the grid and the anchors."""
    clusters = {}
    grid = settings["SPARE_GRID"].split()
    if len(grid) % 3:
        raise ReadError("SPARE_GRID is not a list of region cols rows")
    for region, cols, rows in zip(grid[0::3], grid[1::3], grid[2::3]):
        if region not in REGIONS.values() or not cols.isdigit() or not rows.isdigit():
            raise ReadError(f"SPARE_GRID: unreadable region {region} {cols} {rows}")
        count = int(cols) * int(rows) * (len(channels) if region == "channel" else 1)
        if region == "channel" and not channels:
            raise ReadError("SPARE_GRID names bank channels and the layout has none")
        for index in range(count):
            clusters[f"{region[0]}{index:02d}"] = (region, CORE_CLOCK)
    anchors = settings.get("SPARE_ANCHORS", "").split()
    if len(anchors) % 3:
        raise ReadError("SPARE_ANCHORS is not a list of cluster port-pattern clock")
    for name, _, clock in zip(anchors[0::3], anchors[1::3], anchors[2::3]):
        clusters[name] = ("anchor", clock)
    return clusters


class Netlist:
    """Connections of a DEF with pin directions from the LEFs."""

    def __init__(self, design, macros):
        self.design = design
        self.macros = macros
        self.net_of = {}
        for net, connections in design.nets.items():
            for connection in connections:
                self.net_of.setdefault(connection, net)

    def direction(self, instance, pin):
        if instance == "PIN":
            port = self.design.pins.get(pin)
            # A port's input drives the level's nets
            return {"INPUT": "OUTPUT", "OUTPUT": "INPUT"}.get(port["direction"] if port else None)
        component = self.design.components.get(instance)
        if component is None:
            return None
        lef_pin = self.macros.get(component["master"], {}).get("pins", {}).get(pin)
        return lef_pin["direction"] if lef_pin else None

    def drivers(self, net):
        return [c for c in self.design.nets.get(net, []) if self.direction(*c) in ("OUTPUT", "INOUT")]

    def loads(self, net):
        return [c for c in self.design.nets.get(net, []) if self.direction(*c) == "INPUT"]

    def signal_pins(self, instance, direction):
        master = self.macros[self.design.components[instance]["master"]]
        return sorted(p for p, pin in master["pins"].items()
                      if pin["direction"] == direction and pin["use"] not in ("POWER", "GROUND"))

    def source(self, net, cache):
        if net not in cache:
            cache[net] = self.trace(net)
        return cache[net]

    def trace(self, net):
        """The port or cell behind a net, seen back through buffers, inverters, delay cells and clock gates.
        Returns (port or None, cells passed, inversions, what stopped the trace)."""
        passed = 0
        inversions = 0
        seen = set()
        while net not in seen:
            seen.add(net)
            drivers = self.drivers(net)
            if len(drivers) != 1:
                return None, passed, inversions, f"net {net} has {len(drivers)} drivers"
            instance, pin = drivers[0]
            if instance == "PIN":
                return pin, passed, inversions, None
            master = self.design.components[instance]["master"]
            inputs = self.signal_pins(instance, "INPUT")
            if len(inputs) == 1:
                follow = inputs[0]
            elif "CLK" in inputs and pin == "GCLK":
                follow = "CLK"
            else:
                return None, passed, inversions, f"{instance} ({master})"
            if kind_of(master) == "inv":
                inversions += 1
            passed += 1
            net = self.net_of.get((instance, follow))
            if net is None:
                return None, passed, inversions, f"{instance}/{follow} is on no net"
        return None, passed, inversions, f"loop at net {net}"


def centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def distance(point, box):
    dx = max(0, box[0] - point[0], point[0] - box[2])
    dy = max(0, box[1] - point[1], point[1] - box[3])
    return dx + dy


CHANGE_COLUMNS = ("spare", "master", "pin", "old_net", "new_net")


def read_changes(path):
    """Rows of a change table; '-' or an empty field stands for no net."""
    rows = []
    lines = [line.rstrip("\n") for line in open(path) if line.strip()]
    if not lines or tuple(lines[0].split("\t")[:len(CHANGE_COLUMNS)]) != CHANGE_COLUMNS:
        raise ReadError(f"{path}: header is not {' '.join(CHANGE_COLUMNS)}")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) < len(CHANGE_COLUMNS):
            raise ReadError(f"{path}:{number}: {len(fields)} fields, {len(CHANGE_COLUMNS)} needed")
        row = dict(zip(CHANGE_COLUMNS, (field.strip() for field in fields)))
        for column in ("old_net", "new_net"):
            if row[column] in ("", "-"):
                row[column] = None
        rows.append(row)
    if not rows:
        raise ReadError(f"{path} lists no change")
    return rows


class Change:
    """A metal-only ECO: the change table and the release's final DEF."""

    def __init__(self, rows, release):
        self.rows = rows
        self.release = release
        self.pins = {(row["spare"], row["pin"]): row for row in rows}
        self.cells = sorted({row["spare"] for row in rows})
        self.release_net_of = {}
        for net, connections in release.nets.items():
            for connection in connections:
                self.release_net_of.setdefault(connection, net)

    def taken(self, tie, pin):
        """Whether the change table moved every load of a tie's release net."""
        net = self.release_net_of.get((tie, pin))
        loads = [c for c in self.release.nets.get(net, []) if c[0] not in ("PIN", tie)]
        return bool(loads) and all(connection in self.pins for connection in loads)


def check_changes(eco, spares, netlist, failures):
    """Each row matches the two DEFs, and every other spare pin is on its release net. Rows of other
    cells, whose pins the ECO moved onto its new nets, are held to the DEFs alike."""
    final = netlist.design
    for row in eco.rows:
        name, pin = row["spare"], row["pin"]
        if name not in final.components:
            failures.add(f"change table: {name} is not a cell of the layout")
            continue
        if final.components[name]["master"] != row["master"]:
            failures.add(f"change table: {name} is {final.components[name]['master']}, not {row['master']}")
        before = eco.release_net_of.get((name, pin))
        after = netlist.net_of.get((name, pin))
        if before != row["old_net"]:
            failures.add(f"change table: {name}/{pin} was on {before or 'no net'} in the release, "
                         f"not {row['old_net'] or 'no net'}")
        if after != row["new_net"]:
            failures.add(f"change table: {name}/{pin} is on {after or 'no net'}, not {row['new_net'] or 'no net'}")
    for name in sorted(spares):
        master = final.components[name]["master"]
        for pin in sorted(p for p, data in netlist.macros[master]["pins"].items()
                          if data["use"] not in ("POWER", "GROUND")):
            if (name, pin) in eco.pins or kind_of(master) in TIES and eco.taken(name, pin):
                continue
            before = eco.release_net_of.get((name, pin))
            after = netlist.net_of.get((name, pin))
            if before != after:
                failures.add(f"{name}/{pin} is on {after or 'no net'}, the release had {before or 'no net'}, "
                             "and the change table does not list it")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=["partition", "top"], required=True)
    parser.add_argument("--settings", required=True, help="NAME=VALUE lines of the level's settings, as make reads them")
    parser.add_argument("--placed", required=True, help="placement DEF, the reference after legalization")
    parser.add_argument("--final", required=True, help="DEF held to the reference (the placement DEF itself in CI)")
    parser.add_argument("--lef-list", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--changes", help="change table of a metal-only ECO (spare, master, pin, old_net, new_net)")
    parser.add_argument("--release", help="final DEF of the release that the ECO changed, with --changes")
    args = parser.parse_args()
    if bool(args.changes) != bool(args.release):
        parser.error("--changes and --release go together")

    lines = []
    failures = Failures()
    try:
        settings = read_settings(args.settings)
        lef_paths = [line.strip() for line in open(args.lef_list) if line.strip()]
        macros = read_lefs(lef_paths)
        final = read_def(args.final)
        placed = final if args.placed == args.final else read_def(args.placed, sections=("COMPONENTS",))
        eco = None
        if args.changes:
            eco = Change(read_changes(args.changes), read_def(args.release))
        lines += check(args, settings, macros, placed, final, failures, eco)
    except (ReadError, OSError, KeyError) as error:
        failures.add(f"unreadable input: {error}")

    for message in failures.lines:
        lines.append(f"FAIL  {message}")
    lines.append(f"SPARES CHECK {'FAIL (%d)' % len(failures.lines) if failures.lines else 'PASS'}")
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    for line in lines:
        if not line.startswith(("left out ", "moved ", "resized ")):
            print(line)
    return 1 if failures.lines else 0


def check(args, settings, macros, placed, final, failures, eco=None):
    units = final.units
    fanout = int(settings["SPARE_TIE_FANOUT"])
    reach_limit = Decimal(settings["SPARE_REACH"])
    mix = pairs(settings["SPARE_MIX"], "SPARE_MIX")
    extra = pairs(settings.get("SPARE_CHANNEL_EXTRA", ""), "SPARE_CHANNEL_EXTRA")
    pattern = settings["SPARE_PATTERN"]
    for master in list(mix) + list(extra):
        if master not in macros:
            raise ReadError(f"spare master {master} is in no LEF")
    channels = bank_channels(placed, macros)
    clusters = expected_clusters(settings, channels)
    lines = [f"spare cells of {final.name} ({args.level})",
             f"reference {args.placed}",
             f"held      {args.final}",
             ""]

    # Names and clusters
    def spares_of(design):
        found = {}
        for name, component in design.components.items():
            if not fnmatch.fnmatchcase(name, pattern):
                continue
            match = re.fullmatch(r"spare_([A-Za-z0-9]+)_([A-Za-z0-9]+)_(\d+)", name)
            if not match:
                failures.add(f"{name}: name is not spare_<cluster>_<kind>_<n>")
                continue
            cluster, kind, _ = match.groups()
            if kind != kind_of(component["master"]):
                failures.add(f"{name}: kind {kind} but master {component['master']}")
            found[name] = cluster
        return found

    spares = spares_of(final)
    if eco:
        eco.used = [name for name in eco.cells if name in spares]
        others = [name for name in eco.cells if name not in spares]
        lines.insert(3, f"changes   {args.changes} against {args.release}: {len(eco.rows)} pins of "
                        f"{len(eco.used)} spares used" + (f" and of {len(others)} other cells: {' '.join(others)}"
                                                         if others else ""))
    reference = spares_of(placed) if placed is not final else spares
    members = {}
    for name, cluster in spares.items():
        members.setdefault(cluster, []).append(name)
    for cluster in sorted(set(members) - set(clusters)):
        failures.add(f"cluster {cluster} is not in the grid or the anchors ({len(members[cluster])} cells)")

    # Kept since legalization
    for names, what in ((sorted(set(reference) - set(spares)), "of the placement missing"),
                        (sorted(set(spares) - set(reference)), "added after placement")):
        if names:
            shown = " ".join(names[:6]) + (f" and {len(names) - 6} more" if len(names) > 6 else "")
            failures.add(f"{len(names)} spares {what}: {shown}")
    changes = {"resized": [], "moved": []}
    details = []
    for name in sorted(set(spares) & set(reference)):
        before, after = placed.components[name], final.components[name]
        if before["master"] != after["master"]:
            changes["resized"].append(f"{name} resized: {before['master']} -> {after['master']}")
        if (before["x"], before["y"], before["orient"]) != (after["x"], after["y"], after["orient"]):
            changes["moved"].append(f"{name} moved: ({before['x']} {before['y']}) {before['orient']} -> "
                                    f"({after['x']} {after['y']}) {after['orient']}")
    # A few changes are failures of their own, the rest summed up and listed in the report
    for what, found in changes.items():
        for line in found[:CHANGES_SHOWN]:
            failures.add(line)
        if len(found) > CHANGES_SHOWN:
            failures.add(f"{len(found) - CHANGES_SHOWN} more spares {what}, listed in the report")
            details += [f"{what:<8} {line}" for line in found[CHANGES_SHOWN:]]
        for design, stage in ((placed, "placement"), (final, "held DEF")):
            if design.components[name]["status"] != "FIXED":
                failures.add(f"{name} is {design.components[name]['status']} in the {stage}, not FIXED")

    # Mix and ties per cluster
    netlist = Netlist(final, macros)
    domain_cache = {}
    boxes = {}
    cluster_lines = []
    total_cells = 0
    total_area = Decimal(0)
    ties_total = 0
    flop_domains = {}
    for cluster in sorted(clusters, key=lambda c: (clusters[c][0] == "anchor", c)):
        region, domain = clusters[cluster]
        names = sorted(members.get(cluster, []))
        if not names:
            failures.add(f"cluster {cluster} ({region}) has no cells")
            cluster_lines.append(f"{cluster:<8} {region:<8} {domain:<9} {'-':>9} {'-':>9} {0:>6} {0:>9}  missing")
            continue
        wanted = dict(mix)
        if region == "channel":
            for master, count in extra.items():
                wanted[master] = wanted.get(master, 0) + count
        have = {}
        for name in names:
            have[final.components[name]["master"]] = have.get(final.components[name]["master"], 0) + 1
        faults = []
        for master in sorted(set(wanted) | set(have)):
            if kind_of(master) in TIES:
                continue
            if have.get(master, 0) != wanted.get(master, 0):
                faults.append(f"{master} {have.get(master, 0)} of {wanted.get(master, 0)}")
        if faults:
            failures.add(f"cluster {cluster} mix: {', '.join(faults)}")

        cells = [cell_box(final, macros, name) for name in names]
        box = (min(b[0] for b in cells), min(b[1] for b in cells), max(b[2] for b in cells), max(b[3] for b in cells))
        boxes[cluster] = box
        area = sum(macros[final.components[n]["master"]]["size"][0] * macros[final.components[n]["master"]]["size"][1]
                   for n in names)
        total_cells += len(names)
        total_area += area

        faults_before = len(failures.lines)
        tie_nets, tie_count = check_ties(cluster, names, netlist, fanout, failures, eco)
        ties_total += tie_count
        flop_domains[cluster] = check_cells(cluster, domain, names, netlist, tie_nets, domain_cache, failures, eco)
        status = "ok" if len(failures.lines) == faults_before and not faults else "FAIL"
        cluster_lines.append(f"{cluster:<8} {region:<8} {domain:<9} {float(box[0]) / units:>9.2f} "
                             f"{float(box[1]) / units:>9.2f} {len(names):>6} {float(area):>9.1f}  {status}")

    if eco:
        check_changes(eco, spares, netlist, failures)
    lines.append(f"{'cluster':<8} {'region':<8} {'domain':<9} {'x um':>9} {'y um':>9} {'cells':>6} {'um2':>9}  status")
    lines += cluster_lines
    lines += check_channels(settings, channels, boxes, members, final, mix, extra, failures)
    expected_cells = sum(sum(mix.values()) + (sum(extra.values()) if clusters[c][0] == "channel" else 0)
                         for c in clusters)

    # Reach over the standard cells, and over the flops to a cluster with a spare flop of their domain
    blocks = {n: cell_box(final, macros, n) for n, c in final.components.items()
              if macros.get(c["master"], {}).get("class") == "BLOCK"}
    spine = None
    if args.level == "top":
        middle = (final.die[0] + final.die[2]) / 2
        west = [b[2] for b in blocks.values() if centre(b)[0] < middle]
        east = [b[0] for b in blocks.values() if centre(b)[0] >= middle]
        if not west or not east:
            raise ReadError("the top has no partitions on both sides of the spine")
        spine = (max(west), min(east))
    counted = []
    left_out = []
    cell_area = Decimal(0)
    for name, component in final.components.items():
        master = macros.get(component["master"])
        if master is None:
            raise ReadError(f"{name}: master {component['master']} is in no LEF")
        if master["class"] != "CORE" or master["subclass"] in LEFT_OUT_CLASSES or name in spares:
            continue
        cell_area += master["size"][0] * master["size"][1]
        point = centre(cell_box(final, macros, name))
        if spine and not spine[0] <= point[0] <= spine[1]:
            left_out.append(name)
            continue
        counted.append((name, point))
    if not counted:
        raise ReadError("no standard cell to take the reach over")
    worst = (-1, None, None)
    for name, point in counted:
        nearest = min(((distance(point, box), cluster) for cluster, box in boxes.items()), default=(None, None))
        if nearest[0] is None:
            break
        if nearest[0] > worst[0]:
            worst = (nearest[0], name, nearest[1])

    lines.append("")
    lines.append(f"total    {len(boxes)} of {len(clusters)} clusters, {total_cells} cells of which {ties_total} ties, "
                 f"{float(total_area):.1f} um2 ({100 * float(total_area / cell_area):.2f} % of "
                 f"{float(cell_area):.0f} um2 of other standard cells); mix {total_cells - ties_total} of "
                 f"{expected_cells} cells without ties")
    if eco:
        lines.append(f"used     {len(eco.used)} spares by the change table, {total_cells - ties_total - len(eco.used)} "
                     f"logic spares and flops left: {' '.join(eco.used)}")
    if total_cells - ties_total != expected_cells:
        failures.add(f"level mix: {total_cells - ties_total} spare cells without ties, {expected_cells} expected")
    if worst[1] is None:
        failures.add("reach not measured: no cluster")
    else:
        reach = Decimal(worst[0]) / units
        lines.append(f"reach    {reach:.1f} um at most, {worst[1]} to {worst[2]}, over {len(counted)} standard cells; "
                     f"{reach_limit} um allowed")
        if reach > reach_limit:
            failures.add(f"reach {reach:.1f} um ({worst[1]} to {worst[2]}) over {reach_limit} um")
    lines.append("         (Manhattan distance from a cell's centre to the nearest cluster's box, spares, fill, "
                 "decap and antenna cells not counted)")

    flop_reach(final, macros, netlist, counted, boxes, flop_domains, domain_cache, lines)
    if spine:
        lines.append(f"spine    x {spine[0] / units:.2f} to {spine[1] / units:.2f} um, between the west and east "
                     f"partitions; {len(left_out)} cells in the channels left out of the reach")
        lines += [f"left out {name}" for name in sorted(left_out)]
    return lines + details


def check_channels(settings, channels, boxes, members, final, mix, extra, failures):
    """Every bank channel holds the clusters that the grid gives a channel, each with the channel's extra
    cells, so that a metal-only hold fix at an SRAM input finds its delay cells in the channel."""
    grid = settings["SPARE_GRID"].split()
    per_channel = sum(int(cols) * int(rows) for region, cols, rows in zip(grid[0::3], grid[1::3], grid[2::3])
                      if region == "channel")
    if not per_channel:
        return []
    lines = [""]
    for number, channel in enumerate(channels, 1):
        x0, y0, x1, y1 = channel["box"]
        inside = sorted(cluster for cluster, box in boxes.items()
                        if x0 <= centre(box)[0] <= x1 and y0 <= centre(box)[1] <= y1)
        kept = []
        for cluster in inside:
            have = {}
            for name in members[cluster]:
                master = final.components[name]["master"]
                have[master] = have.get(master, 0) + 1
            if all(have.get(master, 0) >= mix.get(master, 0) + count for master, count in extra.items()):
                kept.append(cluster)
        label = channel_label(channel, final.units)
        lines.append(f"channel  {number} {label}: {' '.join(inside) or 'no cluster'}")
        if len(kept) != per_channel:
            cells = ", ".join(f"{mix.get(master, 0) + count} {master}" for master, count in extra.items())
            failures.add(f"bank channel {number} {label} holds {len(kept)} of its {per_channel} clusters"
                         + (f" with {cells} each" if cells else ""))
    return lines


def check_ties(cluster, names, netlist, fanout, failures, eco=None):
    """Each tie drives one net of at most the fanout, loaded by its own cluster's spares only. After
    an ECO a tie may drive none where the change table took every load of its release net."""
    tie_nets = {"low": set(), "high": set()}
    count = 0
    for name in names:
        kind = kind_of(netlist.design.components[name]["master"])
        if kind not in TIES:
            continue
        count += 1
        outputs = netlist.signal_pins(name, "OUTPUT")
        if len(outputs) != 1:
            failures.add(f"{name}: tie with {len(outputs)} outputs")
            continue
        net = netlist.net_of.get((name, outputs[0]))
        emptied = eco is not None and eco.taken(name, outputs[0])
        if net is None:
            if not emptied:
                failures.add(f"{name} drives no net")
            continue
        loads = [c for c in netlist.design.nets[net] if c != (name, outputs[0])]
        if not loads and emptied:
            tie_nets[TIES[kind]].add(net)
            continue
        if not loads or len(loads) > fanout:
            failures.add(f"tie net {net} of {name} has {len(loads)} loads, 1 to {fanout} allowed")
        strangers = [f"{i}/{p}" for i, p in loads if i not in names]
        if strangers:
            failures.add(f"tie net {net} of {name} also drives {' '.join(strangers[:4])}")
        tie_nets[TIES[kind]].add(net)
    return tie_nets, count


def check_cells(cluster, domain, names, netlist, tie_nets, domain_cache, failures, eco=None):
    """Logic spares with every input on a low tie and no output on a net; spare flops with D low, reset
    high, scan enable from its port and the clock of the cluster's domain. Returns the flops' domains."""
    domains = set()
    for name in names:
        master = netlist.design.components[name]["master"]
        if kind_of(master) in TIES:
            continue
        inputs = netlist.signal_pins(name, "INPUT")
        outputs = netlist.signal_pins(name, "OUTPUT")
        flop = "CLK" in inputs
        for pin in inputs:
            if eco and (name, pin) in eco.pins:
                continue
            net = netlist.net_of.get((name, pin))
            role = FLOP_INPUTS.get(pin) if flop else "low"
            if net is None:
                failures.add(f"{name}/{pin} is on no net")
            elif role in ("low", "high"):
                if net not in tie_nets[role]:
                    failures.add(f"{name}/{pin} is on {net}, not on a {role} tie of cluster {cluster}")
            elif role in ("scan_en", "clock"):
                port, passed, inversions, stop = netlist.source(net, domain_cache)
                wanted = SCAN_ENABLE if role == "scan_en" else domain
                if port != wanted or inversions % 2:
                    failures.add(f"{name}/{pin} traces to {port or stop} through {passed} cells "
                                 f"({inversions} inverting), not to port {wanted}")
                elif role == "clock":
                    domains.add(port)
        if not flop:
            for pin in outputs:
                if eco and (name, pin) in eco.pins:
                    continue
                net = netlist.net_of.get((name, pin))
                if net is not None:
                    others = [f"{i}/{p}" for i, p in netlist.design.nets[net] if (i, p) != (name, pin)]
                    failures.add(f"{name}/{pin} drives net {net} ({' '.join(others[:4]) or 'no load'})")
    return domains


def flop_reach(final, macros, netlist, counted, boxes, flop_domains, domain_cache, lines):
    """Worst distance from a flop to the nearest cluster with a spare flop on that flop's clock."""
    by_domain = {}
    unknown = 0
    for name, point in counted:
        master = macros[final.components[name]["master"]]
        if "CLK" not in master["pins"] or "Q" not in master["pins"]:
            continue
        net = netlist.net_of.get((name, "CLK"))
        port = netlist.source(net, domain_cache)[0] if net else None
        if port is None:
            unknown += 1
            continue
        by_domain.setdefault(port, []).append((name, point))
    lines.append("flop reach (Manhattan distance from a flop's centre to the nearest cluster box holding a spare "
                 "flop on the same clock port):")
    for port in sorted(by_domain):
        homes = [c for c, domains in flop_domains.items() if port in domains]
        worst = (-1, None, None)
        for name, point in by_domain[port]:
            nearest = min(((distance(point, boxes[c]), c) for c in homes), default=(None, None))
            if nearest[0] is None:
                break
            if nearest[0] > worst[0]:
                worst = (nearest[0], name, nearest[1])
        if worst[1] is None:
            lines.append(f"         {port}: {len(by_domain[port])} flops, no cluster with a spare flop on it")
        else:
            lines.append(f"         {port}: {len(by_domain[port])} flops, {worst[0] / final.units:.1f} um at most, "
                         f"{worst[1]} to {worst[2]} ({len(homes)} clusters)")
    if unknown:
        lines.append(f"         {unknown} flops whose clock traces to no port are not counted")


if __name__ == "__main__":
    sys.exit(main())
