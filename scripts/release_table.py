#!/usr/bin/env python3
"""Release 1.1 against release 2.0, from the sign-off figures, the layout reports and the
own scripts' results of one build."""

import argparse
import csv
import re
import sys
from pathlib import Path

# Levels of each release: partition layout folder, partition run, top layout folder, top run,
# and the own scripts' folder of that top
RELEASES = {
    "1.1": ("quad", "edu_quad", "eco1", "edu_top_eco1", "checks/edu_top_eco1"),
    "2.0": ("quad_compact", "edu_quad_compact", "top_compact", "edu_top_compact", "checks/edu_top_compact"),
}
# The ECO has no floorplan of its own: its top is the release top's
TOP_FLOORPLAN = {"eco1": "top", "top_compact": "top_compact"}


class InputError(Exception):
    pass


def read(path):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise InputError(f"missing input: {path}")
    return path.read_text()


def find(pattern, text, source):
    match = re.search(pattern, text, re.MULTILINE)
    if not match:
        raise InputError(f"no line matching '{pattern}' in {source}")
    return match


def signoff_figures(path):
    figures = {}
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            figures.setdefault(row["name"], {})[row["figure"]] = float(row["value"])
    return figures


def figure(figures, level, name):
    try:
        return figures[level][name]
    except KeyError:
        raise InputError(f"runs/signoff.csv has no {name} for {level}") from None


def floorplan(build, folder):
    path = build / folder / "1_floorplan" / "floorplan.rpt"
    text = read(path)
    result = {}
    if "utilization" in text:
        result["utilization"] = float(find(r"^utilization\s+([\d.]+) %", text, path).group(1))
        result["macros"] = float(find(r"^macros\s+(\d+) um2", text, path).group(1))
        sizes = find(r"^core\s+([\d.]+) x ([\d.]+) um, die ([\d.]+) x ([\d.]+) um", text, path)
        result["core"] = float(sizes.group(1)) * float(sizes.group(2))
        result["die"] = float(sizes.group(3)) * float(sizes.group(4))
    else:
        result["spine"] = float(find(r"^spine\s+([\d.]+) um", text, path).group(1))
        result["channel"] = float(find(r"^channel\s+([\d.]+) um", text, path).group(1))
        die = find(r"^die\s+([\d.]+) x ([\d.]+) um", text, path)
        result["die"] = (float(die.group(1)), float(die.group(2)))
    return result


def flat_timing(path):
    text = read(path)
    setup = find(r"^func_slow\S*\.propagated setup, worst paths\n\s+(-?[\d.]+)", text, path)
    holds = [float(value) for value in re.findall(r"hold, worst paths\n\s+(-?[\d.]+)", text)]
    if not holds:
        raise InputError(f"no hold paths in {path}")
    return float(setup.group(1)), min(holds)


def insertion(path):
    text = read(path)
    line = find(r"^slow\S*\s+\d+\s+\d+\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)", text, path)
    if "CLOCK INSERTION PASS" not in text:
        raise InputError(f"{path} does not pass")
    return tuple(float(line.group(index)) for index in (1, 2, 3))


def ir_sum(path):
    text = read(path)
    rails = {}
    for rail in ("VDD", "VSS"):
        line = find(rf"^{rail}\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)", text, path)
        rails[rail] = float(line.group(3))
    if "IR SUM PASS" not in text:
        raise InputError(f"{path} does not pass")
    return rails


def release_figures(build, figures, release):
    quad_folder, quad_run, top_folder, top_run, checks = RELEASES[release]
    quad_plan = floorplan(build, quad_folder)
    top_plan = floorplan(build, TOP_FLOORPLAN[top_folder])
    routed = 100.0 * (figure(figures, quad_run, "cell_area_um2") + quad_plan["macros"]) / quad_plan["core"]
    flat = flat_timing(build / checks / "final" / "flat_timing.txt")
    low, high, skew = insertion(build / checks / "final" / "clock_insertion.txt")
    drop = ir_sum(build / checks / "ir_sum.txt")
    return {
        "die": top_plan["die"][0] * top_plan["die"][1],
        "die_size": top_plan["die"],
        "partition": quad_plan["die"],
        "utilization_floorplan": quad_plan["utilization"],
        "utilization_routed": routed,
        "spine": top_plan["spine"],
        "channel": top_plan["channel"],
        "setup": (figure(figures, quad_run, "setup_slack_ns"), figure(figures, top_run, "setup_slack_ns"), flat[0]),
        "hold": (figure(figures, quad_run, "hold_slack_ns"), figure(figures, top_run, "hold_slack_ns"), flat[1]),
        "power": (figure(figures, quad_run, "power_mw"), figure(figures, top_run, "power_mw")),
        "insertion": (low, high, skew),
        "drop": drop,
        "wire": (figure(figures, quad_run, "wire_length_um"), figure(figures, top_run, "wire_length_um")),
        "cells": (figure(figures, quad_run, "synth_cells"), figure(figures, top_run, "synth_cells")),
    }


