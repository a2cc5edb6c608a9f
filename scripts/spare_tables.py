"""Spare clusters of both compact levels, as the final layouts place them, for the integration notes."""

import argparse
import hashlib
import re
from collections import defaultdict

CONNECTION = re.compile(r"\( (\S+) (\S+) \)")
TIE_NET = re.compile(r"^spare_[a-z0-9]+_(low|high)_\d+$")
SPARE_NAME = re.compile(r"^spare_([a-z0-9]+)_([a-z0-9]+)_(\d+)$")
SPARE = re.compile(r"^\s*- (spare_([a-z0-9]+)_([a-z0-9]+)_(\d+)) (\S+) \+ (FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+) ;")


def read_sizes(lef):
    sizes = {}
    name = None
    with open(lef) as text:
        for line in text:
            fields = line.split()
            if fields[:1] == ["MACRO"]:
                name = fields[1]
            elif fields[:1] == ["SIZE"] and name:
                sizes[name] = (float(fields[1]), float(fields[3]))
    if not sizes:
        raise SystemExit("%s holds no cell sizes" % lef)
    return sizes


def read_spares(def_path, sizes):
    units = None
    clusters = defaultdict(list)
    with open(def_path, "rb") as raw:
        digest = hashlib.sha256(raw.read()).hexdigest()[:12]
    with open(def_path) as text:
        for line in text:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            match = SPARE.match(line)
            if match:
                if units is None:
                    raise SystemExit("%s places cells before its UNITS line" % def_path)
                name, cluster, kind, _, master, status, x, y, _ = match.groups()
                if master not in sizes:
                    raise SystemExit("%s: no size for %s" % (def_path, master))
                if status != "FIXED":
                    raise SystemExit("%s: %s is %s, not FIXED" % (def_path, name, status))
                width, height = sizes[master]
                x, y = int(x) / units, int(y) / units
                clusters[cluster].append((kind, master, x, y, x + width, y + height, name))
    if not clusters:
        raise SystemExit("%s holds no spare cell" % def_path)
    return clusters, digest


def region(cluster):
    if cluster[0] == "b" and cluster[1:].isdigit():
        return "logic band"
    if cluster[0] == "c" and cluster[1:].isdigit():
        return "bank channel"
    if cluster[0] == "s" and cluster[1:].isdigit():
        return "spine"
    return "by the %s port group" % cluster


def table(title, level, clusters, axil):
    lines = [".. list-table:: %s" % title, "   :header-rows: 1", "   :widths: 12 20 14 30 8 8 8", "",
             "   * - Cluster", "     - Place", "     - Flop clock", "     - Cells, lower left to upper right (um)",
             "     - Cells", "     - Flops", "     - Delay cells"]
    for cluster in sorted(clusters, key=lambda name: (not name[-1].isdigit(), name)):
        cells = clusters[cluster]
        x0 = min(cell[2] for cell in cells)
        y0 = min(cell[3] for cell in cells)
        x1 = max(cell[4] for cell in cells)
        y1 = max(cell[5] for cell in cells)
        flops = sum(1 for cell in cells if cell[0] == "sdfrbp")
        delays = sum(1 for cell in cells if cell[0].startswith("dlygate"))
        lines += ["   * - ``%s``" % cluster, "     - %s" % region(cluster),
                  "     - ``%s``" % ("axil_clk" if cluster in axil else "core_clk"),
                  "     - %.2f, %.2f to %.2f, %.2f" % (x0, y0, x1, y1), "     - %d" % len(cells),
                  "     - %d" % flops, "     - %d" % delays]
    return lines


def summary(levels, sizes):
    lines = [".. list-table:: Spare cells by level", "   :header-rows: 1", "   :widths: 22 13 13 13 13 13 13", "",
             "   * - Level", "     - Clusters", "     - Cells", "     - Logic", "     - Flops", "     - Ties",
             "     - Area (um2)"]
    for level, clusters in levels:
        cells = [cell for members in clusters.values() for cell in members]
        ties = sum(1 for cell in cells if cell[0] in ("tielo", "tiehi"))
        flops = sum(1 for cell in cells if cell[0] == "sdfrbp")
        area = sum(sizes[cell[1]][0] * sizes[cell[1]][1] for cell in cells)
        lines += ["   * - ``%s``" % level, "     - %d" % len(clusters), "     - %d" % len(cells),
                  "     - %d" % (len(cells) - ties - flops), "     - %d" % flops, "     - %d" % ties,
                  "     - {:,.1f}".format(area)]
    return lines


