#!/usr/bin/env python3
"""Compare a level's outline, pins and macro places with the committed tables of its release."""

import argparse
import csv
import re
import sys
from pathlib import Path

from def_reader import ReadError, cell_box, microns, read_def, read_lefs, transform

COLUMNS = {
    "outline": ("item", "x_low", "y_low", "x_high", "y_high"),
    "pins": ("pin", "net", "special", "direction", "use", "port", "shape", "layer",
             "x_low", "y_low", "x_high", "y_high", "status", "x", "y", "orient"),
    "pin_order": ("edge", "position", "pin", "layer", "along"),
    "srams": ("instance", "master", "status", "x", "y", "orient",
              "halo_left", "halo_bottom", "halo_right", "halo_top"),
    "partitions": ("instance", "master", "status", "x", "y", "orient",
                   "halo_left", "halo_bottom", "halo_right", "halo_top"),
    "abstract": ("pin", "direction", "use", "port", "shape", "layer", "x_low", "y_low", "x_high", "y_high"),
}
KEYS = {"outline": ("item",), "pins": ("pin", "port", "shape"), "pin_order": ("edge", "position"),
        "srams": ("instance",), "partitions": ("instance",), "abstract": ("pin", "port", "shape")}
BLOCK_TABLE = {"partition": "srams", "top": "partitions"}
EDGES = ("west", "east", "south", "north")
SUPPLY_USES = ("POWER", "GROUND")


def level_tables(design, macros, level, abstract=None):
    """Every table of a level, as lists of rows of strings, from its DEF and LEF macros."""
    units = design.units

    def um(value):
        return microns(value, units)

    blocks = sorted(n for n, c in design.components.items()
                    if macros.get(c["master"], {}).get("class") == "BLOCK")
    block_boxes = [cell_box(design, macros, name) for name in blocks]
    core = core_box(design, macros, block_boxes)

    # Outline
    tables = {}
    die = design.die
    outline = [["die", *(um(v) for v in die)], ["core", *(um(v) for v in core)]]
    if abstract is not None:
        if abstract["size"] is None:
            raise ReadError(f"LEF view {abstract['name']} has no SIZE")
        outline.append(["abstract", "0.000", "0.000", *(microns(v, 1) for v in abstract["size"])])
    tables["outline"] = outline

    # Pin shapes, and the edge that each signal pin touches
    pins = []
    order = {edge: [] for edge in EDGES}
    for name in sorted(design.pins):
        pin = design.pins[name]
        if not pin["ports"]:
            design.fail(f"pin {name} has no port")
        absolute = []
        for index, port in enumerate(pin["ports"]):
            if port["status"] is None or not port["shapes"]:
                design.fail(f"pin {name} port {index} has no shape or placement")
            for number, shape in enumerate(sorted(port["shapes"])):
                layer, x0, y0, x1, y1 = shape
                pins.append([name, pin["net"], "special" if pin["special"] else "", pin["direction"] or "",
                             pin["use"] or "", str(index), str(number), layer, um(x0), um(y0), um(x1), um(y1),
                             port["status"], um(port["x"]), um(port["y"]), port["orient"]])
                corners = [transform(x, y, port["orient"]) for x, y in ((x0, y0), (x1, y1))]
                absolute.append((layer, port["x"] + min(c[0] for c in corners), port["y"] + min(c[1] for c in corners),
                                 port["x"] + max(c[0] for c in corners), port["y"] + max(c[1] for c in corners)))
        if pin["special"]:
            continue
        box = (min(s[1] for s in absolute), min(s[2] for s in absolute),
               max(s[3] for s in absolute), max(s[4] for s in absolute))
        touching = [edge for edge, hit in zip(EDGES, (box[0] == die[0], box[2] == die[2],
                                                      box[1] == die[1], box[3] == die[3])) if hit]
        edge = touching[0] if len(touching) == 1 else "none"
        # Twice the centre, so that the sum stays in DEF units
        along = (box[1] + box[3]) if edge in ("west", "east", "none") else (box[0] + box[2])
        order.setdefault(edge, []).append((along, absolute[0][0], name))
    tables["pins"] = pins

    pin_order = []
    for edge in list(EDGES) + ["none"]:
        for position, (along, layer, name) in enumerate(sorted(order.get(edge, [])), 1):
            pin_order.append([edge, str(position), name, layer, microns(along, 2 * units)])
    tables["pin_order"] = pin_order

    # Macro places
    placed = []
    for name in blocks:
        component = design.components[name]
        halo = component["halo"] or (0, 0, 0, 0)
        placed.append([name, component["master"], component["status"], um(component["x"]), um(component["y"]),
                       component["orient"], *(um(v) for v in halo)])
    tables[BLOCK_TABLE[level]] = placed

    if abstract is not None:
        rows = []
        for name in sorted(abstract["pins"]):
            pin = abstract["pins"][name]
            for index, port in enumerate(pin["ports"]):
                for number, (layer, x0, y0, x1, y1) in enumerate(sorted(port)):
                    rows.append([name, pin["direction"] or "", pin["use"] or "", str(index), str(number), layer,
                                 *(microns(v, 1) for v in (x0, y0, x1, y1))])
        tables["abstract"] = rows
    return tables


