#!/usr/bin/env python3
"""Compare the top timed flat with the top timed on the partition's views, corner by corner.

The views fail when a partition pin or a top port reads better on them than flat by more than the
tolerance, in the part of the path that the views model (the partition's arcs and pin loads)."""

import argparse
import csv
import re
import sys
from pathlib import Path

NUMBER = r"-?\d+\.\d+"
PIN_LINE = re.compile(rf"^\s*(?:{NUMBER}\s+)*?({NUMBER})\s+({NUMBER})\s+[\^v]\s+(\S+)\s+\(([^)]*)\)\s*$")
VALUE_LINE = re.compile(rf"^\s*({NUMBER})\s+({NUMBER})\s+(clock uncertainty|clock reconvergence pessimism|"
                        rf"output external delay|library (?:setup|hold) time)\s*$")
SLACK_LINE = re.compile(rf"^\s*({NUMBER})\s+slack \((?:MET|VIOLATED)\)")
CHECKS = {"setup": "max", "hold": "min"}
LABELS = {"launch": "launch clock", "data": "data path", "capture": "capture clock", "crpr": "CRPR",
          "external": "external delay"}


def read_summary(folder):
    path = folder / "summary.txt"
    if not path.is_file():
        raise ValueError(f"{path} is missing")
    values = {}
    for line in path.read_text().splitlines():
        key, _, value = line.partition(" ")
        values[key] = value
    if values.get("complete") != "1":
        raise ValueError(f"{path} does not end with 'complete 1', so its session did not finish")
    return values


def parse_paths(report):
    """Every path of a report_checks listing with clock paths expanded, by endpoint."""
    if not report.is_file():
        raise ValueError(f"{report} is missing")
    paths = {}
    for block in report.read_text().split("Startpoint: ")[1:]:
        lines = block.splitlines()
        start = lines[0].split()[0]
        end_line = next((line for line in lines if line.startswith("Endpoint: ")), None)
        if end_line is None:
            raise ValueError(f"{report}: a path from {start} has no endpoint")
        end = end_line.split()[1]
        path = {"start": start, "end": end, "crpr": 0.0, "external": 0.0}
        section = "launch"
        launch_pins = []
        capture_pins = []
        for line in lines:
            if line.strip().endswith("data arrival time") and section == "launch":
                path["arrival"] = float(line.split()[0])
                section = "capture"
                continue
            match = PIN_LINE.match(line)
            if match:
                pin = (match.group(3), float(match.group(2)))
                (launch_pins if section == "launch" else capture_pins).append(pin)
                continue
            match = VALUE_LINE.match(line)
            if match and section == "capture":
                if match.group(3) == "clock reconvergence pessimism":
                    path["crpr"] = float(match.group(1))
                elif match.group(3) == "output external delay":
                    path["external"] = float(match.group(1))
                continue
            match = SLACK_LINE.match(line)
            if match:
                path["slack"] = float(match.group(1))
        if "arrival" not in path or "slack" not in path or not launch_pins:
            raise ValueError(f"{report}: cannot read the path from {start} to {end}")
        at_start = [time for pin, time in launch_pins if pin == start or pin.startswith(start + "/")]
        path["launch"] = at_start[0] if at_start else launch_pins[0][1]
        path["data"] = path["arrival"] - path["launch"]
        path["reference"], path["capture"] = capture_pins[-1] if capture_pins else ("ideal", 0.0)
        paths[end] = path
    if not paths:
        raise ValueError(f"{report} holds no path")
    return paths


def read_pins(folder):
    path = folder / "partition_pins.tsv"
    if not path.is_file():
        raise ValueError(f"{path} is missing")
    with path.open() as table:
        rows = {row["pin"]: row for row in csv.DictReader(table, delimiter="\t")}
    if not rows:
        raise ValueError(f"{path} lists no pin")
    return rows


