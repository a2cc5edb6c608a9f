#!/usr/bin/env python3
"""Hand mutants of the low-power enables on the testbench, and the proofs of those it misses."""

import argparse
import concurrent.futures
import csv
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

PROOFS = {
    "top/top_skid_buffer.sv": ["skid_buffer_8", "skid_buffer_19", "skid_buffer_68", "skid_buffer_73",
                               "skid_buffer_128", "skid_buffer_hold"],
    "top/top_event_fifo.sv": ["event_fifo"],
    "top/top_event_ingress.sv": ["event_ingress"],
    "quad/quad_bank.sv": ["quad_bank"],
}

VERILATOR_OPTIONS = [
    "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
    "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL", "-DUNIT_DELAY=",
    "--x-initial", "unique", "--x-assign", "unique", "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1",
]


def read_mutants(path):
    mutants = []
    with open(path) as table:
        for line in table:
            if line.startswith("#") or not line.strip():
                continue
            name, source, occurrence, text, mutated, change = line.rstrip("\n").split("\t")
            mutants.append({"name": name, "file": source, "occurrence": int(occurrence), "text": text,
                            "mutated": mutated, "change": change})
    return mutants


def mutate(rtl, folder, mutant):
    copy = folder / "rtl"
    shutil.rmtree(copy, ignore_errors=True)
    shutil.copytree(rtl, copy)
    target = copy / mutant["file"]
    source = target.read_text()
    places = [match.start() for match in re.finditer(re.escape(mutant["text"]), source)]
    if len(places) < mutant["occurrence"]:
        sys.exit(f"hand_mutants: {mutant['name']}: '{mutant['text']}' occurs {len(places)} times in {target}")
    start = places[mutant["occurrence"] - 1]
    target.write_text(source[:start] + mutant["mutated"] + source[start + len(mutant["text"]):])
    return copy


def build_bench(args, folder, rtl):
    folder.mkdir(parents=True, exist_ok=True)
    moved = [] if Path(args.bench_rtl) == Path(rtl) else ["--rtl-from", f"{args.bench_rtl}={rtl}/"]
    listing = subprocess.run(
        [sys.executable, "scripts/checks/design_bench.py", "--design", args.design, "--models", *args.models,
         *moved, "--files", str(folder / "files.f"), "--runs", str(folder / "runs.txt")],
        capture_output=True, text=True)
    if listing.returncode != 0:
        sys.exit(listing.stderr.strip() or listing.stdout.strip())
    top = listing.stdout.strip()
    command = ["verilator", *VERILATOR_OPTIONS, "-j", str(args.jobs), "--Mdir", str(folder / "obj"),
               "--top-module", top, "-o", "bench", "-f", str(folder / "files.f")]
    with open(folder / "build.log", "w") as log:
        built = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if built.returncode != 0:
        sys.exit(f"hand_mutants: the bench did not build in {folder}, see build.log")
    return folder / "obj" / "bench", (folder / "runs.txt").read_text().splitlines()


# A run passes as sign-off judges it: exit 0, no failure line, and BENCH PASS as the last line that
# the bench printed (the simulator's own report lines start with '- ')
def run_bench(args, binary, number, plusargs, folder):
    log = folder / f"run_{number}.log"
    command = [str(binary.resolve()), "+verilator+seed+1", *plusargs.split(), f"+period_ns={args.period_ns}"]
    try:
        with open(log, "w") as output:
            status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, stdin=subprocess.DEVNULL,
                                    timeout=args.run_seconds).returncode
    except subprocess.TimeoutExpired:
        return plusargs, False, f"no end within {args.run_seconds} s"
    lines = log.read_text(errors="replace").splitlines()
    printed = [line for line in lines if not line.startswith("- ")]
    failure = next((line for line in lines if "BENCH FAIL" in line or "%Error" in line
                    or "Assertion failed" in line), None)
    passed = status == 0 and failure is None and bool(printed) and printed[-1].strip() == "BENCH PASS"
    if passed:
        return plusargs, True, ""
    return plusargs, False, (failure or (printed[-1] if printed else f"exit {status}")).strip()[:160]


def run_all(args, binary, runs, folder):
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = pool.map(lambda item: run_bench(args, binary, item[0] + 1, item[1], folder), enumerate(runs))
        return list(results)


def prove(args, folder, rtl, proof, task):
    proofs = folder / "proofs"
    target = proofs / proof / "pass"
    with open(folder / f"{proof}.{task}.log", "w") as log:
        status = subprocess.run(
            ["make", "--no-print-directory", f"BUILD={args.build}", f"FUNCTION_DIR={proofs}",
             f"FUNCTION_RTL={rtl}", f"FUNCTION_TASK={task}", str(target)],
            stdout=log, stderr=subprocess.STDOUT).returncode
    result = (proofs / proof / "result").read_text().strip() if (proofs / proof / "result").exists() else ""
    return status == 0, result


