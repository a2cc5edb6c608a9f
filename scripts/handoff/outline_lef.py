#!/usr/bin/env python3
"""A hand-off LEF against the committed outline tables of its release: the macro's size and its pins."""

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "checks"))
from def_reader import ReadError  # noqa: E402
from lef_compare import LefError, read_abstract  # noqa: E402
from outline_check import read_table, transform  # noqa: E402


def outline_row(folder, item):
    for row in read_table(folder / "outline.csv", "outline"):
        if row[0] == item:
            return [float(value) for value in row[1:]]
    raise ReadError(f"{folder}/outline.csv has no {item} row")


def shape(layer, *box):
    return (layer, *(f"{float(value):.3f}" for value in box))


def partition_pins(folder):
    """The partition's pins as its LEF view gave them."""
    pins = {}
    for pin, direction, use, _, _, layer, *box in read_table(folder / "abstract.csv", "abstract"):
        entry = pins.setdefault(pin, {"direction": direction, "use": use, "shapes": []})
        entry["shapes"].append(shape(layer, *box))
    return pins


def top_pins(folder):
    """The top's pins as the abstract writer takes them from the DEF: each shape placed on the die."""
    pins = {}
    for row in read_table(folder / "pins.csv", "pins"):
        pin, _, _, direction, use, _, _, layer = row[:8]
        x0, y0, x1, y1 = (float(value) for value in row[8:12])
        x, y, orient = float(row[13]), float(row[14]), row[15]
        corners = [transform(cx, cy, orient) for cx, cy in ((x0, y0), (x1, y1))]
        entry = pins.setdefault(pin, {"direction": direction, "use": use or "SIGNAL", "shapes": []})
        entry["shapes"].append(shape(layer, x + min(c[0] for c in corners), y + min(c[1] for c in corners),
                                     x + max(c[0] for c in corners), y + max(c[1] for c in corners)))
    return pins


def compare(expected, size, macro):
    """Differences of the LEF's macro from the tables. The tables' own pins are compared, and every
    signal pin of the LEF must be among them."""
    failures = []
    found = tuple(float(value) for value in macro["size"] or ("nan", "nan"))
    if any(abs(have - want) > 0.0005 for have, want in zip(found, size)):
        failures.append(f"size {found[0]:g} x {found[1]:g}, the tables give {size[0]:g} x {size[1]:g}")
    compared = set(expected) | {name for name, pin in macro["pins"].items() if pin["use"] in (None, "SIGNAL")}
    for name in sorted(compared):
        pin, want = macro["pins"].get(name), expected.get(name)
        if pin is None:
            failures.append(f"pin {name} is missing")
        elif want is None:
            failures.append(f"pin {name} is not in the tables")
        else:
            for item in ("direction", "use"):
                if pin[item] != want[item]:
                    failures.append(f"pin {name} {item} {pin[item]}, the tables give {want[item]}")
            if sorted(pin["shapes"]) != sorted(want["shapes"]):
                failures.append(f"pin {name} shapes {sorted(pin['shapes'])[:2]}, the tables give "
                                f"{sorted(want['shapes'])[:2]}")
    return failures, sorted(set(macro["pins"]) - compared)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tables", required=True, help="folder of one level's outline tables")
    parser.add_argument("--level", required=True, choices=("partition", "top"),
                        help="a partition's tables hold its LEF view, a top's the pins of its final DEF")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--macro", required=True)
    args = parser.parse_args()
    tables = Path(args.tables)
    try:
        if args.level == "partition":
            box, expected = outline_row(tables, "abstract"), partition_pins(tables)
        else:
            box, expected = outline_row(tables, "die"), top_pins(tables)
        if not expected:
            raise ReadError(f"{tables} holds no pin")
        macro = read_abstract(args.lef).get(args.macro)
        if macro is None:
            raise LefError(f"{args.lef} has no macro {args.macro}")
    except (ReadError, LefError, OSError, ValueError, IndexError) as error:
        print(f"FAIL  {error}")
        print(f"LEF OUTLINE FAIL {args.macro}")
        return 1

    size = (box[2] - box[0], box[3] - box[1])
    failures, others = compare(expected, size, macro)
    for failure in failures[:20]:
        print(f"FAIL  {failure}")
    if len(failures) > 20:
        print(f"FAIL  and {len(failures) - 20} more differences")
    if failures:
        print(f"LEF OUTLINE FAIL {args.macro}")
        return 1
    uncompared = ", ".join(f"{name} ({macro['pins'][name]['use']})" for name in others)
    print(f"PASS  {args.macro}: size {size[0]:g} x {size[1]:g} and {len(expected)} pins with their directions, "
          f"layers and shapes as in {tables}"
          + (f"; {uncompared} not compared, since the tables hold no such pin" if others else ""))
    print(f"LEF OUTLINE PASS {args.macro}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
