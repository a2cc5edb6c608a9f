#!/usr/bin/env python3
"""Workload power of a top and its partition by unit, group, gating state and clock kind."""

import argparse
import json
import re
import sys
import textwrap
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent / "checks"))
from netlist import Library  # noqa: E402

VOLTAGE = 1.2
TOLERANCE = 0.01
TOP_ROWS = 20
REGISTER_ROWS = 40
GROUPS = ("clock network", "registers", "combinational", "macros")
REPORT_GROUPS = {"clock network": "clock_power_mw", "registers": "sequential_power_mw",
                 "combinational": "combinational_power_mw", "macros": "macro_power_mw"}
INSTANCE_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
ACTIVITY = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
SPARE = re.compile(r"spare_[a-z0-9]+_")
TIES = ("sg13g2_tiehi", "sg13g2_tielo")
CLOCK_KINDS = ("clock gates in the RTL", "clock gates from synthesis", "tree buffers and inverters above the gates",
               "tree buffers and inverters below the gates", "SRAM leaf buffers", "buffers to the partitions",
               "root delay cells")

# Units by the path of their RTL instance. A [*] stands for a generate index, which goes into
# the unit's name where the name has {}.
UNITS = {
    "edu_top": [
        ("u_ingress.g_queue[*].u_fifo", "queue {}"),
        ("u_ingress", "ingress"),
        ("u_tracker", "tracker"),
        ("u_crossbar", "crossbar"),
        ("u_drain", "drain merger"),
        ("u_registers", "register file"),
        ("u_axil", "register port"),
        ("u_core_reset", "reset synchronizers"),
        ("u_axil_reset", "reset synchronizers"),
    ],
    "edu_quad": [
        ("u_event_in", "event buffer"),
        ("u_router", "router"),
        ("u_remote_in", "crossbar buffers"),
        ("u_remote_out", "crossbar buffers"),
        ("g_bank[*].u_queue", "queues"),
        ("u_scorer", "scorer"),
        ("u_selector", "selector"),
        ("g_bank[*].u_bank", "bank {}"),
        ("u_drain", "drain"),
        ("u_drain_out", "drain"),
        ("u_config", "configuration tables"),
    ],
}
UNIT_ORDER = {
    "edu_top": ["ingress", "queue 0", "queue 1", "queue 2", "queue 3", "tracker", "crossbar", "drain merger",
                "register file", "register port", "reset synchronizers"],
    "edu_quad": ["event buffer", "router", "crossbar buffers", "queues", "scorer", "selector", "bank 0", "bank 1",
                 "bank 2", "bank 3", "drain", "configuration tables"],
}


class InputError(Exception):
    pass


def read_lines(path):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise InputError(f"missing input: {path}")
    return path.read_text().splitlines()


def read_tsv(path, header):
    lines = read_lines(path)
    if lines[0].split("\t") != header:
        raise InputError(f"{path}:1: not the header {' '.join(header)}")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header):
            raise InputError(f"{path}:{number}: unreadable line: {line}")
        rows.append((number, fields))
    return rows


def number(path, line, text):
    try:
        return float(text)
    except ValueError:
        raise InputError(f"{path}:{line}: not a number: {text}") from None


def mw(watts):
    return 1e3 * watts


