#!/usr/bin/env python3
"""Event rate and acceptance-to-last-bank-write latency of the top, from its four-state runs."""

import argparse
import json
import re
import sys
from pathlib import Path

EVENTS = re.compile(r"EVENT LATENCY (\d+) events, (\d+) to (\d+) cycles to the last bank write$")
KIND = re.compile(r"EVENT LATENCY (best|second) (local|remote) update: (\d+) writes, (\d+) to (\d+) cycles$")
UNTIMED = re.compile(r"EVENT LATENCY (\d+) isolated events not timed, (\d+) interrupted and (\d+) unfinished$")
RATE = re.compile(r"FIGURE events_per_kcycle ([0-9.]+)")
KINDS = [(update, place) for place in ("local", "remote") for update in ("best", "second")]


def read_probe(log, text, failures):
    """The probe's lines of one run: (events, shortest, longest), {kind: (writes, shortest, longest)}, untimed."""
    summary = []
    kinds = {}
    untimed = None
    for line in text.splitlines():
        if not line.startswith("EVENT LATENCY"):
            continue
        if match := EVENTS.match(line):
            summary.append(tuple(int(value) for value in match.groups()))
        elif match := KIND.match(line):
            kind = (match.group(1), match.group(2))
            if kind in kinds:
                failures.append(f"{log}: two lines for the {' '.join(kind)} update")
            kinds[kind] = tuple(int(value) for value in match.groups()[2:])
        elif match := UNTIMED.match(line):
            untimed = int(match.group(1))
        else:
            failures.append(f"{log}: unread probe line '{line}'")
    if len(summary) != 1 or len(kinds) != len(KINDS) or untimed is None:
        failures.append(f"{log}: {len(summary)} summary and {len(kinds)} update lines, the probe did not run to its end")
        return None
    events, _, longest = summary[0]
    if events and longest != max(kinds[kind][2] for kind in KINDS):
        failures.append(f"{log}: the last write's {longest} cycles match no update's longest")
    if kinds[("best", "local")][0] + kinds[("best", "remote")][0] != events:
        failures.append(f"{log}: {events} events but a different count of best updates")
    return summary[0], kinds, untimed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--runs", required=True, nargs="+", help="folders of runs: runs.txt and run_N.log")
    parser.add_argument("--report", required=True, help="report.json of the level's sign-off run")
    parser.add_argument("--min-rate", type=float, required=True, help="events per 1,000 cycles")
    parser.add_argument("--max-latency", type=int, required=True, help="cycles to the last bank write")
    parser.add_argument("--min-events", type=int, required=True, help="isolated events that must be timed")
    args = parser.parse_args()

    failures = []
    print(f"{'run':52} {'events':>6} {'last write':>10} {'untimed':>7}  rate")
    events = 0
    longest = 0
    totals = {kind: [0, 0, 0] for kind in KINDS}
    workload_rates = []
    for folder in map(Path, args.runs):
        runs = (folder / "runs.txt").read_text().splitlines() if (folder / "runs.txt").is_file() else []
        if not runs:
            failures.append(f"{folder / 'runs.txt'} names no run")
        for number, plusargs in enumerate(runs, 1):
            log = folder / f"run_{number}.log"
            if not log.is_file():
                failures.append(f"{log} is missing")
                continue
            text = log.read_text(errors="replace")
            probe = read_probe(log, text, failures)
            if probe is None:
                continue
            (measured, shortest, slowest), kinds, untimed = probe

            # Rate of the four-state workload run
            rates = RATE.findall(text)
            if plusargs.split()[0] == "+test=workload":
                if len(rates) != 1:
                    failures.append(f"{log}: the workload printed no rate")
                else:
                    workload_rates.append(("four-state workload run", float(rates[0])))
            span = f"{shortest}-{slowest}" if measured else "-"
            print(f"{plusargs[:52]:52} {measured:6d} {span:>10} {untimed:7d}  {rates[0] if rates else ''}")

            events += measured
            for kind in KINDS:
                writes, first, last = kinds[kind]
                if writes:
                    total = totals[kind]
                    total[1] = first if total[0] == 0 else min(total[1], first)
                    total[2] = max(total[2], last)
                    total[0] += writes
            if measured:
                longest = max(longest, slowest)
                if slowest > args.max_latency:
                    worst = [" ".join(kind) for kind in KINDS if kinds[kind][2] == slowest]
                    failures.append(f"{plusargs}: an isolated event took {slowest} cycles to its last bank write "
                                    f"({', '.join(worst)} update), {args.max_latency} allowed")

    # Each kind of update, over every run
    print()
    print(f"{'update':16} {'writes':>6} {'cycles':>8}")
    for kind in KINDS:
        writes, first, last = totals[kind]
        print(f"{' '.join(kind):16} {writes:6d} {f'{first}-{last}' if writes else '-':>8}")
        if not writes:
            failures.append(f"no {' '.join(kind)} update was timed")

    # Rate of the sign-off command's bench
    try:
        figures = json.loads(Path(args.report).read_text())["figures"]
        workload_rates.append(("sign-off bench", float(figures["bench_events_per_kcycle"])))
    except (OSError, ValueError, KeyError, TypeError) as error:
        failures.append(f"{args.report}: no bench_events_per_kcycle ({error})")
    if not any(source.startswith("four-state") for source, _ in workload_rates):
        failures.append("no four-state workload run")

    print()
    for source, rate in workload_rates:
        line = f"event rate {rate:.1f} per 1,000 cycles, {source}"
        if rate < args.min_rate:
            failures.append(f"{line}, {args.min_rate:.0f} needed")
        else:
            print(f"ok    {line}")
    if events < args.min_events:
        failures.append(f"{events} isolated events timed, {args.min_events} needed")
    elif longest <= args.max_latency:
        print(f"ok    latency {longest} cycles at most to the last bank write over {events} isolated events, "
              f"{args.max_latency} allowed")

    for failure in failures:
        print(f"FAIL  {failure}")
    if failures:
        print(f"EVENT FIGURES FAIL ({len(failures)})")
        return 1
    print("EVENT FIGURES PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
