#!/usr/bin/env python3
"""Two releases side by side: 1.1 against 2.0 from the sign-off figures, the layout reports and
the own scripts' results of one build, 2.0 against 2.1 from each release's own build, 2.1
against 2.2 (the metal-only ECO) from one build, 2.2 against 3.0 (the low-power spin) with
the power analysis of each, 3.0 against 4.0 (the speed grade) with the speed analysis too,
4.0 against 4.1 (the speed grade's top laid out again) with the views against flat, and 4.1
against 5.0 (the area recovery) with the area analysis and the wire by layer."""

import argparse
import csv
import fnmatch
import hashlib
import json
import re
import statistics
import sys
import textwrap
import tomllib
from decimal import Decimal
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent / "checks"))
from def_reader import ReadError, cell_box, read_def, read_lefs  # noqa: E402
from netlist import Library  # noqa: E402
import speed_analysis  # noqa: E402
import area_analysis  # noqa: E402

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


# Release 2.0 against release 2.1 (the ECO-ready base), each from its own build folder. Both
# releases build the same compact levels, so every input has the same place in either folder.
COMPACT_LEVELS = {
    "partition": ("quad_compact", "edu_quad_compact", "final/edu_quad.def"),
    "top": ("top_compact", "edu_top_compact", "final/edu_top.def"),
}
COMPACT_CHECKS = "checks/edu_top_compact"

# Release 2.2 is the 2.1 top changed in metal, over the same partition. Its layout has no placement
# of its own: its LEF list and its start are those of the routed 2.1 top.
ECO2_LEVELS = {
    "partition": COMPACT_LEVELS["partition"],
    "top": ("eco2", "edu_top_compact_eco2", "final/edu_top.def"),
}
ECO2_CHECKS = "checks/edu_top_compact_eco2"
LEF_FOLDERS = {"eco2": "top_compact"}
LAYOUT_FOLDERS = ("quad_compact", "top_compact", "eco2", "quad_lp", "top_lp", "quad_hs", "top_hs", "quad_dense",
                  "top_dense")
STARTS = {"eco2": "top_compact/final/edu_top.def"}

# Levels, own scripts' folder and spares of each release
# Release 3.0 builds the low-power levels from release 3.0's sources, with spares as in 2.1
LP_LEVELS = {
    "partition": ("quad_lp", "edu_quad_lp", "final/edu_quad.def"),
    "top": ("top_lp", "edu_top_lp", "final/edu_top.def"),
}
LP_CHECKS = "checks/edu_top_lp"
# Release 4.0 builds the speed-grade levels from release 4.0's sources, with spares as in 2.1
HS_LEVELS = {
    "partition": ("quad_hs", "edu_quad_hs", "final/edu_quad.def"),
    "top": ("top_hs", "edu_top_hs", "final/edu_top.def"),
}
HS_CHECKS = "checks/edu_top_hs"
# Release 5.0 lays out release 4.1's netlists on the area recovery's outline, and its own scripts
# write into a folder of their own, so that one build can hold the checks of both releases
DENSE_LEVELS = {
    "partition": ("quad_dense", "edu_quad_dense", "final/edu_quad.def"),
    "top": ("top_dense", "edu_top_dense", "final/edu_top.def"),
}
DENSE_CHECKS = "checks_dense/edu_top_dense"
RELEASE_BUILDS = {
    "2.0": (COMPACT_LEVELS, COMPACT_CHECKS, False),
    "2.1": (COMPACT_LEVELS, COMPACT_CHECKS, True),
    "2.2": (ECO2_LEVELS, ECO2_CHECKS, True),
    "3.0": (LP_LEVELS, LP_CHECKS, True),
    "4.0": (HS_LEVELS, HS_CHECKS, True),
    "4.1": (HS_LEVELS, HS_CHECKS, True),
    "5.0": (DENSE_LEVELS, DENSE_CHECKS, True),
}
SPARE_REPORTS = {
    "quad_compact": "checks/eco_ready/quad_compact/spares.rpt",
    "top_compact": "checks/eco_ready/top_compact/spares.rpt",
    "eco2": "checks/eco_ready/eco2/spares.rpt",
    "quad_lp": "checks/eco_ready/quad_lp/spares.rpt",
    "top_lp": "checks/eco_ready/top_lp/spares.rpt",
    "quad_hs": "checks/eco_ready/quad_hs/spares.rpt",
    "top_hs": "checks/eco_ready/top_hs/spares.rpt",
    "quad_dense": "checks_dense/eco_ready/quad_dense/spares.rpt",
    "top_dense": "checks_dense/eco_ready/top_dense/spares.rpt",
}
SPARE_PATTERN = "spare_*"
PARTITION_MASTER = "edu_quad"
POWER_GROUPS = ("clock network", "registers", "combinational", "macros")
POWER_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
NUMBERS = {2: "two", 3: "three", 4: "four", 5: "five", 6: "six", 8: "eight"}


class Build:
    """One release's build folder, with some of its folders taken from elsewhere."""

    def __init__(self, release, folder, uses):
        self.release = release
        self.folder = Path(folder)
        # The longest folder wins, and of two equal ones the later
        self.uses = sorted(reversed(uses), key=lambda use: -len(use[0]))
        self.levels, self.checks, self.spares = RELEASE_BUILDS[release]
        self.cache = {}

    def path(self, relative):
        for prefix, target in self.uses:
            if relative == prefix or relative.startswith(prefix + "/"):
                return Path(target) / relative[len(prefix):].lstrip("/")
        return self.folder / relative

    def text(self, relative):
        return read(self.path(relative))

    def not_older(self, relative, *references):
        """A report made from other files must be newer than each of them."""
        path = self.path(relative)
        read(path)
        for reference in references:
            other = self.path(reference)
            if not other.is_file():
                raise InputError(f"missing input: {other}")
            if path.stat().st_mtime < other.stat().st_mtime:
                raise InputError(f"{path} is older than {other}, so it was made from an earlier layout or run")

    def once(self, key, function, *arguments):
        if key not in self.cache:
            self.cache[key] = function(*arguments)
        return self.cache[key]


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def signoff_report(build, level):
    """A level's sign-off report, held to the layout files of this build that it names as inputs."""
    _, run, _ = build.levels[level]
    relative = f"signoff/{run}/report.json"
    try:
        report = json.loads(build.text(relative))
    except json.JSONDecodeError as error:
        raise InputError(f"{build.path(relative)}: not JSON ({error})") from None
    if report.get("name") != run or not isinstance(report.get("figures"), dict):
        raise InputError(f"{build.path(relative)} is not a report of {run}")
    layouts = tuple(f"build/{name}/" for name in LAYOUT_FOLDERS)
    for name, digest in sorted(report.get("inputs", {}).items()):
        if name.startswith(layouts):
            path = build.path(name.removeprefix("build/"))
            if not path.is_file():
                raise InputError(f"missing input: {path}")
            if build.once(("sha256", path), sha256, path) != digest:
                raise InputError(f"{build.path(relative)} was run on another {name} than {path}")
    return report


def report_figure(build, level, name):
    report = build.once(("report", level), signoff_report, build, level)
    value = report["figures"].get(name)
    if not isinstance(value, (int, float)):
        raise InputError(f"{build.path(f'signoff/{build.levels[level][1]}/report.json')} has no figure {name}")
    return float(value)


def verdict(build, level):
    report = build.once(("report", level), signoff_report, build, level)
    if report.get("verdict") not in ("PASS", "FAIL", "PARTIAL"):
        raise InputError(f"{build.path(f'signoff/{build.levels[level][1]}/report.json')} has no verdict")
    return report["verdict"]


def lef_library(build, layout):
    """The LEF files of a level, with paths under build/ taken from this build folder."""
    relative = f"{LEF_FOLDERS.get(layout, layout)}/3_place/lefs.txt"
    paths = []
    for line in build.text(relative).splitlines():
        line = line.strip()
        if line:
            paths.append(str(build.path(line.removeprefix("build/")) if line.startswith("build/") else line))
    try:
        return read_lefs(paths)
    except ReadError as error:
        raise InputError(str(error)) from None


def layout(build, relative, sections=("COMPONENTS",)):
    """A DEF of the build. A final DEF must be newer than its level's placement."""
    path = build.path(relative)
    if not path.is_file():
        raise InputError(f"missing input: {path}")
    folder, stage = relative.split("/", 1)
    if stage.startswith("final/"):
        build.not_older(relative, STARTS.get(folder, f"{folder}/3_place/3_place.def"))
    try:
        return read_def(str(path), sections=sections)
    except ReadError as error:
        raise InputError(str(error)) from None


def spare_names(design):
    return {name for name in design.components if fnmatch.fnmatchcase(name.replace("\\", ""), SPARE_PATTERN)}


def hold_spares(build, design, path):
    """Release 2.0 has no spare cells, release 2.1 has them."""
    found = len(spare_names(design))
    if build.spares and not found:
        raise InputError(f"{path} holds no {SPARE_PATTERN} cells, and release {build.release} has spares")
    if not build.spares and found:
        raise InputError(f"{path} holds {found} {SPARE_PATTERN} cells, and release {build.release} has none")


def place_report(build):
    """Utilization of the placed partition, with and without its spares."""
    relative = f"{build.levels['partition'][0]}/3_place/place.rpt"
    values = {}
    for number, line in enumerate(build.text(relative).splitlines(), 1):
        match = re.fullmatch(r"([a-z][a-zA-Z ]*?)\s+(-?[\d.]+)(?: (?:um2|%|ns))?", line)
        if not match:
            raise InputError(f"{build.path(relative)}:{number}: unreadable line: {line}")
        values[match.group(1)] = float(match.group(2))
    if "utilization" not in values:
        raise InputError(f"{build.path(relative)} has no utilization")
    if build.spares != ("without spares" in values):
        raise InputError(f"{build.path(relative)} {'lacks' if build.spares else 'has'} a utilization without spares")
    return values["utilization"], values.get("without spares", values["utilization"])


def spine_utilization(build, relative):
    """Standard cells (fill left out) whose centre lies between the west and east partitions,
    over that strip of the core, with and without the spares."""
    macros = build.once(("lef", "top"), lef_library, build, build.levels["top"][0])
    design = layout(build, relative)
    hold_spares(build, design, build.path(relative))
    try:
        boxes = [cell_box(design, macros, name) for name, component in design.components.items()
                 if macros.get(component["master"], {}).get("class") == "BLOCK"]
        middle = (design.die[0] + design.die[2]) / 2
        west = max(box[2] for box in boxes if (box[0] + box[2]) / 2 < middle)
        east = min(box[0] for box in boxes if (box[0] + box[2]) / 2 >= middle)
        height = int(macros.sites[design.rows[0]["site"]][1] * design.units)
    except (ReadError, ValueError, IndexError, KeyError) as error:
        raise InputError(f"{build.path(relative)}: no spine between partitions ({error})") from None
    bottom = min(row["y"] for row in design.rows)
    top = max(row["y"] for row in design.rows) + height
    spares = spare_names(design)
    cells = Decimal(0)
    spare_area = Decimal(0)
    for name, component in design.components.items():
        master = macros.get(component["master"])
        if master is None:
            raise InputError(f"{build.path(relative)}: {name} has a master {component['master']} in no LEF")
        if master["class"] != "CORE" or master["subclass"] == "SPACER":
            continue
        box = cell_box(design, macros, name)
        if west <= (box[0] + box[2]) / 2 <= east:
            area = master["size"][0] * master["size"][1]
            cells += area
            if name in spares:
                spare_area += area
    strip = Decimal(east - west) * Decimal(top - bottom) / design.units / design.units
    return float(100 * cells / strip), float(100 * (cells - spare_area) / strip)


def spares_check(build, level):
    """Clusters, cells, area and reach from the spares check on a level's final layout."""
    folder, _, final = build.levels[level]
    relative = SPARE_REPORTS[folder]
    text = build.text(relative)
    path = build.path(relative)
    build.not_older(relative, f"{folder}/{final}")
    lines = text.splitlines()
    if "SPARES CHECK PASS" not in lines:
        raise InputError(f"{path} does not pass")
    held = [line.split()[1] for line in lines if line.startswith("held ")]
    if len(held) != 1 or not held[0].endswith(f"{folder}/{final}"):
        raise InputError(f"{path} holds another layout than {folder}/{final}")
    total = find(r"^total\s+(\d+) of (\d+) clusters, (\d+) cells of which (\d+) ties, ([\d.]+) um2 \(([\d.]+) % ",
                 text, path)
    reach = find(r"^reach\s+([\d.]+) um at most, (\S+) to (\S+), over (\d+) standard cells", text, path)
    flops = {}
    start = next((index for index, line in enumerate(lines) if line.startswith("flop reach (")), None)
    if start is None:
        raise InputError(f"no flop reach in {path}")
    for line in lines[start + 1:]:
        if not line.startswith(" " * 9):
            break
        match = re.fullmatch(r"\s+(\w+): (\d+) flops, ([\d.]+) um at most, \S+ to (\S+) \((\d+) clusters?\)", line)
        if not match:
            raise InputError(f"{path}: unreadable flop reach line: {line.strip()}")
        flops[match.group(1)] = float(match.group(3))
    if not flops:
        raise InputError(f"no flop reach in {path}")
    figures = {"clusters": int(total.group(1)), "cells": int(total.group(3)), "ties": int(total.group(4)),
               "area": float(total.group(5)), "share": float(total.group(6)), "reach": float(reach.group(1)),
               "flops": flops}

    # After an ECO, the spares that its change table used
    if any(line.startswith("used ") for line in lines):
        used = find(r"^used\s+(\d+) spares by the change table, (\d+) logic spares and flops left: (.*)$", text, path)
        figures["used"] = used.group(3).split()
        figures["left"] = int(used.group(2))
        if len(figures["used"]) != int(used.group(1)):
            raise InputError(f"{path}: {used.group(1)} spares used, and {len(figures['used'])} named")
    return figures


def spare_figures(build, level):
    """False for a release without spares."""
    return build.once(("spares", level), spares_check, build, level) if build.spares else False


