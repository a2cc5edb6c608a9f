#!/usr/bin/env python3
"""Outline of the area recovery (release 5.0): both levels' tables from the SRAM column and the bank channels."""

import argparse
import hashlib
import sys
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent / "checks"))
from def_reader import ReadError, microns, read_lefs  # noqa: E402
from outline_check import read_table, write_table  # noqa: E402

RELEASE = "5.0"
SRAM = "RM_IHPSG13_2P_512x32_c2_bm_bist"
UNITS = 1000
ROW = 3780
SITE = 480
TRACK_X = 480
TRACK_Y = 420
MARGIN_X = 2400
MARGIN_Y = 3780
TITLES = {
    "outline": "die, core and the partition's abstract, in um",
    "pins": "every signal pin shape, relative to its placement, in um",
    "pin_order": "signal pins along each edge, west and east from the south, south and north from the west",
    "srams": "SRAM places and orientations, in um",
    "partitions": "partition places and orientations, in um",
    "abstract": "signal pin shapes of the partition's LEF view, in um",
}


def nm(text):
    return round(float(text) * UNITS)


def um(value):
    return f"{value / UNITS:.3f}"


def snap_up(value, step):
    return -(-value // step) * step


def snap_down(value, step):
    return value // step * step


def snap_near(value, step):
    return round(value / step) * step


def goal(path):
    limits = tomllib.loads(Path(path).read_text())
    for entry in limits.get("goal", []):
        if entry.get("figure") == "die_area_um2":
            return float(entry["max"])
    raise ReadError(f"{path}: no die_area_um2 goal")


def column(sram_height, halo, lower_rows, upper_rows):
    """SRAM places from the core's foot, the core height in whole rows and both channels' rows.

    Bank 3 (MX) stands on the core's foot and bank 0 (R0) under its head. Each channel's rows start
    on the first row edge above the lower bank's halo and end a halo below the upper bank. Banks 2
    and 1 stand back to back one halo apart."""
    bank3 = 0
    lower_start = snap_up(bank3 + sram_height + halo, ROW)
    bank2 = lower_start + lower_rows * ROW + halo
    bank1 = bank2 + sram_height + halo
    upper_start = snap_up(bank1 + sram_height + halo, ROW)
    bank0_lowest = upper_start + upper_rows * ROW + halo
    core = snap_up(bank0_lowest + sram_height, ROW)
    bank0 = core - sram_height
    channels = {
        "lower": (bank3 + sram_height, bank2, lower_start, lower_rows),
        "upper": (bank1 + sram_height, bank0, upper_start, (bank0 - halo - upper_start) // ROW),
    }
    return [(0, bank0, "N"), (1, bank1, "FS"), (2, bank2, "N"), (3, bank3, "FS")], core, channels


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sram-lef", required=True)
    parser.add_argument("--release-tables", required=True, help="folder of release 2.0's tables, whose pins move")
    parser.add_argument("--halo", type=float, required=True, help="SRAM halo in um, on every edge")
    parser.add_argument("--west-gap", type=float, default=0.0,
                        help="gap in um between the core's west edge and the SRAM column, inside the halo")
    parser.add_argument("--channel-rows", type=int, nargs=2, required=True, metavar=("LOWER", "UPPER"),
                        help="rows between the halos of the lower and the upper bank channel")
    parser.add_argument("--spine", type=float, required=True, help="spine width in um")
    parser.add_argument("--top-channel", type=float, required=True, help="channel between partitions in um")
    parser.add_argument("--aspect", type=float, required=True, help="top die width over height")
    parser.add_argument("--partition-limits", required=True)
    parser.add_argument("--top-limits", required=True)
    parser.add_argument("--output", help="folder of the tables; without it only the figures are printed")
    args = parser.parse_args()

    try:
        macros = read_lefs([args.sram_lef])
        sram_width, sram_height = (round(v * UNITS) for v in macros[SRAM]["size"])
        partition_goal = goal(args.partition_limits)
        top_goal = goal(args.top_limits)
        release_quad = Path(args.release_tables, "edu_quad_compact")
        release_top = Path(args.release_tables, "edu_top_compact")
        quad_pins = [r for r in read_table(release_quad / "pins.csv", "pins") if r[2] == ""]
        top_pins = [r for r in read_table(release_top / "pins.csv", "pins") if r[2] == ""]
        release_outline = {r[0]: [nm(v) for v in r[1:]] for r in read_table(release_quad / "outline.csv", "outline")}
        release_top_outline = {r[0]: [nm(v) for v in r[1:]]
                               for r in read_table(release_top / "outline.csv", "outline")}
        release_partitions = read_table(release_top / "partitions.csv", "partitions")
    except (ReadError, OSError, KeyError, tomllib.TOMLDecodeError) as error:
        print(f"unreadable input: {error}")
        return 1

    halo = nm(args.halo)
    places, core_height, channels = column(sram_height, halo, *args.channel_rows)

    # Partition: height from the column, width from the top's aspect
    partition_height = core_height + 2 * MARGIN_Y
    top_core_height = 2 * partition_height + snap_down(nm(args.top_channel), ROW)
    top_height = top_core_height + 2 * MARGIN_Y
    spine = nm(args.spine)
    top_width_aimed = args.aspect * top_height
    partition_core_width = snap_down(round((top_width_aimed - 2 * MARGIN_X - spine) / 2) - 2 * MARGIN_X, SITE)
    partition_width = partition_core_width + 2 * MARGIN_X
    top_width = 2 * partition_width + spine + 2 * MARGIN_X
    partition_area = partition_width * partition_height / UNITS**2
    top_area = top_width * top_height / UNITS**2
    west_gap = nm(args.west_gap)
    band = partition_core_width - west_gap - sram_width - halo
    rows = core_height // ROW

    print(f"column        4 x {um(sram_height)} um of SRAMs, halo {um(halo)} um, {um(west_gap)} um from the core's west edge, "
          f"core {rows} rows ({um(core_height)} um)")
    for name, (bottom, top, start, count) in channels.items():
        print(f"{name:13} channel {um(top - bottom)} um between banks, {count} rows between the halos "
              f"({um(count * ROW)} um, {count * ROW * sram_width / UNITS**2:.0f} um2 of rows)")
    print(f"partition     {um(partition_width)} x {um(partition_height)} um, {partition_area:,.0f} um2 "
          f"(goal {partition_goal:,.0f}), band {um(band)} um")
    print(f"top           {um(top_width)} x {um(top_height)} um, {top_area:,.0f} um2 (goal {top_goal:,.0f}), "
          f"aspect {top_width / top_height:.4f}, spine {um(spine)} um")
    failed = []
    if partition_area > partition_goal:
        failed.append(f"the partition's die, {partition_area:,.0f} um2, exceeds its goal of {partition_goal:,.0f} um2")
    if top_area > top_goal:
        failed.append(f"the top's die, {top_area:,.0f} um2, exceeds its goal of {top_goal:,.0f} um2")
    if failed:
        for line in failed:
            print(f"STOP  {line}")
        return 1
    if not args.output:
        return 0

    # Partition tables
    core = (MARGIN_X, MARGIN_Y, MARGIN_X + partition_core_width, MARGIN_Y + core_height)
    quad_tables = {
        "outline": [["die", "0.000", "0.000", um(partition_width), um(partition_height)],
                    ["core", *(um(v) for v in core)],
                    ["abstract", "0.000", "0.000", um(partition_width), um(partition_height)]],
        "srams": [[f"g_bank\\[{bank}\\].u_bank.u_ram.u_macro", SRAM, "FIXED", um(MARGIN_X + west_gap), um(MARGIN_Y + y), orient,
                   *[um(halo)] * 4] for bank, y, orient in sorted(places)],
    }

    # Signal pins keep their order, layers and pitch: on the partition's east edge centred on the
    # core, on the top's west and east edges centred on the channel and on its north and south edges
    # centred on the spine, each group moved by whole tracks
    old_die = release_outline["die"]
    old_core = release_outline["core"]
    shift_y = snap_near((core[1] + core[3]) / 2 - (old_core[1] + old_core[3]) / 2, TRACK_Y)
    quad_tables["pins"] = moved_pins(quad_pins, old_die, (0, 0, partition_width, partition_height), 0, shift_y)

    old_top_die = release_top_outline["die"]
    old_places = {r[0]: (nm(r[3]), nm(r[4])) for r in release_partitions}
    old_spine = (old_places["u_quad0"][0] + (old_die[2] - old_die[0]), old_places["u_quad1"][0])
    old_channel = (old_places["u_quad2"][1] + (old_die[3] - old_die[1]), old_places["u_quad0"][1])
    lower_y = MARGIN_Y
    upper_y = MARGIN_Y + partition_height + snap_down(nm(args.top_channel), ROW)
    west_x = MARGIN_X
    east_x = MARGIN_X + partition_width + spine
    spine_box = (west_x + partition_width, east_x)
    channel_box = (lower_y + partition_height, upper_y)
    shift_x = snap_near(sum(spine_box) / 2 - sum(old_spine) / 2, TRACK_X)
    shift_y = snap_near(sum(channel_box) / 2 - sum(old_channel) / 2, TRACK_Y)
    top_tables = {
        "outline": [["die", "0.000", "0.000", um(top_width), um(top_height)],
                    ["core", um(MARGIN_X), um(MARGIN_Y), um(top_width - MARGIN_X), um(top_height - MARGIN_Y)]],
        "partitions": [[name, master, status, um(x), um(y), orient, *rest] for (name, master, status, _, _, orient, *rest), (x, y)
                       in zip(release_partitions, [(west_x, upper_y), (east_x, upper_y), (west_x, lower_y), (east_x, lower_y)])],
        "pins": moved_pins(top_pins, old_top_die, (0, 0, top_width, top_height), shift_x, shift_y),
    }
    if [r[0] for r in release_partitions] != ["u_quad0", "u_quad1", "u_quad2", "u_quad3"]:
        print("release 2.0's partition table is not u_quad0 to u_quad3 in order")
        return 1

    for tables, die in ((quad_tables, (0, 0, partition_width, partition_height)),
                        (top_tables, (0, 0, top_width, top_height))):
        tables["pin_order"] = pin_order(tables["pins"], die)
    quad_tables["abstract"] = [[pin, direction, use, port, shape, layer,
                                um(nm(x) + nm(x0)), um(nm(y) + nm(y0)), um(nm(x) + nm(x1)), um(nm(y) + nm(y1))]
                               for pin, _, _, direction, use, port, shape, layer, x0, y0, x1, y1, _, x, y, _
                               in quad_tables["pins"]]

    inputs = hashlib.sha256()
    for path in (args.sram_lef, release_quad / "pins.csv", release_top / "pins.csv", release_top / "partitions.csv",
                 args.partition_limits, args.top_limits):
        inputs.update(Path(path).read_bytes())
    command = ("python3 scripts/dense_outline.py " + " ".join(sys.argv[1:])).replace(str(Path(args.sram_lef).parent), "SRAM_LEF_DIR")
    for level, tables in (("edu_quad_dense", quad_tables), ("edu_top_dense", top_tables)):
        folder = Path(args.output, level)
        folder.mkdir(parents=True, exist_ok=True)
        for name, rows in tables.items():
            header = [f"Release {RELEASE}, {level}: {TITLES[name]}.",
                      f"Generated by scripts/dense_outline.py (make outline-5.0), inputs sha256 {inputs.hexdigest()[:16]}",
                      f"Command: {command}",
                      "Edit the script or its settings, not this file."]
            write_table(folder / f"{name}.csv", name, rows, header)
        print(f"{level}: {', '.join(f'{n} {len(r)}' for n, r in tables.items())} rows in {folder}")
    return 0


def moved_pins(rows, old_die, die, shift_x, shift_y):
    """Signal pins on the new die: an east or north pin keeps its distance from that edge, and every pin
    moves along its edge by the shift."""
    moved = []
    for row in rows:
        x, y = nm(row[13]), nm(row[14])
        if row[15] != "N":
            raise ReadError(f"pin {row[0]} stands in {row[15]}, not N")
        if abs(x - old_die[0]) < 1000:
            new_x, new_y = x, y + shift_y
        elif abs(old_die[2] - x) < 1000:
            new_x, new_y = die[2] - (old_die[2] - x), y + shift_y
        elif abs(y - old_die[1]) < 1000:
            new_x, new_y = x + shift_x, y
        elif abs(old_die[3] - y) < 1000:
            new_x, new_y = x + shift_x, die[3] - (old_die[3] - y)
        else:
            raise ReadError(f"pin {row[0]} at {row[13]} {row[14]} is on no edge")
        moved.append([*row[:13], um(new_x), um(new_y), row[15]])
    return moved


def pin_order(rows, die):
    """Signal pins by edge and place along it, as the outline check lists them."""
    boxes = {}
    for pin, _, _, _, _, _, _, layer, x0, y0, x1, y1, _, x, y, _ in rows:
        box = (nm(x) + nm(x0), nm(y) + nm(y0), nm(x) + nm(x1), nm(y) + nm(y1))
        if pin in boxes:
            old_layer, old = boxes[pin]
            box = (min(old[0], box[0]), min(old[1], box[1]), max(old[2], box[2]), max(old[3], box[3]))
            layer = old_layer
        boxes[pin] = (layer, box)
    order = {edge: [] for edge in ("west", "east", "south", "north", "none")}
    for pin in sorted(boxes):
        layer, box = boxes[pin]
        touching = [edge for edge, hit in zip(("west", "east", "south", "north"),
                                              (box[0] == die[0], box[2] == die[2], box[1] == die[1], box[3] == die[3])) if hit]
        edge = touching[0] if len(touching) == 1 else "none"
        along = box[1] + box[3] if edge in ("west", "east", "none") else box[0] + box[2]
        order[edge].append((along, layer, pin))
    table = []
    for edge, pins in order.items():
        for position, (along, layer, pin) in enumerate(sorted(pins), 1):
            table.append([edge, str(position), pin, layer, microns(along, 2 * UNITS)])
    return table


if __name__ == "__main__":
    sys.exit(main())