class Cells(Library):
    """Liberty roles of the cells, with the pins that Liberty marks as clocks."""

    def __init__(self, paths):
        super().__init__(paths)
        self.clock_pins = defaultdict(set)
        self.enable_pins = {}
        for path in paths:
            cell = pin = None
            for line in open(path):
                match = re.match(r"\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                match = re.match(r"\s*pin\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                if cell and pin and re.match(r"\s*clock\s*:\s*\"?true\"?\s*;", line):
                    self.clock_pins[cell].add(pin)
                if cell and pin and re.match(r"\s*clock_gate_enable_pin\s*:\s*\"?true\"?\s*;", line):
                    self.enable_pins[cell] = pin

    def output(self, cell):
        return next((pin for pin, direction in self.pins.get(cell, {}).items() if direction == "output"), None)


class Rtl:
    """Module of every instance path, from the hand-written sources."""

    def __init__(self, folders):
        texts = {}
        for folder in folders:
            for path in sorted(Path(folder).glob("*.sv")):
                text = re.sub(r"//[^\n]*|/\*.*?\*/", "", path.read_text(), flags=re.S)
                for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule", text, re.S):
                    texts[match.group(1)] = match.group(2)
        if not texts:
            raise InputError(f"no module in {', '.join(str(folder) for folder in folders)}")
        pattern = re.compile(r"^\s*(\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s*(\w+)\s*\(", re.M)
        self.instances = {name: {match.group(2): match.group(1) for match in pattern.finditer(body)
                                 if match.group(1) in texts} for name, body in texts.items()}

    def module(self, top, path):
        """The module of a path's last instance, passing over generate labels, or None."""
        if top not in self.instances:
            return None
        module = top
        for part in path.split("."):
            base = re.sub(r"\[[\d*]+\]$", "", part)
            if base in self.instances[module]:
                module = self.instances[module][base]
            elif not base.startswith("g_"):
                return None
        return module


class Level:
    """One routed level: its sign-off power run, the nets and loads of its layout, and activity."""

    def __init__(self, run, nets, cells, macros, rtl, module):
        self.run = Path(run)
        self.module = module
        self.cells = cells
        self.macros = macros
        self.rtl = rtl
        try:
            self.report = json.loads("\n".join(read_lines(self.run / "report.json")))
        except json.JSONDecodeError as error:
            raise InputError(f"{self.run / 'report.json'}: not JSON ({error})") from None
        if not isinstance(self.report.get("figures"), dict):
            raise InputError(f"{self.run / 'report.json'} has no figures")

        # Instance power from sign-off, held to the layout's cell list
        path = self.run / "power/instances.tsv"
        self.power = {}
        self.masters = {}
        for line, fields in read_tsv(path, INSTANCE_HEADER):
            self.power[fields[0]] = [number(path, line, text) for text in fields[2:]]
            self.masters[fields[0]] = fields[1]
        placed = {fields[0]: fields[1] for _, fields in read_tsv(Path(nets) / "cells.tsv", ["instance", "cell"])}
        missing = sorted(set(placed) - set(self.power))
        extra = sorted(set(self.power) - set(placed))
        if missing or extra:
            raise InputError(f"{path} lacks {len(missing)} cells of the layout and has {len(extra)} that the "
                             f"layout lacks, such as {(missing + extra)[0]}")
        for instance, master in placed.items():
            if self.masters[instance] != master:
                raise InputError(f"{path}: {instance} is {self.masters[instance]} here and {master} in the layout")

        # Nets with their driver and loads
        path = Path(nets) / "nets.tsv"
        self.capacitance = {}
        for line, fields in read_tsv(path, ["net", "capacitance_f", "wire_f"]):
            self.capacitance[fields[0]] = (number(path, line, fields[1]), number(path, line, fields[2]))
        self.driver = {}
        self.loads = defaultdict(list)
        self.connections = defaultdict(dict)
        self.ports = {}
        for _, (net, instance, pin, direction) in read_tsv(Path(nets) / "pins.tsv",
                                                            ["net", "instance", "pin", "direction"]):
            if instance:
                self.connections[instance][pin] = net
            else:
                self.ports[pin] = net
            if (direction == "output") == bool(instance):
                self.driver[net] = (instance, pin)
            else:
                self.loads[net].append((instance, pin))

        # Activity of the steady window, per pin and port
        path = self.run / "activity/activity.tcl"
        self.activity = {}
        for line, text in enumerate(read_lines(path), 1):
            match = ACTIVITY.match(text)
            if match:
                self.activity[match.group(1).replace("\\", "")] = (number(path, line, match.group(2)),
                                                                   number(path, line, match.group(3)))
        if not self.activity:
            raise InputError(f"{path} sets no activity")

        self.units = []
        for prefix, label in UNITS.get(module, []):
            if rtl.module(module, prefix) is None:
                raise InputError(f"{prefix} is not an instance of {module} in the RTL")
            index = r"\[(\d+)\]" if "{}" in label else r"\[\d+\]"
            self.units.append((re.compile(re.escape(prefix).replace(r"\[\*\]", index) + r"\."), label))
        self.trace_clocks()
        self.assign()

    def density(self, instance, pin):
        key = f"{instance}.{pin}" if instance else pin
        if key not in self.activity:
            raise InputError(f"{self.run / 'activity/activity.tcl'} has no activity for {key}")
        return self.activity[key][0]

    def is_partition(self, instance):
        master = self.masters.get(instance)
        return master != self.module and master in self.rtl.instances

    def role(self, instance):
        return self.cells.role(self.masters.get(instance, ""))

    def clock_pins(self, instance):
        return self.cells.clock_pins.get(self.masters.get(instance, ""), set())

    def is_gate(self, instance):
        return self.cells.is_clock_gate(self.masters.get(instance, ""))

    def hierarchical_unit(self, instance):
        for regex, label in self.units:
            match = regex.match(instance)
            if match:
                return label.format(*match.groups())
        first = instance.split(".")[0]
        if "." in instance and self.rtl.module(self.module, first):
            return first
        return None

    def trace_clocks(self):
        """The clock network: from every input port through buffers, inverters and the clock pin
        of each gate, down to the clock pins of registers, SRAMs and partitions."""
        self.parent = {}
        self.clock_sinks = {}
        queue = [(net, ("", port)) for port, net in self.ports.items() if self.driver.get(net) == ("", port)]
        while queue:
            net, source = queue.pop()
            for instance, pin in self.loads.get(net, []):
                if not instance or instance in self.parent:
                    continue
                role = self.role(instance)
                if role and pin == role[1]:
                    out = role[2]
                elif self.is_gate(instance) and pin in self.clock_pins(instance):
                    out = self.cells.output(self.masters[instance])
                else:
                    if pin in self.clock_pins(instance):
                        self.clock_sinks[(instance, pin)] = source
                    continue
                self.parent[instance] = source
                if out in self.connections[instance]:
                    queue.append((self.connections[instance][out], (instance, out)))

        # Cells that lead to a clock pin, and the sinks below each
        self.below = defaultdict(set)
        for (sink, _), source in self.clock_sinks.items():
            node = source[0]
            while node:
                self.below[node].add(sink)
                node = self.parent[node][0]
        self.sram_groups = []
        for instance, master in self.masters.items():
            if master in self.macros and not self.is_partition(instance):
                self.sram_groups.append(self.read_flops(instance) | {instance})
        self.clock_cells = {instance: self.clock_kind(instance) for instance in self.below}

    def read_flops(self, sram):
        """The flops that an SRAM's outputs reach through buffers alone."""
        flops = set()
        master = self.masters[sram]
        nets = [net for pin, net in self.connections[sram].items()
                if self.cells.pins[master].get(pin.split("[")[0]) == "output"]
        while nets:
            for load, pin in self.loads.get(nets.pop(), []):
                role = self.role(load)
                if role and pin == role[1] and role[2] in self.connections[load]:
                    nets.append(self.connections[load][role[2]])
                elif self.cells.is_flop(self.masters.get(load, "")):
                    flops.add(load)
        return flops

    def root_of(self, source):
        while source[0]:
            source = self.parent[source[0]]
        return source[1]

    def gate_above(self, instance):
        while instance:
            if self.is_gate(instance):
                return instance
            instance = self.parent[instance][0]
        return None

    def clock_kind(self, instance):
        master = self.masters[instance]
        if self.is_gate(instance):
            module = self.rtl.module(self.module, instance.rsplit(".", 1)[0]) if "." in instance else None
            return "clock gates in the RTL" if module == "clock_gate" else "clock gates from synthesis"

        # A delay cell in the one chain from the port, before the tree branches
        node = instance
        chain = "dlygate" in master
        while node and chain:
            net = self.connections[node].get(self.role(node)[1]) if self.role(node) else None
            chain = net is not None and sum(1 for load, _ in self.loads[net] if load in self.below) == 1
            node = self.parent[node][0]
        if chain:
            return "root delay cells"
        sinks = self.below[instance]
        if any(sinks <= group for group in self.sram_groups):
            return "SRAM leaf buffers"
        if all(self.is_partition(sink) for sink in sinks):
            return "buffers to the partitions"
        if self.gate_above(instance):
            return "tree buffers and inverters below the gates"
        return "tree buffers and inverters above the gates"

    def own_unit(self, instance):
        master = self.masters[instance]
        if SPARE.match(instance):
            return "spare cells"
        if master in TIES or self.cells.output(master) is None:
            return "ties and diodes"
        return f"{self.module} own logic"

    def source_unit(self, instance):
        """Unit of the first named driver above a chain of unnamed buffers and inverters."""
        seen = set()
        while instance not in seen:
            seen.add(instance)
            net = self.connections[instance].get(self.role(instance)[1])
            driver = self.driver.get(net) if net else None
            if driver is None:
                return "ties and diodes"
            if not driver[0]:
                return "input ports"
            if self.is_partition(driver[0]):
                return "partition outputs"
            unit = self.hierarchical_unit(driver[0])
            if unit:
                return unit
            if not self.role(driver[0]) or driver[0] in self.clock_cells or SPARE.match(driver[0]):
                return self.own_unit(driver[0])
            instance = driver[0]
        return "input ports"

    def assign(self):
        """Group and unit of every cell. Unnamed clock cells go with the gate above them, unnamed
        buffers with the unit that drives them."""
        self.unit = {}
        self.group = {}
        self.traced = set()
        for instance, master in self.masters.items():
            if self.is_partition(instance):
                self.unit[instance] = "partitions"
                self.group[instance] = "macros"
                continue
            if master in self.macros:
                self.group[instance] = "macros"
            elif instance in self.clock_cells:
                self.group[instance] = "clock network"
            elif self.cells.kinds.get(master, set()) & {"ff", "latch"}:
                self.group[instance] = "registers"
            else:
                self.group[instance] = "combinational"
            unit = self.hierarchical_unit(instance)
            if unit is None and instance in self.clock_cells:
                kind = self.clock_cells[instance]
                gate = self.gate_above(instance)
                if kind == "root delay cells":
                    unit = "root delay cells"
                elif kind == "SRAM leaf buffers":
                    group = next(group for group in self.sram_groups if self.below[instance] <= group)
                    sram = next(sink for sink in group if self.masters[sink] in self.macros)
                    unit = self.hierarchical_unit(sram) or "clock tree"
                else:
                    unit = (self.hierarchical_unit(gate) if gate else None) or "clock tree"
            elif unit is None and SPARE.match(instance):
                unit = "spare cells"
            elif unit is None and self.role(instance):
                unit = self.source_unit(instance)
                self.traced.add(instance)
            elif unit is None:
                unit = self.own_unit(instance)
            self.unit[instance] = unit

    def fanout_power(self, instance, pin):
        """Switching of the net on a pin and of the unnamed buffer chains below it, with those
        buffers' internal power (mW)."""
        power = 0.0
        nets = [(self.connections[instance][pin], (instance, pin))]
        while nets:
            net, driver = nets.pop()
            power += mw(0.5 * self.capacitance[net][0] * VOLTAGE ** 2 * self.density(*driver))
            for load, load_pin in self.loads.get(net, []):
                role = self.role(load)
                if role and load_pin == role[1] and load in self.traced and role[2] in self.connections[load]:
                    power += mw(self.power[load][0])
                    nets.append((self.connections[load][role[2]], (load, role[2])))
        return power

    def clock_frequency(self):
        densities = [self.density("", self.root_of(("", port))) for port in
                     {self.root_of(source) for source in self.clock_sinks.values()}]
        if not densities:
            raise InputError(f"no clock port of {self.module} reaches a clock pin")
        return max(densities) / 2

    def figure(self, name):
        value = self.report["figures"].get(name)
        if not isinstance(value, (int, float)):
            raise InputError(f"{self.run / 'report.json'} has no figure {name}")
        return float(value)


# Tables
def unit_table(level, partition=None, partitions=0):
    """Per unit: cells, clock network, registers, combinational, macros, leakage, total and
    traced buffers (mW)."""
    rows = defaultdict(lambda: {"cells": 0, **dict.fromkeys(GROUPS + ("leakage", "total", "traced"), 0.0)})
    for instance, (internal, switching, leakage, total) in level.power.items():
        unit = level.unit[instance]
        if unit == "partitions" or (total == 0 and level.cells.output(level.masters[instance]) is None):
            continue
        row = rows[unit]
        row["cells"] += 1
        row[level.group[instance]] += mw(internal + switching)
        row["leakage"] += mw(leakage)
        row["total"] += mw(total)
        if instance in level.traced:
            row["traced"] += mw(total)
    if partition:
        row = rows[f"partitions ({partitions} x {partition['module']})"]
        row["cells"] = partitions
        for group in GROUPS + ("leakage", "total"):
            row[group] = partitions * partition[group]
    order = UNIT_ORDER.get(level.module, [])
    named = [unit for unit in order if unit in rows]
    others = sorted((unit for unit in rows if unit not in order), key=lambda unit: -rows[unit]["total"])
    return [(unit, rows[unit]) for unit in named + others]


def totals(rows):
    result = dict.fromkeys(GROUPS + ("leakage", "total", "traced"), 0.0)
    result["cells"] = 0
    for _, row in rows:
        for key in result:
            result[key] += row[key]
    return result


def register_table(level):
    groups = defaultdict(lambda: {"bits": 0, "gates": set(), "kinds": set(), "enabled": 0.0, "d": 0.0, "q": 0.0,
                                  "power": 0.0, "fanout": 0.0, "types": set(), "units": set()})
    for instance in level.masters:
        if level.group[instance] != "registers":
            continue
        if SPARE.match(instance):
            name = "spare flops"
        else:
            name = re.sub(r"\[\d+\]", "[*]", re.sub(r"\[\d+\]$", "", instance.split("$")[0]))
        row = groups[name]
        row["bits"] += 1
        row["units"].add(level.unit[instance])
        clock_pin = next((pin for pin in level.clock_pins(instance) if pin in level.connections[instance]), None)
        clock = level.clock_sinks.get((instance, clock_pin))
        if clock is None:
            raise InputError(f"no clock port reaches the clock pin of {instance}")
        gate = level.gate_above(clock[0])
        if gate:
            row["gates"].add(gate)
            row["kinds"].add("RTL" if level.clock_cells[gate] == "clock gates in the RTL" else "synthesis")
        root = level.density("", level.root_of(clock))
        row["enabled"] += level.density(instance, clock_pin) / root
        for pin, key in (("D", "d"), ("Q", "q")):
            if pin in level.connections[instance]:
                row[key] += 2 * level.density(instance, pin) / root
        if "Q" in level.connections[instance]:
            row["fanout"] += level.fanout_power(instance, "Q")
        suffix = instance.split("$", 1)[1] if "$" in instance else ""
        kinds = []
        if re.match(r"_S?DFF\w*E_", suffix):
            kinds.append("enable")
        if re.match(r"_S?DFFE?_[PN][PN][01]", suffix):
            kinds.append("sync reset" if suffix.startswith("_SDFF") else "reset")
        row["types"].add(", ".join(kinds) or "plain")
        row["power"] += mw(level.power[instance][3])
    result = []
    for name, row in groups.items():
        bits = row["bits"]
        result.append({
            "group": name, "unit": ", ".join(sorted(row["units"])), "bits": bits,
            "gate": "/".join(sorted(row["kinds"])) or "none", "gates": len(row["gates"]),
            "enabled": 100.0 * row["enabled"] / bits, "d": row["d"] / bits, "q": row["q"] / bits,
            "type": "/".join(sorted(row["types"])), "power": row["power"], "per_bit": 1e3 * row["power"] / bits,
            "fanout": row["fanout"]})
    result.sort(key=lambda row: -row["power"])
    return result


def flop_fit(level):
    """Least squares of a flop's internal power on its clock pulses and D toggles per cycle, over
    the level's most common register cell on its fastest clock."""
    frequency = level.clock_frequency()
    counts = defaultdict(int)
    for instance, group in level.group.items():
        if group == "registers":
            counts[level.masters[instance]] += 1
    if not counts:
        raise InputError(f"{level.module} has no registers")
    cell = max(counts, key=counts.get)
    samples = []
    for instance, group in level.group.items():
        if group != "registers" or level.masters[instance] != cell:
            continue
        clock_pin = next(pin for pin in level.clock_pins(instance) if pin in level.connections[instance])
        if level.density("", level.root_of(level.clock_sinks[(instance, clock_pin)])) != 2 * frequency:
            continue
        samples.append((level.density(instance, clock_pin) / (2 * frequency),
                        level.density(instance, "D") / frequency, level.power[instance][0]))

    # Normal equations of y = a x1 + b x2 + c
    matrix = [[0.0] * 4 for _ in range(3)]
    for clock, data, internal in samples:
        terms = (clock, data, 1.0)
        for row in range(3):
            for column in range(3):
                matrix[row][column] += terms[row] * terms[column]
            matrix[row][3] += terms[row] * internal
    for pivot in range(3):
        best = max(range(pivot, 3), key=lambda row: abs(matrix[row][pivot]))
        matrix[pivot], matrix[best] = matrix[best], matrix[pivot]
        if abs(matrix[pivot][pivot]) < 1e-30:
            raise InputError(f"the flops of {level.module} do not vary enough in activity to fit")
        for row in range(3):
            if row != pivot:
                factor = matrix[row][pivot] / matrix[pivot][pivot]
                matrix[row] = [value - factor * other for value, other in zip(matrix[row], matrix[pivot])]
    clock, data, constant = (matrix[row][3] / matrix[row][row] for row in range(3))
    mean = sum(sample[2] for sample in samples) / len(samples)
    residual = sum((sample[2] - clock * sample[0] - data * sample[1] - constant) ** 2 for sample in samples)
    spread = sum((sample[2] - mean) ** 2 for sample in samples)
    return {"cell": cell, "flops": len(samples), "clock": 1e6 * clock, "data": 1e6 * data,
            "constant": 1e6 * constant, "r2": 1 - residual / spread if spread else 0.0}


def gate_table(level):
    """Clock gates by kind: count, the enable nets that they take (above unnamed buffers), the
    flops below them, how often they open, and their own power."""
    rows = {}
    for instance, kind in level.clock_cells.items():
        if not kind.startswith("clock gates"):
            continue
        row = rows.setdefault(kind, {"gates": 0, "enables": set(), "flops": 0, "open": 0.0, "power": 0.0})
        row["gates"] += 1
        row["power"] += mw(level.power[instance][3])
        master = level.masters[instance]
        net = level.connections[instance].get(level.cells.enable_pins.get(master, ""))
        while net in level.driver and level.driver[net][0] in level.traced:
            buffer = level.driver[net][0]
            net = level.connections[buffer][level.role(buffer)[1]]
        row["enables"].add(net)
        row["flops"] += sum(1 for sink in level.below[instance] if level.group.get(sink) == "registers")
        clock = next(pin for pin in level.clock_pins(instance) if pin in level.connections[instance])
        output = level.cells.output(master)
        if level.density(instance, clock):
            row["open"] += level.density(instance, output) / level.density(instance, clock)
    for kind in CLOCK_KINDS:
        if kind in rows:
            row = rows[kind]
            yield (kind, row["gates"], len(row["enables"]), f"{row['flops']:,}", f"{row['flops'] / row['gates']:.1f}",
                   f"{100 * row['open'] / row['gates']:.1f}", f"{row['power']:.3f}")


def clock_table(level):
    rows = {kind: {"cells": 0, "internal": 0.0, "switching": 0.0, "leakage": 0.0, "total": 0.0}
            for kind in CLOCK_KINDS}
    for instance, kind in level.clock_cells.items():
        internal, switching, leakage, total = level.power[instance]
        row = rows[kind]
        row["cells"] += 1
        row["internal"] += mw(internal)
        row["switching"] += mw(switching)
        row["leakage"] += mw(leakage)
        row["total"] += mw(total)
    return [(kind, rows[kind]) for kind in CLOCK_KINDS if rows[kind]["cells"]]


def net_table(level):
    """Switching power of each net from its driver's toggle rate and its capacitance."""
    frequency = level.clock_frequency()
    rows = []
    for net, (capacitance, wire) in level.capacitance.items():
        driver = level.driver.get(net)
        if driver is None:
            continue
        density = level.density(*driver)
        if not driver[0]:
            counted = "port"
        elif level.is_partition(driver[0]):
            counted = "partition"
        else:
            counted = "cell"
        rows.append({"net": net, "driver": f"{driver[0]}/{driver[1]}" if driver[0] else driver[1],
                     "cell": level.masters.get(driver[0], "port"), "loads": len(level.loads[net]),
                     "unit": level.unit[driver[0]] if driver[0] else "input ports",
                     "capacitance": 1e15 * capacitance, "wire": 1e15 * wire, "toggles": density / frequency,
                     "power": mw(0.5 * capacitance * VOLTAGE ** 2 * density), "counted": counted})
    rows.sort(key=lambda row: -row["power"])
    return rows


def cell_table(level):
    rows = []
    for instance, (internal, switching, _, total) in level.power.items():
        if level.unit[instance] != "partitions":
            rows.append({"instance": instance, "cell": level.masters[instance], "unit": level.unit[instance],
                         "group": level.group[instance], "internal": mw(internal), "switching": mw(switching),
                         "total": mw(total)})
    rows.sort(key=lambda row: -row["internal"])
    return rows


# Checks against the run's report
class Checks:
    def __init__(self):
        self.rows = []

    def compare(self, what, here, signoff, source):
        difference = (here - signoff) / signoff if signoff else (0.0 if here == signoff else float("inf"))
        self.rows.append((what, here, signoff, difference, source,
                          "pass" if abs(difference) <= TOLERANCE else "FAIL"))

    def failed(self):
        return [row for row in self.rows if row[5] != "pass"]


def check_level(checks, level, tables, label, partition_total=0.0, partitions=0):
    source = f"{level.run.name}/report.json"
    checks.compare(f"{label}: unit table", totals(tables["units"])["total"], level.figure("power_mw"), source)
    groups = dict.fromkeys(GROUPS, 0.0)
    own = [values for instance, values in level.power.items() if level.unit[instance] != "partitions"]
    for instance, values in level.power.items():
        if level.unit[instance] != "partitions":
            groups[level.group[instance]] += mw(values[3])
    groups["macros"] += partitions * partition_total
    for group, figure in REPORT_GROUPS.items():
        checks.compare(f"{label}: {group}, leakage included", groups[group], level.figure(figure), source)
    for index, name in enumerate(("internal", "switching", "leakage")):
        checks.compare(f"{label}: {name} of its own cells", sum(mw(values[index]) for values in own),
                       level.figure(f"{name}_power_mw"), source)
    checks.compare(f"{label}: nets that its cells drive, 0.5 C V^2 x toggle rate",
                   sum(row["power"] for row in tables["nets"] if row["counted"] == "cell"),
                   level.figure("switching_power_mw"), source)
    checks.compare(f"{label}: clock network by kind", sum(row["total"] for _, row in tables["clocks"]),
                   level.figure("clock_power_mw"), source)
    checks.compare(f"{label}: registers by group", sum(row["power"] for row in tables["registers"]),
                   level.figure("sequential_power_mw"), source)


def partition_counted(top, module):
    """What the top's run counts each partition with, from its note."""
    notes = top.report.get("checks", {}).get("power", {}).get("notes", [])
    pattern = rf"each {module} counts with the (\d+\.?\d*) mW of its own run"
    counted = [match for match in (re.fullmatch(pattern, note) for note in notes) if match]
    if len(counted) != 1:
        raise InputError(f"{top.run / 'report.json'} does not say what each {module} counts with")
    return float(counted[0].group(1))


# Output
def grid(header, rows):
    rows = [tuple(str(cell) for cell in row) for row in rows]
    widths = [max(len(row[index]) for row in rows + [tuple(header)]) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    out = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    out += ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
    return out + [rule, ""]


def heading(text, mark):
    return [text, mark * len(text), ""]


def paragraph(text):
    return textwrap.wrap(text, 100, break_on_hyphens=False) + [""]


def figure3(value):
    return f"{round(value, 3) + 0.0:.3f}"


UNIT_HEADER = ("Unit", "Cells", "Clock network", "Registers", "Combinational", "Macros", "Leakage", "Total",
               "Of which traced buffers")
REGISTER_HEADER = ("Group", "Unit", "Bits", "Type", "Gate", "Gates", "Clock enabled (%)", "D toggles per cycle",
                   "Q toggles per cycle", "Power (mW)", "Per bit (uW)", "Q fan-out (mW)")


def unit_rows(units):
    for unit, row in units + [("total", totals(units))]:
        yield (unit, f"{row['cells']:,}", *(figure3(row[key]) for key in GROUPS + ("leakage", "total")),
               figure3(row["traced"]) if row["traced"] else "")


def register_rows(registers, limit=None):
    shown = registers[:limit] if limit else registers
    for row in shown:
        yield (row["group"], row["unit"], row["bits"], row["type"], row["gate"], row["gates"] or "",
               f"{row['enabled']:.1f}", f"{row['d']:.3f}", f"{row['q']:.3f}", f"{row['power']:.3f}",
               f"{row['per_bit']:.2f}", f"{row['fanout']:.3f}")
    rest = registers[len(shown):]
    if rest:
        yield (f"{len(rest)} other groups", "", sum(row["bits"] for row in rest), "", "", "", "", "", "",
               f"{sum(row['power'] for row in rest):.3f}", "", f"{sum(row['fanout'] for row in rest):.3f}")
    yield ("total", "", sum(row["bits"] for row in registers), "", "", "", "", "", "",
           f"{sum(row['power'] for row in registers):.3f}", "", f"{sum(row['fanout'] for row in registers):.3f}")


def gating_rows(registers):
    summary = defaultdict(lambda: [0, 0, 0.0])
    for row in registers:
        if row["group"] == "spare flops":
            key = ("spare flops", row["gate"])
        else:
            key = ("enable" if "enable" in row["type"] else "no enable", row["gate"])
        summary[key][0] += 1
        summary[key][1] += row["bits"]
        summary[key][2] += row["power"]
    for (kind, gate), (groups, bits, power) in sorted(summary.items(), key=lambda item: -item[1][2]):
        yield (kind, gate, groups, f"{bits:,}", f"{power:.3f}", f"{1e3 * power / bits:.2f}")


def clock_rows(clocks):
    for kind, row in clocks:
        yield (kind, f"{row['cells']:,}", f"{row['internal']:.3f}", f"{row['switching']:.3f}",
               f"{row['leakage']:.4f}", f"{row['total']:.3f}")
    yield ("total", f"{sum(row['cells'] for _, row in clocks):,}",
           *(f"{sum(row[key] for _, row in clocks):.{4 if key == 'leakage' else 3}f}"
             for key in ("internal", "switching", "leakage", "total")))


def net_rows(nets):
    for row in nets[:TOP_ROWS]:
        yield (row["net"], row["driver"], row["cell"], row["unit"], row["loads"], f"{row['capacitance']:.1f}",
               f"{row['toggles']:.3f}", f"{1e3 * row['power']:.1f}")


def cell_rows(cells):
    for row in cells[:TOP_ROWS]:
        yield (row["instance"], row["cell"], row["unit"], row["group"], f"{1e3 * row['internal']:.1f}",
               f"{1e3 * row['switching']:.1f}")


def check_rows(checks):
    for what, here, signoff, difference, source, status in checks.rows:
        yield (what, f"{here:.3f}", f"{signoff:.3f}", f"{100 * difference:+.3f}%", source, status)


def layouts(level):
    found = [f"{name} ({digest[:12]})" for name, digest in sorted(level.report.get("inputs", {}).items())
             if name.endswith(".def")]
    return ", ".join(found) or "a layout that its report does not name"


def document(top, partition, tables, checks, command):
    out = [f".. Generated by scripts/power_analysis.py ({command}) from {top.run} and {partition.run}; "
           f"do not edit.", ""]
    title = f"Workload power of {top.run.name} and {partition.run.name}"
    out += ["=" * len(title), title, "=" * len(title), ""]
    frequency = top.clock_frequency()
    out += paragraph(
        f"Figures are in mW at the typical corner over the workload's steady window, from sign-off's instance "
        f"power of each run and the pin activity that it was computed with. The top's run read "
        f"{layouts(top)}, the partition's run {layouts(partition)}. The core clock runs at "
        f"{frequency / 1e6:.1f} MHz in the activity. A toggle rate is given per cycle of that clock, so a clock "
        f"net reads 2.0 and a bit that changes in every cycle 1.0.")

    for level, label in ((top, "top"), (partition, "partition")):
        table = tables[label]
        out += heading(f"{level.module} ({label}) by unit and group", "=")
        text = ("Internal and switching power go to the group of their cell, and leakage to its own column. A "
                "cell without a unit in its name goes where it serves: a clock buffer with the clock gate "
                "above it, or with its bank when it clocks only an SRAM and its read-data flops, else into the "
                "clock tree, and an unnamed buffer or inverter off the clock network with the first named cell "
                "that drives it (counted again in the last column).")
        if label == "top":
            text += (" The partitions count with the partition run's figures by group, as the top's run counts "
                     "each with that run's total.")
        out += paragraph(text)
        out += grid(UNIT_HEADER, list(unit_rows(table["units"])))

        out += heading(f"{level.module} ({label}) clock network by kind", "-")
        out += paragraph(
            "The clock network is every cell on the way from a clock port to the clock pins of registers, SRAMs "
            "and partitions, through buffers, inverters and the clock pins of gates. Root delay cells stand in "
            "the single chain from the port before the tree branches.")
        out += grid(("Kind", "Cells", "Internal", "Switching", "Leakage", "Total"), list(clock_rows(table["clocks"])))
        out += paragraph("Clock gates take their enable from the net above any unnamed buffers. Open is the gate "
                         "output's toggle rate against its clock input's, and flops are those below each gate.")
        out += grid(("Gates", "Count", "Enable nets", "Flops", "Flops per gate", "Open (%)", "Power (mW)"),
                    table["gates"])

        out += heading(f"{level.module} ({label}) registers by gating state", "-")
        fit = table["fit"]
        out += paragraph(
            "A group is a register bus with its generate indices folded into [*]. The gate is the nearest clock "
            "gate above the group's clock pins, from the RTL or from synthesis. Clock enabled is the toggle rate "
            "at the flops' clock pins against their root clock's, so an ungated group reads 100%. Toggles per "
            "cycle are per bit and per cycle of the group's own clock. The type comes from the name that "
            "synthesis gave the flop (an enable, and an asynchronous or synchronous reset). Q fan-out is the "
            "switching of the output nets and of the unnamed buffers below them, with those buffers' internal "
            "power, which the unit table already counts.")
        out += paragraph(
            f"Over the {fit['flops']:,} {fit['cell']} flops on the core clock, a flop's internal power is "
            f"{fit['clock']:.2f} uW for each clock pulse per cycle, plus {fit['data']:.2f} uW for each D toggle "
            f"per cycle, plus {fit['constant']:.2f} uW (least squares, R2 {fit['r2']:.3f}). A D toggle costs "
            f"about what a clock pulse does, also behind a closed gate.")
        out += grid(("Kind", "Gate", "Groups", "Bits", "Power (mW)", "Per bit (uW)"),
                    list(gating_rows(table["registers"])))
        out += grid(REGISTER_HEADER, list(register_rows(table["registers"], REGISTER_ROWS)))

        out += heading(f"{level.module} ({label}) nets with the most switching power", "-")
        counted = {kind: sum(row["power"] for row in table["nets"] if row["counted"] == kind)
                   for kind in ("cell", "port", "partition")}
        text = (f"A net's switching power is 0.5 x C x V^2 x its driver's transitions a second, with C the pins' "
                f"and the extracted wire's capacitance at the typical corner, the run's port loads included, "
                f"and V = {VOLTAGE} V. Over the nets that cells drive this gives {counted['cell']:.3f} mW against "
                f"sign-off's {level.figure('switching_power_mw'):.3f} mW. Sign-off counts no power for the nets "
                f"that a port drives ({counted['port']:.3f} mW here)")
        text += (f" or that a partition drives ({counted['partition']:.3f} mW)." if label == "top" else ".")
        out += paragraph(text)
        out += grid(("Net", "Driver", "Cell", "Unit", "Loads", "C (fF)", "Toggles per cycle", "Power (uW)"),
                    list(net_rows(table["nets"])))

        out += heading(f"{level.module} ({label}) cells with the most internal power", "-")
        out += grid(("Instance", "Cell", "Unit", "Group", "Internal (uW)", "Switching (uW)"),
                    list(cell_rows(table["cells"])))

    out += heading("Checks against sign-off's figures", "=")
    out += paragraph(f"Each sum is held to the figure of the run's report, and a difference above "
                     f"{100 * TOLERANCE:.0f}% fails.")
    out += grid(("Sum", "Here", "Sign-off", "Difference", "Source", "Result"), list(check_rows(checks)))
    return "\n".join(out).rstrip() + "\n"


def write_tsv(path, header, rows, command):
    lines = [f"# Generated by scripts/power_analysis.py ({command}); do not edit.", "\t".join(header)]
    lines += ["\t".join(str(cell) for cell in row) for row in rows]
    Path(path).write_text("\n".join(lines) + "\n")


def write_tables(output, tables, command):
    for label, table in tables.items():
        write_tsv(output / f"{label}_units.tsv", ["unit", "cells", "clock_network_mw", "registers_mw",
                                                  "combinational_mw", "macros_mw", "leakage_mw", "total_mw",
                                                  "traced_buffers_mw"], list(unit_rows(table["units"])), command)
        write_tsv(output / f"{label}_registers.tsv",
                  ["group", "unit", "bits", "type", "gate", "gates", "enabled_pct", "d_toggles", "q_toggles",
                   "power_mw", "per_bit_uw", "fanout_mw"],
                  [(row["group"], row["unit"], row["bits"], row["type"], row["gate"], row["gates"],
                    f"{row['enabled']:.2f}", f"{row['d']:.4f}", f"{row['q']:.4f}", f"{row['power']:.5f}",
                    f"{row['per_bit']:.3f}", f"{row['fanout']:.5f}") for row in table["registers"]], command)
        write_tsv(output / f"{label}_clock.tsv", ["kind", "cells", "internal_mw", "switching_mw", "leakage_mw",
                                                  "total_mw"], list(clock_rows(table["clocks"])), command)
        write_tsv(output / f"{label}_nets.tsv", ["net", "driver", "cell", "unit", "loads", "capacitance_ff",
                                                 "wire_ff", "toggles_per_cycle", "power_uw", "counted"],
                  [(row["net"], row["driver"], row["cell"], row["unit"], row["loads"], f"{row['capacitance']:.2f}",
                    f"{row['wire']:.2f}", f"{row['toggles']:.4f}", f"{1e3 * row['power']:.3f}", row["counted"])
                   for row in table["nets"]], command)
        write_tsv(output / f"{label}_cells.tsv", ["instance", "cell", "unit", "group", "internal_uw",
                                                  "switching_uw", "total_uw"],
                  [(row["instance"], row["cell"], row["unit"], row["group"], f"{1e3 * row['internal']:.3f}",
                    f"{1e3 * row['switching']:.3f}", f"{1e3 * row['total']:.3f}") for row in table["cells"]],
                  command)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="sign-off run folder of the top")
    parser.add_argument("--partition", required=True, help="sign-off run folder of the partition")
    parser.add_argument("--top-nets", required=True, help="power_nets.tcl's folder for the top's layout")
    parser.add_argument("--partition-nets", required=True, help="power_nets.tcl's folder for the partition's")
    parser.add_argument("--liberty", required=True, help="typical Liberty of the standard cells")
    parser.add_argument("--rtl", nargs="+", required=True, help="RTL folders")
    parser.add_argument("--command", default="", help="command that writes the tables, for their header")
    parser.add_argument("-o", "--output", required=True, help="output folder")
    args = parser.parse_args()

    try:
        rtl = Rtl(args.rtl)
        levels = {}
        for label, run, nets, module in (("partition", args.partition, args.partition_nets, "edu_quad"),
                                         ("top", args.top, args.top_nets, "edu_top")):
            macro_libs = sorted(str(path) for path in (Path(run) / "power").glob("macro*.lib"))
            cells = Cells([args.liberty] + macro_libs)
            if not cells.pins:
                raise InputError(f"{args.liberty} holds no cells")
            macros = set(Cells(macro_libs).pins) if macro_libs else set()
            levels[label] = Level(run, nets, cells, macros, rtl, module)

        checks = Checks()
        tables = {}
        partition_total = None
        for label in ("partition", "top"):
            level = levels[label]
            partitions = sum(1 for instance in level.masters if level.is_partition(instance))
            units = unit_table(level, partition_total, partitions)
            tables[label] = {"units": units, "clocks": clock_table(level), "registers": register_table(level),
                             "nets": net_table(level), "cells": cell_table(level), "fit": flop_fit(level),
                             "gates": list(gate_table(level))}
            check_level(checks, level, tables[label], label, partition_total["total"] if partition_total else 0.0,
                        partitions)
            partition_total = dict(totals(units), module=level.module)
        top, partition = levels["top"], levels["partition"]
        checks.compare("top: each partition as the top's run counts it", partition_counted(top, partition.module),
                       totals(tables["partition"]["units"])["total"], f"{partition.run.name}/report.json")
    except InputError as error:
        print(f"FAIL {error}")
        return 1

    output = Path(args.output)
    output.mkdir(parents=True, exist_ok=True)
    write_tsv(output / "checks.tsv", ["sum", "here_mw", "signoff_mw", "difference", "source", "result"],
              list(check_rows(checks)), args.command)
    for row in check_rows(checks):
        print("  ".join(row))
    if checks.failed():
        failed = len(checks.failed())
        print(f"POWER ANALYSIS FAIL ({failed} sum{'s' if failed > 1 else ''} off by more than "
              f"{100 * TOLERANCE:.0f}%)")
        return 1
    write_tables(output, tables, args.command)
    (output / "power.rst").write_text(document(top, partition, tables, checks, args.command))
    print("POWER ANALYSIS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