def routed_utilization(build):
    """The partition's cells and macros over its core, as sign-off counts them, and without the spares."""
    cells = report_figure(build, "partition", "cell_area_um2")
    macros = report_figure(build, "partition", "macro_area_um2")
    core = report_figure(build, "partition", "core_area_um2")
    spares = spare_figures(build, "partition")
    spare_area = spares["area"] if spares else 0.0
    return 100.0 * (cells + macros) / core, 100.0 * (cells - spare_area + macros) / core


def leaf_skew(build):
    folder, _, final = build.levels["partition"]
    relative = f"{folder}/leaf_skew/leaf_skew.txt"
    lines = build.text(relative).splitlines()
    path = build.path(relative)
    build.not_older(relative, f"{folder}/{final}")
    worst = []
    for number, line in enumerate(lines, 1):
        if number == 1 and line.startswith("SRAM "):
            continue
        match = re.fullmatch(r"\S+\s+\d+(\s+-?[\d.]+){5}", line)
        if match:
            worst.append(float(line.split()[-1]))
        elif line.strip() and line != "LEAF SKEW PASS":
            raise InputError(f"{path}:{number}: unreadable line: {line}")
    if not worst or lines[-1] != "LEAF SKEW PASS":
        raise InputError(f"{path} does not pass")
    return max(worst)


def own_check(build, relative, reader):
    """A figure of the own scripts, which read both levels' sign-off outputs."""
    for level in build.levels:
        build.once(("report", level), signoff_report, build, level)
    build.not_older(relative, *(f"signoff/{run}/report.json" for _, run, _ in build.levels.values()))
    return reader(build.path(relative))


def power_groups(build, level, library, used=frozenset()):
    """A level's workload power by group, in mW, with the number of instances in each, and the
    power of the spare cells and of those among them that an ECO put to use."""
    folder, run, final = build.levels[level]
    relative = f"signoff/{run}/power/instances.tsv"
    text = build.text(relative)
    path = build.path(relative)
    macros = build.once(("lef", level), lef_library, build, folder)
    design = build.once(("def", f"{folder}/{final}"), layout, build, f"{folder}/{final}", ("COMPONENTS", "NETS"))
    hold_spares(build, design, build.path(f"{folder}/{final}"))
    build.once(("report", level), signoff_report, build, level)

    # Cells that drive clock nets
    clock = set()
    for net, use in design.net_uses.items():
        if use != "CLOCK":
            continue
        for instance, pin in design.nets[net]:
            if instance == "PIN":
                continue
            pins = macros.get(design.components[instance]["master"], {}).get("pins", {})
            if pins.get(pin, {}).get("direction") == "OUTPUT":
                clock.add(instance.replace("\\", ""))
    masters = {name.replace("\\", ""): component["master"] for name, component in design.components.items()}

    power = dict.fromkeys(POWER_GROUPS + ("leakage", "spares", "used"), 0.0)
    counts = dict.fromkeys(POWER_GROUPS + ("partitions",), 0)
    lines = text.splitlines()
    if not lines or lines[0].split("\t") != POWER_HEADER:
        raise InputError(f"{path}:1: not the header {' '.join(POWER_HEADER)}")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            internal, switching, leakage, total = (float(value) for value in fields[2:])
        except ValueError:
            fields = []
        if len(fields) != len(POWER_HEADER):
            raise InputError(f"{path}:{number}: unreadable line: {line}")
        name, cell = fields[:2]
        if masters.get(name) != cell:
            raise InputError(f"{path}:{number}: {name} ({cell}) is not in {build.path(f'{folder}/{final}')}")
        master = macros.get(cell)
        if master is None:
            raise InputError(f"{path}:{number}: {cell} is in no LEF")
        if master["class"] == "BLOCK" and cell == PARTITION_MASTER:
            if internal or switching or leakage:
                raise InputError(f"{path}:{number}: partition {name} has power of its own")
            counts["partitions"] += 1
            continue
        if master["class"] == "BLOCK":
            group = "macros"
        elif name in clock:
            group = "clock network"
        elif library.kinds.get(cell, set()) & {"ff", "latch"}:
            group = "registers"
        else:
            group = "combinational"
        power[group] += 1e3 * (internal + switching)
        power["leakage"] += 1e3 * leakage
        counts[group] += 1
        if fnmatch.fnmatchcase(name, SPARE_PATTERN):
            power["spares"] += 1e3 * total
        if name in used:
            power["used"] += 1e3 * total
    power["total"] = sum(power[group] for group in POWER_GROUPS + ("leakage",))
    return power, counts


def partition_counted(build, partition):
    """The top's run counts each partition with the partition run's total, as its note says."""
    report = build.once(("report", "top"), signoff_report, build, "top")
    notes = report.get("checks", {}).get("power", {}).get("notes", [])
    pattern = rf"each {PARTITION_MASTER} counts with the (\d+\.?(\d*)) mW of its own run"
    counted = [match for match in (re.fullmatch(pattern, note) for note in notes) if match]
    path = build.path(f"signoff/{build.levels['top'][1]}/report.json")
    if len(counted) != 1:
        raise InputError(f"{path} does not say how its partitions count")
    if round(partition, len(counted[0].group(2))) != float(counted[0].group(1)):
        raise InputError(f"{path} counts each partition with {counted[0].group(1)} mW, its partition run gives "
                         f"{partition:.3f} mW: the two runs are not of one build")
    return float(counted[0].group(1))


class Collect:
    """Figures of one release. A figure whose input is missing or unreadable is an error, or in a
    partial table a gap."""

    def __init__(self):
        self.errors = []

    def take(self, function, *arguments):
        try:
            return function(*arguments)
        except InputError as error:
            if str(error) not in self.errors:
                self.errors.append(str(error))
            return None
        except OSError as error:
            self.errors.append(f"{getattr(error, 'filename', '')}: {error.strerror}")
            return None


def base_figures(build, library, collect):
    take = collect.take
    figures = {level: {} for level in COMPACT_LEVELS}
    for level in COMPACT_LEVELS:
        here = figures[level]
        here["verdict"] = take(verdict, build, level)
        here["setup"] = take(report_figure, build, level, "setup_slack_ns")
        here["hold"] = take(report_figure, build, level, "hold_slack_ns")
        here["wire"] = take(report_figure, build, level, "wire_length_um")
        here["spares"] = take(spare_figures, build, level)
        here["power"] = take(power_groups, build, level, library)
    figures["partition"]["placed"] = take(place_report, build)
    figures["partition"]["routed"] = take(routed_utilization, build)
    top_folder, _, top_final = COMPACT_LEVELS["top"]
    figures["top"]["placed"] = take(spine_utilization, build, f"{top_folder}/3_place/3_place.def")
    figures["top"]["routed"] = take(spine_utilization, build, f"{top_folder}/{top_final}")
    flat = take(own_check, build, f"{COMPACT_CHECKS}/final/flat_timing.txt", flat_timing)
    figures["flat"] = flat or (None, None)
    figures["insertion"] = take(own_check, build, f"{COMPACT_CHECKS}/final/clock_insertion.txt", insertion)
    figures["drop"] = take(own_check, build, f"{COMPACT_CHECKS}/ir_sum.txt", ir_sum)
    figures["leaf_skew"] = take(leaf_skew, build)
    partition_power = figures["partition"]["power"]
    top_power = figures["top"]["power"]
    figures["chip"] = None
    if partition_power and top_power:
        counted = take(partition_counted, build, partition_power[0]["total"])
        if counted is not None:
            count = top_power[1]["partitions"]
            figures["chip"] = {group: top_power[0][group] + count * partition_power[0][group]
                               for group in partition_power[0]}
            figures["partitions"] = count
    return figures


def text_or_gap(function, *values):
    return "missing" if any(value is None for value in values) else function(*values)


def base_rows(old, new):
    """Figure, release 2.0, release 2.1, change, source."""
    def percent(value):
        return f"{value:.1f}%"

    def points(before, after):
        return f"{after - before:+.1f} pt"

    def ns(value):
        return f"{value:+.3f}"

    def difference(before, after):
        return f"{after - before:+.3f}"

    def change(before, after):
        return f"{100.0 * (after - before) / before:+.1f}%"

    def row(name, source, pick, show, compare=None):
        before, after = pick(old), pick(new)
        yield (name, text_or_gap(show, before), text_or_gap(show, after),
               text_or_gap(compare, before, after) if compare else "", source)

    def part(*keys):
        def pick(figures):
            value = figures
            for key in keys:
                if value is None:
                    return None
                value = value[key]
            return value
        return pick

    partition_run, top_run = (f"signoff/{run}/report.json" for _, run, _ in COMPACT_LEVELS.values())
    place_report_path = f"{COMPACT_LEVELS['partition'][0]}/3_place/place.rpt"
    top_placed = f"{COMPACT_LEVELS['top'][0]}/3_place/3_place.def"
    top_final = f"{COMPACT_LEVELS['top'][0]}/{COMPACT_LEVELS['top'][2]}"
    spares = {level: f"checks/eco_ready/{folder}/spares.rpt" for level, (folder, _, _) in COMPACT_LEVELS.items()}

    yield from row("Sign-off verdict, partition and top", f"{partition_run}, {top_run}",
                   lambda f: (f["partition"]["verdict"], f["top"]["verdict"]) if None not in
                   (f["partition"]["verdict"], f["top"]["verdict"]) else None, lambda v: "{}, {}".format(*v))
    for index, label in ((0, ""), (1, " without spares")):
        yield from row(f"Partition utilization at placement{label}", place_report_path,
                       part("partition", "placed", index), percent, points)
    for index, label in ((0, ""), (1, " without spares")):
        source = partition_run + (f", {spares['partition']}" if index else "")
        yield from row(f"Partition utilization routed{label}", source, part("partition", "routed", index), percent,
                       points)
    for stage, label, source in (("placed", "at placement", top_placed), ("routed", "routed", top_final)):
        for index, spares_label in ((0, ""), (1, " without spares")):
            yield from row(f"Spine utilization {label}{spares_label}", source, part("top", stage, index), percent,
                           points)

    def spare_text(show):
        return lambda spares: "none" if spares is False else show(spares)

    for level in COMPACT_LEVELS:
        yield from row(f"Spare cells, {level}", spares[level], part(level, "spares"), spare_text(
            lambda s: f"{s['cells']:,} in {s['clusters']} clusters ({s['ties']} ties)"))
        yield from row(f"Spare area, {level} (um2)", spares[level], part(level, "spares"), spare_text(
            lambda s: f"{s['area']:,.0f} ({s['share']:.2f}% of other cells)"))
    for level, label in (("partition", "partition"), ("top", "top spine")):
        yield from row(f"Reach, {label} (um)", spares[level], part(level, "spares"), spare_text(
            lambda s: f"{s['reach']:.1f}"))
        yield from row(f"Flop reach, {label} (um)", spares[level], part(level, "spares"), spare_text(
            lambda s: ", ".join(f"{clock} {value:.1f}" for clock, value in sorted(s["flops"].items()))))

    flat_source = f"{COMPACT_CHECKS}/final/flat_timing.txt"
    for index, kind in enumerate(("setup", "hold")):
        yield from row(f"{kind.capitalize()}, partition (ns)", partition_run, part("partition", kind), ns, difference)
        yield from row(f"{kind.capitalize()}, top (ns)", top_run, part("top", kind), ns, difference)
        yield from row(f"{kind.capitalize()}, flat (ns)", flat_source, part("flat", index), ns, difference)
    insertion_source = f"{COMPACT_CHECKS}/final/clock_insertion.txt"
    yield from row("Insertion at the slow corner (ns)", insertion_source, part("insertion"),
                   lambda v: f"{v[0]:.3f} to {v[1]:.3f}")
    yield from row("Skew at the slow corner (ns)", insertion_source, part("insertion", 2), lambda v: f"{v:.3f}",
                   difference)
    yield from row("SRAM leaf skew, worst (ns)", f"{COMPACT_LEVELS['partition'][0]}/leaf_skew/leaf_skew.txt",
                   part("leaf_skew"), lambda v: f"{v:.3f}", difference)
    yield from row("Static drop, partition plus top, VDD and VSS", f"{COMPACT_CHECKS}/ir_sum.txt", part("drop"),
                   lambda v: f"{v['VDD']:.3f}%, {v['VSS']:.3f}%")
    for level, source in (("partition", partition_run), ("top", top_run)):
        yield from row(f"Wire length, {level} (um)", source, part(level, "wire"), lambda v: f"{v:,.0f}", change)


def power_rows(old, new):
    """Group, then partition, top cells and chip of each release, and the chip's change."""
    def pick(figures, level, group):
        if level == "chip":
            return figures["chip"][group] if figures["chip"] else None
        power = figures[level]["power"]
        return power[0][group] if power else None

    for group, label in (("clock network", "Clock network"), ("registers", "Registers"),
                         ("combinational", "Combinational"), ("macros", "Macros"), ("leakage", "Leakage"),
                         ("total", "Total"), ("spares", "Of which spare cells")):
        cells = [label]
        for level in ("partition", "top", "chip"):
            for figures in (old, new):
                value = pick(figures, level, group)
                cells.append("missing" if value is None else f"{value:.3f}")
        before, after = pick(old, "chip", group), pick(new, "chip", group)
        if before is None or after is None:
            cells.append("missing")
        elif before == 0:
            cells.append("")
        else:
            cells.append(f"{100.0 * (after - before) / before:+.1f}%")
        yield tuple(cells)


def grid(header, lines):
    widths = [max(len(row[index]) for row in lines + [header]) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    out = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    out += ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in lines]
    return out + [rule]


def counts_text(figures, release):
    parts = []
    for level in COMPACT_LEVELS:
        if figures[level]["power"]:
            counts = figures[level]["power"][1]
            what = "clock-network cells and {:,} registers" if not parts else "and {:,}"
            parts.append(f"{counts['clock network']:,} {what.format(counts['registers'])} in the {level}")
    return f"Release {release} has {', '.join(parts)}." if parts else ""


