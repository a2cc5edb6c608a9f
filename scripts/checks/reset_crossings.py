#!/usr/bin/env python3
"""Qualified crossings of the sign-off configuration against the resets of their source domain."""
import argparse
import json
import pathlib
import subprocess
import sys
import tomllib
from collections import deque
from fnmatch import fnmatchcase

# Ports of Yosys's register cells
ASYNC_PORTS = ("ARST", "ALOAD", "SET", "CLR")
DATA_PORTS = ("D", "EN", "SRST", "AD")


def is_flop(cell):
    kind = cell["type"]
    return kind.startswith("$") and ("dff" in kind or "dlatch" in kind or kind == "$sr")


def bit_name(name, net, index):
    if len(net["bits"]) == 1:
        return name
    return f"{name}[{index + net.get('offset', 0)}]"


class Design:
    def __init__(self, module):
        self.cells = module["cells"]
        self.ports = module["ports"]
        self.nets = {name: net for name, net in module["netnames"].items() if not net.get("hide_name")}
        self.driver = {}
        self.readers = {}
        for name, port in self.ports.items():
            if port["direction"] == "input":
                for bit in port["bits"]:
                    self.driver[bit] = ("port", name, None)
        for name, cell in self.cells.items():
            for port, bits in cell["connections"].items():
                direction = cell.get("port_directions", {}).get(port, "input")
                for bit in bits:
                    if isinstance(bit, str):
                        continue
                    if direction == "output":
                        self.driver[bit] = ("cell", name, port)
                    else:
                        self.readers.setdefault(bit, []).append((name, port))
        self.bit_names = {}
        for name, net in sorted(self.nets.items(), key=lambda item: (item[0].count("."), item[0])):
            for index, bit in enumerate(net["bits"]):
                if not isinstance(bit, str):
                    self.bit_names.setdefault(bit, bit_name(name, net, index))

    def inputs_of(self, name, ports=None):
        cell = self.cells[name]
        bits = []
        for port, connected in cell["connections"].items():
            if cell.get("port_directions", {}).get(port, "input") == "output":
                continue
            if ports is not None and port not in ports:
                continue
            bits += [bit for bit in connected if not isinstance(bit, str)]
        return bits

    def roots(self, bits, wanted, through_flops):
        """Input ports among wanted that reach the given bits backwards."""
        found = set()
        seen = set()
        queue = deque(bits)
        while queue:
            bit = queue.popleft()
            if bit in seen:
                continue
            seen.add(bit)
            kind, name, _ = self.driver.get(bit, (None, None, None))
            if kind == "port":
                if name in wanted:
                    found.add(name)
            elif kind == "cell":
                cell = self.cells[name]
                if is_flop(cell):
                    if through_flops:
                        queue.extend(self.inputs_of(name, ASYNC_PORTS + DATA_PORTS))
                else:
                    queue.extend(self.inputs_of(name))
        return found

    def async_controls(self, name):
        cell = self.cells[name]
        controls = []
        for port in ASYNC_PORTS:
            bits = [bit for bit in cell["connections"].get(port, []) if not isinstance(bit, str)]
            if bits:
                controls.append((port, bits))
        return controls

    def reset_value(self, name, control, bit):
        cell = self.cells[name]
        position = cell["connections"]["Q"].index(bit)
        if control == "SET":
            return "set"
        if control == "CLR":
            return "cleared"
        if control == "ARST":
            value = cell["parameters"].get("ARST_VALUE", "0")
            return "set" if value[::-1][position] == "1" else "cleared"
        loaded = cell["connections"].get("AD", [])
        return "set" if position < len(loaded) and loaded[position] == "1" else "cleared"

    def clock_of(self, name, clocks):
        cell = self.cells[name]
        bits = []
        for port in ("CLK", "EN"):
            if port in cell["connections"] and (port == "CLK" or "dlatch" in cell["type"]):
                bits = [bit for bit in cell["connections"][port] if not isinstance(bit, str)]
                break
        return self.roots(bits, clocks, through_flops=False)

    def reader_resets(self, name, resets):
        bits = [bit for _, controls in self.async_controls(name) for bit in controls]
        return self.roots(bits, resets, through_flops=True)

    def flop_readers(self, bit):
        """Registers whose data inputs the bit reaches through logic alone."""
        found = set()
        seen = set()
        queue = deque([bit])
        while queue:
            current = queue.popleft()
            if current in seen:
                continue
            seen.add(current)
            for name, port in self.readers.get(current, []):
                cell = self.cells[name]
                if is_flop(cell):
                    if port in DATA_PORTS:
                        found.add(name)
                    continue
                for output, connected in cell["connections"].items():
                    if cell.get("port_directions", {}).get(output) == "output":
                        queue.extend(b for b in connected if not isinstance(b, str))
        return found

    def flop_name(self, name):
        bits = [bit for bit in self.cells[name]["connections"].get("Q", []) if not isinstance(bit, str)]
        whole = sorted(net_name for net_name, net in self.nets.items() if net["bits"] == bits)
        if whole:
            return min(whole, key=lambda net_name: (net_name.count("."), net_name))
        return ", ".join(sorted({self.bit_names.get(bit, str(bit)).split("[")[0] for bit in bits})) or name


