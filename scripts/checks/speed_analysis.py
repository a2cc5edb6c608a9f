#!/usr/bin/env python3
"""Classify every endpoint of the speed-grade timing sessions by unit and kind, and write the run record's tables."""

import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

COLUMNS = ("check", "role", "path_delay", "start", "start_port", "start_master", "launch_clock", "end", "end_port",
           "end_master", "capture_clock", "slack", "arrival", "required", "launch_ns", "capture_ns", "crpr_ns",
           "margin_ns", "external_ns", "depth", "cell_ns", "wire_ns", "delay_cells", "delay_ns")
NUMBERS = ("slack", "arrival", "required", "crpr_ns", "margin_ns", "cell_ns", "wire_ns", "delay_ns")
OPTIONAL_NUMBERS = ("launch_ns", "capture_ns", "external_ns")
SUMMARY_KEYS = ("levels", "corner", "cells", "unannotated_nets", "setup_endpoints", "setup_worst", "hold_endpoints",
                "hold_worst", "macros", "complete")
ROLES = {"setup": "setup", "recovery": "setup", "output setup": "setup",
         "hold": "hold", "removal": "hold", "output hold": "hold"}
KINDS = ("register to register", "SRAM read", "SRAM write", "input port", "output port", "crossing bound",
         "asynchronous reset")

# Units by the name of a register or macro, partition names relative to the partition
PARTITION_UNITS = (
    (r"g_bank\[(\d)\]\.u_bank\.u_ram\.", "bank {0} SRAM"),
    (r"g_bank\[(\d)\]\.u_bank\.", "bank {0}"),
    (r"g_bank\[(\d)\]\.u_queue\.", "queue {0}"),
    (r"u_scorer\.", "scorer"),
    (r"u_selector\.", "selector"),
    (r"u_router\.", "router"),
    (r"u_remote_in\.", "remote in"),
    (r"u_remote_out\.", "remote out"),
    (r"u_event_in\.", "event in"),
    (r"u_config\.|cfg_(read|write|word|wdata)_q", "config"),
    (r"u_drain_out\.", "drain out"),
    (r"u_drain\.|drain_held|drn_(start|half)_q|line_open_q", "drain"),
    (r"quad_id_q|ready_for_traffic|sts_late|sts_saturate", "status"),
    (r"spare_", "spare"),
)
TOP_UNITS = (
    (r"u_ingress\.g_queue\[\d\]\.", "event FIFOs"),
    (r"u_ingress\.", "ingress"),
    (r"u_tracker\.", "tracker"),
    (r"u_crossbar\.", "crossbar"),
    (r"u_drain\.", "drain merger"),
    (r"u_axil\.", "register port"),
    (r"u_registers\.", "register file"),
    (r"u_core_reset\.|u_axil_reset\.|init_pin|swept", "reset"),
    (r"spare_", "spare"),
)
PARTITION_PORTS = (
    (r"evt_", "evt_*"), (r"xo_", "xo_*"), (r"xi_", "xi_*"), (r"drn_", "drn_*"), (r"line_open\[", "line_open"),
    (r"cfg_", "cfg_*"), (r"sts_|init_done$", "sts_*"), (r"scan_(in|out)\[", "scan_*"), (r"rst_n$", "rst_n"),
    (r"quad_id\[", "quad_id"),
)
TOP_PORTS = (
    (r"s_evt_", "s_evt_*"), (r"m_pix_", "m_pix_*"), (r"sync_(frame|line)$", "sync_*"), (r"s_axil_", "s_axil_*"),
    (r"scan_(in|out)\[", "scan_*"), (r"(core|axil)_rst_n$", "resets"),
)
REGISTER_MASTERS = r"sg13g2_sdfrbpq?_\d+|sg13g2_slgcp_\d+"
MACRO_MASTERS = r"RM_IHPSG13_\w+"
VIEW_MASTER = "edu_quad"


class Failure(Exception):
    pass


def match_unit(name, table):
    for pattern, unit in table:
        found = re.match(pattern, name)
        if found:
            return unit.format(*found.groups())
    return None


def port_group(name, level):
    return match_unit(name, PARTITION_PORTS if level == "partition" else TOP_PORTS)


