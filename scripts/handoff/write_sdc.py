#!/usr/bin/env python3
"""Hand-off SDC: a committed SDC with the measured clock arrivals written in as numbers."""

import argparse
import re
import sys
import textwrap
from pathlib import Path

HELPER = re.compile(r"^source /opt/signoff/sdc\.tcl\s*$")
ARRIVAL = re.compile(r"^set (\w+) \[at_mean_arrival (\w+)\]\s*$")
LAG = re.compile(r"^set (\w+)_lag \[insertion_lag (\w+)\]\s*$")
DELAY = re.compile(r"^(set_input_delay|set_output_delay) \{\*\}\$(\w+) (-max|-min) (.*)$")
LEFTOVER = re.compile(r"at_mean_arrival|insertion_lag|mean_clock_arrival|clock_arrival|/opt/|\bsource\b|\bproc\b|\{\*\}")


def read_facts(path):
    facts = {}
    for line in Path(path).read_text().splitlines():
        words = line.split(" ", 1)
        if words[0] != "clock":
            continue
        fields = dict(zip(*[iter(tcl_list(line))] * 2))
        facts[fields["clock"]] = fields
    if not facts:
        sys.exit(f"write_sdc: no clock arrivals in {path}")
    return facts


def tcl_list(line):
    """Words of a flat Tcl list, braces taken off."""
    return [brace or plain for brace, plain in re.findall(r"\{([^}]*)\}|(\S+)", line)]


def split_value(text):
    """The delay value and the objects after it."""
    if text.startswith("[expr {"):
        depth = 0
        for index, char in enumerate(text):
            depth += {"[": 1, "]": -1}.get(char, 0)
            if depth == 0:
                return text[:index + 1], text[index + 1:].strip()
        sys.exit(f"write_sdc: unbalanced value in '{text}'")
    value, objects = text.split(" ", 1)
    return value, objects.strip()


def inner(value):
    match = re.fullmatch(r"\[expr \{(.*)\}\]", value)
    return match.group(1) if match else value


def rewrite(command, name, side, value):
    """The delay counted from the clock's edge at the port instead of the reference register."""
    edge = "late" if side == "-max" else "early"
    reference = f"${name}_{edge}"
    body = inner(value)
    if command == "set_input_delay":
        if re.fullmatch(r"0(\.0*)?", body):
            return reference
        return f"[expr {{{reference} + {body}}}]"
    if re.fullmatch(r"0(\.0*)?", body):
        return f"[expr {{-{reference}}}]"
    return f"[expr {{{body} - {reference}}}]"


def comment(text):
    return textwrap.wrap(text, width=98, initial_indent="# ", subsequent_indent="# ", break_long_words=False)


def arrival_lines(name, fact, corner):
    mean = float(fact["mean"])
    early = float(fact["early"])
    late = float(fact["late"])
    return comment(
        f"{fact['clock']} arrives at our registers {mean:.3f} ns after its pin on average, measured on the "
        f"routed layout at the {corner} corner. Port delays count from the register nearest that mean "
        f"({fact['reference']}), whose clock arrives at {early:.3f} ns early and {late:.3f} ns late with "
        "the OCV derate.") + [
        f"set {name}_early {early:.3f}",
        f"set {name}_late {late:.3f}",
    ]


def lag_lines(name, fact, corner):
    lag = float(fact["lag"])
    if corner == "slow":
        basis = f"the {float(fact['mean']):.3f} ns measured here"
    else:
        basis = f"the planned {5.1 - lag:.3f} ns, since the 5.1 ns figure holds at the slow corner only"
    return comment(f"The neighbours' 5.1 ns insertion less {basis}.") + [f"set {name}_lag {lag:.3f}"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--facts", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    facts = read_facts(args.facts)
    names = {}
    lines = Path(args.sdc).read_text().splitlines()
    title, body = lines[0], lines[1:]
    out = [f"{title}, {args.corner} corner",
           f"# Written from {args.sdc} with the routed layout's clock arrivals, so that it stands alone.",
           ""]
    skipping = False
    for line in body:
        if skipping:
            skipping = line != "}"
            continue
        if line.startswith("proc insertion_lag "):
            skipping = True
            continue
        if HELPER.match(line):
            continue
        match = ARRIVAL.match(line)
        if match:
            name, clock = match.groups()
            if clock not in facts:
                sys.exit(f"write_sdc: no measured arrival of {clock}")
            names[name] = clock
            out.extend(arrival_lines(name, facts[clock], args.corner))
            continue
        match = LAG.match(line)
        if match:
            name, clock = match.groups()
            if facts[clock]["lag"] == "":
                sys.exit(f"write_sdc: no insertion lag measured for {clock}")
            out.extend(lag_lines(name, facts[clock], args.corner))
            continue
        match = DELAY.match(line)
        if match:
            command, name, side, rest = match.groups()
            if name not in names:
                sys.exit(f"write_sdc: ${name} is used before its clock is measured")
            value, objects = split_value(rest)
            out.append(f"{command} -clock {names[name]} {side} {rewrite(command, name, side, value)} {objects}")
            continue
        out.append(line)
        if line.startswith("set_clock_uncertainty -hold"):
            out.append("set_propagated_clock [all_clocks]")

    if "set_propagated_clock [all_clocks]" not in out:
        sys.exit(f"write_sdc: no clock block in {args.sdc}")
    text = "\n".join(out) + "\n"
    for number, line in enumerate(out, 1):
        code = line.split("#", 1)[0]
        if LEFTOVER.search(code):
            sys.exit(f"write_sdc: line {number} still needs the sign-off helper: {line}")
    text = re.sub(r"\n{3,}", "\n\n", text)
    Path(args.output).write_text(text)


if __name__ == "__main__":
    main()