def base_document(old, new, old_run, new_run, command, gaps):
    power_source = ", ".join(f"signoff/{run}/power/instances.tsv" for _, run, _ in COMPACT_LEVELS.values())
    defs = ", ".join(f"{folder}/{final}" for folder, _, final in COMPACT_LEVELS.values())
    counted = old.get("partitions") or new.get("partitions")
    counted = NUMBERS.get(counted, str(counted)) if counted else "several"
    out = [f".. Generated by scripts/release_table.py ({command}) from the build of {old_run} and the build of "
           f"{new_run}; do not edit."]
    if gaps:
        out.append(f".. Partial: {gaps} inputs missing or unreadable; not for the repository.")
    out += ["", "Release 2.0 and release 2.1", "---------------------------", ""]
    out.append("Release 2.0 is the compact partition and top without spare cells, release 2.1 the same levels "
               "with them. The source of each figure is a path in the build folder of its release.")
    out.append("")
    header = ("Figure", "Release 2.0", "Release 2.1", "Change", "Source")
    out += grid(header, list(base_rows(old, new)))
    out += ["", "Workload power by group", "~~~~~~~~~~~~~~~~~~~~~~~", ""]
    out.append(f"Figures in mW from {power_source}, with the clock nets of {defs}.")
    out.append("")
    header = ("Group", "Partition 2.0", "Partition 2.1", "Top cells 2.0", "Top cells 2.1", "Chip 2.0", "Chip 2.1",
              "Chip change")
    out += grid(header, list(power_rows(old, new)))
    notes = [
        "Utilization is the area of the standard cells and macros over the core, fill cells left out. The "
        "partition's placed figures are those of its placement report, and the routed ones sign-off's cell and "
        "macro area over the core. The spine is the strip of the top's core between the west and east "
        "partitions, and a cell counts in it when its centre lies there. Without spares, the cells named "
        f"``{SPARE_PATTERN}`` are taken off.",
        "Reach is the worst Manhattan distance from a standard cell's centre to the nearest spare cluster, and "
        "flop reach the worst distance from a flop to the nearest cluster with a spare flop on the same clock, "
        "both from the spares check on the final layout. The top's figures are taken over the spine.",
        "Setup is the worst slack at the slow corner in functional mode, and hold the worst over both modes and "
        "three corners. Flat figures come from the own flat timing of the top with its four partitions, and "
        "insertion and skew from the own clock insertion check over every flop and SRAM clock pin.",
        "Each instance's internal and switching power goes to one group, and its leakage to the leakage row. "
        "The clock network is every standard cell whose output drives a net that the final DEF marks "
        "``USE CLOCK``: the tree's buffers and inverters, the SRAM clock leaf buffers, the clock gates and the "
        "delay cells at the clock roots. Registers are the other cells that have a flip-flop or latch in the "
        "typical Liberty, macros the SRAMs, and combinational every other cell. " + " ".join(
            text for text in (counts_text(old, "2.0"), counts_text(new, "2.1")) if text),
        f"The top's power run lists its {counted} partitions as blocks without power of their own and counts each "
        "with its partition run's total. The top cells column is the top's own cells, and the chip column adds "
        f"{counted} times the partition to them, as the top run does for its total.",
    ]
    out += ["", "Notes", "~~~~~", ""]
    for note in notes:
        out += textwrap.wrap(note, 100, break_on_hyphens=False) + [""]
    return "\n".join(out).rstrip() + "\n"


def compare_base(args):
    (old_release, old_folder), (new_release, new_folder) = args.old, args.new
    uses = {release: [] for release in (old_release, new_release)}
    for release, folder, path in args.use:
        if release not in uses:
            print(f"FAIL --use names release {release}, which is not compared")
            return 1
        uses[release].append((folder.strip("/"), path))
    try:
        library = Library([args.liberty])
    except OSError as error:
        print(f"FAIL missing input: {error.filename}")
        return 1
    if not library.kinds:
        print(f"FAIL {args.liberty} holds no cells")
        return 1
    collect = Collect()
    builds = (Build(old_release, old_folder, uses[old_release]), Build(new_release, new_folder, uses[new_release]))
    old, new = (base_figures(build, library, collect) for build in builds)
    for error in collect.errors:
        print(f"FAIL {error}")
    if collect.errors and not args.partial:
        return 1
    Path(args.output).write_text(base_document(old, new, args.old_run, args.new_run, args.command,
                                               len(collect.errors)))
    print(f"wrote {args.output}" + (f", partial: {len(collect.errors)} inputs missing" if collect.errors else ""))
    return 0


# Release 2.1 against release 2.2, the metal-only ECO on the routed 2.1 top, from one build. The
# partition is the same run in both, so its figures are read once for each release and must agree.
FROZEN_FIGURES = ("cells_added", "cells_removed", "cells_resized", "cells_moved", "nets_rerouted")
CHANGE_TABLE = "eco2/final/change_table.tsv"
CHANGE_HEADER = ["spare", "master", "pin", "old_net", "new_net"]
MASK_TABLE = "eco2/final/mask_list.tsv"
MASK_LIST = "eco2/final/mask_list.txt"
MASK_VERDICT = "checks/mask/mask_compare.txt"
MASK_HEADER = ["layer", "gds", "mask", "may_change", "in_reference", "in_changed", "xor_shapes", "xor_area_um2",
               "labels_changed"]
TIE_KINDS = ("sg13g2_tiehi", "sg13g2_tielo")


def spare_kinds(build):
    """Every spare cell of the top's final layout with its master."""
    folder, _, final = build.levels["top"]
    relative = f"{folder}/{final}"
    design = build.once(("def", relative), layout, build, relative, ("COMPONENTS", "NETS"))
    hold_spares(build, design, build.path(relative))
    return {name.replace("\\", ""): design.components[name]["master"] for name in spare_names(design)}


def frozen_figures(build):
    """What sign-off's frozen check counted against the start layout."""
    report = build.once(("report", "top"), signoff_report, build, "top")
    path = build.path(f"signoff/{build.levels['top'][1]}/report.json")
    frozen = report.get("checks", {}).get("frozen", {})
    if frozen.get("status") != "pass":
        raise InputError(f"{path}: the frozen check did not pass ({frozen.get('status', 'no status')})")
    figures = {}
    for name in FROZEN_FIGURES:
        value = frozen.get("figures", {}).get(name, {}).get("value")
        if not isinstance(value, (int, float)):
            raise InputError(f"{path} has no frozen figure {name}")
        figures[name] = int(value)
    return figures


def change_table(build, spares):
    """Spare cells that the ECO put to use, from its change table, each held to the layout. The
    table also moves pins of other cells, such as the read-data flop and the loads that a spare
    buffer takes over, and a spare pin that was on no net has the old net "-"."""
    relative = CHANGE_TABLE
    path = build.path(relative)
    lines = build.text(relative).splitlines()
    if not lines or lines[0].split("\t") != CHANGE_HEADER:
        raise InputError(f"{path}:1: not the header {' '.join(CHANGE_HEADER)}")
    top = build.levels["top"]
    used = {}
    nets = set()
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(CHANGE_HEADER) or not all(fields):
            raise InputError(f"{path}:{number}: unreadable line: {line}")
        cell, master, _, old, new = fields
        cell = cell.replace("\\", "")
        if fnmatch.fnmatchcase(cell, SPARE_PATTERN):
            if cell not in spares:
                raise InputError(f"{path}:{number}: {cell} is no spare cell of {build.path(f'{top[0]}/{top[2]}')}")
            if spares[cell] != master:
                raise InputError(f"{path}:{number}: {cell} is {master} here and {spares[cell]} in the layout")
            used[cell] = master
        nets.update(net for net in (old, new) if net != "-")
    if not used:
        raise InputError(f"{path} names no spare cell")
    return {"used": used, "pins": len(lines) - 1, "nets": len(nets)}


def mask_list(build):
    """Masks that differ between the two releases' chips, from the mask comparison's table, held
    to its list and its verdict on these two GDS files."""
    gds = ("eco2/final/edu_top.gds", "top_compact/final/edu_top.gds")
    for relative in (MASK_TABLE, MASK_LIST, MASK_VERDICT):
        build.not_older(relative, *gds)
    verdict_path = build.path(MASK_VERDICT)
    verdict = build.text(MASK_VERDICT)
    files = find(r"^Mask comparison of (\S+) against (\S+), ", verdict, verdict_path)
    if not (files.group(1).endswith(gds[0]) and files.group(2).endswith(gds[1])):
        raise InputError(f"{verdict_path} compares {files.group(1)} with {files.group(2)}, not {gds[0]} with {gds[1]}")
    if not re.search(r"^MASK COMPARE PASS: ", verdict, re.MULTILINE):
        raise InputError(f"{verdict_path} does not pass")

    path = build.path(MASK_TABLE)
    lines = build.text(MASK_TABLE).splitlines()
    if lines[0].split("\t") != MASK_HEADER:
        raise InputError(f"{path}:1: not the header {' '.join(MASK_HEADER)}")
    changed, layers = [], 0
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            shapes, labels = int(fields[6]), int(fields[8])
        except (IndexError, ValueError):
            fields = []
        if len(fields) != len(MASK_HEADER):
            raise InputError(f"{path}:{number}: unreadable line: {line}")
        if shapes or labels:
            layers += 1
            if fields[2] not in changed:
                changed.append(fields[2])
    if len(lines) < 2:
        raise InputError(f"{path} compares no layer")

    listing = find(r"^Masks to re-make: (.*)$", build.text(MASK_LIST), build.path(MASK_LIST)).group(1)
    if listing != (", ".join(changed) or "none"):
        raise InputError(f"{build.path(MASK_LIST)} lists {listing}, and {path} gives {', '.join(changed) or 'none'}")
    return {"changed": changed, "layers": layers, "compared": len(lines) - 1}


def eco_figures(build, library, collect, used=frozenset()):
    """One release's figures. Release 2.2 takes its used spares from its change table, and release
    2.1 is given them, so that both count the power of the same cells."""
    take = collect.take
    figures = {level: {} for level in build.levels}
    figures["kinds"] = take(build.once, "kinds", spare_kinds, build)
    figures["flops"] = {kind for kind in (figures["kinds"] or {}).values()
                        if library.kinds.get(kind, set()) & {"ff", "latch"}}
    if build.release == "2.2":
        figures["frozen"] = take(frozen_figures, build)
        figures["masks"] = take(mask_list, build)
        figures["change"] = take(change_table, build, figures["kinds"]) if figures["kinds"] else None
    if figures.get("change"):
        used = frozenset(figures["change"]["used"])
    for level in build.levels:
        here = figures[level]
        here["verdict"] = take(verdict, build, level)
        here["setup"] = take(report_figure, build, level, "setup_slack_ns")
        here["hold"] = take(report_figure, build, level, "hold_slack_ns")
        here["wire"] = take(report_figure, build, level, "wire_length_um")
        here["spares"] = take(spare_figures, build, level)
        here["power"] = take(power_groups, build, level, library, used)
    flat = take(own_check, build, f"{build.checks}/final/flat_timing.txt", flat_timing)
    figures["flat"] = flat or (None, None)
    figures["chip"] = None
    partition_power, top_power = figures["partition"]["power"], figures["top"]["power"]
    if partition_power and top_power:
        if take(partition_counted, build, partition_power[0]["total"]) is not None:
            count = top_power[1]["partitions"]
            figures["chip"] = {group: top_power[0][group] + count * partition_power[0][group]
                               for group in partition_power[0]}
            figures["partitions"] = count
    return figures


def same_partition(old, new, collect):
    """Both releases read the one partition run."""
    for key in ("verdict", "setup", "hold", "wire", "spares"):
        if old["partition"][key] is not None and new["partition"][key] is not None \
                and old["partition"][key] != new["partition"][key]:
            collect.errors.append(f"the partition's {key} differs between releases 2.1 and 2.2 of one build")


def same_spares(old, new, collect):
    """The ECO neither adds, removes nor resizes a spare, and its spares check used those of the
    change table."""
    report = new["top"]["spares"]
    if report and new["change"] and new["kinds"]:
        source = SPARE_REPORTS[ECO2_LEVELS["top"][0]]
        if "used" not in report:
            collect.errors.append(f"{source} was not run with the change table")
        elif set(report["used"]) != set(new["change"]["used"]):
            collect.errors.append(f"{source} used {' '.join(sorted(report['used']))}, and {CHANGE_TABLE} "
                                  f"{' '.join(sorted(new['change']['used']))}")
        elif report["left"] != left_count(new)[0]:
            collect.errors.append(f"{source} leaves {report['left']} spares, and the layout {left_count(new)[0]}")
    if old["kinds"] is None or new["kinds"] is None:
        return
    for name in sorted(set(old["kinds"]) ^ set(new["kinds"])):
        collect.errors.append(f"spare {name} is in only one release's top")
    for name in sorted(set(old["kinds"]) & set(new["kinds"])):
        if old["kinds"][name] != new["kinds"][name]:
            collect.errors.append(f"spare {name} is {old['kinds'][name]} in 2.1 and {new['kinds'][name]} in 2.2")


def signed(value, places):
    """A difference with its sign, and no sign on a zero."""
    text = f"{value:+,.{places}f}"
    return "0" if float(text.replace(",", "")) == 0 else text