def place(pin, is_port, master, level, where, bypass=False):
    """Unit of a path's start or end pin"""
    if is_port:
        group = port_group(pin, level)
        if group is None:
            raise Failure(f"{where}: cannot place port {pin} in a port group of the {level}")
        return f"ports {group}"
    instance, _, lib_pin = pin.rpartition("/")
    if not instance:
        raise Failure(f"{where}: cannot read the instance of {pin}")
    if master == VIEW_MASTER and level == "top":
        group = match_unit(lib_pin, PARTITION_PORTS)
        if group is None:
            raise Failure(f"{where}: cannot place partition pin {pin} in a port group")
        return f"partition {group}"
    if bypass:
        return "reset bypass"
    if not (re.fullmatch(REGISTER_MASTERS, master) or re.fullmatch(MACRO_MASTERS, master)):
        raise Failure(f"{where}: {pin} is on a {master}, which is neither a register nor an SRAM")
    if level == "flat":
        found = re.match(r"u_quad(\d)/(.*)", instance)
        if found:
            unit = match_unit(found.group(2), PARTITION_UNITS)
            if unit is None:
                raise Failure(f"{where}: cannot place {pin} in a unit of the partition")
            return f"quad {unit}"
    unit = match_unit(instance, PARTITION_UNITS if level == "partition" else TOP_UNITS)
    if unit is None:
        raise Failure(f"{where}: cannot place {pin} in a unit of the {level}")
    return unit


def kind_of(row, where):
    role = row["role"]
    if role not in ROLES or ROLES[role] != row["check"]:
        raise Failure(f"{where}: a {row['check']} path ending in a '{role}' check is of no known kind")
    start_macro = re.fullmatch(MACRO_MASTERS, row["start_master"]) is not None
    end_macro = re.fullmatch(MACRO_MASTERS, row["end_master"]) is not None
    if row["path_delay"] == "1":
        return "crossing bound"
    if role in ("recovery", "removal"):
        return "asynchronous reset"
    if start_macro:
        if not re.search(r"/A_DOUT\[\d+\]$", row["start"]):
            raise Failure(f"{where}: SRAM path from {row['start']}, which is no read-data pin")
        return "SRAM read"
    if row["start_port"] == "1":
        return "input port"
    if end_macro:
        return "SRAM write"
    if role.startswith("output"):
        if row["end_port"] != "1":
            raise Failure(f"{where}: output check at {row['end']}, which is no port")
        return "output port"
    return "register to register"


def read_table(path, columns):
    if not path.is_file():
        raise Failure(f"{path} is missing")
    lines = path.read_text().split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    if not lines or tuple(lines[0].split("\t")) != tuple(columns):
        raise Failure(f"{path}:1: the header is not {' '.join(columns)}")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(columns):
            raise Failure(f"{path}:{number}: {len(fields)} fields where {len(columns)} are expected")
        row = dict(zip(columns, fields))
        try:
            for key in NUMBERS:
                row[key] = float(row[key])
            for key in OPTIONAL_NUMBERS:
                row[key] = None if row[key] == "-" else float(row[key])
            row["depth"] = int(row["depth"])
            row["delay_cells"] = int(row["delay_cells"])
        except ValueError as error:
            raise Failure(f"{path}:{number}: {error}") from None
        row["where"] = f"{path}:{number}"
        rows.append(row)
    return rows


def read_summary(folder):
    path = folder / "summary.txt"
    if not path.is_file():
        raise Failure(f"{path} is missing")
    values = {}
    reads = defaultdict(int)
    for number, line in enumerate(path.read_text().splitlines(), 1):
        parts = line.split()
        if len(parts) < 2:
            raise Failure(f"{path}:{number}: cannot read '{line}'")
        if parts[0] == "read_flops":
            reads[parts[1]] = int(parts[2])
        else:
            values[parts[0]] = " ".join(parts[1:])
    absent = [key for key in SUMMARY_KEYS if key not in values]
    if absent:
        raise Failure(f"{path} lacks {', '.join(absent)}, so its session did not finish")
    values["read_flops"] = dict(reads)
    return values


