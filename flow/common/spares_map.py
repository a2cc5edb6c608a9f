"""Spare clusters of a level, marked over its placement picture."""

import argparse
import re
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).parent))
from congestion_map import read_ppm, write_png  # noqa: E402

# Cluster colours by domain, and the least size of a mark in pixels
COLOURS = {"core_clk": (220, 30, 30), "axil_clk": (30, 90, 230)}
MARK = 9


def read_die(def_path):
    units = None
    with open(def_path) as text:
        for line in text:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match and units:
                return [int(value) / units for value in match.groups()]
    raise SystemExit("%s has no DIEAREA" % def_path)


def read_clusters(report):
    clusters = []
    with open(report) as text:
        for line in text:
            match = re.match(r"(\S+)\s+(band|channel|spine|anchor)\s+(\S+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+) x\s*([\d.]+)",
                             line)
            if match:
                name, region, domain = match.group(1, 2, 3)
                x, y, width, height = (float(value) for value in match.group(4, 5, 6, 7))
                clusters.append((name, region, domain, x, y, width, height))
    if not clusters:
        raise SystemExit("%s lists no spare cluster" % report)
    return clusters


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--placement", required=True, help="PPM of the die, as the picture tool saved it")
    parser.add_argument("--def", dest="def_path", required=True, help="DEF the picture was drawn from")
    parser.add_argument("--spares", required=True, help="spares.rpt of the insertion")
    parser.add_argument("--reach", type=float, default=0, help="draw each cluster's reach (um, Manhattan)")
    parser.add_argument("--note", default="", help="text kept in the PNG")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    picture = read_ppm(args.placement)
    height, width, _ = picture.shape
    x0, y0, x1, y1 = read_die(args.def_path)
    scale_x = width / (x1 - x0)
    scale_y = height / (y1 - y0)
    clusters = read_clusters(args.spares)

    # The placement is lightened so that the marks stand out
    image = 0.45 * picture + 0.55 * 255

    # Reach as a thin diamond round each cluster
    if args.reach > 0:
        rows, columns = np.mgrid[0:height, 0:width]
        for name, region, domain, x, y, w, h in clusters:
            cx = (x + w / 2 - x0) * scale_x
            cy = (y1 - y - h / 2) * scale_y
            distance = np.abs(columns - cx) / scale_x + np.abs(rows - cy) / scale_y
            edge = np.abs(distance - args.reach) < 1.0 / scale_x
            image[edge] = 0.5 * image[edge] + 0.5 * np.array((120, 120, 120))

    for name, region, domain, x, y, w, h in clusters:
        left = int(round((x - x0) * scale_x))
        right = max(left + MARK, int(round((x + w - x0) * scale_x)))
        top = int(round((y1 - y - h) * scale_y))
        bottom = max(top + MARK, int(round((y1 - y) * scale_y)))
        colour = np.array(COLOURS.get(domain, (0, 0, 0)))
        image[max(0, top):min(height, bottom), max(0, left):min(width, right)] = colour
        if region == "anchor":
            image[max(0, top - 2):min(height, bottom + 2), max(0, left - 2):max(0, left)] = 0
            image[max(0, top - 2):min(height, bottom + 2), min(width, right):min(width, right + 2)] = 0
            image[max(0, top - 2):max(0, top), max(0, left - 2):min(width, right + 2)] = 0
            image[min(height, bottom):min(height, bottom + 2), max(0, left - 2):min(width, right + 2)] = 0

    write_png(args.output, np.clip(np.round(image), 0, 255), args.note)
    print("%d clusters marked in %s" % (len(clusters), args.output))


if __name__ == "__main__":
    main()