def rows(old, new):
    def area(value):
        return f"{value:,.0f}"

    def ns(value):
        return f"{value:+.3f}"

    def change(before, after):
        return f"{100.0 * (after - before) / before:+.1f}%"

    yield ("Die area (um2)", area(old["die"]), area(new["die"]), change(old["die"], new["die"]))
    yield ("Die (um)", "{:.2f} x {:.2f}".format(*old["die_size"]), "{:.2f} x {:.2f}".format(*new["die_size"]), "")
    yield ("Partition area (um2)", area(old["partition"]), area(new["partition"]),
           change(old["partition"], new["partition"]))
    yield ("Spine and channel width (um)", f"{old['spine']:.2f}, {old['channel']:.2f}",
           f"{new['spine']:.2f}, {new['channel']:.2f}", "")
    yield ("Partition utilization at floorplan", f"{old['utilization_floorplan']:.1f}%",
           f"{new['utilization_floorplan']:.1f}%", "")
    yield ("Partition utilization routed, cells and macros", f"{old['utilization_routed']:.1f}%", f"{new['utilization_routed']:.1f}%", "")
    for index, level in enumerate(("partition", "top", "flat")):
        yield (f"Setup, {level} (ns)", ns(old["setup"][index]), ns(new["setup"][index]), "")
    for index, level in enumerate(("partition", "top", "flat")):
        yield (f"Hold, {level} (ns)", ns(old["hold"][index]), ns(new["hold"][index]), "")
    yield ("Workload power, partition and top (mW)", "{:.3f}, {:.3f}".format(*old["power"]),
           "{:.3f}, {:.3f}".format(*new["power"]), change(old["power"][1], new["power"][1]))
    yield ("Insertion at the slow corner (ns)", "{:.3f} to {:.3f}".format(*old["insertion"][:2]),
           "{:.3f} to {:.3f}".format(*new["insertion"][:2]), "")
    yield ("Skew at the slow corner (ns)", f"{old['insertion'][2]:.3f}", f"{new['insertion'][2]:.3f}", "")
    yield ("Static drop, partition plus top, VDD and VSS",
           f"{old['drop']['VDD']:.3f}%, {old['drop']['VSS']:.3f}%",
           f"{new['drop']['VDD']:.3f}%, {new['drop']['VSS']:.3f}%", "")
    yield ("Wire length, partition and top (um)", "{:,.0f}, {:,.0f}".format(*old["wire"]),
           "{:,.0f}, {:,.0f}".format(*new["wire"]), change(old["wire"][1], new["wire"][1]))
    yield ("Cells, partition and top (synthesis)", "{:,.0f}, {:,.0f}".format(*old["cells"]),
           "{:,.0f}, {:,.0f}".format(*new["cells"]), "")


def table(lines, title, note):
    header = ("Figure", "Release 1.1", "Release 2.0", "Change")
    widths = [max(len(row[index]) for row in lines + [header]) for index in range(4)]
    rule = "  ".join("=" * width for width in widths)
    out = [f".. Generated by scripts/release_table.py from {note}; do not edit.", "", title,
           "-" * len(title), "", rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for row in lines:
        out.append("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    out.append(rule)
    return "\n".join(out) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", required=True, help="build folder of one make signoff")
    parser.add_argument("--signoff-csv", default="runs/signoff.csv")
    parser.add_argument("--run", required=True, help="name of the run record that the figures come from")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()
    build = Path(args.build)
    try:
        figures = signoff_figures(args.signoff_csv)
        old = release_figures(build, figures, "1.1")
        new = release_figures(build, figures, "2.0")
    except InputError as error:
        print(f"FAIL {error}")
        return 1
    Path(args.output).write_text(table(list(rows(old, new)), "Release 1.1 and release 2.0",
                                       f"runs/signoff.csv and the build of {args.run}"))
    print(f"wrote {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
