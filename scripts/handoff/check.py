#!/usr/bin/env python3
"""Read-back checks of the hand-off views."""

import argparse
import hashlib
import json
import re
import sys
import tomllib
from pathlib import Path

SETUP_ITEMS = ("setup", "output_setup", "recovery")
HOLD_ITEMS = ("hold", "output_hold", "removal")
TROUBLE = re.compile(r"^\s*(\[(WARNING|ERROR)|Warning|Error|FAIL)")


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def session(args):
    """One timing session: every instance bound, nothing unmatched, slack reported."""
    text = Path(args.log).read_text(errors="replace") if Path(args.log).exists() else ""
    name = f"{args.level} {args.mode} {args.corner}"
    trouble = [line for line in text.splitlines()
               if TROUBLE.match(line) and not any(code in line for code in args.allow)]
    if trouble:
        fail(f"{name}: {len(trouble)} warnings or errors, first: {trouble[0].strip()}")
    bound = re.search(r"^bound (\d+) instances$", text, re.M)
    slack = re.search(r"^slack setup (\S+) hold (\S+)$", text, re.M)
    if not bound or not (slack or args.link_only):
        fail(f"{name}: the session did not link and time the level ({args.log})")
    if args.link_only:
        Path(args.output).write_text(json.dumps({"level": args.level, "instances": int(bound.group(1))}) + "\n")
        print(f"ok   {args.level}: {bound.group(1)} instances bound")
        return
    result = {"level": args.level, "mode": args.mode, "corner": args.corner, "instances": int(bound.group(1)),
              "setup": float(slack.group(1)), "hold": float(slack.group(2))}
    Path(args.output).write_text(json.dumps(result) + "\n")
    print(f"ok   {name}: {result['instances']} instances bound, setup {result['setup']:+.4f} ns, "
          f"hold {result['hold']:+.4f} ns")


def signed_off_slack(report, mode, corner):
    items = {item["name"]: item for item in report["checks"]["slack"]["items"]}
    found = {}
    for side, names in (("setup", SETUP_ITEMS), ("hold", HOLD_ITEMS)):
        values = []
        for name in names:
            item = items.get(f"{name}/{mode}/{corner}")
            if item is None:
                continue
            match = re.match(r"(-?[0-9.]+) ns", item["text"])
            if not match:
                fail(f"unreadable sign-off item {name}/{mode}/{corner}: {item['text']}")
            values.append(float(match.group(1)))
        if not values:
            fail(f"sign-off report has no {side} slack for {mode} at {corner}")
        found[side] = min(values)
    return found


def slack(args):
    """Hand-off timing against the sign-off run's slack, level by level."""
    reports = {}
    for pair in args.report:
        level, path = pair.split("=", 1)
        reports[level] = json.loads(Path(path).read_text())
    corners = dict(pair.split("=", 1) for pair in args.corner_name)
    failed = 0
    print(f"{'':4} {'level':9} {'mode':6} {'corner':6} {'check':6} {'hand-off':>9} {'sign-off':>9}")
    for path in args.results:
        result = json.loads(Path(path).read_text())
        report = reports[result["level"]]
        signed = signed_off_slack(report, result["mode"], corners[result["corner"]])
        for side in ("setup", "hold"):
            ok = abs(result[side] - signed[side]) <= args.tolerance
            failed += not ok
            print(f"{'ok' if ok else 'FAIL':4} {result['level']:9} {result['mode']:6} {result['corner']:6} {side:6} "
                  f"{result[side]:+9.4f} {signed[side]:+9.4f}")
    if failed:
        fail(f"{failed} slacks differ from sign-off by more than {args.tolerance} ns")
    print(f"every slack within {args.tolerance} ns of sign-off")


def netlist_declarations(path, module):
    """Direction, range and name of each port of a module, as declared."""
    text = Path(path).read_text()
    start = text.find(f"module {module} ")
    if start < 0:
        fail(f"no module {module} in {path}")
    body = text[start:text.find("endmodule", start)]
    declared = []
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        declared.extend((direction, width, name.strip()) for name in names.split(","))
    if not declared:
        fail(f"module {module} in {path} declares no port")
    return declared