def clock_checks(path):
    """Slack of each minimum period and pulse width check, by pin."""
    if not path.is_file():
        raise Failure(f"{path} is missing")
    found = []
    pin = check = None
    for line in path.read_text().splitlines():
        if line.startswith("Pin:"):
            pin = line.split(None, 1)[1]
        elif line.startswith("Check:"):
            check = line.split(None, 1)[1]
        elif re.match(r"\s*-?[0-9.]+\s+min period$", line):
            check = "minimum_period"
        else:
            match = re.match(r"\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)", line)
            if match:
                if pin is None or check is None:
                    raise Failure(f"{path}: a slack without its pin and check")
                found.append((check, pin, float(match.group(1))))
                pin = check = None
    return found


class Run:
    def __init__(self, label, folder):
        parts = label.split("/")
        if len(parts) != 4 or parts[0] not in ("partition", "top", "flat"):
            raise Failure(f"run '{label}' is not LEVEL/PERIOD/MODE/CORNER")
        self.level, self.period, self.mode, self.corner = parts
        self.folder = Path(folder)
        self.summary = read_summary(self.folder)
        if self.summary["levels"] != self.level or self.summary["corner"] != self.corner:
            raise Failure(f"{self.folder} holds {self.summary['levels']} at {self.summary['corner']}, not {label}")
        if self.summary["complete"] != "1":
            raise Failure(f"{self.folder}: the session did not finish")
        if int(self.summary["unannotated_nets"]) > 0:
            raise Failure(f"{self.folder}: {self.summary['unannotated_nets']} loaded nets have no parasitics")
        if self.level in ("partition", "flat") and int(self.summary["macros"]) == 0:
            raise Failure(f"{self.folder}: no SRAM was found")
        self.ends = {}
        for check in ("setup", "hold"):
            rows = read_table(self.folder / f"endpoints_{check}.tsv", COLUMNS)
            if len(rows) != int(self.summary[f"{check}_endpoints"]):
                raise Failure(f"{self.folder}: endpoints_{check}.tsv has {len(rows)} rows, "
                              f"the session counted {self.summary[f'{check}_endpoints']}")
            if not rows:
                raise Failure(f"{self.folder}: no {check} endpoint")
            for row in rows:
                if row["check"] != check:
                    raise Failure(f"{row['where']}: a {row['check']} row among the {check} endpoints")
                self.classify(row)
            worst = min(row["slack"] for row in rows)
            if abs(worst - float(self.summary[f"{check}_worst"])) > 0.001:
                raise Failure(f"{self.folder}: worst {check} endpoint {worst:.4f} ns, the session read "
                              f"{self.summary[f'{check}_worst']}")
            self.ends[check] = rows
        self.ports = read_table(self.folder / "ports.tsv", ("port", "direction") + COLUMNS)
        for row in self.ports:
            self.classify(row)
            row["group"] = port_group(row["port"], self.level)
            if row["group"] is None:
                raise Failure(f"{row['where']}: cannot place port {row['port']} in a port group of the {self.level}")
        self.sram = read_table(self.folder / "sram_paths.tsv", ("macro", "group") + COLUMNS)
        for row in self.sram:
            self.classify(row)
        self.sram_clocks = self.read_sram_clocks(self.folder / "sram_clocks.tsv")
        self.clock_checks = clock_checks(self.folder / "clock_checks.rpt")

    def classify(self, row):
        where = row["where"]
        row["kind"] = kind_of(row, where)
        row["from"] = place(row["start"], row["start_port"] == "1", row["start_master"], self.level, where)
        # The bound on a reset pin stops at its test-mode bypass mux, which the mode holds on the
        # synchronized reset
        bypass = (row["kind"] == "crossing bound" and re.fullmatch(r"sg13g2_mux2_\d+", row["end_master"]) is not None
                  and re.fullmatch(r"(core|axil)_rst_n", row["start"]) is not None)
        row["to"] = place(row["end"], row["end_port"] == "1", row["end_master"], self.level, where, bypass)
        if row["launch_ns"] is not None and row["capture_ns"] is not None:
            row["skew"] = row["capture_ns"] - row["launch_ns"]
        else:
            row["skew"] = None

    @staticmethod
    def read_sram_clocks(path):
        if not path.is_file():
            raise Failure(f"{path} is missing")
        clocks = defaultdict(lambda: defaultdict(list))
        lines = path.read_text().splitlines()
        if not lines or lines[0].split("\t") != ["macro", "pin", "role", "early_ns", "late_ns"]:
            raise Failure(f"{path}:1: unexpected header")
        for number, line in enumerate(lines[1:], 2):
            fields = line.split("\t")
            if len(fields) != 5:
                raise Failure(f"{path}:{number}: {len(fields)} fields where 5 are expected")
            try:
                early, late = float(fields[3]), float(fields[4])
            except ValueError as error:
                raise Failure(f"{path}:{number}: {error}") from None
            clocks[fields[0]][(fields[2], fields[1].rpartition("/")[2])].append((early, late))
        return clocks


