#!/usr/bin/env python3
"""Write a copy of a placed DEF with the die stretched, some instances raised, a net given one more load,
a pin moved along its edge or a clock leaf given a slower cell, for the checks' bad-input runs."""

import argparse
import fnmatch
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
    parser.add_argument("--move-pin", help="pin moved along its edge by --tracks of its layer")
    parser.add_argument("--tracks", type=int, default=1)
    parser.add_argument("--slow-leaf", help="flops or macros, * allowed: the driver of the first one's clock net gets --cell")
    parser.add_argument("--leaf-pin", default="CLK", help="clock pin of --slow-leaf")
    parser.add_argument("--cell", help="master given to that driver")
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

    if args.move_pin:
        pattern = re.compile(r"(^\s*- %s \+ NET .*?\+ LAYER (\S+) .*?\+ (?:PLACED|FIXED|COVER) \( )(-?\d+) (-?\d+)( \))"
                             % re.escape(args.move_pin), re.M | re.S)
        match = pattern.search(text, text.find("\nPINS "))
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        if not match or not die:
            print(f"{args.def_file}: pin {args.move_pin} has no shape and placement")
            return 1
        layer = match.group(2)
        x, y = int(match.group(3)), int(match.group(4))
        x0, y0, x1, y1 = (int(value) for value in die.groups())
        # Along the east and west edges a pin steps on its layer's horizontal tracks, else on its vertical ones
        axis = "Y" if min(abs(x - x0), abs(x - x1)) < min(abs(y - y0), abs(y - y1)) else "X"
        track = re.search(r"^TRACKS %s -?\d+ DO \d+ STEP (\d+) LAYER %s ;" % (axis, re.escape(layer)), text, re.M)
        if not track:
            print(f"{args.def_file}: no {axis} tracks on {layer}")
            return 1
        step = args.tracks * int(track.group(1))
        x, y = (x, y + step) if axis == "Y" else (x + step, y)
        text = text[:match.start(3)] + f"{x} {y}" + text[match.end(4):]
        print(f"{args.move_pin} on {layer} moved {step} along {axis}")

    if args.slow_leaf:
        if not args.cell:
            print("--slow-leaf needs --cell")
            return 1
        nets = text.find("\nNETS ")
        driver = None
        for net in re.finditer(r"^\s*- \S+((?: \( \S+ \S+ \))+)", text[nets:], re.M):
            pins = re.findall(r"\( (\S+) (\S+) \)", net.group(1))
            if any(pin == args.leaf_pin and fnmatch.fnmatchcase(name.replace("\\", ""), args.slow_leaf) for name, pin in pins):
                drivers = [name for name, pin in pins if pin == "X"]
                if drivers:
                    driver = drivers[0]
                    break
        if driver is None:
            print(f"{args.def_file}: no buffer drives the clock of {args.slow_leaf}")
            return 1
        component = re.compile(r"(^\s*- %s )(\S+)( )" % re.escape(driver), re.M)
        match = component.search(text, text.find("\nCOMPONENTS "))
        if not match or match.start() > nets:
            print(f"{args.def_file}: {driver} is not among the components")
            return 1
        text = text[:match.start(2)] + args.cell + text[match.end(2):]
        print(f"{driver} ({match.group(2)}) made {args.cell}")

    open(args.output, "w").write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