def netlist_ports(path, module):
    ports = {}
    for direction, width, name in netlist_declarations(path, module):
        if width:
            high, low = map(int, re.findall(r"\d+", width))
            for bit in range(min(high, low), max(high, low) + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    return ports


def wrapper(args):
    """A module that holds the level as one instance, so that its timing view can be timed alone."""
    declared = netlist_declarations(args.netlist, args.module)
    names = [name for _, _, name in declared]
    lines = [f"module {args.name} ({', '.join(names)});"]
    lines.extend(f"  {direction} {width + ' ' if width else ''}{name};" for direction, width, name in declared)
    lines.append(f"  {args.module} {args.instance} (")
    lines.append(",\n".join(f"    .{name}({name})" for name in names))
    lines.extend(["  );", "endmodule"])
    Path(args.output).write_text("\n".join(lines) + "\n")


def read_ports(path):
    """Port slack table of a timing session: port to (direction, setup, hold), None where no path."""
    if not Path(path).is_file():
        fail(f"no port slack table {path}")
    rows = {}
    for line in Path(path).read_text().splitlines()[1:]:
        port, direction, setup, hold = line.split("\t")
        rows[port] = (direction, *(value if value in ("none", "constant") else float(value) for value in (setup, hold)))
    if not rows:
        fail(f"{path} lists no port")
    return rows


def liberty(args):
    """The top's timing views, each timed alone, against sign-off's output slack and against flat timing."""
    report = json.loads(Path(args.report).read_text())
    items = {item["name"]: item for item in report["checks"]["slack"]["items"]}
    corners = dict(pair.split("=", 1) for pair in args.corner_name)
    failures = []
    print(f"{'':4} {'view':20} {'output setup':>12} {'sign-off':>9} {'output hold':>12} {'sign-off':>9} "
          f"{'ports':>6} {'better':>7} {'worse':>7}  (ports compared with flat, most better and worse there)")
    for mode, corner, library, ports, flat in args.view:
        found = []
        log = Path(ports).with_suffix(".log")
        text = log.read_text(errors="replace") if log.exists() else ""
        trouble = [line for line in text.splitlines() if TROUBLE.match(line)]
        if trouble:
            fail(f"{library}: {trouble[0].strip()}")
        if not re.search(r"^bound 1 instances$", text, re.M) or not re.search(r"^ports \d+$", text, re.M):
            fail(f"{library}: the session did not time the view alone ({log})")

        signed = {}
        for side, name in (("setup", "output_setup"), ("hold", "output_hold")):
            item = items.get(f"{name}/{mode}/{corners[corner]}")
            match = re.match(r"(-?[0-9.]+) ns", item["text"]) if item else None
            if not match:
                fail(f"{args.report} has no {name} slack for {mode} at {corners[corner]}")
            signed[side] = float(match.group(1))

        view_rows = read_ports(ports)
        flat_rows = read_ports(Path(flat) / "ports.tsv")
        skipped = sorted(port for skip_mode, port in (pair.split(":", 1) for pair in args.skip) if skip_mode == mode)
        absent = [port for port in skipped if port not in view_rows]
        if absent:
            fail(f"{library}: no port {absent[0]} to leave out")
        worst = {}
        better = worse = 0.0
        for port, (direction, *slacks) in sorted(view_rows.items()):
            if port not in flat_rows:
                found.append(f"port {port} is not in the flat session")
                continue
            if port in skipped or "constant" in slacks + list(flat_rows[port][1:]):
                continue
            for side, view_slack, flat_slack in zip(("setup", "hold"), slacks, flat_rows[port][1:]):
                if (view_slack == "none") != (flat_slack == "none"):
                    found.append(f"{port} {side} has a path {'flat only' if view_slack == 'none' else 'on the view only'}")
                    continue
                if view_slack == "none":
                    continue
                better = max(better, view_slack - flat_slack)
                worse = max(worse, flat_slack - view_slack)
                if view_slack - flat_slack > args.flat_tolerance:
                    found.append(f"{port} {side} {view_slack:+.4f} ns on the view, {flat_slack:+.4f} ns flat")
                if direction == "output":
                    worst[side] = min(worst.get(side, view_slack), view_slack)
        missing = sorted(set(flat_rows) - set(view_rows))
        if missing:
            found.append(f"{len(missing)} ports timed flat have no pin on the view, first {missing[0]}")
        for side in ("setup", "hold"):
            if side not in worst:
                found.append(f"no output {side} path on the view")
            elif abs(worst[side] - signed[side]) > args.signoff_tolerance:
                found.append(f"output {side} {worst[side]:+.4f} ns, sign-off {signed[side]:+.4f} ns")
        constant = sum(1 for row in view_rows.values() if "constant" in row)
        print(f"{'FAIL' if found else 'ok':4} {library:20} {worst.get('setup', float('nan')):+12.4f} "
              f"{signed['setup']:+9.4f} {worst.get('hold', float('nan')):+12.4f} {signed['hold']:+9.4f} "
              f"{len(view_rows) - constant - len(skipped):6d} {better:7.4f} {worse:7.4f}"
              + (f"  not compared: {', '.join(skipped)}" if skipped else ""))
        failures.extend(f"{library}: {text}" for text in found)
    for failure in failures[:20]:
        print(f"FAIL {failure}")
    if failures:
        fail(f"{len(failures)} view slacks off sign-off by more than {args.signoff_tolerance} ns "
             f"or better than flat by more than {args.flat_tolerance} ns")
    print(f"every view within {args.signoff_tolerance} ns of sign-off at the outputs, "
          f"and no port better than flat by more than {args.flat_tolerance} ns")


def abstract(args):
    """LEF macro and Liberty cell against the netlist's ports."""
    text = Path(args.log).read_text(errors="replace") if Path(args.log).exists() else ""
    trouble = [line for line in text.splitlines() if TROUBLE.match(line)]
    if trouble:
        fail(f"{args.module} abstract: {trouble[0].strip()}")
    ports = netlist_ports(args.netlist, args.module)
    size = re.search(r"^size (\S+) (\S+)$", text, re.M)
    obstructions = re.search(r"^obstructions(.*)$", text, re.M)
    lef = {name: (kind, direction, layers) for name, kind, direction, layers in
           re.findall(r"^lef_pin (\S+) (\S+) (\S+) ?(.*)$", text, re.M)}
    libraries = {}
    for library, name in re.findall(r"^lib_pin (\S+) (\S+) ", text, re.M):
        libraries.setdefault(library, set()).add(name)
    if len(libraries) != args.libraries:
        fail(f"{args.module}: {len(libraries)} Liberty cells read, expected {args.libraries}")
    if not size or float(size.group(1)) <= 0 or not obstructions or not obstructions.group(1).split():
        fail(f"{args.module} LEF has no outline or no obstructions")
    signals = {name for name, (kind, _, _) in lef.items() if kind == "SIGNAL"}
    supplies = {kind: name for name, (kind, _, _) in lef.items() if kind in ("POWER", "GROUND")}
    problems = []
    if signals != set(ports):
        problems.append(f"LEF pins differ from the netlist's ports: {sorted(signals ^ set(ports))[:4]}")
    for library, names in sorted(libraries.items()):
        bits = {name for name in names if not any(other.startswith(name + "[") for other in names)}
        if bits != set(ports):
            problems.append(f"{library} pins differ from the netlist's ports: {sorted(bits ^ set(ports))[:4]}")
    if set(supplies) != {"POWER", "GROUND"}:
        problems.append("LEF lacks a power or a ground pin")
    if problems:
        fail(f"{args.module}: " + "; ".join(problems))
    layers = sorted({layer for name in supplies.values() for layer in lef[name][2].split()})
    print(f"ok   {args.module} abstract: {size.group(1)} x {size.group(2)} um, {len(signals)} signal pins as in "
          f"the netlist and {len(libraries)} {args.mode + ' ' if args.mode else ''}Liberty files, supplies {', '.join(sorted(supplies.values()))} on {', '.join(layers)}, "
          f"obstructions on {obstructions.group(1).strip()}")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def signed_off(args):
    """The sign-off run passed and judged exactly these files."""
    path = Path(args.report)
    if not path.exists():
        fail(f"no sign-off report {path}: run the sign-off command on this level first")
    report = json.loads(path.read_text())
    if report.get("verdict") != "PASS":
        fail(f"{path}: verdict {report.get('verdict')}, not PASS")
    for pair in args.file:
        key, local = pair.split("=", 1)
        judged = report.get("inputs", {}).get(key)
        if judged is None:
            fail(f"{path} lists no input {key}")
        if judged != sha256(local):
            fail(f"{local} is not the {key} that {path} judged: run the sign-off command again")
    print(f"ok   {report['name']}: sign-off verdict PASS on these {len(args.file)} files: "
          + ", ".join(Path(pair.split("=", 1)[0]).name for pair in args.file))


def port_table(args):
    """The port table names each netlist it compares by the start of its sha256."""
    text = Path(args.page).read_text()
    title = re.search(r"^Twinberry-EDU port table, release (\S+)$", text, re.M)
    if title is None or title.group(1) != args.release:
        fail(f"{args.page} is the page of release {title.group(1) if title else 'none'}, not {args.release}")
    for pair in args.netlist:
        name, path = pair.split("=", 1)
        match = re.search(rf"``{re.escape(name)}``\s+([0-9a-f]{{12}})", text)
        if not match:
            fail(f"{args.page} names no netlist {name}")
        if not Path(path).exists() or not sha256(path).startswith(match.group(1)):
            fail(f"{args.page} compares another {name} than {path}: run make port-table")
    print(f"ok   {Path(args.page).name} is the page of release {args.release} and compares this build's "
          f"{len(args.netlist)} synthesized netlists")


def limits_period(path, clock):
    """A clock's period in the functional mode, from the release's locked limits."""
    with open(path, "rb") as stream:
        entries = tomllib.load(stream).get("timing", {}).get("clock", [])
    for entry in entries:
        if entry.get("name") == clock and "func" in entry.get("modes", ["func"]) and "period_ns" in entry:
            return float(entry["period_ns"])
    fail(f"{path} gives {clock} no functional period")


def sdc_period(path, clock):
    """The period that an SDC gives a clock, through the variable core_period or as a number, and
    the value that it sets core_period to, if it sets it."""
    text = Path(path).read_text()
    variables = re.findall(r"^set core_period (\S+)\s*$", text, re.M)
    if len(set(variables)) > 1:
        fail(f"{path} sets core_period to {' and '.join(variables)}")
    variable = float(variables[0]) if variables else None
    created = re.findall(rf"^create_clock -name {clock} -period (\S+) ", text, re.M)
    if len(created) != 1:
        fail(f"{path} creates {clock} {len(created)} times")
    if created[0] == "$core_period":
        if variable is None:
            fail(f"{path} gives {clock} the period $core_period and never sets it")
        return variable, variable
    try:
        return float(created[0]), variable
    except ValueError:
        fail(f"{path}: cannot read the period {created[0]} of {clock}")


def period(args):
    """Every hand-off SDC and both sign-off runs at the release's core_clk period."""
    expected = limits_period(args.limits, args.clock)
    functional = 0
    for path in args.sdc:
        clock_period, variable = sdc_period(path, args.clock)
        if ".func." in Path(path).name:
            functional += 1
            if abs(clock_period - expected) > 1e-6:
                fail(f"{path} runs {args.clock} at {clock_period:g} ns, and release {args.release} at "
                     f"{expected:g} ns ({args.limits})")
        if variable is not None and abs(variable - expected) > 1e-6:
            fail(f"{path} sets core_period to {variable:g} ns, and release {args.release} runs at {expected:g} ns")
    if not functional:
        fail("no functional SDC among the hand-off constraints")
    for path in args.report:
        report = json.loads(Path(path).read_text())
        figure = report.get("figures", {}).get(f"period_{args.clock}_ns")
        if not isinstance(figure, (int, float)) or abs(figure - expected) > 1e-6:
            fail(f"{path} signs off {args.clock} at {figure} ns, not {expected:g} ns")
    print(f"ok   {args.clock} at {expected:g} ns ({1000 / expected:.1f} MHz), as the limits of release {args.release} "
          f"give it, in {len(args.sdc)} hand-off SDC files and {len(args.report)} sign-off runs")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    one = commands.add_parser("session")
    one.add_argument("log")
    one.add_argument("--level", required=True)
    one.add_argument("--mode", default="")
    one.add_argument("--corner", default="")
    one.add_argument("-o", "--output", required=True)
    one.add_argument("--link-only", action="store_true")
    one.add_argument("--allow", action="append", default=[], help="a message code that the kit's own files raise")
    one.set_defaults(run=session)
    compare = commands.add_parser("slack")
    compare.add_argument("results", nargs="+")
    compare.add_argument("--report", action="append", required=True, help="LEVEL=report.json")
    compare.add_argument("--corner-name", action="append", required=True, help="CORNER=NAME")
    compare.add_argument("--tolerance", type=float, required=True)
    compare.set_defaults(run=slack)
    view = commands.add_parser("abstract")
    view.add_argument("log")
    view.add_argument("--netlist", required=True)
    view.add_argument("--module", required=True)
    view.add_argument("--libraries", type=int, required=True)
    view.add_argument("--mode", default="", help="the mode of the Liberty files, where a level has several")
    view.set_defaults(run=abstract)
    shell = commands.add_parser("wrapper")
    shell.add_argument("netlist")
    shell.add_argument("--module", required=True)
    shell.add_argument("--name", required=True)
    shell.add_argument("--instance", required=True)
    shell.add_argument("-o", "--output", required=True)
    shell.set_defaults(run=wrapper)
    model = commands.add_parser("liberty")
    model.add_argument("--view", nargs=5, action="append", required=True,
                       metavar=("MODE", "CORNER", "LIBRARY", "PORTS", "FLAT"),
                       help="a view's port slack table, with its session's log beside it, and a flat session's folder")
    model.add_argument("--report", required=True, help="the level's sign-off report")
    model.add_argument("--corner-name", action="append", required=True, help="CORNER=NAME")
    model.add_argument("--skip", action="append", default=[],
                       help="MODE:PORT whose constraint a view cannot carry, left out of the comparison with flat")
    model.add_argument("--signoff-tolerance", type=float, required=True)
    model.add_argument("--flat-tolerance", type=float, required=True)
    model.set_defaults(run=liberty)
    run = commands.add_parser("signed-off")
    run.add_argument("report")
    run.add_argument("--file", action="append", required=True, help="KEY=PATH")
    run.set_defaults(run=signed_off)
    table = commands.add_parser("port-table")
    table.add_argument("page")
    table.add_argument("--netlist", action="append", required=True, help="NAME=PATH")
    table.add_argument("--release", required=True, help="the release whose page it must be")
    table.set_defaults(run=port_table)
    clock = commands.add_parser("period")
    clock.add_argument("sdc", nargs="+")
    clock.add_argument("--limits", required=True, help="the top's locked limits")
    clock.add_argument("--clock", default="core_clk")
    clock.add_argument("--release", required=True)
    clock.add_argument("--report", action="append", default=[], help="a sign-off report.json of the release")
    clock.set_defaults(run=period)
    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
