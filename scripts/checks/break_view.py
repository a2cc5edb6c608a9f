#!/usr/bin/env python3
"""Write a copy of a partition's Liberty view with one pin's clock-to-output arc made faster."""

import argparse
import re
import sys

NUMBER = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")


def group_name(line):
    match = re.match(r'\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{', line)
    return match.groups() if match else (None, None)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", required=True, help="the view to copy")
    parser.add_argument("--pin", required=True, help="output pin of the partition")
    parser.add_argument("--clock", required=True, help="clock pin that the arc starts from")
    parser.add_argument("--faster", type=float, required=True, help="ns taken off every delay of the arc")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    lines = open(args.liberty).read().splitlines(keepends=True)
    depth = 0
    pin_depth = timing_depth = table_depth = None
    timing_start = None
    related = rising = in_values = False
    tables = 0
    arcs = 0
    edits = {}
    pending = {}
    for number, line in enumerate(lines):
        kind, name = group_name(line)
        if kind == "pin" and name == args.pin and pin_depth is None:
            pin_depth = depth
        elif pin_depth is not None and kind == "timing" and timing_depth is None:
            timing_depth, timing_start = depth, number
            related = rising = False
            pending = {}
        elif timing_depth is not None and kind in ("cell_rise", "cell_fall"):
            table_depth = depth

        if timing_depth is not None:
            if re.search(r'related_pin\s*:\s*"%s"' % re.escape(args.clock), line):
                related = True
            if re.search(r"timing_type\s*:\s*rising_edge\b", line):
                rising = True
            if table_depth is not None and re.match(r"\s*values\s*\(", line):
                in_values = True
            if in_values:
                pending[number] = re.sub(r'"[^"]*"', lambda quoted: NUMBER.sub(
                    lambda match: f"{float(match.group()) - args.faster:.5f}", quoted.group()), line)
                if ")" in line:
                    in_values = False

        depth += line.count("{") - line.count("}")
        if table_depth is not None and depth <= table_depth:
            table_depth = None
        if timing_depth is not None and depth <= timing_depth:
            if related and rising and pending:
                edits.update(pending)
                tables += sum(1 for index in range(timing_start, number + 1)
                              if re.match(r"\s*cell_(rise|fall)\s*\(", lines[index]))
                arcs += 1
            timing_depth = None
        if pin_depth is not None and depth <= pin_depth:
            break

    if pin_depth is None:
        sys.exit(f"{args.liberty} has no pin {args.pin}")
    if not arcs:
        sys.exit(f"{args.pin} has no rising-edge arc from {args.clock}")
    for number, text in edits.items():
        lines[number] = text
    with open(args.output, "w") as output:
        output.writelines(lines)
    print(f"{args.pin}: {arcs} arcs from {args.clock}, {tables} delay tables each {args.faster} ns faster")
    return 0


if __name__ == "__main__":
    sys.exit(main())