def read_registers(def_path, names):
    """Master and lower-left corner of each named register, whose instance may carry a mapped suffix."""
    found = defaultdict(list)
    units = None
    pattern = re.compile(r"^\s*- (\S+) (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)")
    with open(def_path) as text:
        for line in text:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            match = pattern.match(line)
            if match and units:
                instance = match.group(1)
                for name in names:
                    if instance == name or instance.startswith(name + "$"):
                        found[name].append((match.group(2), int(match.group(3)) / units, int(match.group(4)) / units))
            elif line.startswith("END COMPONENTS"):
                break
    for name in names:
        if len(found[name]) != 1:
            raise SystemExit("%s holds %d instances of %s" % (def_path, len(found[name]), name))
    return [found[name][0] for name in names]


def read_connections(def_path):
    """Pins of every spare and every tie net's loads, from the NETS section."""
    pins = defaultdict(dict)
    ties = {}
    name = None
    members = []
    done = True

    def close():
        if name is None:
            return
        for instance, pin in members:
            if instance.startswith("spare_"):
                pins[instance][pin] = name
        if TIE_NET.match(name):
            ties[name] = len(members) - 1

    with open(def_path) as text:
        inside = False
        for line in text:
            if not inside:
                inside = line.startswith("NETS ")
                continue
            if line.startswith("END NETS"):
                break
            match = re.match(r"\s*- (\S+)(.*)", line)
            if match:
                close()
                name, rest, done = match.group(1), match.group(2), False
                members = []
            elif done:
                continue
            else:
                rest = line
            head = rest.split(" + ")[0] if " + " in rest else rest
            members += CONNECTION.findall(head)
            if "+" in rest.split() or rest.rstrip().endswith(";"):
                done = True
        close()
    if not ties:
        raise SystemExit("%s holds no spare tie net" % def_path)
    return pins, ties


def read_changes(path):
    with open(path) as text:
        rows = [line.rstrip("\n").split("\t") for line in text if line.strip()]
    if not rows or rows[0] != ["spare", "master", "pin", "old_net", "new_net"]:
        raise SystemExit("%s is not a change table" % path)
    return rows[1:]


def plain(name):
    return name.replace("\\", "")


def used_spares(changes, release_pins, eco_pins, masters):
    """The change table's spares, held to the pins that differ between the two DEFs."""
    used = defaultdict(list)
    for spare, master, pin, old_net, new_net in changes:
        if not spare.startswith("spare_"):
            continue
        if masters.get(spare) != master:
            raise SystemExit("change table: %s is no %s spare of the DEFs" % (spare, master))
        for pins, net, which in ((release_pins, old_net, "release"), (eco_pins, new_net, "changed")):
            if pins[spare].get(pin, "-") != net:
                raise SystemExit("change table: %s/%s is on %s in the %s DEF, not %s"
                                 % (spare, pin, pins[spare].get(pin, "no net"), which, net))
        used[spare].append((pin, old_net, new_net))
    changed = {spare for spare in masters if release_pins.get(spare) != eco_pins.get(spare)}
    unlisted = sorted(changed - set(used))
    if unlisted:
        raise SystemExit("the changed DEF reconnects %s, which the change table lacks" % " ".join(unlisted))
    return used


def eco_used_table(used, masters):
    lines = [".. list-table:: Spares used by ECO 2", "   :header-rows: 1", "   :widths: 12 28 18 42", "",
             "   * - Cluster", "     - Spare", "     - Cell", "     - Pins, each on its new net"]
    for spare in sorted(used, key=lambda name: (SPARE_NAME.match(name).group(1), name)):
        cluster = SPARE_NAME.match(spare).group(1)
        pins = ", ".join("%s ``%s``" % (pin, plain(new_net)) for pin, _, new_net in used[spare])
        lines += ["   * - ``%s``" % cluster, "     - ``%s``" % spare, "     - ``%s``" % masters[spare],
                  "     - %s" % pins]
    return lines


