#!/usr/bin/env python3
"""Manifest of the hand-off folder: every file with its size, sha256, commit and the run that made it."""

import argparse
import hashlib
import subprocess
import sys
from pathlib import Path


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def commit():
    try:
        head = subprocess.run(["git", "rev-parse", "--short=12", "HEAD"], check=True,
                              capture_output=True, text=True).stdout.strip()
        changed = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], check=True,
                                 capture_output=True, text=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError) as error:
        sys.exit(f"manifest: no commit to name: {error}")
    return head + ("+changes" if changed else "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True)
    parser.add_argument("--release", required=True)
    parser.add_argument("--source", action="append", required=True, help="FILE=RUN, FILE relative to --dir")
    parser.add_argument("--readback", nargs="*", default=[], help="read-back reports to quote")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    root = Path(args.dir)
    runs = dict(pair.split("=", 1) for pair in args.source)
    files = sorted(path.relative_to(root).as_posix() for path in root.rglob("*")
                   if path.is_file() and path != Path(args.output))
    missing = sorted(set(runs) - set(files))
    unnamed = sorted(set(files) - set(runs))
    if missing or unnamed:
        sys.exit(f"manifest: views missing {missing}, files with no run {unnamed}")

    head = commit()
    rows = [(name, root.joinpath(name).stat().st_size, sha256(root / name), runs[name]) for name in files]
    empty = [name for name, size, _, _ in rows if size == 0]
    if empty:
        sys.exit(f"manifest: empty views {empty}")
    width = max(len(name) for name in files)
    lines = [f"# Twinberry-EDU hand-off views, release {args.release}, commit {head}",
             f"# {'file':<{width}}  {'bytes':>11}  sha256{' ' * 58}  run"]
    for name, size, digest, run in rows:
        lines.append(f"{name:<{width + 2}}  {size:>11,}  {digest}  {run}")
    if args.readback:
        lines.extend(["#", "# Read back"])
        for report in args.readback:
            lines.extend(f"# {line}".rstrip() for line in Path(report).read_text().splitlines())
    Path(args.output).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