def eco_rows(old, new):
    """Figure, release 2.1, release 2.2, change, source."""
    partition_run = f"signoff/{ECO2_LEVELS['partition'][1]}/report.json"
    top_runs = [f"signoff/{levels['top'][1]}/report.json" for levels in (COMPACT_LEVELS, ECO2_LEVELS)]
    spare_reports = [SPARE_REPORTS[levels["top"][0]] for levels in (COMPACT_LEVELS, ECO2_LEVELS)]
    defs = [f"{levels['top'][0]}/{levels['top'][2]}" for levels in (COMPACT_LEVELS, ECO2_LEVELS)]
    first_layout = "new layout"

    def row(name, sources, show, compare=None, pick=None, fixed_old=None):
        before = fixed_old if fixed_old is not None else text_or_gap(show, pick(old))
        after = text_or_gap(show, pick(new))
        changed = text_or_gap(compare, pick(old), pick(new)) if compare and fixed_old is None else ""
        return (name, before, after, changed, ", ".join(dict.fromkeys(sources)))

    def part(*keys):
        def pick(figures):
            value = figures
            for key in keys:
                if value is None:
                    return None
                value = value[key]
            return value
        return pick

    def ns(value):
        return f"{value:+.3f}"

    def difference(places):
        return lambda before, after: signed(after - before, places)

    def both(figures):
        pair = (figures["partition"]["verdict"], figures["top"]["verdict"])
        return None if None in pair else pair

    yield row("Sign-off verdict, partition and top", [partition_run] + top_runs, lambda v: "{}, {}".format(*v),
              pick=both)
    flat_sources = [f"{checks}/final/flat_timing.txt" for checks in (COMPACT_CHECKS, ECO2_CHECKS)]
    for index, kind in enumerate(("setup", "hold")):
        yield row(f"{kind.capitalize()}, partition (ns)", [partition_run], ns, difference(3), part("partition", kind))
        yield row(f"{kind.capitalize()}, top (ns)", top_runs, ns, difference(3), part("top", kind))
        yield row(f"{kind.capitalize()}, flat (ns)", flat_sources, ns, difference(3), part("flat", index))
    yield row("Workload power, chip (mW)", [f"signoff/{run}/power/instances.tsv" for run in
                                            (ECO2_LEVELS["partition"][1], COMPACT_LEVELS["top"][1],
                                             ECO2_LEVELS["top"][1])],
              lambda v: f"{v:.3f}", difference(3), part("chip", "total"))
    yield row("Wire length, top (um)", top_runs, lambda v: f"{v:,.0f}", difference(0), part("top", "wire"))
    yield row("Cells added, removed, resized, moved", top_runs[1:],
              lambda f: "{}, {}, {}, {}".format(*(f[name] for name in FROZEN_FIGURES[:4])),
              pick=part("frozen"), fixed_old=first_layout)
    yield row("Nets rerouted", top_runs[1:], lambda f: f"{f['nets_rerouted']}", pick=part("frozen"),
              fixed_old=first_layout)
    yield row("Masks changed", [MASK_TABLE, MASK_LIST],
              lambda m: f"{len(m['changed'])}: {', '.join(m['changed'])}" if m["changed"] else "none",
              pick=part("masks"), fixed_old="every mask (" + first_layout + ")")
    yield row("GDS layers changed", [MASK_TABLE], lambda m: f"{m['layers']} of {m['compared']}", pick=part("masks"),
              fixed_old="every layer (" + first_layout + ")")
    yield row("Pins moved, nets changed", [CHANGE_TABLE], lambda c: f"{c['pins']}, {c['nets']}",
              pick=part("change"), fixed_old=first_layout)
    yield row("Spare cells used, top", [CHANGE_TABLE, defs[1]], lambda f: used_text(f), pick=lambda f: f,
              fixed_old="none")
    yield row("Spare cells left, top", defs + [CHANGE_TABLE], lambda f: left_text(f), pick=lambda f: f)
    yield row("Reach, partition (um)", [SPARE_REPORTS[ECO2_LEVELS["partition"][0]]], lambda v: f"{v:.1f}",
              difference(1), part("partition", "spares", "reach"))
    yield row("Reach, top spine (um)", spare_reports, lambda v: f"{v:.1f}", difference(1),
              part("top", "spares", "reach"))
    yield row("Flop reach, top spine (um)", spare_reports,
              lambda flops: ", ".join(f"{clock} {value:.1f}" for clock, value in sorted(flops.items())),
              pick=part("top", "spares", "flops"))


def used_text(figures):
    used = figures["change"]["used"]
    flops = sum(1 for kind in used.values() if kind in figures["flops"])
    return f"{len(used)} ({flops} flop{'s' if flops != 1 else ''}, {len(used) - flops} logic)"


def left_count(figures):
    """Logic spares and flops left, the flops among them, and the ties."""
    used = figures["change"]["used"] if figures.get("change") else {}
    kinds = figures["kinds"]
    ties = sum(1 for kind in kinds.values() if kind in TIE_KINDS)
    flops = sum(1 for name, kind in kinds.items() if kind in figures["flops"] and name not in used)
    return len(kinds) - ties - len(used), flops, ties


def left_text(figures):
    return "{:,} ({} flops) and {} ties".format(*left_count(figures))


def kind_rows(old, new):
    """Kind, placed in 2.1, used by ECO 2, left in 2.2."""
    used = new["change"]["used"]
    placed = {}
    for kind in new["kinds"].values():
        if kind not in TIE_KINDS:
            placed[kind] = placed.get(kind, 0) + 1
    taken = {}
    for kind in used.values():
        taken[kind] = taken.get(kind, 0) + 1
    for kind in sorted(placed):
        yield (kind, str(placed[kind]), str(taken.get(kind, 0)), str(placed[kind] - taken.get(kind, 0)))
    total = sum(placed.values())
    yield ("All logic and flops", str(total), str(len(used)), str(total - len(used)))


def eco_power_rows(old, new):
    """Group, partition, top cells of each release, chip of each release, and the chip's change."""
    for group, label in (("clock network", "Clock network"), ("registers", "Registers"),
                         ("combinational", "Combinational"), ("macros", "Macros"), ("leakage", "Leakage"),
                         ("total", "Total"), ("spares", "Of which spare cells"),
                         ("used", "Of which the spares that ECO 2 uses")):
        values = [old["partition"]["power"][0][group], old["top"]["power"][0][group],
                  new["top"]["power"][0][group], old["chip"][group], new["chip"][group]]
        yield tuple([label] + [f"{value:.3f}" for value in values] + [signed(values[4] - values[3], 3)])


def eco_document(old, new, run, command):
    out = [f".. Generated by scripts/release_table.py ({command}) from the build of {run}; do not edit.", "",
           "Release 2.1 and release 2.2", "---------------------------", ""]
    out += textwrap.wrap(
        "Release 2.2 is the routed top of release 2.1 with STATUS bit 7 (overrun) added in metal and vias "
        "from its spare cells, over the same four partitions. Both columns come from one build, so the "
        "partition's figures are the same sign-off run in each. The source of each figure is a path in that "
        "build folder. Where a row names two sources of one kind, the first is release 2.1's and the second "
        "release 2.2's.", 100, break_on_hyphens=False)
    out.append("")
    out += grid(("Figure", "Release 2.1", "Release 2.2", "Change", "Source"), list(eco_rows(old, new)))

    out += ["", "Spare cells of the top by kind", "~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~", ""]
    defs = ", ".join(f"{levels['top'][0]}/{levels['top'][2]}" for levels in (COMPACT_LEVELS, ECO2_LEVELS))
    out += textwrap.wrap(f"Cells named ``{SPARE_PATTERN}`` in {defs}, ties left out, and the cells that "
                         f"{CHANGE_TABLE} names.", 100, break_on_hyphens=False)
    out.append("")
    out += grid(("Kind", "Placed in 2.1", "Used by ECO 2", "Left in 2.2"), list(kind_rows(old, new)))

    out += ["", "Workload power by group", "~~~~~~~~~~~~~~~~~~~~~~~", ""]
    power_source = ", ".join(f"signoff/{run}/power/instances.tsv" for run in
                             (ECO2_LEVELS["partition"][1], COMPACT_LEVELS["top"][1], ECO2_LEVELS["top"][1]))
    out += textwrap.wrap(f"Figures in mW from {power_source}, with the clock nets of each release's final DEF.",
                         100, break_on_hyphens=False)
    out.append("")
    out += grid(("Group", "Partition", "Top cells 2.1", "Top cells 2.2", "Chip 2.1", "Chip 2.2", "Chip change"),
                list(eco_power_rows(old, new)))

    counted = NUMBERS.get(new.get("partitions"), str(new.get("partitions")))
    notes = [
        "Setup is the worst slack at the slow corner in functional mode, and hold the worst over both modes and "
        "three corners. Flat figures come from the own flat timing of the top with its four partitions.",
        "Release 2.1 was placed and routed anew, so the figures of a change do not apply to it. Cells "
        "added, removed, resized and moved and nets rerouted are those of sign-off's frozen check, which "
        "compares the final layout of release 2.2 with the routed top of release 2.1. The masks changed are "
        "those of the GDS layers on which the two releases' chips differ, with the partitions merged, as the "
        "mask comparison lists them. The change table lists every pin that the ECO moved from one net to "
        "another, of spare cells and of the cells whose loads or data the change takes over, and a net "
        "counts as changed when it gains or loses a pin there.",
        "A spare cell counts as used when the change table names one of its pins. Reach is the worst Manhattan "
        "distance from a standard cell's centre to the nearest spare cluster, and flop reach the worst distance "
        "from a flop to the nearest cluster with a spare flop on the same clock, both from the spares check on "
        "the final layout and taken over the spine on the top.",
        "Each instance's internal and switching power goes to one group, and its leakage to the leakage row. "
        "The clock network is every standard cell whose output drives a net that the final DEF marks "
        "``USE CLOCK``, registers are the other cells with a flip-flop or latch in the typical Liberty, macros "
        "the SRAMs, and combinational every other cell. Spare cells, and among them those that ECO 2 uses, "
        "are also counted with their total power, leakage included, in both releases. "
        f"The top's power run counts each of its {counted} partitions with the partition run's total, and the "
        f"chip column adds {counted} times the partition to the top's own cells.",
    ]
    out += ["", "Notes", "~~~~~", ""]
    for note in notes:
        out += textwrap.wrap(note, 100, break_on_hyphens=False) + [""]
    return "\n".join(out).rstrip() + "\n"


def compare_eco(args):
    (old_release, old_folder), (new_release, new_folder) = args.old, args.new
    if Path(old_folder).resolve() != Path(new_folder).resolve():
        print(f"FAIL 2.1 against 2.2 is read from one build, not {old_folder} and {new_folder}")
        return 1
    uses = {release: [] for release in (old_release, new_release)}
    for release, folder, path in args.use:
        if release not in uses:
            print(f"FAIL --use names release {release}, which is not compared")
            return 1
        uses[release].append((folder.strip("/"), path))
    try:
        library = Library([args.liberty])
    except OSError as error:
        print(f"FAIL missing input: {error.filename}")
        return 1
    if not library.kinds:
        print(f"FAIL {args.liberty} holds no cells")
        return 1
    collect = Collect()
    builds = (Build(old_release, old_folder, uses[old_release]), Build(new_release, new_folder, uses[new_release]))
    new = eco_figures(builds[1], library, collect)
    old = eco_figures(builds[0], library, collect, frozenset(new["change"]["used"]) if new["change"] else frozenset())
    same_partition(old, new, collect)
    same_spares(old, new, collect)
    for error in collect.errors:
        print(f"FAIL {error}")
    if collect.errors:
        return 1
    Path(args.output).write_text(eco_document(old, new, args.run, args.command))
    print(f"wrote {args.output}")
    return 0

# Release 2.2 against release 3.0, each from its own build and its own power analysis
SLOW_CORNER = "slow_1p08V_125C"
UNIT_COLUMNS = ("clock_network_mw", "registers_mw", "combinational_mw", "macros_mw", "leakage_mw", "total_mw")
GROUP_LABELS = ("Clock network", "Registers", "Combinational", "SRAMs", "Leakage", "Total")
L4_TOLERANCE_MW = 0.001
RELEASE_TEXT = {"2.2": "the compact partition with the top after ECO 2",
                "3.0": "the low-power spin of both levels on release 2.0's outline",
                "4.0": "the 135 MHz speed grade of release 3.0 on the same outline",
                "4.1": "release 4.0's top laid out again on the same RTL, partition layout and outline, with "
                       "the partition's views timed on sign-off's extraction and the drain outputs padded to "
                       "0.05 ns of hold in place of 0.10 ns"}


def chip_power(build):
    """The top run's total against its own cells plus each partition at the partition run's total
    (design review, row L4)."""
    top_run, partition_run = build.levels["top"][1], build.levels["partition"][1]
    relative = f"signoff/{top_run}/power/instances.tsv"
    path = build.path(relative)
    lines = build.text(relative).splitlines()
    if not lines or lines[0].split("\t") != POWER_HEADER:
        raise InputError(f"{path}:1: not the header {' '.join(POWER_HEADER)}")
    own = 0.0
    partitions = 0
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            total = float(fields[5]) if len(fields) == len(POWER_HEADER) else None
        except ValueError:
            total = None
        if total is None:
            raise InputError(f"{path}:{number}: unreadable line: {line}")
        if fields[1] == PARTITION_MASTER:
            partitions += 1
        else:
            own += 1e3 * total
    if not partitions:
        raise InputError(f"{path} holds no {PARTITION_MASTER}")
    top = report_figure(build, "top", "power_mw")
    partition = report_figure(build, "partition", "power_mw")
    if abs(top - own - partitions * partition) > L4_TOLERANCE_MW:
        raise InputError(f"signoff/{top_run} gives {top:.3f} mW, and its own cells {own:.3f} mW plus {partitions} x "
                         f"the {partition:.3f} mW of signoff/{partition_run} make {own + partitions * partition:.3f} "
                         f"mW: the two runs are not of one build (design review, row L4)")
    return {"total": top, "own": own, "partition": partition, "partitions": partitions}


def unit_power(build, folder, level):
    """A level's power by unit and group from its power analysis, held to its sign-off run."""
    relative = f"{folder}/{level}_units.tsv"
    path = build.path(relative)
    lines = [line for line in build.text(relative).splitlines() if not line.startswith("#")]
    header = ["unit", "cells"] + list(UNIT_COLUMNS) + ["traced_buffers_mw"]
    if not lines or lines[0].split("\t") != header:
        raise InputError(f"{path}: not the header {' '.join(header)}")
    units = {}
    for line in lines[1:]:
        fields = line.split("\t")
        try:
            units[fields[0]] = [float(value) for value in fields[2:8]]
        except (ValueError, IndexError):
            raise InputError(f"{path}: unreadable line: {line}") from None
    if "total" not in units:
        raise InputError(f"{path} has no total")
    figure = report_figure(build, level, "power_mw")
    if abs(units["total"][5] - figure) > 0.0015:
        raise InputError(f"{path} totals {units['total'][5]:.3f} mW and signoff/{build.levels[level][1]} "
                         f"{figure:.3f} mW: the analysis is of another run")
    checks = f"{folder}/checks.tsv"
    for line in build.text(checks).splitlines()[2:]:
        if not line.endswith("\tpass"):
            raise InputError(f"{build.path(checks)}: {line}")
    return units


