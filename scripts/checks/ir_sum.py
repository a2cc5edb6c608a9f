#!/usr/bin/env python3
"""Static IR drop of the partition and the top added per rail, from their sign-off reports."""

import argparse
import json
import re
import sys


def rail_drops(path, rails):
    """Drop in percent of the supply for each rail, from the ir check of a sign-off report."""
    with open(path) as stream:
        report = json.load(stream)
    check = report.get("checks", {}).get("ir")
    if check is None:
        raise ValueError(f"{path} has no ir check (not run: {'ir' in report.get('not_run', [])})")
    drops = {}
    for item in check.get("items", []):
        match = re.fullmatch(r"drop/(\S+)", item.get("name", ""))
        if not match or match.group(1) not in rails:
            continue
        value = re.match(r"(-?[0-9.]+(?:e-?[0-9]+)?) %", item.get("text", ""))
        if value is None:
            raise ValueError(f"{path}: drop/{match.group(1)} has no figure: '{item.get('text')}'")
        drops[match.group(1)] = float(value.group(1))
    absent = [rail for rail in rails if rail not in drops]
    if absent:
        raise ValueError(f"{path}: no drop figure for {', '.join(absent)} (ir check {check.get('status')})")
    return drops


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--partition", required=True, help="report.json of the partition")
    parser.add_argument("--top", required=True, help="report.json of the top")
    parser.add_argument("--rails", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--partition-share", type=float, required=True, help="percent")
    parser.add_argument("--top-share", type=float, required=True, help="percent")
    parser.add_argument("--total", type=float, required=True, help="percent")
    args = parser.parse_args()

    failures = []
    levels = {}
    for level, path in (("partition", args.partition), ("top", args.top)):
        try:
            levels[level] = rail_drops(path, args.rails)
        except OSError as error:
            failures.append(f"{level} report {path} cannot be read: {error.strerror}")
        except ValueError as error:
            failures.append(str(error))

    if len(levels) == 2:
        print(f"{'rail':6} {'partition %':>12} {'top %':>8} {'sum %':>8}")
        for rail in args.rails:
            partition = levels["partition"][rail]
            top = levels["top"][rail]
            total = partition + top
            print(f"{rail:6} {partition:12.3f} {top:8.3f} {total:8.3f}")
            if partition > args.partition_share:
                failures.append(f"{rail}: partition drop {partition:.3f} % over its share of {args.partition_share} %")
            if top > args.top_share:
                failures.append(f"{rail}: top drop {top:.3f} % over its share of {args.top_share} %")
            if total > args.total:
                failures.append(f"{rail}: summed drop {total:.3f} % over {args.total} %")

    print()
    for failure in failures:
        print(f"FAIL  {failure}")
    if failures:
        print(f"IR SUM FAIL ({len(failures)})")
        return 1
    print("IR SUM PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
