#!/usr/bin/env python3
"""Broken inputs for flat timing: a port budget moved past its slack, and the judge's verdict on it."""

import argparse
import csv
import re
import sys
from pathlib import Path


def worst(ports, pattern, column):
    with open(ports) as handle:
        slacks = [float(row[column]) for row in csv.DictReader(handle, delimiter="\t")
                  if re.fullmatch(pattern, row["port"]) and row[column] not in ("none", "constant")]
    if not slacks:
        sys.exit(f"flat_bad: no {column} slack of {pattern} in {ports}")
    return min(slacks)


def move(args):
    """Write the SDC with one budget moved so that the worst port misses by exactly --miss."""
    slack = worst(args.ports, args.port_pattern, args.column)
    shift = slack + args.miss
    text = Path(args.sdc).read_text()
    pattern = re.compile(args.line)
    hits = [match for match in pattern.finditer(text)]
    if len(hits) != 1:
        sys.exit(f"flat_bad: '{args.line}' matches {len(hits)} lines of {args.sdc}, expected one")
    line = hits[0].group(0)
    moved = line.replace(args.value, args.template.format(value=args.value, shift=f"{shift:.4f}"), 1)
    if moved == line:
        sys.exit(f"flat_bad: '{args.value}' is not in '{line}'")
    Path(args.output).write_text(text.replace(line, moved, 1))
    print(f"worst {args.column} slack {slack:.4f} ns, budget moved by {shift:.4f} ns: {moved}")


def expect(args):
    """The judge must fail, naming the check, at the given miss."""
    text = Path(args.verdict).read_text()
    if "FLAT TIMING FAIL" not in text:
        sys.exit(f"flat_bad: the judge did not fail on {args.verdict}")
    found = [float(value) for value in re.findall(rf"^FAIL .*: {args.check} WNS (-?[0-9.]+) ns", text, re.M)]
    if not any(abs(value + args.miss) <= 0.002 for value in found):
        sys.exit(f"flat_bad: no {args.check} WNS of -{args.miss:.3f} ns in {args.verdict} (found {found})")
    print(f"flat timing failed with {args.check} WNS -{args.miss:.3f} ns, as it must")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    moving = commands.add_parser("move")
    moving.add_argument("--sdc", required=True)
    moving.add_argument("--ports", required=True, help="ports.tsv of the passing session")
    moving.add_argument("--port-pattern", required=True)
    moving.add_argument("--column", choices=("setup_ns", "hold_ns"), required=True)
    moving.add_argument("--line", required=True, help="regular expression of the SDC line to change")
    moving.add_argument("--value", required=True, help="text in that line to replace")
    moving.add_argument("--template", required=True, help="replacement, with {value} and {shift}")
    moving.add_argument("--miss", type=float, required=True)
    moving.add_argument("-o", "--output", required=True)
    expecting = commands.add_parser("expect")
    expecting.add_argument("--verdict", required=True)
    expecting.add_argument("--check", choices=("setup", "hold"), required=True)
    expecting.add_argument("--miss", type=float, required=True)
    args = parser.parse_args()
    (move if args.command == "move" else expect)(args)


if __name__ == "__main__":
    main()
