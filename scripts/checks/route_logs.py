#!/usr/bin/env python3
"""Global-route overflow of a level, read from its layout stages' logs."""

import argparse
import re
import sys
from pathlib import Path

READING = re.compile(r"^Global route overflow(.*): (-?\d+) tracks$")
ROUTE = re.compile(r"\bglobal_route: wall ")
TOTAL = re.compile(r"^Total\s+\d+\s+\d+\s+[0-9.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$")


def read_log(path):
    """Readings, routes and congestion totals of one log, in order."""
    events = []
    in_report = False
    for number, line in enumerate(path.read_text(errors="replace").splitlines(), 1):
        line = line.rstrip()
        reading = READING.match(line)
        if reading:
            events.append(("reading", number, reading.group(1).strip() or "route", int(reading.group(2))))
        elif ROUTE.search(line):
            events.append(("route", number, "", 0))
        elif "Final congestion report" in line:
            in_report = True
        elif in_report and line.startswith("Total"):
            total = TOTAL.match(line)
            if not total:
                raise ValueError(f"{path}:{number}: unread congestion total '{line}'")
            events.append(("congestion", number, "", max(int(value) for value in total.groups())))
            in_report = False
    return events


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--logs", nargs="*", default=[], help="the logs of the level's layout stages")
    parser.add_argument("--route-stage", required=True, help="stage whose log must hold a global route")
    args = parser.parse_args()

    failures = []
    routes = readings = 0
    seen_route_stage = False
    print(f"global routes of {args.level}")
    for name in args.logs:
        path = Path(name)
        if not path.is_file():
            failures.append(f"{path} is missing")
            continue
        try:
            events = read_log(path)
        except ValueError as error:
            failures.append(str(error))
            continue
        stage_routes = sum(1 for event in events if event[0] == "route")
        stage_readings = [event for event in events if event[0] == "reading"]
        if path.stem == args.route_stage:
            seen_route_stage = True
            if not stage_routes or not stage_readings:
                failures.append(f"{path}: {stage_routes} global routes and {len(stage_readings)} readings, "
                                "the route stage must have both")
        if not stage_routes and not stage_readings:
            continue
        routes += stage_routes
        readings += len(stage_readings)
        print(f"  {path}: {stage_routes} global routes, {len(stage_readings)} readings")

        # A reading covers the routes since the markers were last cleared, so every route must
        # have one after it
        unread = None
        for kind, number, where, tracks in events:
            if kind == "route":
                unread = unread or number
            elif kind == "reading":
                unread = None
                line = f"{path}:{number}: overflow {where}: {tracks} tracks"
                if tracks != 0:
                    failures.append(line)
                else:
                    print(f"    {number}: {where}, 0 tracks")
            elif kind == "congestion" and tracks != 0:
                failures.append(f"{path}:{number}: the router's congestion report ends at {tracks}")
        if unread:
            failures.append(f"{path}:{unread}: a global route with no overflow reading after it")
    if not seen_route_stage:
        failures.append(f"no log of the {args.route_stage} stage among {len(args.logs)} logs")

    print()
    for failure in failures:
        print(f"FAIL  {failure}")
    if failures:
        print(f"ROUTE OVERFLOW FAIL {args.level} ({len(failures)})")
        return 1
    print(f"ROUTE OVERFLOW PASS {args.level}: {routes} global routes, {readings} readings, no overflow")
    return 0


if __name__ == "__main__":
    sys.exit(main())