def read_design(files, out, yosys, libs):
    out.mkdir(parents=True, exist_ok=True)
    netlist = out / "design.json"
    script = out / "read.ys"
    lines = [f"read_liberty -lib {lib}" for lib in libs]
    lines += [
        "read_slang --ignore-assertions --blackboxed-module edu_quad --top edu_top " + " ".join(files),
        "hierarchy -top edu_top",
        "proc",
        "flatten",
        "opt_clean",
        f"write_json {netlist}",
    ]
    script.write_text("\n".join(lines) + "\n")
    netlist.unlink(missing_ok=True)
    result = subprocess.run([yosys, "-q", "-l", str(out / "yosys.log"), "-s", str(script)],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if result.returncode != 0 or not netlist.exists():
        print(result.stdout[-2000:])
        raise SystemExit(f"RESET CROSSINGS FAIL: the RTL was not read (see {out / 'yosys.log'})")
    data = json.loads(netlist.read_text())
    return Design(data["modules"]["edu_top"])


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--config", required=True, help="sign-off configuration with the [[crossing]] entries")
    parser.add_argument("--design", required=True, help="design file with the RTL list, clocks and resets")
    parser.add_argument("--rtl", help="folder read in place of rtl/")
    parser.add_argument("--lib", action="append", default=[], help="Liberty of cells that the RTL instantiates")
    parser.add_argument("--yosys", default="yosys")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    config = tomllib.loads(pathlib.Path(args.config).read_text())
    design_file = json.loads(pathlib.Path(args.design).read_text())
    files = design_file["files"]
    if args.rtl:
        files = [args.rtl.rstrip("/") + "/" + name[len("rtl/"):] if name.startswith("rtl/") else name for name in files]
    clocks = {clock["port"] for clock in design_file["clocks"]}
    resets = {design_file["reset"]["port"]} | {reset["port"] for reset in design_file.get("more_resets", [])}
    crossings = [entry for entry in config.get("crossing", []) if entry.get("scheme") == "qualified"]
    if not crossings:
        raise SystemExit(f"RESET CROSSINGS FAIL: {args.config} lists no qualified crossing")

    design = read_design(files, pathlib.Path(args.out), args.yosys, args.lib)
    faults = 0
    checked = 0
    unread = 0
    unchecked = 0
    for number, entry in enumerate(crossings, 1):
        print(f"crossing {number}: {', '.join(entry['from'])}")
        for pattern in entry["from"]:
            names = sorted(name for name in design.nets if fnmatchcase(name, pattern))
            if not names:
                print(f"  {pattern}: names nothing in the RTL")
                unchecked += 1
            for name in names:
                net = design.nets[name]
                read = 0
                for index, bit in enumerate(net["bits"]):
                    label = bit_name(name, net, index)
                    kind, cell_name, port = design.driver.get(bit, (None, None, None))
                    if kind != "cell" or not is_flop(design.cells[cell_name]) or port != "Q":
                        print(f"  {label}: not a register output")
                        unchecked += 1
                        continue
                    domain = design.clock_of(cell_name, clocks)
                    readers = [reader for reader in design.flop_readers(bit)
                               if design.clock_of(reader, clocks) != domain]
                    if not readers:
                        print(f"  {label}: no register outside {'/'.join(sorted(domain))} reads it")
                        unread += 1
                        continue
                    read += 1
                    checked += 1

                    # The bit must hold while a reader copies it, so a reset of the bit that
                    # leaves a reader in the other domain running is a fault
                    for control, bits in design.async_controls(cell_name):
                        value = design.reset_value(cell_name, control, bit)
                        control_net = design.bit_names.get(bits[0], str(bits[0]))
                        for reset in sorted(design.roots(bits, resets, through_flops=True)):
                            running = sorted({design.flop_name(reader) for reader in readers
                                              if reset not in design.reader_resets(reader, resets)})
                            if running:
                                faults += 1
                                destination = "/".join(sorted(design.clock_of(readers[0], clocks)))
                                print(f"  {label}: {value} asynchronously by {reset} (net {control_net}), while its "
                                      f"{destination} readers run on: {', '.join(running)}")
                if read == 0 and net["bits"]:
                    print(f"  {name}: no bit is read outside its own domain, so the entry names no crossing")
                    unchecked += 1
    summary = f"{checked} source register bits of {len(crossings)} qualified crossings"
    own = f" ({unread} more bits are read in their own domain only)" if unread else ""
    if faults or unchecked:
        print(f"RESET CROSSINGS FAIL: {faults} of {summary} move under a reset that lets their readers run on{own}"
              + (f", and {unchecked} names could not be checked" if unchecked else ""))
        return 1
    print(f"RESET CROSSINGS PASS: {summary}, none cleared or set asynchronously by a reset that lets their "
          f"readers run on{own}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