def port_row(check, flat, views):
    """Slack difference (views less flat) and its parts; positive parts make the views read better."""
    sign = 1 if check == "setup" else -1
    parts = {
        "launch": -sign * (views["launch"] - flat["launch"]),
        "data": -sign * (views["data"] - flat["data"]),
        "capture": sign * (views["capture"] - flat["capture"]),
        "crpr": sign * (views["crpr"] - flat["crpr"]),
        "external": sign * (views["external"] - flat["external"]),
    }
    difference = views["slack"] - flat["slack"]
    notes = [f"{LABELS[key]} {value:+.3f}" for key, value in sorted(parts.items(), key=lambda item: -abs(item[1]))
             if abs(value) >= 0.005]
    if flat["reference"] != views["reference"]:
        notes.append(f"reference pin {flat['reference']} flat, {views['reference']} on views")
    if flat["start"] != views["start"]:
        notes.append(f"starts at {flat['start']} flat, {views['start']} on views")
    return difference, parts["launch"] + parts["data"], "; ".join(notes) or "equal"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pair", nargs=3, action="append", required=True, metavar=("CORNER", "FLAT", "VIEWS"),
                        help="corner name and the flat and views session folders")
    parser.add_argument("--tolerance", type=float, required=True, help="ns the views may read better than flat")
    parser.add_argument("--rows", type=int, default=4, help="rows listed for each corner, check and kind")
    parser.add_argument("--table", required=True, help="every compared endpoint, tab separated")
    parser.add_argument("--failures", type=int, default=20, help="failures listed in full")
    args = parser.parse_args()

    failures = []
    rows = []
    for corner, flat_dir, views_dir in args.pair:
        flat_dir, views_dir = Path(flat_dir), Path(views_dir)
        try:
            flat_summary, views_summary = read_summary(flat_dir), read_summary(views_dir)
            if flat_summary.get("levels") != "flat" or views_summary.get("levels") != "views":
                raise ValueError(f"{flat_dir} and {views_dir} are not a flat and a views session")
            for summary, folder in ((flat_summary, flat_dir), (views_summary, views_dir)):
                if summary.get("corner") != corner:
                    raise ValueError(f"{folder} was timed at {summary.get('corner')}, not {corner}")
            for check in CHECKS:
                flat = parse_paths(flat_dir / f"ports_{check}.rpt")
                views = parse_paths(views_dir / f"ports_{check}.rpt")
                for end in sorted(set(flat) ^ set(views)):
                    failures.append(f"{corner} {check}: {end} is timed {'flat' if end in flat else 'on views'} only")
                for end in sorted(set(flat) & set(views)):
                    # A port budget counted from another register is a constraint difference, which
                    # the slack difference would carry into the partition pins behind the port
                    if flat[end]["reference"] != views[end]["reference"]:
                        failures.append(f"{corner} {check}: {end} is timed against {flat[end]['reference']} flat and "
                                        f"{views[end]['reference']} on views, so the sessions read different constraints")
                    difference, modelled, where = port_row(check, flat[end], views[end])
                    rows.append({"kind": "port", "endpoint": end, "corner": corner, "check": check,
                                 "flat": flat[end]["slack"], "views": views[end]["slack"],
                                 "difference": difference, "modelled": modelled, "where": where})
            flat_pins, views_pins = read_pins(flat_dir), read_pins(views_dir)
            for pin in sorted(set(flat_pins) ^ set(views_pins)):
                failures.append(f"{corner}: partition pin {pin} is listed {'flat' if pin in flat_pins else 'on views'} only")
            for pin in sorted(set(flat_pins) & set(views_pins)):
                for check in CHECKS:
                    flat_slack, views_slack = flat_pins[pin][f"{check}_ns"], views_pins[pin][f"{check}_ns"]
                    if (flat_slack == "none") != (views_slack == "none"):
                        failures.append(f"{corner} {check}: {pin} is constrained "
                                        f"{'on views' if flat_slack == 'none' else 'flat'} only")
                        continue
                    if flat_slack == "none":
                        continue
                    difference = float(views_slack) - float(flat_slack)
                    direction = flat_pins[pin]["direction"]
                    where = "arc from the clock pin" if direction == "output" else f"{check} arc to the clock pin"
                    rows.append({"kind": "pin", "endpoint": pin, "corner": corner, "check": check,
                                 "flat": float(flat_slack), "views": float(views_slack),
                                 "difference": difference, "modelled": difference, "where": where})
        except ValueError as error:
            failures.append(str(error))

    for row in rows:
        if row["modelled"] > args.tolerance:
            failures.append(f"{row['corner']} {row['check']}: {row['endpoint']} reads {row['modelled']:+.3f} ns better "
                            f"on views in what they model ({row['where']})")

    with open(args.table, "w") as table:
        fields = ["kind", "endpoint", "corner", "check", "flat", "views", "difference", "modelled", "where"]
        writer = csv.DictWriter(table, fieldnames=fields, delimiter="\t")
        writer.writeheader()
        for row in rows:
            writer.writerow({key: f"{value:.4f}" if isinstance(value, float) else value for key, value in row.items()})

    # Worst flat endpoints and largest differences, per corner, check and kind
    print(f"{'endpoint':34} {'corner':16} {'check':5} {'flat':>7} {'views':>7} {'diff':>7}  where it arises")
    for corner, _, _ in args.pair:
        for check in CHECKS:
            for kind in ("port", "pin"):
                group = [row for row in rows if (row["corner"], row["check"], row["kind"]) == (corner, check, kind)]
                chosen = sorted(group, key=lambda row: row["flat"])[:args.rows]
                chosen += [row for row in sorted(group, key=lambda row: -row["modelled"])[:args.rows] if row not in chosen]
                for row in chosen:
                    print(f"{row['endpoint']:34} {corner:16} {check:5} {row['flat']:7.3f} {row['views']:7.3f} "
                          f"{row['difference']:+7.3f}  {row['where']}")
    for corner, _, _ in args.pair:
        for check in CHECKS:
            for kind in ("port", "pin"):
                group = [row["modelled"] for row in rows if (row["corner"], row["check"], row["kind"]) == (corner, check, kind)]
                if group:
                    print(f"{corner} {check} {kind}s: {len(group)} compared, views better by at most {max(group):+.3f} ns, "
                          f"worse by at most {-min(group):.3f} ns in what they model")
                else:
                    failures.append(f"{corner} {check}: no {kind} was compared")

    print()
    for failure in failures[:args.failures]:
        print(f"FAIL  {failure}")
    if len(failures) > args.failures:
        print(f"FAIL  and {len(failures) - args.failures} more, listed by the rows of {args.table}")
    if failures:
        print(f"VIEW COMPARE FAIL ({len(failures)})")
        return 1
    print(f"VIEW COMPARE PASS (tolerance {args.tolerance} ns)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
