#!/usr/bin/env python3
"""Splice the wiring of the ECO's scratch route into the patched DEF."""

import argparse
import re
import sys

ENTRY = re.compile(r"^    - (\S+) .*?(?= ;$)", re.M | re.S)
ROUTING = re.compile(r"\n      \+ ROUTED .*", re.S)


def nets_section(text):
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    return start, end


def entries(text):
    start, end = nets_section(text)
    return {match.group(1): match for match in ENTRY.finditer(text, start, end)}


def routing_of(match):
    found = ROUTING.search(match.group(0))
    return found.group(0) if found else ""


def section(text, name):
    start = text.find(f"\n{name} ")
    if start < 0:
        return ""
    return text[start:text.index(f"\nEND {name}", start)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patched", required=True, help="DEF of the change stage")
    parser.add_argument("--routed", required=True, help="DEF of the scratch route")
    parser.add_argument("--plan", required=True, help="route plan of the change stage")
    parser.add_argument("--branches", required=True, help="temporary nets of the scratch route")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    patched = open(args.patched).read()
    routed = open(args.routed).read()
    if section(patched, "VIAS") != section(routed, "VIAS"):
        sys.exit("splice: the scratch route made vias that the patched DEF lacks")

    plan = {}
    for line in open(args.plan):
        fields = line.rstrip("\n").split("\t")
        plan[fields[0]] = fields[1]
    branch_of = {}
    for line in open(args.branches):
        fields = line.rstrip("\n").split("\t")
        branch_of[fields[1]] = fields[0]

    patched_entries = entries(patched)
    routed_entries = entries(routed)
    edits = []
    for name, treatment in plan.items():
        entry = patched_entries[name]
        if treatment == "whole":
            if routing_of(entry):
                sys.exit(f"splice: net {name} is to be routed whole but kept its wiring")
            wiring = routing_of(routed_entries[name])
            if not wiring and entry.group(0).count("(") > 1:
                sys.exit(f"splice: net {name} has no wiring in the scratch route")
        else:
            # The branch's wiring continues the net's own as further paths
            wiring = routing_of(routed_entries[branch_of[name]])
            if not wiring:
                sys.exit(f"splice: the branch of net {name} has no wiring")
            if not routing_of(entry):
                sys.exit(f"splice: net {name} keeps its wiring but has none")
            wiring = wiring.replace("\n      + ROUTED ", "\n      NEW ", 1)
        edits.append((entry.end(), wiring))

    pieces = []
    position = 0
    for offset, wiring in sorted(edits):
        pieces.append(patched[position:offset])
        pieces.append(wiring)
        position = offset
    pieces.append(patched[position:])
    spliced = "".join(pieces)

    # Every net outside the plan leaves as it came
    spliced_entries = entries(spliced)
    if spliced_entries.keys() != patched_entries.keys():
        sys.exit("splice: the nets of the spliced DEF differ from the patched DEF's")
    for name, match in patched_entries.items():
        if name not in plan and spliced_entries[name].group(0) != match.group(0):
            sys.exit(f"splice: net {name} changed outside the plan")
    with open(args.output, "w") as out:
        out.write(spliced)
    whole = sum(1 for treatment in plan.values() if treatment == "whole")
    print(f"spliced {len(plan)} nets: {whole} routed whole, {len(plan) - whole} with a branch")


if __name__ == "__main__":
    main()
