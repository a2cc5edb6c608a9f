#!/usr/bin/env python3
"""Trace every scan chain of a netlist from scan_in to scan_out, and write the shift testbench for it."""

import argparse
import json
import re
import sys
from pathlib import Path

from netlist import Design, Library, NetlistError, bits_of, parse


def forward(design, library, net, visited=None):
    """Loads of a net seen through buffers and inverters, each with its inversion."""
    found = []
    pending = [(net, 0)]
    seen = set()
    if visited is not None:
        visited.add(net)
    while pending:
        current, inverted = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        for path, pin in design.loads.get(current, []):
            if path == "PORT":
                found.append((path, pin, inverted))
                continue
            role = library.role(design.cells[path][0])
            if role and pin == role[1]:
                output = design.net(path, role[2])
                if output is not None:
                    pending.append((output, inverted ^ (role[0] == "inverter")))
                    if visited is not None:
                        visited.add(output)
                continue
            found.append((path, pin, inverted))
    return found


def clock_source(design, library, path, pin):
    """The port that clocks a pin, back through buffers, inverters and clock gates."""
    net = design.net(path, pin)
    for _ in range(64):
        if net is None or net not in design.driver:
            return None
        driver, out_pin = design.driver[net]
        if driver == "PORT":
            return out_pin
        cell = design.cells[driver][0]
        role = library.role(cell)
        if role:
            net = design.net(driver, role[1])
        elif library.is_clock_gate(cell):
            clock_pins = [p for p, d in library.pins[cell].items() if d == "input" and "CLK" in p]
            if len(clock_pins) != 1:
                return None
            net = design.net(driver, clock_pins[0])
        else:
            return None
    return None


def trace(design, library, scan_data_pin, index, visited):
    """Flops of chain index in shift order and the parity of inversions; visited gathers its nets."""
    start = design.port_net(f"scan_in[{index}]")
    end = f"scan_out[{index}]"
    flops = []
    inverted = 0
    net = start
    while True:
        loads = forward(design, library, net, visited)
        if any(path == "PORT" and pin == end for path, pin, _ in loads):
            inverted ^= [parity for path, pin, parity in loads if path == "PORT" and pin == end][0]
            return flops, inverted
        steps = [(path, parity) for path, pin, parity in loads
                 if path != "PORT" and pin == scan_data_pin and library.is_flop(design.cells[path][0])]
        if len(steps) != 1:
            where = flops[-1] if flops else f"scan_in[{index}]"
            raise NetlistError(f"chain {index} leads to {len(steps)} scan inputs after {where}"
                               f" ({len(flops)} flops traced)")
        path, parity = steps[0]
        if path in flops:
            raise NetlistError(f"chain {index} loops at {path}")
        flops.append(path)
        inverted ^= parity
        outputs = [p for p, d in library.pins[design.cells[path][0]].items() if d == "output"]
        nets = [(p, design.net(path, p)) for p in outputs]
        used = [(p, n) for p, n in nets if n is not None and any(
            (lp == scan_data_pin or lpath == "PORT") for lpath, lp, _ in forward(design, library, n))]
        if len(used) != 1:
            raise NetlistError(f"chain {index}: {path} drives {len(used)} scan paths")
        pin, net = used[0]
        inverted ^= int(pin.endswith("_N"))


def read_report(path):
    """Top segment lengths from the stitching report of the flow."""
    lengths = {}
    for line in open(path):
        match = re.match(r"chain (\d+)\s+(\S+)\s+(\d+) flops", line)
        if match:
            lengths[int(match.group(1))] = int(match.group(3))
    return lengths


