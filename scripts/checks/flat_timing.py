#!/usr/bin/env python3
"""Judge the flat timing sessions of the top, which must show no negative setup or hold slack in any mode or corner."""

import argparse
import re
import sys
from pathlib import Path

FIELDS = ("cells", "propagated", "unannotated_nets", "setup_wns", "setup_worst", "setup_tns",
          "hold_wns", "hold_worst", "hold_tns", "complete")


def read_summary(folder):
    path = folder / "summary.txt"
    if not path.is_file():
        raise ValueError(f"{path} is missing")
    values = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        match = re.fullmatch(r"(\w+) (-?[0-9.]+(?:e-?[0-9]+)?)", line.strip())
        if not match:
            raise ValueError(f"{path}:{number}: cannot read '{line}'")
        values[match.group(1)] = float(match.group(2))
    absent = [field for field in FIELDS if field not in values]
    if absent:
        raise ValueError(f"{path} lacks {', '.join(absent)}, so its session did not finish")
    return values


def worst_paths(report, count):
    """Start, end and slack of the first paths of a report_checks listing."""
    if not report.is_file():
        raise ValueError(f"{report} is missing")
    paths = []
    start = end = None
    for line in report.read_text().splitlines():
        if line.startswith("Startpoint:"):
            start = line.split(None, 1)[1]
        elif line.startswith("Endpoint:"):
            end = line.split(None, 1)[1]
        else:
            match = re.match(r"\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)", line)
            if match and start and end:
                paths.append((float(match.group(1)), start, end))
                start = end = None
    paths.sort()
    return paths[:count]


def read_facts(path):
    """{clock: {mean, early, late, lag, reference}} as the reference step wrote them."""
    if not path.is_file():
        raise ValueError(f"{path} is missing")
    facts = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = re.findall(r"\{[^}]*\}|\S+", line)
        pairs = dict(zip(words[0::2], [word.strip("{}") for word in words[1::2]]))
        try:
            facts[pairs["clock"]] = {"reference": pairs["reference"], **{key: float(pairs[key])
                                     for key in ("mean", "early", "late")}}
            # A mode whose budgets take no neighbour lag (scan shift) resolves none
            facts[pairs["clock"]]["lag"] = float(pairs["lag"]) if pairs["lag"] else None
        except (KeyError, ValueError):
            raise ValueError(f"{path}:{number}: cannot read '{line}'") from None
    return facts


