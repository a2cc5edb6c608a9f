#!/usr/bin/env python3
"""Liberty model of edu_quad built from its port budget, for checking the top before the views exist."""

import argparse
import re
import sys
from pathlib import Path

PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;")
STATIC = {"scan_en", "test_mode"}


def read_ports(netlist, module):
    """[(direction, name, width)] of the module's ports, from a synthesized netlist."""
    text = Path(netlist).read_text()
    start = text.find(f"module {module}(")
    if start < 0:
        sys.exit(f"budget_lib: no module {module} in {netlist}")
    ports = []
    for line in text[start:text.index("endmodule", start)].splitlines():
        found = PORT.match(line)
        if found:
            direction, high, low, name = found.groups()
            width = abs(int(high) - int(low)) + 1 if high else 1
            ports.append((direction, name, width))
    if not ports:
        sys.exit(f"budget_lib: module {module} has no ports in {netlist}")
    return ports


def scalar(name, value):
    return f'{name} (scalar) {{ values ("{value:.4f}"); }}'


def timing(clock, kind, inside):
    if kind == "output":
        arcs = [scalar("cell_rise", inside), scalar("cell_fall", inside),
                scalar("rise_transition", 0.2), scalar("fall_transition", 0.2)]
        return [f"timing () {{ related_pin : \"{clock}\"; timing_type : rising_edge; {' '.join(arcs)} }}"]
    setup = [scalar("rise_constraint", inside), scalar("fall_constraint", inside)]
    hold = [scalar("rise_constraint", 0.0), scalar("fall_constraint", 0.0)]
    return [f"timing () {{ related_pin : \"{clock}\"; timing_type : setup_rising; {' '.join(setup)} }}",
            f"timing () {{ related_pin : \"{clock}\"; timing_type : hold_rising; {' '.join(hold)} }}"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="synthesized netlist of the partition")
    parser.add_argument("--module", default="edu_quad")
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("--inside", type=float, required=True,
                        help="the partition's share of the period at each port, in ns")
    parser.add_argument("--port", action="append", default=[], metavar="NAME=NS",
                        help="a port whose share differs from --inside")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    ports = read_ports(args.netlist, args.module)
    shares = {}
    for item in args.port:
        name, _, value = item.partition("=")
        if name not in [port for _, port, _ in ports]:
            sys.exit(f"budget_lib: {args.module} has no port {name}")
        shares[name] = float(value)
    if args.clock not in [name for _, name, _ in ports]:
        sys.exit(f"budget_lib: {args.module} has no clock port {args.clock}")
    lines = [f"library ({args.module}_budget) {{",
             '  delay_model : table_lookup;',
             '  time_unit : "1ns";',
             '  voltage_unit : "1V";',
             '  current_unit : "1uA";',
             '  pulling_resistance_unit : "1kohm";',
             '  capacitive_load_unit (1, pf);',
             '  nom_process : 1; nom_voltage : 1.08; nom_temperature : 125;']
    for _, name, width in ports:
        if width > 1:
            lines.append(f"  type ({name}_bus) {{ base_type : array; data_type : bit; bit_width : {width}; "
                         f"bit_from : {width - 1}; bit_to : 0; downto : true; }}")
    lines.append(f"  cell ({args.module}) {{")
    lines.append("    is_macro_cell : true;")
    for direction, name, width in ports:
        body = [f"direction : {direction};"]
        if direction == "input":
            body.append("capacitance : 0.005;")
        if name == args.clock:
            body.append("clock : true;")
        elif name not in STATIC:
            body += timing(args.clock, direction, shares.get(name, args.inside))
        group = f"bus ({name}) {{ bus_type : {name}_bus;" if width > 1 else f"pin ({name}) {{"
        lines.append(f"    {group} {' '.join(body)} }}")
    lines += ["  }", "}", ""]
    Path(args.output).write_text("\n".join(lines))


if __name__ == "__main__":
    main()
