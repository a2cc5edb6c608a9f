#!/usr/bin/env python3
"""Write a copy of a DEF with its spare cells broken in one way, for the spares check's bad-input runs."""

import argparse
import re
import sys

from def_reader import ReadError, cell_box, read_def, read_lefs
from spares_check import bank_channels, centre

KINDS = ("remove-cluster", "remove-channel", "move", "resize", "overload-tie", "drive-output", "foreign-tie",
         "take-tie")


def section_span(text, name):
    start = re.search(r"^%s (\d+) ;" % name, text, re.M)
    end = re.search(r"^END %s" % name, text, re.M)
    if not start or not end:
        raise ReadError(f"no {name} section")
    return start, end.start()


def recount(text, name, change):
    start, _ = section_span(text, name)
    return text[:start.start()] + f"{name} {int(start.group(1)) + change} ;" + text[start.end():]


def component_line(text, name):
    start, end = section_span(text, "COMPONENTS")
    match = re.compile(r"^\s*- %s (\S+) .*?;\n" % re.escape(name), re.M | re.S).search(text, start.end(), end)
    if not match:
        raise ReadError(f"component {name} not found")
    return match


def net_head(text, net):
    """Span of a net's name and connections, before its first option."""
    start, end = section_span(text, "NETS")
    match = re.compile(r"^\s*- %s((?:\s*\(\s*\S+\s+\S+\s*\))*)" % re.escape(net), re.M).search(text, start.end(), end)
    if not match:
        raise ReadError(f"net {net} not found")
    return match


def take_connection(text, net, instance, pin):
    head = net_head(text, net)
    connection = re.compile(r"\s*\(\s*%s\s+%s\s*\)" % (re.escape(instance), re.escape(pin)))
    found = connection.search(text, head.start(1), head.end(1))
    if not found:
        raise ReadError(f"{instance}/{pin} is not on {net}")
    return text[:found.start()] + text[found.end():]


def give_connection(text, net, instance, pin):
    head = net_head(text, net)
    return text[:head.end(1)] + f" ( {instance} {pin} )" + text[head.end(1):]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef-list", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--break", dest="kind", choices=KINDS, required=True)
    parser.add_argument("--pattern", default="spare_", help="name prefix of the spare cells")
    parser.add_argument("--settings", help="NAME=VALUE lines of the level's settings; a tie is overloaded by one "
                        "load over its SPARE_TIE_FANOUT")
    parser.add_argument("--changes", help="change table written for take-tie, as an ECO script writes it")
    args = parser.parse_args()

    try:
        design = read_def(args.def_file)
        macros = read_lefs([line.strip() for line in open(args.lef_list) if line.strip()])
        text = open(args.def_file).read()
        loads = None
        if args.kind == "overload-tie":
            fanout = [line.split("=", 1)[1] for line in open(args.settings or "/dev/null")
                      if line.startswith("SPARE_TIE_FANOUT=")]
            if not fanout or not fanout[0].strip().isdigit():
                raise ReadError("an overloaded tie needs --settings with SPARE_TIE_FANOUT")
            loads = int(fanout[0]) + 1
        text, done = broken(args, design, macros, text, loads)
    except (ReadError, OSError) as error:
        print(f"{args.def_file}: {error}")
        return 1
    open(args.output, "w").write(text)
    if args.kind == "take-tie":
        done, rows = done
        with open(args.changes, "w") as table:
            table.write("spare\tmaster\tpin\told_net\tnew_net\n")
            table.writelines("\t".join(row) + "\n" for row in rows)
    print(done)
    return 0