BENCH = """\
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = {chains};
  localparam int LENGTH [CHAINS] = '{{{lengths}}};
  localparam bit INVERTED [CHAINS] = '{{{inverted}}};
  localparam int CLOCK [CHAINS] = '{{{clock_index}}};
  localparam int PATTERN = {pattern};
  localparam real HALF_PERIOD = {half_period};

  // Ports
{declarations}

  {top} dut (
{connections}
  );

  // Shift clocks, each at its own phase
{clocks}

  function automatic bit pattern_bit(int chain, int cycle);
    bit [31:0] hash;
    hash = cycle * 32'h9e3779b1 + (chain + 1) * 32'h85ebca6b;
    hash = hash ^ (hash >> 15);
    hash = hash * 32'h2c1b3c6d;
    hash = hash ^ (hash >> 12);
    return hash[7];
  endfunction

  int errors [CHAINS];
  bit done [CHAINS];

  // Each chain shifts on the falling edge of its clock: the output is read before the next
  // bit is driven, so bit n driven at falling edge n comes out at falling edge n + LENGTH.
  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
    int cycle = 0;
    always @(negedge shift_clock[CLOCK[chain]]) begin
      if (!done[chain]) begin
        if (cycle >= LENGTH[chain]) begin
          if (scan_out[chain] !== (pattern_bit(chain, cycle - LENGTH[chain]) ^ INVERTED[chain])) begin
            if (errors[chain] < 5)
              $display("chain %0d: bit %0d came out as %b at shift %0d, expected %b", chain,
                       cycle - LENGTH[chain], scan_out[chain], cycle,
                       pattern_bit(chain, cycle - LENGTH[chain]) ^ INVERTED[chain]);
            errors[chain]++;
          end
        end
        scan_in[chain] <= pattern_bit(chain, cycle);
        cycle++;
        if (cycle == LENGTH[chain] + PATTERN)
          done[chain] = 1;
      end
    end
  end

  initial begin
    int failed;
    wait (done.and());
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %0d bits checked, %0d wrong", chain, LENGTH[chain], PATTERN,
               errors[chain]);
      if (errors[chain] != 0)
        failed++;
    end
    if (failed != 0) begin
      $error("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
    end else begin
      $display("SCAN SHIFT PASS");
    end
    $finish;
  end

  initial begin
    #({timeout_ns});
    $fatal(1, "SCAN SHIFT FAIL: time-out");
  end

endmodule
"""


