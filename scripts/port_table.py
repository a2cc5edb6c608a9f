#!/usr/bin/env python3
"""Port table: the IHP netlists against the sky130 reference synthesis of the same RTL."""

import argparse
import collections
import hashlib
import re
import subprocess
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s+([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\($")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign"}
KINDS = (
    ("macros", re.compile(r"^(RM_IHPSG13_|sky130_sram_)")),
    ("clock gates", re.compile(r"(lgcp|dlclkp)")),
    ("flops", re.compile(r"(^sg13g2_|__)(s?df|s?edf)")),
    ("latches", re.compile(r"(^sg13g2_dl[hl]|__dlx|__dlr)")),
    ("buffers and inverters", re.compile(r"(_buf_|_inv_|__clkbuf_|__clkinv_)")),
    ("ties", re.compile(r"_tie|__conb_")),
)
SEQUENTIAL = ("macros", "clock gates", "flops", "latches")
PARTITIONS = ("u_quad0", "u_quad1", "u_quad2", "u_quad3")


def kind_of(cell):
    for kind, pattern in KINDS:
        if pattern.search(cell):
            return kind
    return "logic"


def read_instances(path):
    """{instance name: cell} of a flat netlist."""
    found = {}
    for line in Path(path).read_text().splitlines():
        match = INSTANCE.match(line)
        if match and match.group(1) not in KEYWORDS:
            found[match.group(2).lstrip("\\")] = match.group(1)
    if not found:
        sys.exit(f"port_table: no instances in {path}")
    return found


def below(instances, prefix):
    """The instances under prefix, renamed without it."""
    return {name[len(prefix) + 1:]: cell for name, cell in instances.items() if name.startswith(prefix + ".")}


def outside(instances, prefixes, boxes=()):
    return {name: cell for name, cell in instances.items()
            if cell not in boxes and not any(name.startswith(prefix + ".") for prefix in prefixes)}


def register_name(name):
    """An instance name without the tag that tells how synthesis built it, as in q[3]$_DFFE_PP_."""
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


def counts(instances):
    total = collections.Counter(kind_of(cell) for cell in instances.values())
    total["instances"] = len(instances)
    total["cells without macros"] = len(instances) - total["macros"]
    return total


def remapped(ihp, sky130):
    """{(ihp cell, sky130 cell): count} for sequential instances that both netlists name alike."""
    left = {register_name(name): cell for name, cell in ihp.items() if kind_of(cell) in SEQUENTIAL}
    right = {register_name(name): cell for name, cell in sky130.items() if kind_of(cell) in SEQUENTIAL}
    pairs = collections.Counter()
    for name in left.keys() & right.keys():
        pairs[(left[name], right[name])] += 1
    for name in left.keys() - right.keys():
        pairs[(left[name], "(none)")] += 1
    for name in right.keys() - left.keys():
        pairs[("(none)", right[name])] += 1
    return pairs


def grid(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def summary(ihp, sky130):
    left, right = counts(ihp), counts(sky130)
    rows = []
    for kind in ("instances", "cells without macros") + tuple(kind for kind, _ in KINDS) + ("logic",):
        change = right[kind] - left[kind]
        rows.append((kind, f"{left[kind]:,}", f"{right[kind]:,}", f"{change:+,}" if change else "0"))
    return grid(("", "IHP", "sky130", "change"), rows)


def pair_table(pairs):
    rows = [(f"``{ihp}``" if ihp != "(none)" else ihp, f"``{sky130}``" if sky130 != "(none)" else sky130,
             f"{count:,}") for (ihp, sky130), count in sorted(pairs.items(), key=lambda item: (-item[1], item[0]))]
    return grid(("IHP cell", "sky130 cell", "instances"), rows)


def usage_table(kit, used):
    rows = [(kind_of(cell), f"``{cell}``", f"{count:,}") for cell, count in
            sorted(used.items(), key=lambda item: (kind_of(item[0]), item[0]))]
    rows.append(("total", "", f"{sum(used.values()):,}"))
    return grid(("kind", f"{kit} cell", "instances"), rows)


def source_commit():
    try:
        commit = subprocess.run(["git", "log", "-1", "--format=%h", "--", "rtl"], check=True,
                                capture_output=True, text=True).stdout.strip()
        dirty = subprocess.run(["git", "status", "--porcelain", "--", "rtl"], check=True,
                               capture_output=True, text=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError) as error:
        sys.exit(f"port_table: cannot read the RTL's commit: {error}")
    return commit + (" with uncommitted RTL changes" if dirty else "")


# What each page stands for, beyond the netlists it names
RELEASES = {
    "2.1": ("releases 1.1, 2.0 and 2.1, which share these sources",
            "The routed top of release 1.1 is the release-1.0 layout with the ECO's cells added, and the "
            "compact levels of releases 2.0 and 2.1 are placed and routed from these netlists."),
    "2.2": ("release 2.2",
            "The routed top of release 2.2 is the release-2.1 layout with spare cells rewired in metal, and "
            "its partition is release 2.1's, so the partition's netlist is that of release 2.1."),
    "3.0": ("release 3.0, the low-power spin",
            "Both IHP levels of release 3.0 are placed and routed anew from these netlists."),
    "4.0": ("release 4.0, the 135 MHz speed grade",
            "Both IHP levels of release 4.0 are placed and routed anew from these netlists."),
    "5.1": ("release 5.1, the repairs of the line tracker and the register port",
            "The top of release 5.1 is placed and routed anew from its netlist on release 5.0's outline. "
            "Its partition is release 5.0's layout, whose netlist is the same as release 4.0's."),
}


def core_clock_mhz(path):
    """The core_clk frequency that a functional SDC sets, directly or through core_period."""
    text = Path(path).read_text()
    clock = re.search(r"^create_clock -name core_clk -period (\S+) ", text, re.M)
    period = clock.group(1) if clock else None
    if period == "$core_period":
        variable = re.search(r"^set core_period (\S+)$", text, re.M)
        period = variable.group(1) if variable else None
    try:
        return 1000.0 / float(period)
    except (TypeError, ValueError):
        sys.exit(f"port_table: {path} sets no core_clk period")


def patched(patches):
    """The patches that the top's netlists were built with, by name and digest."""
    if not patches:
        return ""
    named = ", ".join(f"``{path}`` {hashlib.sha256(Path(path).read_bytes()).hexdigest()[:12]}" for path in patches)
    return f" with the top's sources patched by {named}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--ihp-partition", required=True, help="flat IHP netlist of edu_quad")
    parser.add_argument("--ihp-top", required=True, help="flat IHP netlist of edu_top, partitions boxed")
    parser.add_argument("--sky130-top", required=True, help="flat sky130 netlist of edu_top")
    parser.add_argument("--ihp-sdc", required=True, help="functional SDC that the IHP netlists were synthesized to")
    parser.add_argument("--sky130-sdc", required=True, help="functional SDC of the sky130 reference")
    parser.add_argument("--patch", action="append", default=[], help="patch applied to the top's sources")
    parser.add_argument("--release", required=True, choices=sorted(RELEASES))
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    ihp_quad = read_instances(args.ihp_partition)
    ihp_top = outside(read_instances(args.ihp_top), PARTITIONS, {"edu_quad"})
    sky130_all = read_instances(args.sky130_top)
    sky130_quads = [below(sky130_all, prefix) for prefix in PARTITIONS]
    if any(not quad for quad in sky130_quads):
        sys.exit(f"port_table: {args.sky130_top} lacks one of {', '.join(PARTITIONS)}")
    sky130_top = outside(sky130_all, PARTITIONS)
    spread = sorted(len(quad) for quad in sky130_quads)
    if spread[0] == spread[-1]:
        partitions = f"All four hold {spread[0]:,} instances there."
    else:
        partitions = (f"The four hold {spread[0]:,} to {spread[-1]:,} instances there, since each takes "
                      "its own quadrant number as a constant.")
    digests = ", ".join(f"``{Path(path).parent.name}/{Path(path).name}`` "
                        f"{hashlib.sha256(Path(path).read_bytes()).hexdigest()[:12]}"
                        for path in (args.ihp_partition, args.ihp_top, args.sky130_top))
    ihp_used = collections.Counter(ihp_top.values())
    for _ in PARTITIONS:
        ihp_used.update(ihp_quad.values())

    covers, layouts = RELEASES[args.release]
    title = f"Twinberry-EDU port table, release {args.release}"
    page = f""".. Generated by scripts/port_table.py (make port-table-{args.release}). Edit the script, not this page.

{"=" * len(title)}
{title}
{"=" * len(title)}

The same RTL is synthesized for IHP SG13G2 at {core_clock_mhz(args.ihp_sdc):.0f} MHz and for sky130 at
{core_clock_mhz(args.sky130_sdc):.0f} MHz, with only the SRAM and clock-gate wrappers swapped. The tables
compare the two netlists before scan and layout. On IHP the partition is a
hardened block and the top holds it as a black box. The sky130 reference is
flat, so its partition figures are those of ``u_quad0``. {partitions}

A flop, latch, clock gate or macro is paired by its instance name, which
both syntheses keep. Logic cells have no such names and are compared by
count only. The cells without macros are the count that the sign-off
command's size check reads.

The page compares the netlists of {covers}, synthesized from the RTL of
commit {source_commit()}{patched(args.patch)}. The netlists are not the routed
ones, which add scan, the clock trees and repairs: they compare the kits,
and they are the reference that the layouts are proved equal to. {layouts}
The hand-off of a release checks its synthesized netlists against the page of
that release by these digests: {digests}.

Partition
=========

{summary(ihp_quad, sky130_quads[0])}

Remapped cells of ``u_quad0``:

{pair_table(remapped(ihp_quad, sky130_quads[0]))}

Top, own cells
==============

{summary(ihp_top, sky130_top)}

Remapped cells:

{pair_table(remapped(ihp_top, sky130_top))}

Cells in use
============

The whole block, four partitions and the top's own cells, by cell.

{usage_table("IHP", ihp_used)}

{usage_table("sky130", collections.Counter(sky130_all.values()))}
"""
    Path(args.output).write_text(page)


if __name__ == "__main__":
    main()