def broken(args, design, macros, text, loads):
    spares = [n for n in design.components if n.startswith(args.pattern)]
    if not spares:
        raise ReadError("no spare cell")
    net_of = {}
    for net, connections in design.nets.items():
        for connection in connections:
            net_of[connection] = net

    def pins_of(name, direction):
        master = macros[design.components[name]["master"]]
        return sorted(p for p, pin in master["pins"].items()
                      if pin["direction"] == direction and pin["use"] not in ("POWER", "GROUND"))

    def is_tie(name):
        return re.search(r"_tie(lo|hi)$", design.components[name]["master"]) is not None

    logic = [n for n in spares if not is_tie(n) and "CLK" not in pins_of(n, "INPUT")]
    if not logic:
        raise ReadError("no logic spare")

    def remove(text, members):
        for name in members:
            match = component_line(text, name)
            text = text[:match.start()] + text[match.end():]
            for (instance, pin), net in net_of.items():
                if instance == name:
                    text = take_connection(text, net, instance, pin)
        return recount(text, "COMPONENTS", -len(members))

    if args.kind == "remove-cluster":
        cluster = spares[0].split("_")[1]
        members = [n for n in spares if n.split("_")[1] == cluster]
        return remove(text, members), f"cluster {cluster} removed ({len(members)} cells)"

    if args.kind == "remove-channel":
        # Every cluster of the lowest bank channel, as the flow leaves a channel under its threshold
        channels = bank_channels(design, macros)
        if not channels:
            raise ReadError("no bank channel")
        x0, y0, x1, y1 = channels[0]["box"]
        cells = {}
        for name in spares:
            cells.setdefault(name.split("_")[1], []).append(cell_box(design, macros, name))
        taken = []
        for cluster, boxes in sorted(cells.items()):
            x, y = centre((min(b[0] for b in boxes), min(b[1] for b in boxes),
                           max(b[2] for b in boxes), max(b[3] for b in boxes)))
            if x0 <= x <= x1 and y0 <= y <= y1:
                taken.append(cluster)
        if not taken:
            raise ReadError(f"no cluster between {channels[0]['lower']} and {channels[0]['upper']}")
        members = [n for n in spares if n.split("_")[1] in taken]
        return remove(text, members), (f"clusters {' '.join(taken)} of the channel between {channels[0]['lower']} "
                                       f"and {channels[0]['upper']} removed ({len(members)} cells)")

    if args.kind == "move":
        name = logic[0]
        step = design.rows[0]["step_x"]
        match = component_line(text, name)
        line = match.group(0)
        placed = re.search(r"\( (-?\d+) (-?\d+) \)", line)
        line = line[:placed.start()] + f"( {int(placed.group(1)) + step} {placed.group(2)} )" + line[placed.end():]
        return text[:match.start()] + line + text[match.end():], f"{name} moved by one site ({step})"

    if args.kind == "resize":
        for name in logic:
            master = design.components[name]["master"]
            bigger = re.sub(r"_1$", "_2", master)
            if bigger != master and bigger in macros:
                match = component_line(text, name)
                line = match.group(0).replace(f" {master} ", f" {bigger} ", 1)
                return text[:match.start()] + line + text[match.end():], f"{name} resized to {bigger}"
        raise ReadError("no logic spare with a larger drive in the LEFs")

    if args.kind == "overload-tie":
        # Loads move from the cluster's other tie nets of the same kind, so every input stays tied
        by_cluster = {}
        for name in spares:
            if is_tie(name):
                output = pins_of(name, "OUTPUT")[0]
                net = net_of.get((name, output))
                if net:
                    key = (name.split("_")[1], design.components[name]["master"])
                    by_cluster.setdefault(key, []).append((net, output, name))
        for (cluster, master), nets in sorted(by_cluster.items()):
            target = nets[0][0]
            spare_loads = [c for other, _, _ in nets[1:] for c in design.nets[other]
                           if c[0] != "PIN" and not is_tie(c[0])]
            need = loads - (len(design.nets[target]) - 1)
            if need <= 0 or len(spare_loads) < need:
                continue
            for instance, pin in spare_loads[:need]:
                text = take_connection(text, net_of[(instance, pin)], instance, pin)
                text = give_connection(text, target, instance, pin)
            return text, f"tie net {target} of cluster {cluster} given {loads} loads"
        raise ReadError(f"no cluster has the loads for a tie net of {loads}")

    ties = {}
    for name in spares:
        if is_tie(name):
            net = net_of.get((name, pins_of(name, "OUTPUT")[0]))
            if net:
                ties.setdefault((name.split("_")[1], design.components[name]["master"]), []).append(net)

    if args.kind == "foreign-tie":
        # One input moves to a tie net of the same kind in another cluster
        for (cluster, master), nets in sorted(ties.items()):
            for (other, other_master), targets in sorted(ties.items()):
                if other == cluster or other_master != master:
                    continue
                instance, pin = next(c for c in design.nets[nets[0]] if c[0] != "PIN" and not is_tie(c[0]))
                text = take_connection(text, nets[0], instance, pin)
                return give_connection(text, targets[0], instance, pin), \
                    f"{instance}/{pin} moved from {nets[0]} to {targets[0]} of cluster {other}"
        raise ReadError("no two clusters with ties of one kind")

    if args.kind == "take-tie":
        # A small ECO: every load of one low tie net moves to a new net that a logic spare of the
        # same cluster drives, so the tie is left without a load
        for (cluster, master), nets in sorted(ties.items()):
            if not master.endswith("tielo"):
                continue
            for net in nets:
                loads = [c for c in design.nets[net] if c[0] != "PIN" and not is_tie(c[0])]
                drivers = [n for n in logic if n.split("_")[1] == cluster and n not in {i for i, _ in loads}]
                if not loads or not drivers:
                    continue
                driver = drivers[0]
                output = pins_of(driver, "OUTPUT")[0]
                new_net = f"{driver}_eco"
                rows = [(driver, design.components[driver]["master"], output, "-", new_net)]
                for instance, pin in loads:
                    text = take_connection(text, net, instance, pin)
                    rows.append((instance, design.components[instance]["master"], pin, net, new_net))
                start, _ = section_span(text, "NETS")
                wire = f"    - {new_net} ( {driver} {output} )" + "".join(f" ( {i} {p} )" for i, p in loads) + \
                    " + USE SIGNAL ;\n"
                position = start.end() + 1
                text = text[:position] + wire + text[position:]
                return recount(text, "NETS", 1), (f"{len(loads)} loads of {net} moved to {new_net}, driven by "
                                                    f"{driver}/{output}", rows)
        raise ReadError("no low tie net with a logic spare of its cluster beside its loads")

    # A logic spare's output takes over one input of another spare of its cluster, as a first ECO would
    for name in logic:
        cluster = name.split("_")[1]
        output = pins_of(name, "OUTPUT")[0]
        for other in logic:
            if other == name or other.split("_")[1] != cluster:
                continue
            pin = pins_of(other, "INPUT")[0]
            net = net_of.get((other, pin))
            if net is None:
                continue
            text = take_connection(text, net, other, pin)
            start, _ = section_span(text, "NETS")
            wire = f"    - {name}_drive ( {name} {output} ) ( {other} {pin} ) + USE SIGNAL ;\n"
            position = start.end() + 1
            text = text[:position] + wire + text[position:]
            return recount(text, "NETS", 1), f"{name}/{output} drives {other}/{pin}"
    raise ReadError("no two logic spares in one cluster")


if __name__ == "__main__":
    sys.exit(main())