# The result line of a failed trace ends with 'at step N, INSTANCE' (make's proof rule)
def trace_step(result):
    found = re.search(r"at step (\d+), (\S+)", result)
    return (found.group(2), int(found.group(1))) if found else ("", -1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--mutants", required=True, help="table of mutants")
    parser.add_argument("--design", required=True, help="design file whose bench runs")
    parser.add_argument("--bench-rtl", required=True, help="RTL folder that the design file names")
    parser.add_argument("--rtl", default="rtl", help="RTL to mutate")
    parser.add_argument("--models", nargs="*", default=[], help="cell and macro models")
    parser.add_argument("--out", required=True, help="work folder")
    parser.add_argument("--build", default="build", help="BUILD of the proofs' make runs")
    parser.add_argument("--table", required=True, help="CSV of the results")
    parser.add_argument("--only", nargs="*", help="names of the mutants to run")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--period-ns", required=True)
    parser.add_argument("--run-seconds", type=int, default=120)
    parser.add_argument("--resume", action="store_true", help="keep the table's rows and run only the rest")
    parser.add_argument("--prove-caught", action="store_true",
                        help="also run the proof on mutants that the bench catches, which must fail")
    args = parser.parse_args()

    mutants = read_mutants(args.mutants)
    if args.only:
        unknown = set(args.only) - {mutant["name"] for mutant in mutants}
        if unknown:
            sys.exit(f"hand_mutants: no mutant named {', '.join(sorted(unknown))}")
        mutants = [mutant for mutant in mutants if mutant["name"] in args.only]
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # Every run must pass with no mutant on
    binary, runs = build_bench(args, out / "original" / "bench", Path(args.rtl))
    results = run_all(args, binary, runs, out / "original" / "bench")
    failed = [f"{plusargs}: {line}" for plusargs, passed, line in results if not passed]
    if failed:
        sys.exit("hand_mutants: the bench fails with no mutant on:\n  " + "\n  ".join(failed))
    print(f"no mutant: {len(runs)} of {len(runs)} runs pass", flush=True)

    rows = []
    if args.resume and Path(args.table).exists():
        with open(args.table, newline="") as table:
            rows = list(csv.DictReader(table))
        done = {row["name"] for row in rows}
        mutants = [mutant for mutant in mutants if mutant["name"] not in done]
        print(f"{len(done)} mutants kept from {args.table}, {len(mutants)} to run", flush=True)

    for mutant in mutants:
        start = time.time()
        folder = out / mutant["name"]
        shutil.rmtree(folder, ignore_errors=True)
        folder.mkdir(parents=True)
        rtl = mutate(args.rtl, folder, mutant)
        binary, runs = build_bench(args, folder / "bench", rtl)
        results = run_all(args, binary, runs, folder / "bench")
        caught = [(plusargs, line) for plusargs, passed, line in results if not passed]
        row = {"name": mutant["name"], "file": mutant["file"], "change": mutant["change"],
               "runs_failed": len(caught), "runs": len(runs),
               "first_failure": f"{caught[0][0].split()[0]}: {caught[0][1]}" if caught else "",
               "proofs": "", "proof_result": "", "trace": "", "verdict": ""}

        proofs = PROOFS[mutant["file"]]
        if caught and not args.prove_caught:
            row["verdict"] = "caught by the bench"
        else:
            outcomes = [prove(args, folder, rtl, proof, "prove") for proof in proofs]
            row["proofs"] = " ".join(proofs)
            row["proof_result"] = "pass" if all(passed for passed, _ in outcomes) else "fail"
            if row["proof_result"] == "pass":
                row["verdict"] = "equivalent (proved)" if not caught else "caught by the bench, yet proved equal"
            else:
                failing = [proof for proof, (passed, _) in zip(proofs, outcomes) if not passed]
                passed_trace, result = prove(args, folder, rtl, failing[0], "trace")
                assertion, step = trace_step(result)
                row["trace"] = f"{failing[0]} step {step} {assertion}" if step >= 0 else f"{failing[0]} no trace"
                row["verdict"] = "caught by the bench" if caught else "survived the bench"
        row["seconds"] = round(time.time() - start)
        rows.append(row)
        print(f"{row['name']:18} {row['verdict']:22} runs failed {row['runs_failed']:2}/{row['runs']}  "
              f"{row['first_failure'][:70]}  {row['proof_result']} {row['trace']}", flush=True)

        # The table is written after every mutant, so that a stopped campaign can resume
        with open(args.table, "w", newline="") as table:
            writer = csv.DictWriter(table, fieldnames=list(row.keys()))
            writer.writeheader()
            writer.writerows(rows)

    contradictions = [row["name"] for row in rows if row["verdict"] == "caught by the bench, yet proved equal"]
    if contradictions:
        sys.exit(f"hand_mutants: the bench caught mutants that the proof finds equal: {', '.join(contradictions)}")


if __name__ == "__main__":
    main()