# Tables

def fmt(value):
    """Slack with its sign"""
    if value is None:
        return "-"
    return f"{value:+.3f}" if isinstance(value, float) else str(value)


def plain(value):
    """Delay or arrival"""
    return "-" if value is None else f"{value:.3f}"


def table(headers, rows):
    rows = [[fmt(cell) if not isinstance(cell, str) else cell for cell in row] for row in rows]
    rows = [[cell if cell != "" else "-" for cell in row] for row in rows]
    widths = [max(len(str(item)) for item in column) for column in zip(headers, *rows)]
    rule = "  ".join("=" * width for width in widths)
    out = [rule, "  ".join(header.ljust(width) for header, width in zip(headers, widths)).rstrip(), rule]
    for row in rows:
        out.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    out.append(rule)
    return "\n".join(out) + "\n"


def short(name):
    return re.sub(r"\$_[A-Z0-9_]+_(?=/|$)", "", name)


def worst_of(rows):
    return min((row["slack"] for row in rows), default=None)


def failing(rows):
    return sum(1 for row in rows if row["slack"] < 0)


def tns(rows):
    return sum(min(0.0, row["slack"]) for row in rows)


def by(rows, key):
    groups = defaultdict(list)
    for row in rows:
        groups[key(row)].append(row)
    return groups


def signoff_figure(level, mode, corner, check, sources):
    """Release 3.0's own worst slack at 8.333 ns: sign-off's figure or the flat timing check's."""
    source = sources.get(level)
    if source is None:
        return None
    if level == "flat":
        path = Path(source) / f"{mode}_{corner}.propagated" / "summary.txt"
        if not path.is_file():
            raise Failure(f"{path} is missing")
        for line in path.read_text().splitlines():
            parts = line.split()
            if len(parts) == 2 and parts[0] == f"{check}_worst":
                return float(parts[1])
        raise Failure(f"{path} lacks {check}_worst")
    report = json.loads(Path(source).read_text())
    key = f"{check}_slack_{mode}_{corner}_ns"
    if key not in report.get("figures", {}):
        raise Failure(f"{source} lacks the figure {key}")
    return float(report["figures"][key])