def core_box(design, macros, block_boxes):
    """Box around the rows, each a site high, and the macros."""
    boxes = list(block_boxes)
    for row in design.rows:
        if row["site"] not in macros.sites:
            design.fail(f"row {row['name']}: site {row['site']} is in no LEF")
        width, height = (int(v * design.units) for v in macros.sites[row["site"]])
        if row["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        right = row["x"] + (row["count_x"] - 1) * row["step_x"] + width
        top = row["y"] + (row["count_y"] - 1) * row["step_y"] + height
        boxes.append((row["x"], row["y"], right, top))
    if not boxes:
        design.fail("no rows")
    return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))


def read_table(path, table):
    """Rows of a committed table, its comment lines skipped and its header checked."""
    if not Path(path).is_file():
        raise ReadError(f"{path}: table not there")
    lines = [line for line in Path(path).read_text().splitlines() if line and not line.startswith("#")]
    rows = list(csv.reader(lines))
    if not rows or tuple(rows[0]) != COLUMNS[table]:
        raise ReadError(f"{path}: header is not {','.join(COLUMNS[table])}")
    for number, row in enumerate(rows[1:], 2):
        if len(row) != len(COLUMNS[table]):
            raise ReadError(f"{path}: row {number} has {len(row)} fields, not {len(COLUMNS[table])}")
    return rows[1:]


def table_release(path):
    """The release that a table's first comment line names, such as 2.0 in 'Release 2.0 (commit ...)'."""
    for line in Path(path).read_text().splitlines():
        if not line.startswith("#"):
            break
        match = re.match(r"#\s*Release (\d+(?:\.\d+)*)\b", line)
        if match:
            return match.group(1)
    raise ReadError(f"{path}: no comment line names the tables' release")


def signal_rows(table, rows):
    """Rows of a pin table without its supply pins."""
    use = COLUMNS[table].index("use")
    return [row for row in rows if row[use] not in SUPPLY_USES]


def write_table(path, table, rows, header):
    with open(path, "w", newline="") as output:
        for line in header:
            output.write(f"# {line}\n")
        writer = csv.writer(output, lineterminator="\n")
        writer.writerow(COLUMNS[table])
        writer.writerows(rows)


def compare(table, expected, found, release, limit=8):
    """Differences between two tables, keyed by their leading columns."""
    columns = COLUMNS[table]
    places = [columns.index(c) for c in KEYS[table]]
    wanted = {tuple(r[i] for i in places): r for r in expected}
    got = {tuple(r[i] for i in places): r for r in found}
    differences = []
    for key in sorted(set(wanted) | set(got), key=lambda k: [int(v) if v.isdigit() else v for v in k]):
        label = " ".join(key)
        if key not in got:
            differences.append(f"{label}: missing")
        elif key not in wanted:
            differences.append(f"{label}: not in release {release} ({' '.join(got[key])})")
        elif wanted[key] != got[key]:
            changed = [f"{c} {a} -> {b}" for c, a, b in zip(columns, wanted[key], got[key]) if a != b]
            differences.append(f"{label}: {', '.join(changed)}")
    if len(expected) != len(wanted) or len(found) != len(got):
        differences.append("a key is given twice")
    shown = differences[:limit]
    if len(differences) > limit:
        shown.append(f"and {len(differences) - limit} more")
    return differences, shown


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=sorted(BLOCK_TABLE), required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef-list", required=True)
    parser.add_argument("--tables", required=True, help="folder of the level's committed tables")
    parser.add_argument("--abstract", help="the partition's LEF view, compared with the abstract table")
    args = parser.parse_args()

    failures = 0
    try:
        lef_paths = [line.strip() for line in open(args.lef_list) if line.strip()]
        macros = read_lefs(lef_paths)
        abstract = None
        if args.abstract:
            views = read_lefs([args.abstract])
            if len(views) != 1:
                raise ReadError(f"{args.abstract}: {len(views)} macros, not one")
            abstract = next(iter(views.values()))
        design = read_def(args.def_file, sections=("COMPONENTS", "PINS"))
        tables = level_tables(design, macros, args.level, abstract)
        names = ["outline", "pins", "pin_order", BLOCK_TABLE[args.level]] + (["abstract"] if abstract else [])
        committed = {name: read_table(Path(args.tables) / f"{name}.csv", name) for name in names}
        release = table_release(Path(args.tables) / "outline.csv")
        if not abstract:
            committed["outline"] = [row for row in committed["outline"] if row[0] != "abstract"]
        # Supply pins come from the power grid where the tables hold signal pins alone
        pin_tables = [name for name in ("pins", "abstract") if name in names]
        signal_only = all(committed[name] and signal_rows(name, committed[name]) == committed[name]
                          for name in pin_tables)
        if signal_only:
            for name in pin_tables:
                tables[name] = signal_rows(name, tables[name])
    except (ReadError, OSError) as error:
        print(f"FAIL  unreadable input: {error}")
        print("OUTLINE CHECK FAIL")
        return 1

    print(f"{design.name} from {args.def_file} against {args.tables} (release {release})")
    for name in names:
        differences, shown = compare(name, committed[name], tables[name], release)
        if differences:
            failures += len(differences)
            print(f"FAIL  {name}: {len(differences)} differences from release {release}")
            for line in shown:
                print(f"        {line}")
        else:
            print(f"PASS  {name}: {len(tables[name])} rows as in release {release}")
    if signal_only:
        print("note  supply pins not compared: the tables hold signal pins only")
    if args.level == "partition" and not abstract:
        print("note  abstract not compared: no LEF view given")
    if failures:
        print(f"OUTLINE CHECK FAIL ({failures} differences)")
        return 1
    print("OUTLINE CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