def read_offsets(build):
    """Each corner's clock offset of the read-data flops against their SRAM (the flop's late arrival
    less the SRAM's), lowest and highest over the four banks, with the window that the check
    held them to. Release 4.0's check writes one report a corner; earlier ones wrote the leaf skew
    of the slow corner, whose earliest and latest columns are the same offset."""
    folder, _, final = build.levels["partition"]
    corners = ("slow", "typ", "fast")
    reports = [f"{folder}/leaf_skew/leaf_skew_{corner}.txt" for corner in corners]
    if not any(build.path(relative).is_file() for relative in reports):
        return {"slow": (*leaf_offsets(build, f"{folder}/leaf_skew/leaf_skew.txt", f"{folder}/{final}"), None)}
    offsets = {}
    for corner, relative in zip(corners, reports):
        path = build.path(relative)
        lines = build.text(relative).splitlines()
        build.not_older(relative, f"{folder}/{final}")
        window = re.fullmatch(rf"corner {corner}, window (-?[\d.]+) to (-?[\d.]+) ns", lines[0]) if lines else None
        if window is None:
            raise InputError(f"{path}:1: no window of the {corner} corner")
        if lines[-1] != "READ OFFSET PASS":
            raise InputError(f"{path} does not pass")
        found = []
        for number, line in enumerate(lines[2:-1], 3):
            if not line.strip():
                continue
            fields = line.split()
            try:
                found.append((float(fields[3]), float(fields[4])))
            except (IndexError, ValueError):
                raise InputError(f"{path}:{number}: unreadable line: {line}") from None
            if len(fields) != 6:
                raise InputError(f"{path}:{number}: unreadable line: {line}")
        if not found:
            raise InputError(f"{path} lists no SRAM")
        offsets[corner] = (min(low for low, _ in found), max(high for _, high in found),
                           (float(window.group(1)), float(window.group(2))))
    return offsets


def leaf_offsets(build, relative, final):
    """Lowest and highest offset of a leaf-skew report of the slow corner."""
    lines = build.text(relative).splitlines()
    path = build.path(relative)
    build.not_older(relative, final)
    found = []
    for number, line in enumerate(lines, 1):
        if number == 1 and line.startswith("SRAM "):
            continue
        if re.fullmatch(r"\S+\s+\d+(\s+-?[\d.]+){5}", line):
            found.append((float(line.split()[3]), float(line.split()[4])))
        elif line.strip() and line != "LEAF SKEW PASS":
            raise InputError(f"{path}:{number}: unreadable line: {line}")
    if not found or lines[-1] != "LEAF SKEW PASS":
        raise InputError(f"{path} does not pass")
    return min(low for low, _ in found), max(high for _, high in found)


def event_energy(build, chip):
    """The workload's energy per event: the chip's power over the event rate at the signed-off
    core_clk period."""
    period = report_figure(build, "top", "period_core_clk_ns")
    rate = report_figure(build, "top", "bench_events_per_kcycle") / 1000.0
    if rate <= 0 or period <= 0:
        top_run = build.levels["top"][1]
        raise InputError(f"{build.path(f'signoff/{top_run}/report.json')} gives no event rate")
    return {"period": period, "clock": 1000.0 / period, "rate": rate, "events": 1000.0 * rate / period,
            "energy": chip["total"] * period / rate}


FAST_CORNER = "fast_1p32V_m40C"
SPEED_LEVELS = ("partition", "top", "flat")
SPEED_TOLERANCE_NS = 0.002


def speed_figures(build, root, flat):
    """Every setup and hold endpoint of the functional mode at the slow and fast corners, placed in
    a unit and a kind by the speed analysis, from its sessions of this release's layouts at the
    release's own period. The partition's worst setup must be its sign-off run's, and the flat one
    that of the own flat timing, so that the sessions are of the same layouts and constraints."""
    label = f"{report_figure(build, 'top', 'period_core_clk_ns'):.3f}"
    folder = Path(root) / label
    reports = {level: build.path(f"signoff/{run}/report.json") for level, (_, run, _) in build.levels.items()}
    sessions = {}
    for level in SPEED_LEVELS:
        for corner in (SLOW_CORNER, FAST_CORNER):
            path = folder / level / f"func_{corner}"
            try:
                run = speed_analysis.Run(f"{level}/{label}/func/{corner}", path)
            except speed_analysis.Failure as failure:
                raise InputError(f"speed analysis: {failure}") from None
            summary = path / "summary.txt"
            for report in ([reports["partition"]] if level == "partition" else reports.values()):
                if summary.stat().st_mtime < report.stat().st_mtime:
                    raise InputError(f"{summary} is older than {report}, so it timed an earlier layout")
            sessions[level, corner] = run
    worst = speed_analysis.worst_of(sessions["partition", SLOW_CORNER].ends["setup"])
    signed = report_figure(build, "partition", f"setup_slack_func_{SLOW_CORNER}_ns")
    if abs(worst - signed) > SPEED_TOLERANCE_NS:
        raise InputError(f"{folder}/partition gives the partition {worst:+.3f} ns of setup, and its sign-off run "
                         f"{signed:+.3f} ns: the sessions are of another layout or other constraints")
    worst = speed_analysis.worst_of(sessions["flat", SLOW_CORNER].ends["setup"])
    if flat is not None and abs(worst - flat) > SPEED_TOLERANCE_NS:
        raise InputError(f"{folder}/flat gives {worst:+.3f} ns of setup, and the own flat timing {flat:+.3f} ns: the "
                         f"sessions are of another layout or other constraints")
    return {"period": label, "setup": {level: sessions[level, SLOW_CORNER].ends["setup"] for level in SPEED_LEVELS},
            "hold": {level: sessions[level, FAST_CORNER].ends["hold"] for level in SPEED_LEVELS}}


def slack_text(value):
    return "none" if value is None else f"{value:+.3f}"


def slack_change(before, after):
    return "" if before is None or after is None else signed(after - before, 3)


def speed_kind_rows(old, new, check):
    """Level, kind, endpoints and worst slack of each release, failing endpoints of each, change."""
    for level in SPEED_LEVELS:
        sides = [speed_analysis.by(figures[check][level], lambda row: row["kind"]) for figures in (old, new)]
        for kind in speed_analysis.KINDS:
            before, after = (side.get(kind, []) for side in sides)
            if not before and not after:
                continue
            worst = [speed_analysis.worst_of(rows) for rows in (before, after)]
            yield (level, kind, f"{len(before):,}", slack_text(worst[0]), str(speed_analysis.failing(before)),
                   f"{len(after):,}", slack_text(worst[1]), str(speed_analysis.failing(after)),
                   slack_change(*worst))


def speed_pair_rows(old, new, shown=10):
    """Level, start unit, end unit, worst setup slack and failing endpoints of each release, change.
    Every pair that fails in either release is listed, and then the worst of the later release
    up to the number shown."""
    for level in SPEED_LEVELS:
        sides = [speed_analysis.by(figures["setup"][level], lambda row: (row["from"], row["to"]))
                 for figures in (old, new)]
        pairs = set(sides[0]) | set(sides[1])

        def worst(side, pair):
            return speed_analysis.worst_of(side.get(pair, []))

        ranked = sorted(pairs, key=lambda pair: (worst(sides[1], pair) if pair in sides[1] else float("inf"),
                                                 worst(sides[0], pair) if pair in sides[0] else float("inf")))
        failing = [pair for pair in ranked if any(speed_analysis.failing(side.get(pair, [])) for side in sides)]
        listed = failing + [pair for pair in ranked if pair not in failing][:max(0, shown - len(failing))]
        for pair in sorted(listed, key=ranked.index):
            values = [worst(side, pair) for side in sides]
            yield (level, pair[0], pair[1], slack_text(values[0]), str(speed_analysis.failing(sides[0].get(pair, []))),
                   slack_text(values[1]), str(speed_analysis.failing(sides[1].get(pair, []))),
                   slack_change(*values))


def view_compare(path):
    """Views less flat, lowest and highest over every corner, port and partition pin, with the verdict."""
    text = read(path)
    better, worse = [], []
    pattern = (r"\S+ (?:setup|hold) (?:port|pin)s: \d+ compared, views better by at most ([+-]?[\d.]+) ns, "
               r"worse by at most (-?[\d.]+) ns in what they model")
    for line in text.splitlines():
        match = re.fullmatch(pattern, line)
        if match:
            better.append(float(match.group(1)))
            worse.append(float(match.group(2)))
    verdict = re.search(r"^VIEW COMPARE (PASS|FAIL)\b", text, re.MULTILINE)
    if not better or verdict is None:
        raise InputError(f"{path} has no summary of views against flat")
    return -max(worse), max(better), verdict.group(1)


