#!/usr/bin/env python3
"""Spare mix tables: the compact netlists' cells by kind, and the cells, ties and area of one cluster."""

import argparse
import hashlib
import math
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^  ([A-Za-z_][\w$]*) (\\\S+|[A-Za-z_][\w$\[\].]*)\s+\($")
DECLARATION = re.compile(r"^  (input|output|inout|wire|assign)\b")
MACRO = re.compile(r"^RM_IHPSG13_")
KIND = re.compile(r"^sg13g2_(.+?)(_[0-9]+)?$")

# Flop pins that a spare ties: D low, reset inactive high. The clock and the
# scan pins are connected by the clock tree and the scan stitching.
FLOP_LOW = {"D"}
FLOP_HIGH = {"RESET_B"}
FLOP_OTHER = {"CLK", "SCE", "SCD"}
TIE_LOW = "sg13g2_tielo"
TIE_HIGH = "sg13g2_tiehi"


class InputError(Exception):
    pass


def kind(master):
    match = KIND.match(master)
    if not match:
        raise InputError(f"master {master} is not a standard cell of the kit")
    return match.group(1)


def logic_kind(name, lef):
    """A kind that does logic: not a flop, clock gate, buffer or tie."""
    masters = [cell for master, cell in lef.items() if master.startswith("sg13g2_") and kind(master) == name]
    if not masters:
        raise InputError(f"kind {name} has no master in the LEF")
    cell = masters[0]
    return name != "buf" and cell["inputs"] and not {"CLK", "GATE"} & set(cell["inputs"])


def read_lef(path):
    """{master: (width, height, site, [signal inputs])} of the standard-cell LEF."""
    cells = {}
    name = pin = None
    for line in Path(path).read_text().splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            name = words[1]
            cells[name] = {"size": None, "site": None, "inputs": [], "pins": {}}
        elif name is None:
            continue
        elif words[0] == "END" and len(words) > 1 and words[1] == name:
            name = pin = None
        elif words[0] == "SIZE" and pin is None:
            cells[name]["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "SITE" and pin is None:
            cells[name]["site"] = words[1]
        elif words[0] == "PIN":
            pin = words[1]
            cells[name]["pins"][pin] = {}
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif pin and words[0] in ("DIRECTION", "USE"):
            cells[name]["pins"][pin][words[0]] = words[1]
    for name, cell in cells.items():
        cell["inputs"] = [pin for pin, attributes in cell["pins"].items()
                          if attributes.get("DIRECTION") == "INPUT" and attributes.get("USE", "SIGNAL") == "SIGNAL"]
    return cells


def count_netlist(path, lef):
    """Standard cells by kind, and the instances left out (macros, partitions)."""
    counts = {}
    left_out = {}
    modules = 0
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if line.startswith("module "):
            modules += 1
            continue
        if not line.startswith("  ") or DECLARATION.match(line):
            continue
        match = INSTANCE.match(line)
        if not match:
            continue
        master = match.group(1)
        if master.startswith("sg13g2_"):
            if master not in lef:
                raise InputError(f"{path}:{number}: master {master} is not in the LEF")
            counts[kind(master)] = counts.get(kind(master), 0) + 1
        elif MACRO.match(master) or master == "edu_quad":
            left_out[master] = left_out.get(master, 0) + 1
        else:
            raise InputError(f"{path}:{number}: unknown master {master}")
    if modules != 1:
        raise InputError(f"{path}: expected one flat module, found {modules}")
    if not counts:
        raise InputError(f"{path}: no standard cells")
    return counts, left_out


def parse_pairs(text, option):
    words = text.split()
    if not words or len(words) % 2:
        raise InputError(f"{option} must be master and count pairs: '{text}'")
    pairs = []
    for master, count in zip(words[0::2], words[1::2]):
        if not count.isdigit() or int(count) < 1:
            raise InputError(f"{option}: count of {master} is not a positive number: '{count}'")
        pairs.append((master, int(count)))
    masters = [master for master, _ in pairs]
    if len(set(masters)) != len(masters):
        raise InputError(f"{option} names a master twice")
    return pairs


def tie_loads(master, cell):
    """Inputs tied low and high on one spare of this master."""
    inputs = set(cell["inputs"])
    if inputs & FLOP_OTHER:
        unknown = inputs - FLOP_LOW - FLOP_HIGH - FLOP_OTHER
        if unknown or not FLOP_LOW <= inputs or not FLOP_HIGH <= inputs:
            raise InputError(f"{master}: flop pins {sorted(inputs)} are not those of a scan flop with reset")
        return len(FLOP_LOW), len(FLOP_HIGH)
    if not inputs:
        raise InputError(f"{master} has no signal input, so it cannot be a spare gate")
    return len(inputs), 0


def cluster(mix, lef, fanout):
    """Rows of one cluster: (master, count, width, low, high), ties last, and its row length and area."""
    rows = []
    low = high = 0
    for master, count in mix:
        if master not in lef:
            raise InputError(f"master {master} is not in the LEF")
        cell = lef[master]
        if cell["site"] != "CoreSite" or cell["size"] is None:
            raise InputError(f"master {master} is not a core cell on CoreSite")
        if master in (TIE_LOW, TIE_HIGH):
            raise InputError(f"the mix names {master}; ties follow from the inputs")
        cell_low, cell_high = tie_loads(master, cell)
        low += count * cell_low
        high += count * cell_high
        rows.append((master, count, cell["size"], cell_low, cell_high))
    for master, loads in ((TIE_LOW, low), (TIE_HIGH, high)):
        if master not in lef:
            raise InputError(f"tie master {master} is not in the LEF")
        rows.append((master, math.ceil(loads / fanout), lef[master]["size"], 0, 0))
    length = sum(count * size[0] for _, count, size, _, _ in rows)
    area = sum(count * size[0] * size[1] for _, count, size, _, _ in rows)
    return rows, low, high, length, area


def digest(path):
    return hashlib.sha256(Path(path).read_bytes()).hexdigest()[:12]


def share(count, total):
    return f"{100.0 * count / total:.1f}%"


def list_table(title, header, rows, widths=None):
    lines = [f".. list-table:: {title}", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(width) for width in widths))
    lines.append("")
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines + [""]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--partition", required=True, help="flat synthesis netlist of edu_quad")
    parser.add_argument("--top", required=True, help="flat synthesis netlist of edu_top")
    parser.add_argument("--lef", required=True, help="the kit's standard-cell LEF")
    parser.add_argument("--mix", required=True, help="SPARE_MIX, master and count pairs of one cluster")
    parser.add_argument("--channel-extra", required=True, help="SPARE_CHANNEL_EXTRA, pairs added in a bank channel")
    parser.add_argument("--tie-fanout", required=True, type=int, help="SPARE_TIE_FANOUT")
    parser.add_argument("--clusters", nargs=2, type=int, action="append", required=True, metavar=("PLAIN", "CHANNEL"),
                        help="clusters of a level without and with the channel extra, partition first, then top")
    parser.add_argument("--command", help="command named in the header, if not this one")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    try:
        if args.tie_fanout < 1:
            raise InputError("the tie fanout must be at least 1")
        if len(args.clusters) != 2:
            raise InputError("give --clusters twice, for the partition and for the top")
        lef = read_lef(args.lef)
        if not lef:
            raise InputError(f"{args.lef}: no MACRO")
        levels = [("partition", args.partition, *count_netlist(args.partition, lef)),
                  ("top", args.top, *count_netlist(args.top, lef))]
        mix = parse_pairs(args.mix, "--mix")
        extra = parse_pairs(args.channel_extra, "--channel-extra")
        channel_mix = [(master, count + dict(extra).get(master, 0)) for master, count in mix]
        channel_mix += [(master, count) for master, count in extra if master not in dict(mix)]
        plain = cluster(mix, lef, args.tie_fanout)
        channel = cluster(channel_mix, lef, args.tie_fanout)
    except (InputError, OSError, ValueError, IndexError) as error:
        sys.exit(f"spare_mix: {error}")

    command = args.command or "python3 scripts/spare_mix.py " + " ".join(
        f"'{word}'" if " " in word else word for word in sys.argv[1:])
    lines = [
        f".. Generated by scripts/spare_mix.py ({command})",
        f"   from the compact synthesis netlists edu_quad.v {digest(args.partition)} and edu_top.v "
        f"{digest(args.top)}, and the kit's {Path(args.lef).name}. Edit the script, not this file.",
        "",
        ".. begin netlist kinds",
        "",
    ]

    # Netlist use by kind, logic leaving out flops, clock gates, buffers and ties
    totals = [sum(counts.values()) for _, _, counts, _ in levels]
    logic_totals = [sum(count for name, count in counts.items() if logic_kind(name, lef)) for _, _, counts, _ in levels]
    spare_count = {kind(master): count for master, count in mix}
    kinds = sorted(set(levels[0][2]) | set(levels[1][2]),
                   key=lambda name: (-(levels[0][2].get(name, 0) + levels[1][2].get(name, 0)), name))
    rows = []
    for name in kinds:
        row = [f"``{name}``"]
        for (_, _, counts, _), total, logic_total in zip(levels, totals, logic_totals):
            count = counts.get(name, 0)
            row += [f"{count:,}", share(count, total), share(count, logic_total) if logic_kind(name, lef) else ""]
        row.append(str(spare_count.get(name, "")))
        rows.append(row)
    rows.append(["all", f"{totals[0]:,}", "100%", f"{logic_totals[0]:,}", f"{totals[1]:,}", "100%",
                 f"{logic_totals[1]:,}", ""])
    lines += list_table("Cells of the compact netlists by kind",
                        ["Kind", "Partition", "Share", "Of logic", "Top", "Share", "Of logic", "Spares a cluster"],
                        rows, [18, 12, 10, 10, 12, 10, 10, 18])
    left = "; ".join(f"{level}: " + ", ".join(f"{count} ``{master}``" for master, count in sorted(out.items()))
                     for level, _, _, out in levels if out)
    lines += [f"Left out: {left}.", "", ".. end netlist kinds", "", ".. begin cluster", ""]

    # One cluster of each type
    rows = []
    channel_rows = {master: count for master, count, _, _, _ in channel[0]}
    for master, count, size, low, high in plain[0]:
        loads = f"{low} low" if low else ""
        loads = ", ".join(part for part in (loads, f"{high} high" if high else "") if part)
        rows.append([f"``{master}``", str(count), str(channel_rows.pop(master)), f"{size[0]:.2f}",
                     f"{size[0] * size[1]:.2f}", loads])
    for master, count in channel_rows.items():
        size = lef[master]["size"]
        rows.append([f"``{master}``", "0", str(count), f"{size[0]:.2f}", f"{size[0] * size[1]:.2f}", ""])
    rows.append(["inputs tied low and high", f"{plain[1]} and {plain[2]}", f"{channel[1]} and {channel[2]}",
                 "", "", f"at most {args.tie_fanout} a tie"])
    rows.append(["cells", str(sum(row[1] for row in plain[0])), str(sum(row[1] for row in channel[0])), "", "", ""])
    rows.append(["row length (um)", f"{plain[3]:.2f}", f"{channel[3]:.2f}", "", "", ""])
    rows.append(["area (um2)", f"{plain[4]:.2f}", f"{channel[4]:.2f}", "", "", ""])
    lines += list_table("One cluster",
                        ["Master", "Cluster", "Bank-channel cluster", "Width (um)", "Area (um2)", "Inputs tied"],
                        rows, [30, 12, 14, 12, 12, 20])
    lines += [".. end cluster", "", ".. begin levels", ""]

    # Planned totals of each level
    rows = []
    for (level, _, _, _), (ordinary, channels) in zip(levels, args.clusters):
        cells = ordinary * sum(row[1] for row in plain[0]) + channels * sum(row[1] for row in channel[0])
        flops = sum(count for master, count, _, _, high in plain[0] if high) * (ordinary + channels)
        area = ordinary * plain[4] + channels * channel[4]
        rows.append([level, str(ordinary + channels), str(channels), f"{cells:,}", str(flops), f"{area:,.0f}"])
    lines += list_table("Spares per level, from the mix",
                        ["Level", "Clusters", "In bank channels", "Cells", "Flops", "Area (um2)"],
                        rows, [20, 14, 16, 16, 14, 20])
    lines += [".. end levels", ""]

    Path(args.output).write_text("\n".join(lines))


if __name__ == "__main__":
    main()
