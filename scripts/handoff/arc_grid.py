#!/usr/bin/env python3
"""Clock-to-output tables of a timing view, timed again on every point of their grid."""

import argparse
import bisect
import re
import sys
from pathlib import Path

TEMPLATE = re.compile(r"  lu_table_template\((\w+)\) \{\n(.*?)\n  \}\n", re.S)
OUTPUT_PIN = re.compile(r"(    pin\(\"([^\"]+)\"\) \{\n      direction : output;\n)(.*?\n)(    \}\n)", re.S)
GROUP = re.compile(r"(      timing\(\) \{\n)(.*?\n)(      \}\n)", re.S)
TABLE = re.compile(r"(        (cell_rise|cell_fall)\((\w+)\) \{\n)(.*?)(        \}\n)", re.S)
DELAY_AXES = ("input_net_transition", "total_output_net_capacitance")


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_templates(text):
    templates = {}
    for name, body in TEMPLATE.findall(text):
        variables = dict(re.findall(r"variable_(\d) : (\w+);", body))
        indices = dict(re.findall(r"index_(\d)\(\"([^\"]+)\"\)", body))
        templates[name] = {variables[key]: [float(value) for value in indices[key].split(",")] for key in variables}
    return templates


def read_values(body):
    rows = re.findall(r"\"([^\"]+)\"", body)
    return [[float(value) for value in row.split(",")] for row in rows]


def field(group, name):
    match = re.search(rf"^        {name} : \"?([^\";]+)\"?;$", group, re.M)
    return match.group(1) if match else None


def clocked(group):
    """A clock-to-output group. Paths from inputs (combinational, in scan shift) keep the writer's tables."""
    kind = field(group, "timing_type")
    if kind not in ("rising_edge", "combinational"):
        fail(f"timing type {kind} of a group of an output pin")
    return kind == "rising_edge"


def arcs(text):
    """Each output pin with its clock-to-output groups: (pin, clock, early, table kind, template, values)."""
    found = []
    for _, pin, body, _ in OUTPUT_PIN.findall(text):
        for _, group, _ in GROUP.findall(body):
            if not clocked(group):
                continue
            clock = field(group, "related_pin")
            early = field(group, "sdf_cond") is not None
            for _, table, template, values, _ in TABLE.findall(group):
                found.append((pin, clock, early, table, template, read_values(values)))
    if not found:
        fail("the view has no clock-to-output arc")
    return found


def grids(text):
    """Full grid of every arc. The writer keeps a subset of each table's points, so the clock slews
    are all those of the tables that end at the same slew as the arc (the clock pin's limit), and the
    loads those of the pin's slew tables, which it keeps whole."""
    templates = read_templates(text)
    slew_axes = [axis for template in templates.values() for variable, axis in template.items()
                 if variable in ("input_net_transition", "related_pin_transition")]
    clock_slews, pin_loads, pin_clocks = {}, {}, {}
    for _, pin, body, _ in OUTPUT_PIN.findall(text):
        loads = set()
        for _, template in re.findall(r"^        (\w+)\((\w+)\) \{$", body, re.M):
            loads.update(templates[template].get("total_output_net_capacitance", []))
        pin_loads[pin] = sorted(loads)
    for pin, clock, _, _, template, _ in arcs(text):
        axes = templates[template]
        if tuple(axes) != DELAY_AXES:
            fail(f"{pin}: template {template} has axes {tuple(axes)}")
        last = axes["input_net_transition"][-1]
        slews = sorted({value for axis in slew_axes if axis[-1] == last for value in axis})
        if clock_slews.setdefault(clock, slews) != slews:
            fail(f"{clock}: arcs with unlike slew axes, {clock_slews[clock]} and {slews}")
        if not set(axes["total_output_net_capacitance"]) <= set(pin_loads[pin]):
            fail(f"{pin}: loads of {template} lie outside the pin's slew tables")
        pin_clocks.setdefault(pin, set()).add(clock)
    return clock_slews, pin_loads, pin_clocks


def plan(args):
    text = Path(args.lib).read_text()
    clock_slews, pin_loads, pin_clocks = grids(text)
    lines = [f"clock {clock} " + " ".join(map(repr, slews)) for clock, slews in clock_slews.items()]
    for pin in sorted(pin_clocks):
        loads = pin_loads[pin]
        clocks = "{" + " ".join(sorted(pin_clocks[pin])) + "}"
        lines.append(f"port {{{pin}}} {clocks} {loads[0]!r} " + " ".join(map(repr, loads)))
    Path(args.output).write_text("\n".join(lines) + "\n")
    points = max(len(slews) for slews in clock_slews.values()) * max(len(loads) for loads in pin_loads.values())
    print(f"ok   {Path(args.lib).name}: {len(pin_clocks)} outputs on {len(clock_slews)} clocks, "
          f"up to {points} points an arc")


def read_times(path):
    times = {}
    lines = Path(path).read_text().splitlines()
    if not lines or not lines[0].startswith("port\t"):
        fail(f"{path} is no table of arrivals")
    for line in lines[1:]:
        pin, clock, slew, load, *values = line.split("\t")
        times[(pin, clock, float(slew), float(load))] = [float(value) for value in values]
    return times