def left_table(clusters, used):
    """Logic spares and flops left, one column for each group of clusters that keep the same cells."""
    kinds = sorted({cell[0] for cells in clusters.values() for cell in cells if cell[0] not in ("tielo", "tiehi")},
                   key=lambda kind: (kind == "sdfrbp", kind))
    before = {}
    left = {}
    for cluster, cells in clusters.items():
        counts = defaultdict(int)
        taken = defaultdict(int)
        for cell in cells:
            counts[cell[0]] += 1
        for spare in used:
            match = SPARE_NAME.match(spare)
            if match.group(1) == cluster:
                taken[match.group(2)] += 1
        before[cluster] = tuple(counts[kind] for kind in kinds)
        left[cluster] = tuple(counts[kind] - taken[kind] for kind in kinds)
    groups = defaultdict(list)
    for cluster in clusters:
        groups[left[cluster]].append(cluster)
    order = sorted(groups, key=lambda counts: (len(groups[counts]), sum(counts)))
    headers = []
    for counts in order:
        names = sorted(groups[counts])
        if len(names) <= 3:
            headers.append(", ".join("``%s``" % name for name in names))
        else:
            headers.append("each of the other %d clusters" % len(names))
    lines = [".. list-table:: Spares left in the top after ECO 2, by cluster and kind", "   :header-rows: 1", "",
             "   * - Kind"] + ["     - %s" % header for header in headers] + ["     - Top, left of release 2.1's"]
    for index, kind in enumerate(kinds):
        total_before = sum(counts[index] for counts in before.values())
        total_left = sum(counts[index] for counts in left.values())
        lines += ["   * - ``%s``" % kind] + ["     - %d" % counts[index] for counts in order]
        lines += ["     - %d of %d" % (total_left, total_before)]
    lines += ["   * - all"] + ["     - %d" % sum(counts) for counts in order]
    lines += ["     - %d of %d" % (sum(sum(counts) for counts in left.values()),
                                   sum(sum(counts) for counts in before.values()))]
    return lines


def tie_table(before, after, fanout):
    changed = sorted(name for name in after if before.get(name) != after[name])
    if not changed:
        raise SystemExit("no tie net changed its loads")
    lines = [".. list-table:: Tie nets whose loads ECO 2 changed", "   :header-rows: 1", "",
             "   * - Tie net", "     - Loads, release 2.1", "     - Loads, release 2.2",
             "     - Free to the limit of %d" % fanout]
    for name in changed:
        lines += ["   * - ``%s``" % name, "     - %d" % before[name], "     - %d" % after[name],
                  "     - %d" % (fanout - after[name])]
    return lines


def near_table(clusters, used, spot, axil, count):
    rows = []
    for cluster, cells in clusters.items():
        x0 = min(cell[2] for cell in cells)
        y0 = min(cell[3] for cell in cells)
        x1 = max(cell[4] for cell in cells)
        y1 = max(cell[5] for cell in cells)
        distance = max(x0 - spot[0], 0, spot[0] - x1) + max(y0 - spot[1], 0, spot[1] - y1)
        spares = [cell for cell in cells if cell[0] not in ("tielo", "tiehi")]
        taken = sum(1 for spare in used if SPARE_NAME.match(spare).group(1) == cluster)
        rows.append((distance, cluster, len(spares), taken))
    lines = [".. list-table:: Clusters nearest the STATUS registers (%.1f, %.1f um)" % spot,
             "   :header-rows: 1", "", "   * - Cluster", "     - Distance (um)", "     - Flop clock",
             "     - Used by ECO 2", "     - Left"]
    for distance, cluster, spares, taken in sorted(rows)[:count]:
        lines += ["   * - ``%s``" % cluster, "     - %.1f" % distance,
                  "     - ``%s``" % ("axil_clk" if cluster in axil else "core_clk"), "     - %d" % taken,
                  "     - %d of %d" % (spares - taken, spares)]
    return lines


