#!/usr/bin/env python3
"""Event rate and acceptance-to-bank-write latency of the top, from its testbench runs."""

import argparse
import json
import re
import sys
from pathlib import Path

LATENCY = re.compile(r"EVENT LATENCY (\d+) events, (\d+) to (\d+) cycles")
RATE = re.compile(r"FIGURE events_per_kcycle ([0-9.]+)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--runs", required=True, help="folder of the four-state runs: runs.txt and run_N.log")
    parser.add_argument("--report", required=True, help="report.json of the level's sign-off run")
    parser.add_argument("--min-rate", type=float, required=True, help="events per 1,000 cycles")
    parser.add_argument("--max-latency", type=int, required=True, help="cycles")
    parser.add_argument("--min-events", type=int, required=True, help="isolated events that must be timed")
    args = parser.parse_args()

    failures = []
    folder = Path(args.runs)
    runs = (folder / "runs.txt").read_text().splitlines() if (folder / "runs.txt").is_file() else []
    if not runs:
        failures.append(f"{folder / 'runs.txt'} names no run")

    # Latency and rate of each four-state run
    print(f"{'run':52} {'events':>6} {'cycles':>9}  rate")
    events = 0
    longest = 0
    workload_rates = []
    for number, plusargs in enumerate(runs, 1):
        log = folder / f"run_{number}.log"
        if not log.is_file():
            failures.append(f"{log} is missing")
            continue
        text = log.read_text(errors="replace")
        latency = LATENCY.findall(text)
        if len(latency) != 1:
            failures.append(f"{log}: {len(latency)} latency lines, the probe did not run")
            continue
        measured, shortest, slowest = (int(value) for value in latency[0])
        rates = RATE.findall(text)
        name = plusargs.split()[0]
        if name == "+test=workload":
            if len(rates) != 1:
                failures.append(f"{log}: the workload printed no rate")
            else:
                workload_rates.append(("four-state workload run", float(rates[0])))
        span = f"{shortest}-{slowest}" if measured else "-"
        print(f"{plusargs[:52]:52} {measured:6d} {span:>9}  {rates[0] if rates else ''}")
        events += measured
        if measured:
            longest = max(longest, slowest)
            if slowest > args.max_latency:
                failures.append(f"{plusargs}: an isolated event took {slowest} cycles to its bank write, "
                                f"{args.max_latency} allowed")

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
        print(f"ok    latency {longest} cycles at most over {events} isolated events, {args.max_latency} allowed")

    for failure in failures:
        print(f"FAIL  {failure}")
    if failures:
        print(f"EVENT FIGURES FAIL ({len(failures)})")
        return 1
    print("EVENT FIGURES PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