def interpolate(slews, loads, values, slew, load):
    row = max(0, min(len(slews) - 2, bisect.bisect_right(slews, slew) - 1))
    column = max(0, min(len(loads) - 2, bisect.bisect_right(loads, load) - 1))
    across = (slew - slews[row]) / (slews[row + 1] - slews[row])
    down = (load - loads[column]) / (loads[column + 1] - loads[column])
    return (values[row][column] * (1 - across) * (1 - down) + values[row + 1][column] * across * (1 - down)
            + values[row][column + 1] * (1 - across) * down + values[row + 1][column + 1] * across * down)


def merge(args):
    """Replace each clock-to-output table with the timed grid: the early group takes the earliest
    arrival, the late group the latest, with no allowance on top."""
    text = Path(args.lib).read_text()
    templates = read_templates(text)
    clock_slews, pin_loads, _ = grids(text)
    times = read_times(args.times)
    column = {("cell_rise", True): 0, ("cell_rise", False): 1, ("cell_fall", True): 2, ("cell_fall", False): 3}

    # The writer's own points against ours. At the pin's own load it times the path itself, so its
    # early arcs must agree there. At other loads it adds the driver's table, which leaves out the
    # wire's resistance.
    worst_early = (0.0, "")
    for pin, clock, early, table, template, values in arcs(text):
        axes = templates[template]
        if not early:
            continue
        place = axes["total_output_net_capacitance"].index(pin_loads[pin][0])
        for row, slew in enumerate(axes["input_net_transition"]):
            key = (pin, clock, slew, pin_loads[pin][0])
            if key not in times:
                fail(f"{args.times} has no arrival at {pin} from {clock} at slew {slew:g} ns")
            difference = values[row][place] - times[key][column[(table, early)]]
            if abs(difference) > abs(worst_early[0]):
                worst_early = (difference, f"{pin} {table} at slew {slew:g} ns")
    if abs(worst_early[0]) > args.tolerance:
        fail(f"the view's early arc differs from the timed arrival by {worst_early[0]:+.5f} ns, {worst_early[1]}")

    # New templates, one a grid of clock slews and pin loads
    made = {}
    template_lines = []
    number = max(int(name.split("_")[-1]) for name in templates if name.startswith("template_"))
    for pin, clock, _, _, _, _ in arcs(text):
        slews, loads = clock_slews[clock], pin_loads[pin]
        key = (tuple(slews), tuple(loads))
        if key in made:
            continue
        number += 1
        made[key] = f"template_{number}"
        template_lines.append(
            f"  lu_table_template({made[key]}) {{\n"
            f"    variable_1 : input_net_transition;\n"
            f"    variable_2 : total_output_net_capacitance;\n"
            f"    index_1(\"{','.join(map(repr, slews))}\");\n"
            f"    index_2(\"{','.join(map(repr, loads))}\");\n"
            f"  }}\n")

    # What the writer added to its late arcs, over the whole grid
    worst_lift = (0.0, "")

    def table_text(pin, clock, early, table):
        slews, loads = clock_slews[clock], pin_loads[pin]
        rows = []
        for slew in slews:
            values = []
            for load in loads:
                key = (pin, clock, slew, load)
                if key not in times:
                    fail(f"{args.times} has no arrival at {pin} from {clock} at slew {slew:g} and load {load:g}")
                values.append(f"{times[key][column[(table, early)]]:.6g}")
            rows.append("\"" + ",".join(values) + "\"")
        return (f"        {table}({made[(tuple(slews), tuple(loads))]}) {{\n values(" + ",\\\n ".join(rows)
                + ");\n        }\n")

    def new_group(pin, match):
        opening, group, closing = match.groups()
        if not clocked(group):
            return match.group(0)
        clock = field(group, "related_pin")
        early = field(group, "sdf_cond") is not None

        def new_table(table_match):
            nonlocal worst_lift
            table, template, values = table_match.group(2), table_match.group(3), read_values(table_match.group(4))
            axes = templates[template]
            for slew in clock_slews[clock]:
                for load in pin_loads[pin]:
                    timed = times[(pin, clock, slew, load)][column[(table, early)]]
                    kept = interpolate(axes["input_net_transition"], axes["total_output_net_capacitance"], values,
                                       slew, load)
                    if not early and kept - timed > worst_lift[0]:
                        worst_lift = (kept - timed, f"{pin} {table} at slew {slew:g} ns and load {load:g} pF")
            return table_text(pin, clock, early, table)

        return opening + TABLE.sub(new_table, group) + closing

    def new_pin(match):
        head, pin, body, tail = match.groups()
        return head + GROUP.sub(lambda group: new_group(pin, group), body) + tail

    text = OUTPUT_PIN.sub(new_pin, text)
    last = list(TEMPLATE.finditer(text))[-1]
    text = text[:last.end()] + "".join(template_lines) + text[last.end():]
    Path(args.output).write_text(text)
    print(f"ok   {Path(args.lib).name}: {len(arcs(text))} clock-to-output tables timed on their full grid, "
          f"early arcs within {abs(worst_early[0]):.5f} ns of the writer's at the pins' own loads, "
          f"late arcs up to {worst_lift[0]:.5f} ns above the timed arrivals before ({worst_lift[1]})")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    grid = commands.add_parser("plan")
    grid.add_argument("lib")
    grid.add_argument("-o", "--output", required=True)
    grid.set_defaults(run=plan)
    timed = commands.add_parser("merge")
    timed.add_argument("lib")
    timed.add_argument("--times", required=True)
    timed.add_argument("--tolerance", type=float, required=True,
                       help="largest difference between the writer's early points and the timed arrivals, ns")
    timed.add_argument("-o", "--output", required=True)
    timed.set_defaults(run=merge)
    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
