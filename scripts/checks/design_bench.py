#!/usr/bin/env python3
"""File list and runs of a level's testbench, read from its design file."""

import argparse
import json
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="designs/LEVEL.json")
    parser.add_argument("--models", nargs="*", default=[], help="cell and macro models, listed first")
    parser.add_argument("--rtl-from", help="OLD=NEW: take the RTL files from another folder, the bench as it is")
    parser.add_argument("--files", required=True, help="file list to write")
    parser.add_argument("--runs", required=True, help="plusargs of each run, one line a run")
    args = parser.parse_args()

    design = json.loads(Path(args.design).read_text())
    bench = design["bench"]
    rtl = list(design["files"])
    if args.rtl_from:
        old, new = args.rtl_from.split("=", 1)
        moved = [name.replace(old, new, 1) if name.startswith(old) else name for name in rtl]
        if moved == rtl:
            sys.exit(f"design_bench: no RTL file of {args.design} lies under {old}")
        rtl = moved
    files = args.models + rtl + list(bench["files"])
    missing = [name for name in files if not Path(name).is_file()]
    if missing:
        sys.exit(f"design_bench: missing {', '.join(missing[:3])}")
    if not bench["plusargs"]:
        sys.exit(f"design_bench: {args.design} names no bench run")

    Path(args.files).write_text("\n".join(files) + "\n")
    Path(args.runs).write_text("\n".join(bench["plusargs"]) + "\n")
    print(bench["top"])


if __name__ == "__main__":
    main()
