"""Spare clusters of both compact levels, as the final layouts place them, for the integration notes."""

import argparse
import hashlib
import re
from collections import defaultdict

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
                clusters[cluster].append((kind, master, x, y, x + width, y + height))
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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--partition", required=True, help="final DEF of edu_quad_compact")
    parser.add_argument("--top", required=True, help="final DEF of edu_top_compact")
    parser.add_argument("--lef", required=True, help="the kit's standard-cell LEF")
    parser.add_argument("--axil", nargs="*", default=["axil"], help="clusters whose flops are on axil_clk")
    parser.add_argument("--run", required=True, help="run record that the layouts come from")
    parser.add_argument("--command", required=True)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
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
