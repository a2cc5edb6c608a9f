#!/usr/bin/env python3
"""Clock insertion delay and skew over every flop and SRAM clock pin of the flat top, from its timing sessions,
and the mean arrival at the top's own registers."""

import argparse
import csv
import fnmatch
import sys
from pathlib import Path


def read_sinks(folder, clock, macro_cell):
    summary = folder / "summary.txt"
    if not summary.is_file():
        raise ValueError(f"{summary} is missing")
    lines = summary.read_text().split("\n")
    if "complete 1" not in lines:
        raise ValueError(f"{summary}: the session did not finish")
    if "propagated 1" not in lines:
        raise ValueError(f"{summary}: the session timed ideal clocks, so it has no insertion to measure")
    path = folder / "clock_pins.tsv"
    if not path.is_file():
        raise ValueError(f"{path} is missing")
    sinks = {}
    unclocked = []
    with open(path) as stream:
        rows = csv.DictReader(stream, delimiter="\t")
        if rows.fieldnames != ["pin", "cell", "clock", "early_ns", "late_ns"]:
            raise ValueError(f"{path}: unexpected columns {rows.fieldnames}")
        for number, row in enumerate(rows, 2):
            if row["clock"] == "none":
                unclocked.append(row["pin"])
                continue
            if row["clock"] != clock:
                continue
            try:
                sinks[row["pin"]] = (float(row["early_ns"]), float(row["late_ns"]),
                                     fnmatch.fnmatchcase(row["cell"], macro_cell))
            except (TypeError, ValueError):
                raise ValueError(f"{path}:{number}: no arrival at {row['pin']}")
    return sinks, unclocked


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", nargs=2, action="append", metavar=("CORNER", "FOLDER"), required=True,
                        help="a timing session of the functional mode and its corner")
    parser.add_argument("--limit-corner", required=True, help="corner at which the insertion limit applies")
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("--max-insertion", type=float, required=True, help="ns")
    parser.add_argument("--max-skew", type=float, required=True, help="ns")
    parser.add_argument("--macro-pins", type=int, required=True, help="SRAM clock pins that must be reached")
    parser.add_argument("--macro-cell", required=True, help="SRAM cell name, * allowed")
    parser.add_argument("--instances", nargs="+", default=[], help="partitions that must hold sinks")
    parser.add_argument("--mean-reference", type=float,
                        help="mean arrival at the top's own registers that the limit corner must keep, ns")
    parser.add_argument("--mean-tolerance", type=float, default=0.05, help="ns")
    args = parser.parse_args()

    failures = []
    notes = []
    corners = [corner for corner, _ in args.run]
    if args.limit_corner not in corners:
        failures.append(f"no session at the {args.limit_corner} corner")

    print(f"{'corner':20} {'sinks':>6} {'SRAM':>5} {'min ns':>8} {'max ns':>8} {'skew ns':>8} {'mean ns':>8}  latest sink")
    for corner, folder in args.run:
        try:
            sinks, unclocked = read_sinks(Path(folder), args.clock, args.macro_cell)
        except ValueError as error:
            failures.append(str(error))
            continue
        if unclocked:
            failures.append(f"{corner}: {len(unclocked)} clock pins reached by no clock, first {unclocked[0]}")
        if not sinks:
            failures.append(f"{corner}: no clock pin of {args.clock}")
            continue
        macros = [pin for pin, times in sinks.items() if times[2]]
        if len(macros) != args.macro_pins:
            failures.append(f"{corner}: {len(macros)} SRAM clock pins on {args.clock}, expected {args.macro_pins}")
        for instance in args.instances:
            if not any(pin.startswith(instance + "/") for pin in sinks):
                failures.append(f"{corner}: no {args.clock} sink inside {instance}")

        # The late arrival bounds insertion. Skew is the spread at one derate, early or late,
        # whichever is larger, since the tree is balanced under a single derate.
        late = {pin: times[1] for pin, times in sinks.items()}
        early = {pin: times[0] for pin, times in sinks.items()}
        latest = max(late, key=late.get)
        insertion = late[latest]
        skew = max(max(late.values()) - min(late.values()), max(early.values()) - min(early.values()))

        # The port budgets carry the lag 5.1 ns less this mean, which the sign-off command takes
        # over the top's own registers, midway between early and late
        own = [pin for pin, times in sinks.items()
               if not times[2] and not any(pin.startswith(instance + "/") for instance in args.instances)]
        if not own:
            failures.append(f"{corner}: no {args.clock} register of the top's own")
            continue
        mean = sum((early[pin] + late[pin]) / 2 for pin in own) / len(own)
        print(f"{corner:20} {len(sinks):6d} {len(macros):5d} {min(early.values()):8.3f} {insertion:8.3f} "
              f"{skew:8.3f} {mean:8.3f}  {latest}")
        if corner == args.limit_corner and args.mean_reference is not None:
            offset = mean - args.mean_reference
            summary = (f"{corner}: mean arrival {mean:.3f} ns at the top's {len(own)} own registers, "
                       f"{offset:+.3f} ns from {args.mean_reference:.3f} ns")
            if abs(offset) > args.mean_tolerance:
                failures.append(f"{summary}, {args.mean_tolerance} ns allowed")
            else:
                notes.append(summary)
        if corner == args.limit_corner and insertion > args.max_insertion:
            failures.append(f"{corner}: insertion {insertion:.3f} ns at {latest}, limit {args.max_insertion} ns")
        if skew > args.max_skew:
            failures.append(f"{corner}: skew {skew:.3f} ns, limit {args.max_skew} ns")

    print()
    for note in notes:
        print(f"ok    {note}")
    for failure in failures:
        print(f"FAIL  {failure}")
    if failures:
        print(f"CLOCK INSERTION FAIL ({len(failures)})")
        return 1
    print("CLOCK INSERTION PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