# Flat timing counts the port budgets from a reference resolved for each mode and corner (release 4.1)
FLAT_REFERENCES = [f"reference/edu_top.{mode}.{corner}.sdc" for mode in ("func", "shift")
                   for corner in ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C")]


def resolved_flat(build):
    """Flat timing of a build whose check resolved the reference before it timed."""
    final = f"{build.checks}/final"
    for reference in FLAT_REFERENCES:
        build.text(f"{final}/{reference}")
        if build.path(f"{final}/flat_timing.txt").stat().st_mtime < build.path(f"{final}/{reference}").stat().st_mtime:
            raise InputError(f"{build.path(f'{final}/flat_timing.txt')} is older than {build.path(f'{final}/{reference}')}, "
                             f"so it was not written from the resolved reference")
    return True


def own_flat_record(path, run, level):
    """A release's own flat timing as its run's row in the table of runs gives it, with the title of
    the run record."""
    with open(path, newline="") as handle:
        found = [row for row in csv.DictReader(handle)
                 if row["run"] == run and row["level"] == level and row["stage"].startswith("flat timing")]
    if len(found) != 1:
        raise InputError(f"{path} has {len(found)} flat timing rows of {level} in run {run}, not one")
    record = Path(path).parent / f"{run}.rst"
    lines = read(record).splitlines()
    title = next((line for line in lines if line.strip() and set(line) != {"="}), None)
    if title is None:
        raise InputError(f"{record} has no title")
    try:
        return {"setup": float(found[0]["wns_ns"]), "hold": float(found[0]["hold_ns"]), "title": title.strip()}
    except ValueError:
        raise InputError(f"{path}: unreadable flat timing row of {run}") from None


def lp_figures(build, power_folder, collect, grade=False, relayout=False):
    take = collect.take
    figures = {level: {} for level in build.levels}
    for level in build.levels:
        here = figures[level]
        here["verdict"] = take(verdict, build, level)
        for key, name in (("setup", "setup_slack_ns"), ("hold", "hold_slack_ns"), ("wire", "wire_length_um"),
                          ("synth", "synth_cells"), ("placed", "placed_cells"), ("registers", "registers")):
            here[key] = take(report_figure, build, level, name)
        here["units"] = take(unit_power, build, power_folder, level)
    figures["partition"]["place"] = take(place_report, build)
    figures["partition"]["routed"] = take(routed_utilization, build)
    figures["arrival"] = take(report_figure, build, "top", f"clock_arrival_core_clk_func_{SLOW_CORNER}_ns")
    figures["flat"] = take(own_check, build, f"{build.checks}/final/flat_timing.txt", flat_timing) or (None, None)
    figures["insertion"] = take(own_check, build, f"{build.checks}/final/clock_insertion.txt", insertion)
    figures["leaf_skew"] = None if grade else take(leaf_skew, build)
    figures["chip"] = take(chip_power, build)
    if grade:
        figures["offsets"] = take(read_offsets, build)
        figures["energy"] = take(event_energy, build, figures["chip"]) if figures["chip"] else None
    if relayout:
        take(resolved_flat, build)
        figures["views"] = take(own_check, build, f"{build.checks}/final/view_compare.txt", view_compare)
    return figures


def lp_rows(old, new, sources, grade=False, relayout=False):
    """Figure, the earlier release, the later one, change, source. A speed grade adds the clock,
    the energy per event and the read offsets in place of the leaf skew."""
    def part(*keys):
        def pick(figures):
            value = figures
            for key in keys:
                if value is None:
                    return None
                value = value[key]
            return value
        return pick

    def row(name, source, pick, show, compare=None):
        before, after = pick(old), pick(new)
        return (name, text_or_gap(show, before), text_or_gap(show, after),
                text_or_gap(compare, before, after) if compare else "", source)

    def ns(value):
        return f"{value:+.3f}"

    def difference(places):
        return lambda before, after: signed(after - before, places)

    def percent(before, after):
        return f"{100.0 * (after - before) / before:+.1f}%"

    partition_run, top_run = sources["partition"], sources["top"]
    yield row("Sign-off verdict, partition and top", f"{partition_run}, {top_run}",
              lambda f: None if None in (f["partition"]["verdict"], f["top"]["verdict"]) else
              (f["partition"]["verdict"], f["top"]["verdict"]), lambda v: "{}, {}".format(*v))
    yield row("Workload power, chip (mW)", f"{top_run}, {partition_run}", part("chip", "total"),
              lambda v: f"{v:.3f}", difference(3))
    yield row("Top's own cells and each partition (mW)", f"{sources['instances']}, {partition_run}",
              part("chip"), lambda c: f"{c['own']:.3f} + {c['partitions']} x {c['partition']:.3f}")
    if grade:
        yield row("Core clock (MHz)", top_run, part("energy"), lambda e: f"{e['clock']:.1f} ({e['period']:.3f} ns)")
        yield row("Events per cycle on the workload", top_run, part("energy", "rate"), lambda v: f"{v:.3f}")
        yield row("Events per second (millions)", top_run, part("energy", "events"), lambda v: f"{v:.1f}",
                  percent)
        yield row("Energy per event (pJ)", f"{top_run}, {partition_run}", part("energy", "energy"),
                  lambda v: f"{v:.1f}", percent)
    for index, kind in enumerate(("setup", "hold")):
        yield row(f"{kind.capitalize()}, partition (ns)", partition_run, part("partition", kind), ns, difference(3))
        yield row(f"{kind.capitalize()}, top (ns)", top_run, part("top", kind), ns, difference(3))
        yield row(f"{kind.capitalize()}, flat (ns)", sources["flat"], part("flat", index), ns, difference(3))
    if relayout:
        yield row("Views against flat, worst difference (ns)", sources["views"], part("views"),
                  lambda v: f"{max(-v[0], v[1]):.3f} (views {v[0]:+.3f} to {v[1]:+.3f}), {v[2]}",
                  lambda before, after: signed(max(-after[0], after[1]) - max(-before[0], before[1]), 3))
    yield row("Mean core_clk arrival at the slow corner (ns)", top_run, part("arrival"), lambda v: f"{v:.3f}",
              difference(3))
    yield row("Insertion at the slow corner (ns)", sources["insertion"], part("insertion"),
              lambda v: f"{v[0]:.3f} to {v[1]:.3f}")
    yield row("Skew at the slow corner (ns)", sources["insertion"], part("insertion", 2), lambda v: f"{v:.3f}",
              difference(3))
    if grade:
        for corner in ("slow", "typ", "fast"):
            yield row(f"Read offset at the {corner} corner (ns)", sources["offsets"],
                      lambda f, corner=corner: None if f["offsets"] is None
                      else f["offsets"].get(corner, "not checked"), offset_text)
    else:
        yield row("SRAM leaf skew, worst (ns)", sources["leaf_skew"], part("leaf_skew"), lambda v: f"{v:.3f}",
                  difference(3))
    for index, label in ((0, ""), (1, " without spares")):
        yield row(f"Partition utilization at placement{label}", sources["place"], part("partition", "place", index),
                  lambda v: f"{v:.1f}%", lambda before, after: f"{after - before:+.1f} pt")
    for index, label in ((0, ""), (1, " without spares")):
        yield row(f"Partition utilization routed{label}", partition_run, part("partition", "routed", index),
                  lambda v: f"{v:.1f}%", lambda before, after: f"{after - before:+.1f} pt")
    for level, source in (("partition", partition_run), ("top", top_run)):
        yield row(f"Cells, {level}: synthesis, placed", source,
                  lambda f, level=level: None if None in (f[level]["synth"], f[level]["placed"]) else
                  (f[level]["synth"], f[level]["placed"]), lambda v: "{:,.0f}, {:,.0f}".format(*v))
        yield row(f"Registers, {level}", source, part(level, "registers"), lambda v: f"{v:,.0f}", difference(0))
        yield row(f"Wire length, {level} (um)", source, part(level, "wire"), lambda v: f"{v:,.0f}", percent)


def offset_text(offset):
    if isinstance(offset, str):
        return offset
    low, high, window = offset
    text = f"{low:.3f} to {high:.3f}"
    return text + (f" (window {window[0]:.2f} to {window[1]:.2f})" if window else "")


def chip_groups(figures):
    """Groups of the chip: the top's own units and the partitions' as the top's unit table adds them."""
    units = figures["top"]["units"]
    return None if units is None else units["total"]


def lp_group_rows(old, new):
    values = [chip_groups(figures) for figures in (old, new)]
    for index, label in enumerate(GROUP_LABELS):
        before, after = (None if value is None else value[index] for value in values)
        change = "" if None in (before, after) else signed(after - before, 3)
        yield (label, text_or_gap(lambda v: f"{v:.3f}", before), text_or_gap(lambda v: f"{v:.3f}", after), change)


def lp_unit_rows(old, new):
    """Each unit of either release, partition units four times, by total."""
    rows = {}
    for side, figures in enumerate((old, new)):
        partitions = figures["chip"]["partitions"] if figures["chip"] else None
        for level, scale in (("top", 1), ("partition", partitions)):
            units = figures[level]["units"]
            if units is None or scale is None:
                continue
            for unit, values in units.items():
                if unit == "total" or unit.startswith("partitions ("):
                    continue
                label = f"{unit} ({level})" if level == "top" else f"{unit} ({scale} x partition)"
                rows.setdefault(label, [None, None])[side] = [scale * value for value in values]
    ordered = sorted(rows.items(), key=lambda item: -max(values[5] for values in item[1] if values))
    for label, (before, after) in ordered:
        cells = [label]
        for values in (before, after):
            cells += ["none"] * 5 if values is None else [f"{values[index]:.3f}" for index in (0, 1, 2, 3, 5)]
        cells.append(signed((after[5] if after else 0.0) - (before[5] if before else 0.0), 3))
        yield tuple(cells)


def lp_document(old, new, releases, runs, sources, command, grade=False, own_flat=None):
    first, second = releases
    out = [f".. Generated by scripts/release_table.py ({command}) from the build of {runs[0]} and the build of "
           f"{runs[1]}; do not edit.", ""]
    title = f"Release {first} and release {second}"
    out += [title, "-" * len(title), ""]
    out += textwrap.wrap(
        f"Release {first} is {RELEASE_TEXT[first]}, release {second} {RELEASE_TEXT[second]}. Each column comes "
        f"from its release's build and its power analysis, and the source of each figure is a path in that build "
        f"folder. Where the two columns share a source, the path is that of release {second}.", 100,
        break_on_hyphens=False)
    out.append("")
    out += grid(("Figure", f"Release {first}", f"Release {second}", "Change", "Source"),
                list(lp_rows(old, new, sources, grade, own_flat is not None)))
    if own_flat is not None:
        out.append("")
        out += textwrap.wrap(
            f"The flat rows of both columns come from release 4.1's flat timing check. Release {first}'s own check "
            f"read {own_flat['setup']:+.3f} ns of setup and {own_flat['hold']:+.3f} ns of hold, as the notes "
            "explain.", 100, break_on_hyphens=False)

    if grade:
        periods = f"{old['speed']['period']} and {new['speed']['period']} ns"
        if own_flat is None:
            timed = f"each release at its own period ({periods}) and with its own constraints"
        else:
            timed = (f"both releases at {new['speed']['period']} ns with the same constraints, flat with the "
                     f"reference that each build's flat timing resolved")
        out += ["", "Setup slack by kind", "~~~~~~~~~~~~~~~~~~~", ""]
        out += textwrap.wrap(
            f"Worst slack (ns) and failing endpoints of each kind in the functional mode at the slow corner, "
            f"{timed}, from the speed analysis ({sources['speed']}).", 100, break_on_hyphens=False)
        out.append("")
        out += grid(("Level", "Kind", f"Endpoints {first}", f"WNS {first}", f"Failing {first}", f"Endpoints {second}",
                     f"WNS {second}", f"Failing {second}", "Change"), list(speed_kind_rows(old["speed"], new["speed"],
                                                                                          "setup")))
        out += ["", "Setup slack by unit pair", "~~~~~~~~~~~~~~~~~~~~~~~~", ""]
        out += textwrap.wrap(
            f"Worst slack (ns) from a start unit to an end unit in the same sessions: every pair with a failing "
            f"endpoint in either release, then the worst pairs of release {second}, ten at each level.", 100,
            break_on_hyphens=False)
        out.append("")
        out += grid(("Level", "Start unit", "End unit", f"WNS {first}", f"Failing {first}", f"WNS {second}",
                     f"Failing {second}", "Change"), list(speed_pair_rows(old["speed"], new["speed"])))
        out += ["", "Hold slack by kind", "~~~~~~~~~~~~~~~~~~", ""]
        out += textwrap.wrap("Worst hold slack (ns) of each kind in the functional mode at the fast corner.", 100,
                             break_on_hyphens=False)
        out.append("")
        out += grid(("Level", "Kind", f"Endpoints {first}", f"WNS {first}", f"Failing {first}", f"Endpoints {second}",
                     f"WNS {second}", f"Failing {second}", "Change"), list(speed_kind_rows(old["speed"], new["speed"],
                                                                                          "hold")))

    out += ["", "Workload power by group", "~~~~~~~~~~~~~~~~~~~~~~~", ""]
    out += textwrap.wrap("Figures in mW for the chip, the top's own cells and four partitions, from the unit "
                         "table of each release's power analysis.", 100, break_on_hyphens=False)
    out.append("")
    out += grid(("Group", f"Release {first}", f"Release {second}", "Change"), list(lp_group_rows(old, new)))

    out += ["", "Workload power by unit", "~~~~~~~~~~~~~~~~~~~~~~", ""]
    out += textwrap.wrap("Figures in mW, each partition unit counted once for each partition. Clock is the "
                         "clock network, Comb. combinational logic.", 100, break_on_hyphens=False)
    out.append("")
    header = ["Unit"]
    for release in releases:
        header += [f"Clock {release}", f"Registers {release}", f"Comb. {release}", f"SRAMs {release}",
                   f"Total {release}"]
    out += grid(tuple(header + ["Change"]), list(lp_unit_rows(old, new)))

    notes = [
        "Setup is the worst slack at the slow corner in functional mode, and hold the worst over both modes and "
        "three corners. Flat figures come from the own flat timing of the top with its four partitions, and "
        "insertion and skew from the own clock insertion check over every flop and SRAM clock pin. The mean "
        "arrival is the one that the port budgets take, at the top's registers.",
        "Utilization is the area of the standard cells and macros over the partition's core, fill left out: at "
        "placement from the placement report, routed from sign-off's cell and macro area, and without the "
        "cells named spare_*.",
        "The workload power of the chip is the top run's figure. The table fails unless it equals the top's own "
        "cells plus each partition at the partition run's total, so that both columns count the partitions "
        f"with the run beside them (to {L4_TOLERANCE_MW} mW).",
    ]
    if own_flat is not None:
        notes[1:1] = [
            f"Release {first}'s flat figures come from release 4.1's flat timing check, run again on release "
            f"{first}'s layouts. That check counts the port budgets from the reference that sign-off and the "
            "integration notes (section Clocks) count them from, resolved on the top with the partitions' views, "
            "and the table fails unless each build's flat timing is newer than its resolved reference. Release "
            f"{first}'s own check resolved the reference over every register of the flat session and read "
            f"{own_flat['setup']:+.3f} ns of setup and {own_flat['hold']:+.3f} ns of hold (*{own_flat['title']}*).",
            "The views against flat give the slack of the top timed on the partition's views less the flat slack, "
            "over every port and partition pin at the three corners, from the views-against-flat check with its "
            "verdict. The check fails a view that reads more than 0.1 ns better than flat.",
        ]
    if grade:
        simulated = "7.408 ns" if own_flat is not None else "8.334 and 7.408 ns"
        offsets = "" if own_flat is not None else (" Release 3.0's check measured the slow corner alone, as a leaf "
                                                   "skew of at most 0.1 ns.")
        periods = ("Both releases run at 7.407 ns, and their flat sessions read the reference that each build's "
                   "flat timing resolved." if own_flat is not None else
                   "A path that the two releases share loses the 0.926 ns between the periods, and a port path the "
                   "same, since the port budgets stay in ns.")
        notes += [
            "The energy per event is the chip's workload power divided by the event rate, that is the events per "
            "cycle that the testbench measures on the workload times the signed-off core_clk frequency. The "
            f"simulator runs the clock at a period rounded to 1 ps ({simulated}), which moves the figure by "
            "0.01%.",
            "The read offset is the late clock arrival of each SRAM's read-data flops less that of the SRAM's "
            "clock pin, lowest and highest over the four banks, from the partition's read-offset check on the "
            "sign-off extraction, with the window that the check holds it to." + offsets,
            "The slack by kind and by unit pair counts each endpoint once, with its worst path, as the speed "
            "analysis places it: partition alone, top on the partition's timing views, and flat. The table fails "
            "unless the partition's worst setup equals its sign-off run's and the flat one the own flat timing's "
            f"(to {SPEED_TOLERANCE_NS} ns). " + periods,
        ]
    out += ["", "Notes", "~~~~~", ""]
    for note in notes:
        out += textwrap.wrap(note, 100, break_on_hyphens=False) + [""]
    return "\n".join(out).rstrip() + "\n"


def compare_lp(args):
    grade = args.speed is not None
    sides = {"old": args.old, "new": args.new}
    uses = {side: [] for side in sides}
    for side, folder, path in args.use:
        if side not in uses:
            print(f"FAIL --use names {side}, which is neither old nor new")
            return 1
        uses[side].append((folder.strip("/"), path))
    collect = Collect()
    figures = {}
    for side, (release, folder) in sides.items():
        build = Build(release, folder, uses[side])
        figures[side] = lp_figures(build, args.power[side], collect, grade, args.old_flat_run is not None)
        if grade:
            flat = figures[side]["flat"][0]
            figures[side]["speed"] = collect.take(speed_figures, build, args.speed[side], flat)
    own_flat = None
    if args.old_flat_run:
        own_flat = collect.take(own_flat_record, args.runs_csv, args.old_flat_run, RELEASE_BUILDS[args.old[0]][0]["top"][1])
    for error in collect.errors:
        print(f"FAIL {error}")
    if collect.errors:
        return 1
    levels, checks = RELEASE_BUILDS[args.new[0]][:2]
    sources = {
        "partition": f"signoff/{levels['partition'][1]}/report.json",
        "top": f"signoff/{levels['top'][1]}/report.json",
        "instances": f"signoff/{levels['top'][1]}/power/instances.tsv",
        "flat": f"{checks}/final/flat_timing.txt",
        "insertion": f"{checks}/final/clock_insertion.txt",
        "leaf_skew": f"{levels['partition'][0]}/leaf_skew/leaf_skew.txt",
        "place": f"{levels['partition'][0]}/3_place/place.rpt",
        "offsets": f"{levels['partition'][0]}/leaf_skew/",
        "speed": "make speed-sessions",
        "views": f"{checks}/final/view_compare.txt",
    }
    Path(args.output).write_text(lp_document(figures["old"], figures["new"], (args.old[0], args.new[0]),
                                             (args.old_run, args.new_run), sources, args.command, grade, own_flat))
    print(f"wrote {args.output}")
    return 0


# Release 4.1 against release 5.0, the same netlists on a smaller outline, with the area analysis
# of each release's routed layouts and the wire of each final DEF by layer
AREA_MOUTH_UM = 100.0
PARTITION_REGIONS = ("lower channel", "upper channel", "band south", "band middle", "band north", "band")
TOP_REGIONS = ("spine south", "spine middle", "spine north", "west channel", "east channel", "west mouth",
               "east mouth", "spine")
AREA_TABLES = ("outline.tsv", "blocks.tsv", "rows.tsv", "cells.tsv")
LAYER_ORDER = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2")
ROUTE_KINDS = ("ROUTED", "FIXED", "COVER", "NOSHIELD")


def area_level(build, root, level, shape):
    """One level of the area analysis, held to the routed database of this build that it read."""
    folder = Path(root) / build.levels[level][0]
    database = build.path(f"{build.levels[level][0]}/5_route/5_route.odb")
    if not database.is_file():
        raise InputError(f"missing input: {database}")
    for name in AREA_TABLES:
        table = folder / name
        read(table)
        if table.stat().st_mtime < database.stat().st_mtime:
            raise InputError(f"{table} is older than {database}, so it was made from an earlier layout")
    try:
        return area_analysis.Level(str(folder), shape, AREA_MOUTH_UM)
    except (area_analysis.Unreadable, ValueError, KeyError) as error:
        raise InputError(f"area analysis of {folder}: {error}") from None


def density(level, box):
    """Cells by centre in a box, fillers left out: their area, and that area over the rows outside
    the halos and over the box."""
    area = sum(cell["area"] for cell in level.placed(box))
    rows = level.row_area(box)
    return {"cells": area, "rows": area / rows if rows else None, "core": area / area_analysis.area_of(box)}


def area_figures(build, root):
    """Outline, channels, halos and density by region of both levels, from the area analysis."""
    report = Path(root) / "analysis.txt"
    text = read(report)
    if "Partition density by region" not in text:
        raise InputError(f"{report} is not a finished area analysis")
    quad = area_level(build, root, "partition", "partition")
    top = area_level(build, root, "top", "top")
    for level, name in ((quad, "partition"), (top, "top")):
        if report.stat().st_mtime < (Path(level.folder) / "cells.tsv").stat().st_mtime:
            raise InputError(f"{report} is older than the {name}'s tables beside it")

    row_height = statistics.median(row[3] - row[1] for row in quad.rows)
    channels = []
    for channel in quad.channels:
        box = channel["box"]
        heights = {round(row[1], 3) for row in quad.rows if area_analysis.overlap(row, box) > 0}
        channels.append({"height": box[3] - box[1], "rows": len(heights)})
    by_height = sorted(quad.blocks, key=lambda block: block["box"][1])
    gaps = [upper["box"][1] - lower["box"][3] for lower, upper in zip(by_height, by_height[1:])]
    halos = sorted({margin for block in quad.blocks for margin in block["halo"]})

    regions = {("partition", name): density(quad, quad.regions[name] if name != "band" else quad.band)
               for name in PARTITION_REGIONS}
    cells = sum(cell["area"] for cell in quad.cells if cell["group"] != "(filler)")
    macros = sum(area_analysis.area_of(block["box"]) for block in quad.blocks)
    rows = sum(area_analysis.area_of(row) for row in quad.rows)
    regions["partition", "whole partition"] = {"cells": cells, "rows": cells / rows,
                                              "core": cells / (area_analysis.area_of(quad.core) - macros)}
    for name in TOP_REGIONS:
        regions["top", name] = density(top, top.regions[name] if name != "spine" else top.spine)
    return {
        "core_rows": round((quad.core[3] - quad.core[1]) / row_height),
        "channels": channels,
        "between": min(gaps),
        "halos": halos,
        "spine": top.spine[2] - top.spine[0],
        "top_channel": top.regions["west channel"][3] - top.regions["west channel"][1],
        "regions": regions,
    }


def route_pieces(net, text):
    """Layer and items of each routed piece of one net's statement."""
    tokens = text.replace("(", " ( ").replace(")", " ) ").split()
    pieces = []
    current = None
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "+":
            kind = tokens[index + 1] if index + 1 < len(tokens) else ""
            current = None
            if kind in ROUTE_KINDS:
                index += 2
                if index >= len(tokens):
                    raise InputError(f"net {net}: a route with no layer")
                current = [tokens[index]]
                pieces.append(current)
            index += 1
            continue
        if current is not None and token == "NEW":
            if index + 1 >= len(tokens):
                raise InputError(f"net {net}: a route with no layer")
            current = [tokens[index + 1]]
            pieces.append(current)
            index += 2
            continue
        if current is not None:
            current.append(token)
        index += 1
    return pieces


def piece_length(net, piece):
    """Length of a piece's wire in DEF units: each step between points, with no wire after a
    VIRTUAL point's jump, and none in a RECT patch."""
    length = 0
    last = None
    index = 1
    while index < len(piece):
        token = piece[index]
        if token == "(":
            try:
                close = piece.index(")", index)
            except ValueError:
                raise InputError(f"net {net}: unclosed point in {' '.join(piece)}") from None
            values = piece[index + 1:close]
            if len(values) not in (2, 3):
                raise InputError(f"net {net}: unreadable point ( {' '.join(values)} )")
            try:
                point = [last[axis] if value == "*" else int(value) for axis, value in enumerate(values[:2])]
            except (TypeError, ValueError):
                raise InputError(f"net {net}: unreadable point ( {' '.join(values)} )") from None
            if last is not None:
                length += abs(point[0] - last[0]) + abs(point[1] - last[1])
            last = point
            index = close + 1
        elif token in ("RECT", "VIRTUAL"):
            if index + 1 >= len(piece) or piece[index + 1] != "(" or ")" not in piece[index + 1:]:
                raise InputError(f"net {net}: {token} without its points")
            close = piece.index(")", index + 1)
            if token == "VIRTUAL":
                values = piece[index + 2:close]
                try:
                    last = [last[axis] if value == "*" else int(value) for axis, value in enumerate(values[:2])]
                except (TypeError, ValueError):
                    raise InputError(f"net {net}: unreadable point ( {' '.join(values)} )") from None
            index = close + 1
        elif token in ("MASK", "STYLE", "TAPERRULE", "SHAPE"):
            index += 2
        else:
            # A width, a via or TAPER
            index += 1
    return length


def routed_lengths(build, level):
    """Wire length of the signal nets in a level's final DEF, by layer (um)."""
    folder, _, final = build.levels[level]
    relative = f"{folder}/{final}"
    build.not_older(relative, f"{folder}/3_place/3_place.def")
    path = build.path(relative)
    units = None
    section = []
    inside = False
    with open(path) as handle:
        for line in handle:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("NETS "):
                inside = True
            elif line.startswith("END NETS"):
                break
            elif inside:
                section.append(line)
        else:
            raise InputError(f"{path} has no NETS section")
    if not units:
        raise InputError(f"{path} has no distance unit")
    lengths = {}
    for statement in "".join(section).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        if not statement.startswith("-"):
            raise InputError(f"{path}: unreadable net statement: {statement[:80]}")
        net = statement.split()[1]
        for piece in route_pieces(net, statement):
            lengths[piece[0]] = lengths.get(piece[0], 0) + piece_length(net, piece)
    if not lengths:
        raise InputError(f"{path} holds no routed net")
    return {layer: value / units for layer, value in lengths.items()}


def die_figures(build, level):
    """Die of a level from its sign-off run, with the die-area goal of its locked limits."""
    width = report_figure(build, level, "die_width_um")
    height = report_figure(build, level, "die_height_um")
    area = report_figure(build, level, "die_area_um2")
    run = build.levels[level][1]
    limits = Path(__file__).resolve().parent.parent / "signoff" / f"{run}.limits.toml"
    try:
        goals = tomllib.loads(read(limits)).get("goal", [])
    except tomllib.TOMLDecodeError as error:
        raise InputError(f"{limits}: {error}") from None
    found = [goal.get("max") for goal in goals if goal.get("figure") == "die_area_um2"]
    if len(found) != 1 or not isinstance(found[0], (int, float)):
        raise InputError(f"{limits} has no single die-area goal")
    return {"width": width, "height": height, "area": area, "goal": float(found[0])}


def insertion_mean(path):
    """Mean core_clk arrival at the top's own registers at the slow corner, and its distance from
    the planned arrival, from the clock insertion check (design review, row L5)."""
    text = read(path)
    line = find(r"^ok\s+slow\S*: mean arrival ([\d.]+) ns at the top's (\d+) own registers, ([+-][\d.]+) ns "
                r"from ([\d.]+) ns$", text, path)
    if "CLOCK INSERTION PASS" not in text:
        raise InputError(f"{path} does not pass")
    return {"mean": float(line.group(1)), "registers": int(line.group(2)), "offset": float(line.group(3)),
            "planned": float(line.group(4))}


def dense_figures(build, power, speed, area, collect):
    take = collect.take
    figures = lp_figures(build, power, collect, True, True)
    figures["mean"] = take(own_check, build, f"{build.checks}/final/clock_insertion.txt", insertion_mean)
    flat = figures["flat"][0]
    figures["speed"] = take(speed_figures, build, speed, flat)
    figures["area"] = take(area_figures, build, area)
    for level in build.levels:
        figures[level]["die"] = take(die_figures, build, level)
        figures[level]["layers"] = take(routed_lengths, build, level)
    return figures


def dense_rows(old, new, sources):
    """Outline rows ahead of the rows that release 4.1's table gives."""
    def part(*keys):
        def pick(figures):
            value = figures
            for key in keys:
                if value is None:
                    return None
                value = value[key]
            return value
        return pick

    def row(name, source, pick, show, compare=None):
        before, after = pick(old), pick(new)
        return (name, text_or_gap(show, before), text_or_gap(show, after),
                text_or_gap(compare, before, after) if compare else "", source)

    def percent(before, after):
        return f"{100.0 * (after - before) / before:+.1f}%"

    def difference(places):
        return lambda before, after: signed(after - before, places)

    for level, source in (("top", sources["top"]), ("partition", sources["partition"])):
        yield row(f"Die, {level} (um)", source, part(level, "die"), lambda d: f"{d['width']:,.2f} x {d['height']:,.2f}")
        yield row(f"Die area, {level} (um2)", source, part(level, "die", "area"), lambda v: f"{v:,.0f}", percent)
        yield row(f"Die-area goal, {level} (um2)", f"signoff/{sources[level + '_run']}.limits.toml",
                  part(level, "die", "goal"), lambda v: f"{v:,.0f}")
    area = sources["area"]
    yield row("Core rows, partition", area, part("area", "core_rows"), lambda v: f"{v}", difference(0))
    yield row("Bank channels, lower and upper (um)", area, part("area", "channels"),
              lambda c: ", ".join(f"{channel['height']:.2f}" for channel in c),
              lambda before, after: ", ".join(signed(b["height"] - a["height"], 2) for a, b in zip(before, after)))
    yield row("Rows in the bank channels, lower and upper", area, part("area", "channels"),
              lambda c: ", ".join(str(channel["rows"]) for channel in c),
              lambda before, after: ", ".join(signed(b["rows"] - a["rows"], 0) for a, b in zip(before, after)))
    yield row("SRAM halo (um)", area, part("area", "halos"),
              lambda h: f"{h[0]:.2f}" if len(h) == 1 else f"{h[0]:.2f} to {h[-1]:.2f}")
    yield row("Banks 1 and 2 apart (um)", area, part("area", "between"), lambda v: f"{v:.2f}", difference(2))
    yield row("Spine width (um)", area, part("area", "spine"), lambda v: f"{v:.2f}", difference(2))
    yield row("Channel between partitions (um)", area, part("area", "top_channel"), lambda v: f"{v:.2f}",
              difference(2))


def region_rows(old, new):
    """Level, region, cells (um2), density on rows and on the core of each release, changes."""
    for level, names in (("partition", PARTITION_REGIONS + ("whole partition",)), ("top", TOP_REGIONS)):
        for name in names:
            values = [None if figures["area"] is None else figures["area"]["regions"][level, name]
                      for figures in (old, new)]
            cells = [text_or_gap(lambda v: f"{v['cells']:,.0f}", value) for value in values]
            line = [level, name] + cells
            for key in ("rows", "core"):
                shares = [None if value is None else value[key] for value in values]
                line += [text_or_gap(lambda v: f"{100 * v:.1f}%", share) for share in shares]
                line.append("" if None in shares else f"{100 * (shares[1] - shares[0]):+.1f} pt")
            yield tuple(line)


def layer_rows(old, new):
    """Layer, partition, top and chip of each release, and the chip's change."""
    def count(figures):
        return figures["chip"]["partitions"] if figures["chip"] else None

    sides = []
    for figures in (old, new):
        partition, top, partitions = figures["partition"]["layers"], figures["top"]["layers"], count(figures)
        sides.append((partition, top, partitions))
    layers = set()
    for partition, top, _ in sides:
        layers |= set(partition or {}) | set(top or {})
    ordered = [layer for layer in LAYER_ORDER if layer in layers] + sorted(layers - set(LAYER_ORDER))
    for layer in ordered + ["Total"]:
        line = [layer]
        chips = []
        for which in (0, 1):
            for partition, top, partitions in sides:
                lengths = (partition, top)[which]
                if lengths is None:
                    line.append("missing")
                    continue
                value = sum(lengths.values()) if layer == "Total" else lengths.get(layer, 0.0)
                line.append(f"{value:,.0f}")
        for partition, top, partitions in sides:
            if None in (partition, top, partitions):
                chips.append(None)
                line.append("missing")
                continue
            pick = (lambda lengths: sum(lengths.values())) if layer == "Total" else (lambda lengths: lengths.get(layer, 0.0))
            chips.append(pick(top) + partitions * pick(partition))
            line.append(f"{chips[-1]:,.0f}")
        if None in chips:
            line.append("missing")
        elif chips[0] == 0:
            line.append("")
        else:
            line.append(f"{100.0 * (chips[1] - chips[0]) / chips[0]:+.1f}%")
        yield tuple(line)


def dense_document(old, new, releases, runs, sources, command, gaps):
    first, second = releases

    def wrap(text):
        return textwrap.wrap(text, 100, break_on_hyphens=False)

    out = [f".. Generated by scripts/release_table.py ({command}) from the build of {runs[0]} and the build of "
           f"{runs[1]}; do not edit."]
    if gaps:
        out.append(f".. Partial: {gaps} inputs missing or unreadable; not for the repository.")
    title = f"Release {first} and release {second}"
    out += ["", title, "-" * len(title), ""]
    out += wrap(
        f"Release {second} is release {first}'s netlists laid out again on a smaller die, with the SRAM column, the "
        f"bank channels and the halos sized from the area analysis. Each column comes from its release's build, "
        f"its power analysis, its speed sessions and its area analysis, and the source of each figure is a path "
        f"in that build folder. Where the two columns share a source, the path is that of release {second}.")
    out.append("")
    lines = list(dense_rows(old, new, sources)) + list(lp_rows(old, new, sources, True, True))
    at = next(index for index, line in enumerate(lines) if line[0].startswith("Mean core_clk arrival")) + 1
    means = [figures["mean"] for figures in (old, new)]
    lines.insert(at, ("Mean core_clk arrival at the top's registers, own check (ns)",
                      *(text_or_gap(lambda m: f"{m['mean']:.3f} ({m['offset']:+.3f} from {m['planned']:.3f})", mean)
                        for mean in means),
                      text_or_gap(lambda before, after: signed(after["mean"] - before["mean"], 3), *means),
                      sources["insertion"]))
    out += grid(("Figure", f"Release {first}", f"Release {second}", "Change", "Source"), lines)

    out += ["", "Density by region", "~~~~~~~~~~~~~~~~~", ""]
    out += wrap(f"Cells by centre in each region of the routed layouts, fillers left out, from the area analysis "
                f"({sources['area']}). On rows is their area over the rows outside the halos, as the placer "
                f"counts it, and on core their area over the region's box, halos included.")
    out.append("")
    header = ["Level", "Region"]
    header += [f"Cells {release} (um2)" for release in releases]
    header += [f"On rows {release}" for release in releases] + ["Change"]
    header += [f"On core {release}" for release in releases] + ["Change"]
    out += grid(tuple(header), list(region_rows(old, new)))

    out += ["", "Wire length by layer", "~~~~~~~~~~~~~~~~~~~~", ""]
    out += wrap(f"Signal wire in um from the final DEF of each level ({sources['partition_def']}, "
                f"{sources['top_def']}). The chip is the top's own wire and four partitions.")
    out.append("")
    header = ["Layer"] + [f"Partition {release}" for release in releases] + [f"Top {release}" for release in releases]
    header += [f"Chip {release}" for release in releases] + ["Chip change"]
    out += grid(tuple(header), list(layer_rows(old, new)))

    if old["speed"] and new["speed"]:
        out += ["", "Setup slack by kind", "~~~~~~~~~~~~~~~~~~~", ""]
        out += wrap(f"Worst slack (ns) and failing endpoints of each kind in the functional mode at the slow corner, "
                    f"both releases at {new['speed']['period']} ns with the same constraints, flat with the reference "
                    f"that each build's flat timing resolved, from the speed analysis ({sources['speed']}).")
        out.append("")
        out += grid(("Level", "Kind", f"Endpoints {first}", f"WNS {first}", f"Failing {first}", f"Endpoints {second}",
                     f"WNS {second}", f"Failing {second}", "Change"),
                    list(speed_kind_rows(old["speed"], new["speed"], "setup")))
        out += ["", "Setup slack by unit pair", "~~~~~~~~~~~~~~~~~~~~~~~~", ""]
        out += wrap(f"Worst slack (ns) from a start unit to an end unit in the same sessions: every pair with a "
                    f"failing endpoint in either release, then the worst pairs of release {second}, ten at each level.")
        out.append("")
        out += grid(("Level", "Start unit", "End unit", f"WNS {first}", f"Failing {first}", f"WNS {second}",
                     f"Failing {second}", "Change"), list(speed_pair_rows(old["speed"], new["speed"])))
        out += ["", "Hold slack by kind", "~~~~~~~~~~~~~~~~~~", ""]
        out += wrap("Worst hold slack (ns) of each kind in the functional mode at the fast corner.")
        out.append("")
        out += grid(("Level", "Kind", f"Endpoints {first}", f"WNS {first}", f"Failing {first}", f"Endpoints {second}",
                     f"WNS {second}", f"Failing {second}", "Change"),
                    list(speed_kind_rows(old["speed"], new["speed"], "hold")))

    out += ["", "Workload power by group", "~~~~~~~~~~~~~~~~~~~~~~~", ""]
    out += wrap("Figures in mW for the chip, the top's own cells and four partitions, from the unit table of each "
                "release's power analysis.")
    out.append("")
    out += grid(("Group", f"Release {first}", f"Release {second}", "Change"), list(lp_group_rows(old, new)))
    out += ["", "Workload power by unit", "~~~~~~~~~~~~~~~~~~~~~~", ""]
    out += wrap("Figures in mW, each partition unit counted once for each partition. Clock is the clock network, "
                "Comb. combinational logic.")
    out.append("")
    header = ["Unit"]
    for release in releases:
        header += [f"Clock {release}", f"Registers {release}", f"Comb. {release}", f"SRAMs {release}",
                   f"Total {release}"]
    out += grid(tuple(header + ["Change"]), list(lp_unit_rows(old, new)))

    notes = [
        "The die and its area are sign-off's, and the goal is the one that each level's locked limits set. The "
        "core rows, the bank channels (from SRAM edge to SRAM edge), the rows between their halos, the SRAM "
        "halos, the spine between the partition columns and the channel between the partition rows are "
        "measured on each release's routed database by the area analysis.",
        "The whole partition's density on rows counts every row outside the halos, and its density on core "
        "counts the core less the SRAMs. A mouth is the part of the spine within 100 um of its edge, from 100 um "
        "below a channel between partitions to 100 um above it, so the mouths overlap the spine's thirds.",
        "Setup is the worst slack at the slow corner in functional mode, and hold the worst over both modes and "
        "three corners. Flat figures come from the own flat timing of the top with its four partitions, which "
        "counts the port budgets from the reference resolved on the top with the partitions' views, and the "
        "table fails unless each build's flat timing is newer than that reference. Insertion and skew come from "
        "the own clock insertion check over every flop and SRAM clock pin. The mean arrival is the one that the "
        "port budgets take, at the top's registers.",
        "The views against flat give the slack of the top timed on the partition's views less the flat slack, "
        "over every port and partition pin at the three corners, from the views-against-flat check with its "
        "verdict. The check fails a view that reads more than 0.1 ns better than flat.",
        "Utilization is the area of the standard cells and macros over the partition's core, fill left out: at "
        "placement from the placement report, routed from sign-off's cell and macro area, and without the "
        "cells named spare_*.",
        "The workload power of the chip is the top run's figure. The table fails unless it equals the top's own "
        "cells plus each partition at the partition run's total, so that both columns count the partitions "
        f"with the run beside them (to {L4_TOLERANCE_MW} mW, design review row L4).",
        "The energy per event is the chip's workload power divided by the event rate, that is the events per "
        "cycle that the testbench measures on the workload times the signed-off core_clk frequency.",
        "The read offset is the late clock arrival of each SRAM's read-data flops less that of the SRAM's "
        "clock pin, lowest and highest over the four banks, from the partition's read-offset check on the "
        "sign-off extraction, with the window that the check holds it to.",
        "The slack by kind and by unit pair counts each endpoint once, with its worst path, as the speed "
        "analysis places it: partition alone, top on the partition's timing views, and flat. The table fails "
        "unless the partition's worst setup equals its sign-off run's and the flat one the own flat timing's "
        f"(to {SPEED_TOLERANCE_NS} ns).",
        "Wire length by layer sums every routed segment of the signal nets in the final DEF, vias and patches "
        "left out. The power grid's special nets are not counted.",
    ]
    out += ["", "Notes", "~~~~~", ""]
    for note in notes:
        out += wrap(note) + [""]
    return "\n".join(out).rstrip() + "\n"


def compare_dense(args):
    sides = {"old": args.old, "new": args.new}
    uses = {side: [] for side in sides}
    for side, folder, path in args.use:
        if side not in uses:
            print(f"FAIL --use names {side}, which is neither old nor new")
            return 1
        uses[side].append((folder.strip("/"), path))
    collect = Collect()
    figures = {}
    for side, (release, folder) in sides.items():
        build = Build(release, folder, uses[side])
        figures[side] = dense_figures(build, args.power[side], args.speed[side], args.area[side], collect)
    for error in collect.errors:
        print(f"FAIL {error}")
    if collect.errors and not args.partial:
        return 1
    levels, checks = RELEASE_BUILDS[args.new[0]][:2]
    partition_folder, partition_run, partition_final = levels["partition"]
    top_folder, top_run, top_final = levels["top"]
    sources = {
        "partition": f"signoff/{partition_run}/report.json",
        "top": f"signoff/{top_run}/report.json",
        "partition_run": partition_run,
        "top_run": top_run,
        "partition_def": f"{partition_folder}/{partition_final}",
        "top_def": f"{top_folder}/{top_final}",
        "instances": f"signoff/{top_run}/power/instances.tsv",
        "flat": f"{checks}/final/flat_timing.txt",
        "insertion": f"{checks}/final/clock_insertion.txt",
        "place": f"{partition_folder}/3_place/place.rpt",
        "offsets": f"{partition_folder}/leaf_skew/",
        "speed": "make speed-sessions",
        "views": f"{checks}/final/view_compare.txt",
        "area": f"make area-analysis on {partition_folder} and {top_folder}",
    }
    Path(args.output).write_text(dense_document(figures["old"], figures["new"], (args.old[0], args.new[0]),
                                                (args.old_run, args.new_run), sources, args.command,
                                                len(collect.errors)))
    print(f"wrote {args.output}" + (f", partial: {len(collect.errors)} inputs missing" if collect.errors else ""))
    return 0



def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", help="build folder of one make signoff, for both releases")
    parser.add_argument("--old", nargs=2, metavar=("RELEASE", "BUILD"), help="the earlier release and its build folder")
    parser.add_argument("--new", nargs=2, metavar=("RELEASE", "BUILD"), help="the later release and its build folder")
    parser.add_argument("--signoff-csv", default="runs/signoff.csv")
    parser.add_argument("--runs-csv", default="runs/runs.csv")
    parser.add_argument("--run", help="name of the run record that the figures come from (1.1 against 2.0, "
                        "2.1 against 2.2)")
    parser.add_argument("--old-run", help="run record of the earlier release's build (2.0 against 2.1)")
    parser.add_argument("--new-run", help="run record of the later release's build (2.0 against 2.1)")
    parser.add_argument("--use", nargs=3, action="append", default=[], metavar=("RELEASE", "FOLDER", "PATH"),
                        help="take a folder of a release's build from PATH, such as a sign-off run with its own --out"
                        " (2.2 against 3.0: old or new in place of the release)")
    parser.add_argument("--old-power", help="power analysis folder of the earlier release, in its build (2.2 against "
                        "3.0)")
    parser.add_argument("--new-power", help="power analysis folder of the later release, in its build (2.2 against "
                        "3.0)")
    parser.add_argument("--old-speed", help="speed analysis folder of the earlier release, its sessions under the "
                        "release's period (3.0 against 4.0)")
    parser.add_argument("--new-speed", help="speed analysis folder of the later release (3.0 against 4.0)")
    parser.add_argument("--old-area", help="area analysis folder of the earlier release (4.1 against 5.0)")
    parser.add_argument("--new-area", help="area analysis folder of the later release (4.1 against 5.0)")
    parser.add_argument("--old-flat-run", help="run in the table of runs whose flat timing row is the earlier "
                        "release's own, where the table's flat figures come from a later check (4.0 against 4.1)")
    parser.add_argument("--liberty", help="typical Liberty of the standard cells, for the registers (2.0 against 2.1)")
    parser.add_argument("--command", default="", help="command that writes the table, for its header")
    parser.add_argument("--partial", action="store_true",
                        help="write the table with gaps where inputs are missing, for a trial only")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()
    if args.build:
        args.old = args.old or ["1.1", args.build]
        args.new = args.new or ["2.0", args.build]
    if not args.old or not args.new:
        parser.error("give --build, or --old and --new")
    pair = (args.old[0], args.new[0])
    if pair == ("2.0", "2.1"):
        for name in ("old_run", "new_run", "liberty", "command"):
            if not getattr(args, name):
                parser.error(f"2.0 against 2.1 needs --{name.replace('_', '-')}")
        return compare_base(args)
    if pair in (("2.2", "3.0"), ("2.2", "2.2"), ("3.0", "4.0"), ("3.0", "3.0"), ("4.0", "4.1"), ("4.0", "4.0")):
        needed = ["old_run", "new_run", "old_power", "new_power", "command"]
        if pair[0] in ("3.0", "4.0"):
            needed += ["old_speed", "new_speed"]
        if pair[0] == "4.0":
            needed += ["old_flat_run"]
        elif args.old_flat_run:
            parser.error(f"{pair[0]} against {pair[1]} takes no --old-flat-run")
        for name in needed:
            if not getattr(args, name):
                parser.error(f"{pair[0]} against {pair[1]} needs --{name.replace('_', '-')}")
        args.power = {"old": args.old_power, "new": args.new_power}
        args.speed = {"old": args.old_speed, "new": args.new_speed} if pair[0] in ("3.0", "4.0") else None
        return compare_lp(args)
    if pair in (("4.1", "5.0"), ("4.1", "4.1")):
        for name in ("old_run", "new_run", "old_power", "new_power", "old_speed", "new_speed", "old_area", "new_area",
                     "command"):
            if not getattr(args, name):
                parser.error(f"{pair[0]} against {pair[1]} needs --{name.replace('_', '-')}")
        if args.old_flat_run:
            parser.error(f"{pair[0]} against {pair[1]} takes no --old-flat-run")
        args.power = {"old": args.old_power, "new": args.new_power}
        args.speed = {"old": args.old_speed, "new": args.new_speed}
        args.area = {"old": args.old_area, "new": args.new_area}
        return compare_dense(args)
    if pair == ("2.1", "2.2"):
        for name in ("run", "liberty", "command"):
            if not getattr(args, name):
                parser.error(f"2.1 against 2.2 needs --{name}")
        return compare_eco(args)
    if pair != ("1.1", "2.0"):
        parser.error(f"releases {pair[0]} and {pair[1]} are not compared; 1.1 with 2.0, 2.0 with 2.1, 2.1 "
                     "with 2.2, 2.2 with 3.0, 3.0 with 4.0, 4.0 with 4.1 or 4.1 with 5.0 (or the earlier with "
                     "itself, as a trial)")
    if not args.run:
        parser.error("1.1 against 2.0 needs --run")
    try:
        figures = signoff_figures(args.signoff_csv)
        old = release_figures(Path(args.old[1]), figures, "1.1")
        new = release_figures(Path(args.new[1]), figures, "2.0")
    except InputError as error:
        print(f"FAIL {error}")
        return 1
    Path(args.output).write_text(table(list(rows(old, new)), "Release 1.1 and release 2.0",
                                       f"runs/signoff.csv and the build of {args.run}"))
    print(f"wrote {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
