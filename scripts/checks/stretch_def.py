#!/usr/bin/env python3
"""Write a copy of a placed DEF with the die stretched, some instances raised or a net given one more load,
for the outline check's bad-input runs."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--aspect", type=float, help="new width over height, the height kept")
    parser.add_argument("--raise", dest="raised", nargs="+", default=[], help="instances moved north")
    parser.add_argument("--by", type=float, default=0.0, help="um")
    parser.add_argument("--add-load", nargs=2, metavar=("INSTANCE", "PIN"), help="pin added to a net")
    parser.add_argument("--beside", nargs=2, metavar=("INSTANCE", "PIN"), help="a pin of the net that gains the load")
    args = parser.parse_args()

    text = open(args.def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

    if args.aspect:
        match = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        if not match:
            print(f"{args.def_file}: no rectangular DIEAREA")
            return 1
        x0, y0, x1, y1 = (int(value) for value in match.groups())
        width = round((y1 - y0) * args.aspect)
        text = text[:match.start()] + f"DIEAREA ( {x0} {y0} ) ( {x0 + width} {y1} )" + text[match.end():]

    for instance in args.raised:
        pattern = re.compile(r"(^\s*- %s \S+ .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) )(-?\d+)( \))" % re.escape(instance),
                             re.M)
        match = pattern.search(text)
        if not match:
            print(f"{args.def_file}: {instance} is not placed")
            return 1
        moved = int(match.group(3)) + round(args.by * units)
        text = text[:match.start(3)] + str(moved) + text[match.end(3):]

    if args.add_load:
        if not args.beside:
            print("--add-load needs --beside")
            return 1
        connection = "( %s %s )" % tuple(args.beside)
        position = text.find(connection, text.find("\nNETS "))
        if position < 0:
            print(f"{args.def_file}: no net holds {' '.join(args.beside)}")
            return 1
        position += len(connection)
        text = text[:position] + " ( %s %s )" % tuple(args.add_load) + text[position:]

    open(args.output, "w").write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
