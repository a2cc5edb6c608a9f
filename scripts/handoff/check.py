#!/usr/bin/env python3
"""Read-back checks of the hand-off views."""

import argparse
import hashlib
import json
import re
import sys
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


def netlist_ports(path, module):
    text = Path(path).read_text()
    start = text.find(f"module {module} ")
    if start < 0:
        fail(f"no module {module} in {path}")
    body = text[start:text.find("endmodule", start)]
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in (name.strip() for name in names.split(",")):
            if width:
                high, low = map(int, re.findall(r"\d+", width))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    return ports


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
          f"the netlist and {len(libraries)} Liberty files, supplies {', '.join(sorted(supplies.values()))} on {', '.join(layers)}, "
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
    for pair in args.netlist:
        name, path = pair.split("=", 1)
        match = re.search(rf"``{re.escape(name)}``\s+([0-9a-f]{{12}})", text)
        if not match:
            fail(f"{args.page} names no netlist {name}")
        if not Path(path).exists() or not sha256(path).startswith(match.group(1)):
            fail(f"{args.page} compares another {name} than {path}: run make port-table")
    print(f"ok   {Path(args.page).name} compares this build's {len(args.netlist)} synthesized netlists")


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
    view.set_defaults(run=abstract)
    run = commands.add_parser("signed-off")
    run.add_argument("report")
    run.add_argument("--file", action="append", required=True, help="KEY=PATH")
    run.set_defaults(run=signed_off)
    table = commands.add_parser("port-table")
    table.add_argument("page")
    table.add_argument("--netlist", action="append", required=True, help="NAME=PATH")
    table.set_defaults(run=port_table)
    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
