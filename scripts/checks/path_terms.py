#!/usr/bin/env python3
"""Split the slack of named paths into their terms, for two or more timing sessions."""

import argparse
import re
import sys
from pathlib import Path

LINE = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(.*)$")
TIME_ONLY = re.compile(r"^\s*(-?\d+\.\d+)\s+(data arrival time|data required time)\s*$")
PIN = re.compile(r"^[\^v] (\S+)")


def rows(lines):
    """(delay, time, description) for each row that carries both."""
    found = []
    for line in lines:
        match = LINE.match(line)
        if match:
            found.append((float(match.group(1)), float(match.group(2)), match.group(3).strip()))
    return found


def pin_of(description):
    match = PIN.match(description)
    return match.group(1) if match else None


def terms(report):
    text = report.read_text()
    if "No paths found" in text or "slack" not in text:
        raise ValueError(f"{report}: no path")
    lines = text.splitlines()
    start = re.search(r"^Startpoint: (\S+)", text, re.M).group(1)
    end = re.search(r"^Endpoint: (\S+)", text, re.M).group(1)
    side = re.search(r"^Path Type: (\S+)", text, re.M).group(1)
    slack = float(re.search(r"^\s*(-?\d+\.\d+)\s+slack", text, re.M).group(1))
    arrival_end = next(i for i, line in enumerate(lines) if TIME_ONLY.match(line) and "data arrival" in line)
    required_end = next(i for i, line in enumerate(lines) if i > arrival_end and TIME_ONLY.match(line))
    launch = rows(lines[:arrival_end + 1])
    capture = rows(lines[arrival_end + 1:required_end + 1])
    arrival = float(TIME_ONLY.match(lines[arrival_end]).group(1))
    required = float(TIME_ONLY.match(lines[required_end]).group(1))

    # Launch: the clock up to the start, a port's external delay, then the data path
    port_rows = [i for i, row in enumerate(launch) if row[2].endswith("input external delay")]
    if port_rows:
        at = port_rows[0]
        launch_clock = launch[at - 1][1] if at > 0 else 0.0
        launch_pin = pin_of(launch[at - 1][2]) if at > 0 else "the clock's edge, no pin"
        input_delay = launch[at][0]
        data_path = arrival - launch[at][1]
    else:
        at = next(i for i, row in enumerate(launch) if (pin_of(row[2]) or "").startswith(start))
        launch_clock = launch[at][1]
        launch_pin = pin_of(launch[at][2])
        input_delay = 0.0
        data_path = arrival - launch_clock

    # Through a partition: the top's tree up to its edge, the partition up to its output pin, the rest
    first = next((i for i, row in enumerate(launch) if re.match(r"u_quad\d/", pin_of(row[2]) or "")), None)
    inside = [row for row in launch[at + 1:] if re.match(r"u_quad\d/", pin_of(row[2]) or "")]
    split = {"top_tree_to_partition": None, "partition": None, "top_after_partition": None}
    if first is not None and inside:
        split["top_tree_to_partition"] = launch[first - 1][1]
        split["partition"] = inside[-1][1] - launch[first - 1][1]
        split["top_after_partition"] = arrival - inside[-1][1]

    # Capture: edge, clock to the reference or the capturing register, then the adjustments
    edge = capture[0][1]
    named = {"clock uncertainty": 0.0, "clock reconvergence pessimism": 0.0, "output external delay": 0.0,
             "library setup time": 0.0, "library hold time": 0.0}
    clock_rows = []
    for delay, time, description in capture:
        if description in named:
            named[description] = delay
        elif pin_of(description) or description.startswith("clock "):
            clock_rows.append((delay, time, description))
    capture_time = clock_rows[-1][1] - edge
    capture_pin = pin_of(clock_rows[-1][2]) or "the clock's edge, no pin"
    checked = required - arrival if side == "max" else arrival - required
    if abs(checked - slack) > 0.0006:
        raise ValueError(f"{report}: terms give slack {checked:.4f}, the report {slack:.4f}")
    found = {
        "path": f"{start} -> {end}", "side": side, "slack": slack, "launch_pin": launch_pin,
        "launch_clock": launch_clock, "input_delay": input_delay, "data_path": data_path,
        "capture_pin": capture_pin, "capture_clock": capture_time,
        "output_delay": named["output external delay"], "uncertainty": named["clock uncertainty"],
        "crpr": named["clock reconvergence pessimism"],
        "library": named["library setup time"] + named["library hold time"],
    }
    found.update(split)
    return found


def resolved(folder):
    """Reference pin, mean and lag of core_clk as the session resolved them."""
    for line in (folder / "reference.txt").read_text().splitlines():
        words = line.replace("{", "").replace("}", "").split()
        pairs = dict(zip(words[0::2], words[1::2]))
        if pairs.get("clock") == "core_clk":
            return pairs
    raise ValueError(f"{folder}: no core_clk reference")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--session", nargs=2, action="append", metavar=("LABEL", "FOLDER"), required=True)
    parser.add_argument("--path", action="append", required=True, help="report name in each folder")
    args = parser.parse_args()

    fields = ["launch_clock", "input_delay", "data_path", "top_tree_to_partition", "partition",
              "top_after_partition", "capture_clock", "output_delay", "uncertainty", "crpr", "library", "slack"]
    failed = False
    for label, folder in args.session:
        reference = resolved(Path(folder))
        if reference["reference"] != "none":
            print(f"{label}: core_clk budgets count from {reference['reference']}, mean arrival "
                  f"{float(reference['mean']):.4f} ns, lag {float(reference['lag']):.4f} ns")
        else:
            print(f"{label}: core_clk budgets count from the SDC's numbers, early {reference['early']} ns, "
                  f"late {reference['late']} ns, lag {reference['lag']} ns")
    for name in args.path:
        table = []
        for label, folder in args.session:
            try:
                table.append((label, terms(Path(folder) / f"{name}.rpt")))
            except (ValueError, StopIteration, AttributeError) as error:
                print(f"FAIL {label} {name}: {error}")
                failed = True
        if not table:
            continue
        print()
        print(f"{name}: {table[0][1]['path']} ({table[0][1]['side']})")
        print(f"  {'term':22}" + "".join(f"{label:>16}" for label, _ in table) + f"{'last - first':>16}")
        for field in fields:
            values = [row[field] for _, row in table]
            cells = "".join(f"{'-' if value is None else format(value, '.4f'):>16}" for value in values)
            change = "-" if None in (values[0], values[-1]) else format(values[-1] - values[0], "+.4f")
            print(f"  {field:22}{cells}{change:>16}")
        for label, row in table:
            print(f"  {label}: launch clock at {row['launch_pin']}, capture clock at {row['capture_pin']}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