def write_bench(path, design, chains, clocks, values, pattern, period_ns):
    top = design.top
    declarations = []
    connections = []
    for name, direction, width in top.ports:
        vector = f"[{width[0]}:{width[1]}] " if width else ""
        if direction == "input":
            value = values.get(name, "'0")
            kind = "logic"
            if name == "scan_in":
                value = "'0"
            declarations.append(f"  {kind} {vector}{name} = {value};")
        else:
            declarations.append(f"  wire {vector}{name};")
        connections.append(f"    .{name}({name})")
    clock_lines = [f"  wire [{len(clocks) - 1}:0] shift_clock = {{{', '.join(reversed(clocks))}}};"]
    for number, clock in enumerate(clocks):
        offset = period_ns * number / (2 * len(clocks))
        clock_lines.append(f"  initial begin #({offset}); forever #(HALF_PERIOD) {clock} = ~{clock}; end")
    longest = max(chain["length"] for chain in chains)
    Path(path).write_text(BENCH.format(
        chains=len(chains),
        lengths=", ".join(str(chain["length"]) for chain in chains),
        inverted=", ".join(str(chain["inverted"]) for chain in chains),
        clock_index=", ".join(str(clocks.index(chain["clock"])) for chain in chains),
        pattern=pattern,
        half_period=period_ns / 2,
        declarations="\n".join(declarations),
        top=top.name,
        connections=",\n".join(connections),
        clocks="\n".join(clock_lines),
        timeout_ns=int((longest + pattern + 20) * period_ns * 2)))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--chains", type=int, required=True, help="chains the level must have")
    parser.add_argument("--scan-data-pin", default="SCD")
    parser.add_argument("--hold", nargs="*", default=[], help="PORT=VALUE held through the shift")
    parser.add_argument("--partition-chains", nargs="*", default=[],
                        help="INSTANCE:CHAIN for each top chain that passes a partition, in chain order")
    parser.add_argument("--report", help="stitching report of the flow, for the top segment lengths")
    parser.add_argument("--base-report", help="chain report of the layout that an ECO started from")
    parser.add_argument("--added-flops", type=int, default=0,
                        help="flops that the ECO added to the top segment of one chain")
    parser.add_argument("--added-clock", default="core_clk", help="clock of the chain that takes them")
    parser.add_argument("--pattern", type=int, default=128, help="bits checked on every chain")
    parser.add_argument("--period-ns", type=float, default=40.0)
    parser.add_argument("--bench", required=True)
    parser.add_argument("--record", required=True)
    args = parser.parse_args()

    failures = []
    try:
        modules = {}
        for path in args.netlist:
            modules.update(parse(path))
        design = Design(modules, args.top)
        library = Library(args.liberty)
        missing = sorted({cell for cell, _ in design.cells.values() if cell not in library.pins})
        if missing:
            raise NetlistError(f"cells in no Liberty file: {', '.join(missing[:5])}")
        design.connect(library)
        ports = {name for name, _, _ in design.top.ports}
        for port in ("scan_in", "scan_out"):
            if port not in ports:
                raise NetlistError(f"{args.top} has no {port} port")
        found = len(bits_of("scan_in", design.top.widths))
        if found != args.chains:
            failures.append(f"{args.top} has {found} scan inputs, expected {args.chains}")

        chains = []
        for index in range(found):
            visited = set()
            flops, inverted = trace(design, library, args.scan_data_pin, index, visited)
            if not flops:
                raise NetlistError(f"chain {index} holds no flop")
            clocks = {clock_source(design, library, flop, "CLK") for flop in flops}
            if len(clocks) != 1 or None in clocks:
                raise NetlistError(f"chain {index} is clocked by {sorted(map(str, clocks))}")
            parts = {}
            for flop in flops:
                owner = next((p for p in design.partitions if flop.startswith(p + "/")), "")
                parts.setdefault(owner, 0)
                parts[owner] += 1
            passed = sorted(f"{owner}:{port}" for owner in design.partitions
                            for port in ("scan_in[0]", "scan_in[1]", "scan_out[0]", "scan_out[1]")
                            if design.find(f"{owner}/{port}") in visited)
            chains.append({"index": index, "length": len(flops), "inverted": inverted, "ports": passed,
                           "clock": clocks.pop(), "segments": parts, "first": flops[0], "last": flops[-1], "flops": flops})
    except (NetlistError, OSError) as error:
        print(f"FAIL  {error}")
        print("SCAN CHAINS FAIL")
        return 1

    # Every scan flop on exactly one chain
    on_chains = sum(chain["length"] for chain in chains)
    scan_flops = sum(1 for cell, connections in design.cells.values()
                     if library.is_flop(cell) and args.scan_data_pin in library.pins[cell])
    if on_chains != scan_flops:
        failures.append(f"{on_chains} flops on chains, {scan_flops} scan flops in the netlist")

    # Partition segment of each top chain
    for index, wanted in enumerate(args.partition_chains):
        instance, _, part = wanted.partition(":")
        if index >= len(chains):
            failures.append(f"no chain {index} to pass {wanted}")
            continue
        inside = [owner for owner in chains[index]["segments"] if owner]
        ports = [f"{instance}:scan_in[{part}]", f"{instance}:scan_out[{part}]"]
        if inside != [instance] or chains[index]["ports"] != ports:
            failures.append(f"chain {index} passes {', '.join(chains[index]['ports']) or 'no partition'}, "
                            f"expected {', '.join(ports)}")
        elif not chains[index]["last"].startswith(instance + "/"):
            failures.append(f"chain {index} does not end in {instance}")

    if args.report:
        reported = read_report(args.report)
        for chain in chains:
            own = chain["segments"].get("", 0)
            if reported.get(chain["index"]) != own:
                failures.append(f"chain {chain['index']}: {own} top flops traced, "
                                f"{reported.get(chain['index'])} in {args.report}")

    # An ECO grows exactly one chain of the named clock and leaves the others as they were
    if args.base_report:
        before = read_report(args.base_report)
        grown = []
        for chain in chains:
            own = chain["segments"].get("", 0)
            if chain["index"] not in before:
                failures.append(f"chain {chain['index']} is not in {args.base_report}")
            elif own != before[chain["index"]]:
                grown.append((chain, own - before[chain["index"]]))
        if args.added_flops == 0 and grown:
            failures.append(f"chains {', '.join(str(chain['index']) for chain, _ in grown)} differ from {args.base_report}")
        elif args.added_flops > 0:
            wanted = [chain for chain, added in grown if added == args.added_flops and chain["clock"] == args.added_clock]
            if len(grown) != 1 or len(wanted) != 1:
                found = ", ".join(f"chain {chain['index']} ({chain['clock']}) {added:+d}" for chain, added in grown) or "none"
                failures.append(f"expected one {args.added_clock} chain with {args.added_flops} more top flops "
                                f"than {args.base_report}, found {found}")
            else:
                print(f"chain {wanted[0]['index']} took {args.added_flops} flop(s) in its top segment, "
                      f"the other chains are as in {args.base_report}")

    print(f"{'chain':>5} {'clock':10} {'flops':>6}  segments")
    for chain in chains:
        segments = ", ".join(f"{owner or args.top} {count}" for owner, count in chain["segments"].items())
        if chain["ports"]:
            segments += f" (through {chain['ports'][0].replace(':scan_in', ' chain ').replace('[', '').replace(']', '')})"
        print(f"{chain['index']:5d} {chain['clock']:10} {chain['length']:6d}  {segments}"
              f"{'  inverted' if chain['inverted'] else ''}")

    Path(args.record).write_text(json.dumps(chains, indent=1) + "\n")
    clocks = sorted({chain["clock"] for chain in chains}, key=lambda clock: (clock != "core_clk", clock))
    values = dict(item.split("=", 1) for item in args.hold)
    write_bench(args.bench, design, chains, clocks, values, args.pattern, args.period_ns)

    for failure in failures:
        print(f"FAIL  {failure}")
    if failures:
        print("SCAN CHAINS FAIL")
        return 1
    print("SCAN CHAINS TRACED")
    return 0


if __name__ == "__main__":
    sys.exit(main())