def contract_failures(folder, facts, args):
    """Where the session's port budgets leave the reference that the integrator is given."""
    failures = []
    slow = "slow" in folder.name
    held = dict(pair.split("=") for pair in args.held)
    planned = dict(pair.split("=") for pair in args.planned)
    for clock, arrival in planned.items():
        if clock not in facts:
            failures.append(f"{folder.name}: no resolved reference of {clock}")
            continue
        fact = facts[clock]
        inside = [name for name in args.partition if fact["reference"].startswith(name + "/")]
        if inside:
            failures.append(f"{folder.name}: the {clock} budgets count from {fact['reference']}, a register of "
                            f"{inside[0]}, where the contract takes the top's own registers")
        basis = fact["mean"] if slow else float(arrival)
        if fact["lag"] is not None and abs(fact["lag"] - (args.neighbour_insertion - basis)) > 0.0005:
            failures.append(f"{folder.name}: {clock} lag {fact['lag']:.4f} ns, where the contract gives "
                            f"{args.neighbour_insertion - basis:.4f} ns")
        if slow and clock in held and abs(fact["mean"] - float(arrival)) > float(held[clock]):
            failures.append(f"{folder.name}: {clock} mean arrival {fact['mean']:.4f} ns, more than "
                            f"{float(held[clock]):.3f} ns from the planned {float(arrival):.3f} ns")

    # The session must have read the SDC written from these facts
    named = folder / "sdc.txt"
    if not named.is_file():
        return failures + [f"{named} is missing"]
    sdc = Path(named.read_text().strip())
    text = sdc.read_text() if sdc.is_file() else ""
    for clock, name in (("core_clk", "core"), ("axil_clk", "axil")):
        if clock not in facts:
            continue
        for key in ("early", "late", "lag"):
            if facts[clock][key] is None:
                if re.search(rf"^set {name}_{key} ", text, re.M):
                    failures.append(f"{folder.name}: {sdc} sets {name}_{key}, which no reference gave")
                continue
            if not re.search(rf"^set {name}_{key} {facts[clock][key]:.3f}$", text, re.M):
                failures.append(f"{folder.name}: {sdc} does not set {name}_{key} to the resolved "
                                f"{facts[clock][key]:.3f} ns")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--runs", nargs="+", required=True, help="session folders, named MODE_CORNER")
    parser.add_argument("--paths", type=int, default=3, help="worst paths listed for each check")
    parser.add_argument("--setup-goal", type=float, default=0.0,
                        help="least setup WNS of the functional sessions (func_*), ns")
    parser.add_argument("--facts", nargs="+", default=[],
                        help="the resolved reference of each session, in the order of --runs")
    parser.add_argument("--neighbour-insertion", type=float, help="the neighbours' clock insertion, ns")
    parser.add_argument("--planned", action="append", default=[], metavar="CLOCK=NS",
                        help="planned mean arrival of a clock at the top's registers")
    parser.add_argument("--held", action="append", default=[], metavar="CLOCK=NS",
                        help="how far the slow corner's mean may lie from the plan")
    parser.add_argument("--partition", action="append", default=[], help="partition instance")
    args = parser.parse_args()
    if args.facts and (len(args.facts) != len(args.runs) or args.neighbour_insertion is None or not args.planned):
        parser.error("--facts needs one file a run, --neighbour-insertion and --planned")

    failures = []
    rows = []
    for run in args.runs:
        folder = Path(run)
        try:
            summary = read_summary(folder)
        except ValueError as error:
            failures.append(str(error))
            rows.append((folder, None))
            continue
        rows.append((folder, summary))
        if args.facts:
            try:
                failures.extend(contract_failures(folder, read_facts(Path(args.facts[args.runs.index(run)])), args))
            except ValueError as error:
                failures.append(str(error))
        if summary["unannotated_nets"] > 0:
            failures.append(f"{folder.name}: {summary['unannotated_nets']:.0f} loaded nets have no parasitics "
                            f"(see {folder / 'unannotated.txt'})")
        for check in ("setup", "hold"):
            if summary[f"{check}_worst"] < 0:
                failures.append(f"{folder.name}: {check} WNS {summary[f'{check}_worst']:.3f} ns, "
                                f"TNS {summary[f'{check}_tns']:.3f} ns")
        if folder.name.startswith("func_") and 0 <= summary["setup_worst"] < args.setup_goal:
            failures.append(f"{folder.name}: setup WNS {summary['setup_worst']:.3f} ns, under the goal of "
                            f"+{args.setup_goal:.3f} ns")

    print(f"{'mode_corner':28} {'cells':>7} {'setup WNS':>10} {'setup TNS':>12} {'hold WNS':>10} {'hold TNS':>12}")
    for folder, summary in rows:
        if summary is None:
            print(f"{folder.name:28} {'not run':>7}")
            continue
        print(f"{folder.name:28} {summary['cells']:7.0f} {summary['setup_wns']:10.3f} {summary['setup_tns']:12.3f} "
              f"{summary['hold_wns']:10.3f} {summary['hold_tns']:12.3f}")

    for folder, summary in rows:
        if summary is None:
            continue
        for check in ("setup", "hold"):
            try:
                paths = worst_paths(folder / f"{check}.rpt", args.paths)
            except ValueError as error:
                failures.append(str(error))
                continue
            print(f"\n{folder.name} {check}, worst paths")
            for slack, start, end in paths:
                print(f"  {slack:8.3f}  {start}  ->  {end}")

    print()
    for failure in failures:
        print(f"FAIL  {failure}")
    if failures:
        print(f"FLAT TIMING FAIL ({len(failures)})")
        return 1
    print("FLAT TIMING PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
