#!/usr/bin/env python3
"""Write a deliberately broken copy of a netlist, for the checks' bad-input runs."""

import argparse
import re
import sys

from netlist import Design, Library, NetlistError, parse


def instance_text(text, module, instance):
    """Start and end of an instance statement inside a module."""
    start = re.search(r"^module\s+%s\b" % re.escape(module), text, re.M)
    if not start:
        raise NetlistError(f"module {module} not found")
    name = ("\\" + instance + " ") if re.search(r"[^A-Za-z0-9_]", instance) else instance + " "
    at = text.find(" " + name, start.end())
    if at < 0:
        raise NetlistError(f"instance {instance} not found in {module}")
    return at, text.index(";", at)


def reconnect(text, module, instance, pin, value):
    start, end = instance_text(text, module, instance)
    statement = text[start:end]
    changed, count = re.subn(r"\.%s\((?:\\\S+ |[^()]*)\)" % re.escape(pin), f".{pin}({value})", statement)
    if count != 1:
        raise NetlistError(f"{instance} has no pin {pin}")
    return text[:start] + changed + text[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="the file to copy and break")
    parser.add_argument("--other", nargs="*", default=[], help="netlists of the modules it instantiates")
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--output", required=True)
    action = parser.add_mutually_exclusive_group(required=True)
    action.add_argument("--unreset-output", metavar="PORT",
                        help="tie high the reset of the flop behind an output port")
    action.add_argument("--close-clock-gate", action="store_true",
                        help="tie low the test enable of the first clock gate on a scan flop's clock")
    action.add_argument("--tie-macro-clock", metavar="PIN",
                        help="tie low this clock pin of the first SRAM")
    args = parser.parse_args()

    text = open(args.netlist).read()
    modules = {}
    for path in args.other + [args.netlist]:
        modules.update(parse(path))
    own = parse(args.netlist)
    library = Library(args.liberty)
    design = Design(modules, args.top)
    design.connect(library)

    def split(path):
        """Module and local name of a flat instance path inside the broken file."""
        parent, _, local = path.rpartition("/")
        module = modules[design.partitions[parent]].name if parent else args.top
        if module not in own:
            raise NetlistError(f"{path} lies in {module}, which {args.netlist} does not hold")
        return module, local

    try:
        if args.unreset_output:
            net = design.port_net(args.unreset_output)
            for _ in range(16):
                driver, pin = design.driver[net]
                if driver == "PORT":
                    raise NetlistError(f"{args.unreset_output} comes straight from an input")
                cell = design.cells[driver][0]
                if library.is_flop(cell):
                    break
                role = library.role(cell)
                if not role:
                    raise NetlistError(f"{args.unreset_output} comes from {cell} {driver}, not a flop")
                net = design.net(driver, role[1])
            reset = [pin for pin in library.pins[cell] if pin.startswith("RESET")]
            if not reset:
                raise NetlistError(f"{driver} ({cell}) has no reset pin")
            module, local = split(driver)
            text = reconnect(text, module, local, reset[0], "1'b1")
            print(f"{driver}: {reset[0]} tied high")
        elif args.close_clock_gate:
            gates = sorted(path for path, (cell, _) in design.cells.items() if library.is_clock_gate(cell))
            for gate in gates:
                module, local = split(gate)
                pins = library.pins[design.cells[gate][0]]
                enable = [pin for pin in pins if pin in ("SCE", "TE")]
                if enable:
                    text = reconnect(text, module, local, enable[0], "1'b0")
                    print(f"{gate}: {enable[0]} tied low")
                    break
            else:
                raise NetlistError("no clock gate with a test enable")
        else:
            macros = sorted(path for path, (cell, _) in design.cells.items()
                            if cell in library.pins and args.tie_macro_clock in library.pins[cell])
            if not macros:
                raise NetlistError(f"no cell with a pin {args.tie_macro_clock}")
            module, local = split(macros[0])
            text = reconnect(text, module, local, args.tie_macro_clock, "1'b0")
            print(f"{macros[0]}: {args.tie_macro_clock} tied low")
    except (NetlistError, KeyError) as error:
        print(f"cannot break {args.netlist}: {error}")
        return 1

    open(args.output, "w").write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
