#!/usr/bin/env python3
"""Cell count table of the partition and the top, from their hierarchical synthesis netlists."""

import argparse
import hashlib
import re
import subprocess
import sys
from pathlib import Path

MODULE = re.compile(r"^module\s+(\S+?)\s*\(")
INSTANCE = re.compile(r"^\s+([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\($")
FLOP = re.compile(r"(^sg13g2_|__)(s?df|s?edf)")
LATCH = re.compile(r"(^sg13g2_dl[hl]|__dlx|__dlr)")
CLOCK_GATE = re.compile(r"(lgcp|dlclkp)")
MACRO = re.compile(r"^(RM_IHPSG13_|sky130_sram_)")
BUFFER = re.compile(r"(_buf_|_inv_|__clkbuf_|__clkinv_|_tie)")
KINDS = ("cells", "flops", "latches", "clock gates", "macros", "buffers and ties")


def read_netlist(path):
    """{module: (leaf cell names, [(instance, submodule)])} of a netlist."""
    modules = {}
    current = None
    for line in Path(path).read_text().splitlines():
        start = MODULE.match(line)
        if start:
            current = start.group(1)
            modules[current] = ([], [])
            continue
        if current is None:
            continue
        if line.startswith("endmodule"):
            current = None
            continue
        instance = INSTANCE.match(line)
        if instance and instance.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
            modules[current][1].append((instance.group(2).lstrip("\\"), instance.group(1)))
    for name, (cells, instances) in modules.items():
        leaves = [(instance, cell) for instance, cell in instances if cell not in modules]
        children = [(instance, cell) for instance, cell in instances if cell in modules]
        modules[name] = ([cell for _, cell in leaves], children)
    return modules


def count_cells(cells):
    counts = dict.fromkeys(KINDS, 0)
    for cell in cells:
        counts["cells"] += not MACRO.search(cell)
        counts["flops"] += bool(FLOP.search(cell))
        counts["latches"] += bool(LATCH.search(cell))
        counts["clock gates"] += bool(CLOCK_GATE.search(cell))
        counts["macros"] += bool(MACRO.search(cell))
        counts["buffers and ties"] += bool(BUFFER.search(cell))
    return counts


def add(total, counts):
    for kind in KINDS:
        total[kind] += counts[kind]


def subtree(modules, name):
    """Counts of a module with everything below it; black boxes count as one cell each."""
    cells, children = modules[name]
    total = count_cells(cells)
    for _, child in children:
        add(total, subtree(modules, child))
    return total


def base_name(module):
    """The source module of a variant such as top_counter__7bb1ba5d$1."""
    return re.sub(r"(__[0-9a-f]{8})?(\$\d+)?$", "", module)


def level_rows(path, top, boxes):
    """Rows of (instance, module, counts) below the top, then its own cells, then the total."""
    modules = read_netlist(path)
    if top not in modules:
        sys.exit(f"size_table: no module {top} in {path}")
    cells, children = modules[top]
    rows = []
    total = dict.fromkeys(KINDS, 0)
    for instance, child in sorted(children, key=lambda pair: pair[0]):
        counts = subtree(modules, child)
        rows.append((instance, base_name(child), counts))
        add(total, counts)
    boxed = [cell for cell in cells if cell in boxes]
    own = count_cells([cell for cell in cells if cell not in boxes])
    rows.append(("(own cells)", top, own))
    add(total, own)
    return rows, total, len(boxed)


def table(rows, total):
    header = ("instance", "module") + KINDS
    lines = [header]
    for instance, module, counts in rows:
        lines.append((f"``{instance}``", f"``{module}``") + tuple(f"{counts[kind]:,}" for kind in KINDS))
    lines.append(("total", "") + tuple(f"{total[kind]:,}" for kind in KINDS))
    widths = [max(len(line[column]) for line in lines) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    text = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for line in lines[1:-1]:
        text.append("  ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip())
    text.append("  ".join(cell.ljust(width) for cell, width in zip(lines[-1], widths)).rstrip())
    text.append(rule)
    return "\n".join(text)


def source_commit():
    try:
        commit = subprocess.run(["git", "log", "-1", "--format=%h", "--", "rtl"], check=True,
                                capture_output=True, text=True).stdout.strip()
        dirty = subprocess.run(["git", "status", "--porcelain", "--", "rtl"], check=True,
                               capture_output=True, text=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError) as error:
        sys.exit(f"size_table: cannot read the RTL's commit: {error}")
    return commit + (" with uncommitted RTL changes" if dirty else "")


def scorer_products():
    text = Path("rtl/quad/edu_quad.sv").read_text()
    found = re.search(r"parameter\s+int\s+SCORER_PRODUCTS\s*=\s*(\d+)", text)
    if not found:
        sys.exit("size_table: no SCORER_PRODUCTS default in rtl/quad/edu_quad.sv")
    return int(found.group(1))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--partition", required=True, help="hierarchical netlist of edu_quad")
    parser.add_argument("--top", required=True, help="hierarchical netlist of edu_top, partitions boxed")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    quad_rows, quad_total, _ = level_rows(args.partition, "edu_quad", set())
    top_rows, top_total, boxes = level_rows(args.top, "edu_top", {"edu_quad"})
    if boxes != 4:
        sys.exit(f"size_table: the top holds {boxes} edu_quad boxes, not 4")
    block = quad_total["cells"] * 4 + top_total["cells"]
    digests = {Path(path).name: hashlib.sha256(Path(path).read_bytes()).hexdigest()[:12]
               for path in (args.partition, args.top)}

    page = f"""========================
Twinberry-EDU size table
========================

These are the cell counts of the IHP synthesis, by instance, with
``SCORER_PRODUCTS`` = {scorer_products()}. They count the cells of the synthesized
netlists before scan, clock tree, hold buffers and repair, which layout adds.
A partition's macros are its four SRAMs, which the cell column leaves out,
as the size check of the sign-off command does. The page is written by
``scripts/size_table.py`` (``make size``) from the RTL of commit
{source_commit()}, netlists {", ".join(f"``{name}`` {digest}" for name, digest in digests.items())}.
Edit the script, not this page.

Partition
=========

{table(quad_rows, quad_total)}

Top
===

The four partitions are black boxes here and are not counted in the top's
rows.

{table(top_rows, top_total)}

Block
=====

Four partitions and the top's own cells come to {quad_total["cells"]:,} x 4 + {top_total["cells"]:,} =
{block:,} cells, with {quad_total["macros"] * 4} SRAM macros.
"""
    Path(args.output).write_text(page)


if __name__ == "__main__":
    main()