def write_tables(runs, sources, worst_count):
    out = []
    after = "7.407"
    before = "8.333"
    index = {(run.level, run.period, run.mode, run.corner): run for run in runs}
    slow = next((corner for (_, _, _, corner) in index if corner.startswith("slow")), None)

    def get(level, period, mode, corner):
        return index.get((level, period, mode, corner))

    def heading(text, mark):
        out.append(f"\n{text}\n{mark * len(text)}\n\n")

    levels = [level for level in ("partition", "top", "flat") if any(run.level == level for run in runs)]
    for level in levels:
        heading(level.capitalize() if level != "flat" else "Flat", "=")

        # Worst slack of every session
        rows = []
        for run in sorted((run for run in runs if run.level == level), key=lambda r: (r.mode, r.corner, r.period)):
            for check in ("setup", "hold"):
                ends = run.ends[check]
                figure = signoff_figure(level, run.mode, run.corner, check, sources) if run.period == before else None
                rows.append([f"{run.period} ns", run.mode, run.corner, check, worst_of(ends), tns(ends),
                             str(failing(ends)), str(len(ends)), figure])
        heading("Worst slack of each session", "-")
        out.append(table(["period", "mode", "corner", "check", "WNS", "TNS", "failing", "endpoints",
                          "release 3.0"], rows))

        # Setup by kind, slow corner
        for mode in ("func", "shift"):
            now = get(level, after, mode, slow)
            then = get(level, before, mode, slow)
            if now is None:
                continue
            heading(f"Setup by kind, {mode}, {slow}", "-")
            current = by(now.ends["setup"], lambda row: row["kind"])
            earlier = by(then.ends["setup"], lambda row: row["kind"]) if then else {}
            rows = []
            for kind in KINDS:
                if kind not in current and kind not in earlier:
                    continue
                rows.append([kind, str(len(current.get(kind, []))), worst_of(earlier.get(kind, [])),
                             worst_of(current.get(kind, [])), str(failing(current.get(kind, [])))])
            out.append(table(["kind", "endpoints", "WNS 8.333", "WNS 7.407", "failing"], rows))

        # Setup by unit pair, slow corner, functional mode
        now = get(level, after, "func", slow)
        then = get(level, before, "func", slow)
        if now is not None:
            heading(f"Setup by unit pair, func, {slow}", "-")
            current = by(now.ends["setup"], lambda row: (row["from"], row["to"]))
            earlier = by(then.ends["setup"], lambda row: (row["from"], row["to"])) if then else {}
            ranked = sorted(current.items(), key=lambda item: worst_of(item[1]))
            shown = [item for item in ranked if failing(item[1])]
            shown += [item for item in ranked if not failing(item[1])][:max(0, 20 - len(shown))]
            rows = []
            for (start, end), ends in shown:
                worst = min(ends, key=lambda row: row["slack"])
                rows.append([start, end, worst["kind"], str(len(ends)), worst_of(earlier.get((start, end), [])),
                             worst["slack"], str(failing(ends))])
            out.append(table(["start unit", "end unit", "worst kind", "endpoints", "WNS 8.333", "WNS 7.407",
                              "failing"], rows))
            heading(f"Setup by end unit, func, {slow}", "-")
            current = by(now.ends["setup"], lambda row: row["to"])
            earlier = by(then.ends["setup"], lambda row: row["to"]) if then else {}
            starts = by(now.ends["setup"], lambda row: row["from"])
            rows = []
            for unit, ends in sorted(current.items(), key=lambda item: worst_of(item[1])):
                rows.append([unit, str(len(ends)), worst_of(earlier.get(unit, [])), worst_of(ends), str(failing(ends)),
                             worst_of(starts.get(unit, []))])
            out.append(table(["unit", "endpoints", "WNS 8.333", "WNS 7.407", "failing", "worst path out"], rows))

            # The worst endpoints
            heading(f"The {worst_count} worst setup endpoints, func, {slow}", "-")
            rows = []
            for rank, row in enumerate(sorted(now.ends["setup"], key=lambda r: r["slack"])[:worst_count], 1):
                rows.append([str(rank), row["slack"], row["kind"], short(row["start"]), short(row["end"]),
                             str(row["depth"]), plain(row["cell_ns"]), plain(row["wire_ns"]), row["skew"],
                             plain(row["crpr_ns"]), plain(row["margin_ns"]), plain(row["external_ns"]),
                             f"{row['delay_cells']} {row['delay_ns']:.3f}" if row["delay_cells"] else "0"])
            out.append(table(["rank", "slack", "kind", "start", "end", "depth", "cell", "wire", "skew", "CRPR",
                              "check", "outside", "delay cells"], rows))

            # Paths across the crossbar, between the partitions
            crossing = [(pair, ends) for pair, ends in by(now.ends["setup"], lambda r: (r["from"], r["to"])).items()
                        if any(re.search(r"crossbar|remote (in|out)|partition x[io]_", unit) for unit in pair)]
            if crossing:
                heading(f"Setup through the crossbar, func, {slow}", "-")
                earlier = by(then.ends["setup"], lambda row: (row["from"], row["to"])) if then else {}
                rows = [[start, end, str(len(ends)), worst_of(earlier.get((start, end), [])), worst_of(ends),
                         str(failing(ends))]
                        for (start, end), ends in sorted(crossing, key=lambda item: worst_of(item[1]))]
                out.append(table(["start unit", "end unit", "endpoints", "WNS 8.333", "WNS 7.407", "failing"], rows))

        # Shift mode unit pairs, where anything fails
        now = get(level, after, "shift", slow)
        if now is not None and failing(now.ends["setup"]):
            heading(f"Failing setup by unit pair, shift, {slow}", "-")
            current = by([row for row in now.ends["setup"] if row["slack"] < 0], lambda row: (row["from"], row["to"]))
            rows = [[start, end, min(ends, key=lambda r: r["slack"])["kind"], worst_of(ends), str(len(ends))]
                    for (start, end), ends in sorted(current.items(), key=lambda item: worst_of(item[1]))]
            out.append(table(["start unit", "end unit", "worst kind", "WNS", "failing"], rows))

        # Hold by kind
        corners = sorted({c for (_, _, _, c) in index}, key=lambda c: ("fast", "typ", "slow").index(c.split("_")[0]))
        hold_runs = [(mode, corner) for mode in ("func", "shift") for corner in corners
                     if get(level, after, mode, corner)]
        if hold_runs:
            heading("Hold by kind", "-")
            rows = []
            for kind in KINDS:
                cells = []
                present = False
                for mode, corner in hold_runs:
                    ends = [row for row in get(level, after, mode, corner).ends["hold"] if row["kind"] == kind]
                    present = present or bool(ends)
                    cells.append(worst_of(ends))
                if present:
                    rows.append([kind] + cells)
            failing_row = ["failing"] + [str(failing(get(level, after, mode, corner).ends["hold"]))
                                         for mode, corner in hold_runs]
            out.append(table(["kind"] + [f"{mode} {corner.split('_')[0]}" for mode, corner in hold_runs],
                             rows + [failing_row]))

        # Port groups
        now = get(level, after, "func", slow)
        then = get(level, before, "func", slow)
        fast = next((c for (_, _, _, c) in index if c.startswith("fast")), None)
        quick = get(level, after, "func", fast) if fast else None
        if now is not None:
            heading(f"Port groups, func, {slow}", "-")

            def group_rows(run, check):
                return by([row for row in run.ports if row["check"] == check], lambda r: (r["group"], r["direction"]))
            current = group_rows(now, "setup")
            earlier = group_rows(then, "setup") if then else {}
            holds = group_rows(quick, "hold") if quick else {}
            rows = []
            for (group, direction), paths in sorted(current.items()):
                budgets = [row["external_ns"] if direction == "input" else row["margin_ns"] for row in paths]
                budgets = [value for value in budgets if value is not None]
                worst = min(paths, key=lambda r: r["slack"])
                budget = f"{min(budgets):.3f}-{max(budgets):.3f}" if budgets else "-"
                rows.append([group, direction, str(len(paths)), budget, worst_of(earlier.get((group, direction), [])),
                             worst["slack"], str(failing(paths)), short(worst["end"] if direction == "input"
                                                                       else worst["start"]),
                             str(worst["depth"]), plain(worst["cell_ns"]), plain(worst["delay_ns"]),
                             worst_of(holds.get((group, direction), []))])
            out.append(table(["group", "direction", "ports", "outside", "WNS 8.333", "WNS 7.407", "failing",
                              "worst register", "depth", "cell", "delay cells",
                              f"hold {fast.split('_')[0] if fast else ''}"], rows))

        # SRAM read paths
        if now is not None and now.sram:
            heading(f"SRAM read paths, func, {slow} (hold at {fast})", "-")
            rows = []
            paths = by(now.sram, lambda r: (r["macro"], r["group"], r["check"]))
            fast_paths = by(quick.sram, lambda r: (r["macro"], r["group"], r["check"])) if quick else {}
            shift = get(level, after, "shift", fast)
            shift_paths = by(shift.sram, lambda r: (r["macro"], r["group"], r["check"])) if shift else {}
            for macro in sorted({row["macro"] for row in now.sram}):
                read = paths[(macro, "read", "setup")][0]
                forward = paths[(macro, "forward", "setup")][0]
                write = paths[(macro, "write", "setup")][0]
                clocks = now.sram_clocks.get(macro, {})
                macro_clock = clocks.get(("macro", "A_CLK"))
                flops = clocks.get(("read_flop", "CLK"))
                if not macro_clock or not flops:
                    raise Failure(f"{now.folder}: no clock arrival for {macro} or its read-data flops")
                flop_late = [late for _, late in flops]
                expected = now.summary["read_flops"].get(macro)
                if expected != len(flops):
                    raise Failure(f"{now.folder}: {macro} has {expected} read-data flops, {len(flops)} clock pins")
                def hold(table_paths, group):
                    found = table_paths.get((macro, group, "hold"))
                    return found[0]["slack"] if found else None
                rows.append([short(macro.replace(".u_ram.u_macro", "")), read["slack"], plain(read["cell_ns"]),
                             plain(read["margin_ns"]), plain(macro_clock[0][1]), plain(min(flop_late)),
                             plain(max(flop_late)), forward["slack"], hold(fast_paths, "forward"),
                             hold(fast_paths, "capture"), hold(shift_paths, "capture"), write["slack"]])
            out.append(table(["bank", "read", "clk-DOUT", "setup", "A_CLK", "flops min", "flops max",
                              "out", "out hold", "in hold", "in hold shift", "write"], rows))

            # What a later clock at the read-data flops spends, corner by corner
            heading("Read-data flops by corner, func", "-")
            by_corner = [(corner, get(level, after, "func", corner)) for corner in corners]
            by_corner = [(corner, run) for corner, run in by_corner if run is not None]
            rows = []
            for macro in sorted({row["macro"] for row in now.sram}):
                cells = [short(macro.replace(".u_ram.u_macro", ""))]
                for corner, run in by_corner:
                    found = by(run.sram, lambda r: (r["macro"], r["group"], r["check"]))
                    late = run.sram_clocks.get(macro, {}).get(("macro", "A_CLK"))
                    cells += [plain(late[0][1]) if late else "-",
                              found[(macro, "capture", "hold")][0]["slack"],
                              found[(macro, "forward", "setup")][0]["slack"]]
                rows.append(cells)
            headers = ["bank"]
            for corner, _ in by_corner:
                name = corner.split("_")[0]
                headers += [f"A_CLK {name}", f"in hold {name}", f"out setup {name}"]
            out.append(table(headers, rows))

        # Clock pin checks
        now = get(level, after, "func", slow)
        if now is not None and now.clock_checks:
            heading(f"Clock pin checks, func, {slow}", "-")
            rows = [[check, pin, slack] for check, pin, slack in sorted(now.clock_checks, key=lambda c: c[2])[:6]]
            out.append(table(["check", "pin", "slack"], rows))
    return "".join(out)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", nargs=2, action="append", required=True, metavar=("LEVEL/PERIOD/MODE/CORNER", "DIR"))
    parser.add_argument("--signoff", nargs=2, action="append", default=[], metavar=("LEVEL", "SOURCE"),
                        help="release 3.0's sign-off report.json, or for flat the flat timing check's folder")
    parser.add_argument("--worst", type=int, default=50)
    parser.add_argument("--tables", required=True, help="reStructuredText tables written here")
    args = parser.parse_args()

    failures = []
    runs = []
    for label, folder in args.run:
        try:
            runs.append(Run(label, folder))
        except Failure as failure:
            failures.append(str(failure))
    if not failures:
        try:
            text = write_tables(runs, dict(args.signoff), args.worst)
        except Failure as failure:
            failures.append(str(failure))
    for failure in failures:
        print(f"FAIL  {failure}")
    if failures:
        print(f"SPEED ANALYSIS FAIL ({len(failures)})")
        return 1
    Path(args.tables).write_text(text)

    print(f"{'run':44} {'setup WNS':>10} {'failing':>8} {'hold WNS':>10} {'failing':>8}")
    for run in runs:
        label = f"{run.level}/{run.period}/{run.mode}/{run.corner}"
        print(f"{label:44} {worst_of(run.ends['setup']):10.3f} {failing(run.ends['setup']):8d} "
              f"{worst_of(run.ends['hold']):10.3f} {failing(run.ends['hold']):8d}")
    endpoints = sum(len(run.ends["setup"]) + len(run.ends["hold"]) for run in runs)
    print(f"\n{endpoints} endpoints placed in a unit and a kind; tables in {args.tables}")
    print("SPEED ANALYSIS DONE")
    return 0


if __name__ == "__main__":
    sys.exit(main())