def eco_tables(args, sizes):
    release, release_digest = read_spares(args.top, sizes)
    changed, changed_digest = read_spares(args.eco, sizes)
    if release != changed:
        raise SystemExit("%s places its spares otherwise than %s" % (args.eco, args.top))
    masters = {cell[6]: cell[1] for cells in changed.values() for cell in cells}
    release_pins, release_ties = read_connections(args.top)
    eco_pins, eco_ties = read_connections(args.eco)
    used = used_spares(read_changes(args.changes), release_pins, eco_pins, masters)
    over = sorted(name for name, loads in eco_ties.items() if loads > args.tie_fanout)
    if over:
        raise SystemExit("tie nets over %d loads: %s" % (args.tie_fanout, " ".join(over)))

    centres = []
    for master, x, y in read_registers(args.eco, args.near):
        if master not in sizes:
            raise SystemExit("%s: no size for %s" % (args.eco, master))
        centres.append((x + sizes[master][0] / 2, y + sizes[master][1] / 2))
    spot = (sum(x for x, _ in centres) / len(centres), sum(y for _, y in centres) / len(centres))

    lines = [".. Generated by scripts/spare_tables.py (%s)" % args.command,
             "   from the final DEFs of edu_top_compact (sha256 %s) and edu_top_compact_eco2 (%s)"
             % (release_digest, changed_digest),
             "   and the change table of ECO 2. Edit the script, not this file.", "", ".. begin eco2 used", ""]
    lines += eco_used_table(used, masters)
    lines += ["", ".. end eco2 used", "", ".. begin eco2 left", ""]
    lines += left_table(changed, used)
    lines += ["", ".. end eco2 left", "", ".. begin eco2 near", ""]
    lines += near_table(changed, used, spot, args.axil, args.near_count)
    lines += ["", ".. end eco2 near", "", ".. begin eco2 ties", ""]
    lines += tie_table(release_ties, eco_ties, args.tie_fanout)
    lines += ["", ".. end eco2 ties", ""]
    with open(args.output, "w") as out:
        out.write("\n".join(lines))
    print("wrote %s: %d spares used, %d tie nets changed" % (args.output, len(used),
          sum(1 for name in eco_ties if release_ties.get(name) != eco_ties[name])))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--partition", help="final DEF of edu_quad_compact")
    parser.add_argument("--top", required=True, help="final DEF of edu_top_compact")
    parser.add_argument("--lef", required=True, help="the kit's standard-cell LEF")
    parser.add_argument("--axil", nargs="*", default=["axil"], help="clusters whose flops are on axil_clk")
    parser.add_argument("--run", help="run record that the layouts come from")
    parser.add_argument("--eco", help="final DEF of edu_top_compact_eco2, for the tables of ECO 2")
    parser.add_argument("--changes", help="change table of ECO 2")
    parser.add_argument("--near", nargs="*", default=[], help="instances whose clusters the ECO tables list")
    parser.add_argument("--near-count", type=int, default=6)
    parser.add_argument("--tie-fanout", type=int, default=8)
    parser.add_argument("--command", required=True)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    if args.eco:
        if not args.changes or not args.near:
            parser.error("--eco needs --changes and --near")
        eco_tables(args, sizes)
        return
    if not args.partition or not args.run:
        parser.error("--partition and --run are needed")
    partition, partition_digest = read_spares(args.partition, sizes)
    top, top_digest = read_spares(args.top, sizes)
    lines = [".. Generated by scripts/spare_tables.py (%s)" % args.command,
             "   from the final DEFs of edu_quad_compact (sha256 %s) and edu_top_compact (%s)."
             % (partition_digest, top_digest),
             "   Edit the script, not this file.", "", ".. begin spare summary", ""]
    lines += summary([("edu_quad_compact", partition), ("edu_top_compact", top)], sizes)
    lines += ["", ".. end spare summary", "", ".. begin partition spares", ""]
    lines += table("Spare clusters of the partition, from *%s*" % args.run, "edu_quad_compact", partition, ())
    lines += ["", ".. end partition spares", "", ".. begin top spares", ""]
    lines += table("Spare clusters of the top, from *%s*" % args.run, "edu_top_compact", top, args.axil)
    lines += ["", ".. end top spares", ""]
    with open(args.output, "w") as out:
        out.write("\n".join(lines))
    print("wrote %s: %d partition and %d top clusters" % (args.output, len(partition), len(top)))


if __name__ == "__main__":
    main()
