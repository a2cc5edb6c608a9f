#!/usr/bin/env python3
"""Turn output ports of a flat netlist's top module into plain wires."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()
    start = re.search(rf"^module\s+{re.escape(args.top)}\s*\(", text, re.M)
    if not start:
        sys.exit(f"strip_port: no module {args.top}")
    header_end = text.index(");", start.end())
    header = text[start.end():header_end]
    names = [name.strip() for name in header.split(",")]
    for port in args.port:
        if port not in names:
            sys.exit(f"strip_port: {args.top} has no port {port}")
        names.remove(port)
        pattern = re.compile(rf"^(\s*)output(\s+\[[^\]]+\])?\s+{re.escape(port)}\s*;", re.M)
        text, count = pattern.subn(lambda m: f"{m.group(1)}wire{m.group(2) or ''} {port};", text, count=1)
        if count != 1:
            sys.exit(f"strip_port: {port} is not declared as an output")
    header_end = text.index(");", start.end())
    text = text[:start.end()] + "\n    " + ",\n    ".join(names) + text[header_end:]
    open(args.output, "w").write(text)


if __name__ == "__main__":
    main()
