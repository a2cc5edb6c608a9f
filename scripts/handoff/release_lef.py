#!/usr/bin/env python3
"""Abstracts of release 2.0 as LEF, rebuilt from its committed outline tables."""

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "checks"))
from def_reader import ReadError  # noqa: E402
from outline_check import read_table, transform  # noqa: E402


def outline_row(folder, item):
    for row in read_table(folder / "outline.csv", "outline"):
        if row[0] == item:
            return [float(value) for value in row[1:]]
    raise ReadError(f"{folder}/outline.csv has no {item} row")


def partition_pins(folder):
    """The partition's pins as its LEF view gave them."""
    pins = {}
    for pin, direction, use, _, _, layer, *box in read_table(folder / "abstract.csv", "abstract"):
        entry = pins.setdefault(pin, {"direction": direction, "use": use, "shapes": []})
        entry["shapes"].append((layer, *(float(value) for value in box)))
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
        entry["shapes"].append((layer, x + min(c[0] for c in corners), y + min(c[1] for c in corners),
                                x + max(c[0] for c in corners), y + max(c[1] for c in corners)))
    return pins


def plain(value):
    """A size as the abstract writer prints it, without trailing zeros."""
    return f"{value:.3f}".rstrip("0").rstrip(".")


def write_lef(path, macro, size, pins, source):
    lines = [f"# Pins of release 2.0's {macro}, rebuilt by scripts/handoff/release_lef.py from {source}",
             "VERSION 5.8 ;", "BUSBITCHARS \"[]\" ;", "DIVIDERCHAR \"/\" ;", "",
             f"MACRO {macro}", "  CLASS BLOCK ;", "  ORIGIN 0 0 ;", f"  SIZE {plain(size[0])} BY {plain(size[1])} ;"]
    for name in sorted(pins):
        pin = pins[name]
        lines += [f"  PIN {name}", f"    DIRECTION {pin['direction']} ;", f"    USE {pin['use']} ;", "    PORT"]
        for layer, *box in pin["shapes"]:
            lines += [f"      LAYER {layer} ;", "        RECT " + " ".join(f"{value:.3f}" for value in box) + " ;"]
        lines += ["    END", f"  END {name}"]
    lines += [f"END {macro}", "", "END LIBRARY"]
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tables", required=True, help="folder of release 2.0's outline tables")
    parser.add_argument("-o", "--output", required=True, help="folder that gets lef/edu_quad.lef and lef/edu_top.lef")
    args = parser.parse_args()
    tables = Path(args.tables)
    folder = Path(args.output, "lef")
    folder.mkdir(parents=True, exist_ok=True)
    try:
        partition = tables / "edu_quad_compact"
        box = outline_row(partition, "abstract")
        write_lef(folder / "edu_quad.lef", "edu_quad", (box[2] - box[0], box[3] - box[1]), partition_pins(partition),
                  partition / "abstract.csv")
        top = tables / "edu_top_compact"
        box = outline_row(top, "die")
        write_lef(folder / "edu_top.lef", "edu_top", (box[2] - box[0], box[3] - box[1]), top_pins(top), top / "pins.csv")
    except (ReadError, OSError, ValueError, IndexError) as error:
        print(f"FAIL {error}")
        return 1
    print(f"ok   release 2.0's abstracts rebuilt in {folder}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
