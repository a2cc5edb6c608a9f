#!/usr/bin/env python3
"""Write the sign-off configurations of release 4.0 from scripts/configs/*.toml.in.

Every core_clk figure that is a share of the cycle comes from the period in the level's
limits, and the SDCs must state the same period.
"""
import argparse
import math
import pathlib
import re
import sys
import tomllib

ROOT = pathlib.Path(__file__).resolve().parent.parent
TEMPLATES = ROOT / "scripts" / "configs"
SDC_FILES = ["constraints/edu_quad.func.sdc", "constraints/edu_top.func.sdc", "constraints/edu_top.shift.sdc"]
SDC_PERIOD = re.compile(r"^set core_period ([0-9.]+)$", re.M)


def core_period(limits):
    data = tomllib.loads((ROOT / limits).read_text())
    for clock in data.get("timing", {}).get("clock", []):
        if clock.get("name") == "core_clk":
            return clock["period_ns"]
    raise SystemExit(f"{limits}: no core_clk period")


def floor3(value):
    return math.floor(value * 1000 + 1e-6) / 1000


def figures(period):
    # The partition keeps 2.5 ns inside at every port, and its reset splits the period 48 to 52
    return {
        "PARTITION_OUTSIDE_NS": f"{floor3(period - 2.5):.3f}",
        "RESET_OUTSIDE_NS": f"{floor3(0.48 * period):.3f}",
    }


def render(template):
    text = template.read_text()
    name = template.name.removesuffix(".toml.in")
    include = re.search(r'^include = "([^"]+)"', text, re.M).group(1)
    period = core_period(include)
    for key, value in figures(period).items():
        text = text.replace(f"@{key}@", value)
    left = re.findall(r"@[A-Z_]+@", text)
    if left:
        raise SystemExit(f"{template}: no figure for {' '.join(sorted(set(left)))}")
    lines = text.split("\n", 1)
    note = f"# Written by scripts/write_configs.py from {template.relative_to(ROOT)} and a core_clk period of {period} ns"
    return name, period, lines[0] + "\n" + note + "\n" + lines[1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", action="store_true", help="fail if a configuration or SDC is out of date")
    parser.add_argument("--root", default=str(ROOT), help="tree to check, for the bad case")
    args = parser.parse_args()
    tree = pathlib.Path(args.root)

    periods = set()
    stale = []
    for template in sorted(TEMPLATES.glob("*.toml.in")):
        name, period, text = render(template)
        if "sky130" not in name:
            periods.add(period)
        path = tree / "signoff" / f"{name}.toml"
        if args.check:
            if not path.exists() or path.read_text() != text:
                stale.append(f"signoff/{name}.toml")
        else:
            path.write_text(text)
            print(f"wrote signoff/{name}.toml")

    if len(periods) != 1:
        print(f"FAIL the IHP levels' limits give core_clk periods {sorted(periods)}")
        return 1
    period = periods.pop()
    failed = False
    for sdc in SDC_FILES:
        found = SDC_PERIOD.findall((tree / sdc).read_text())
        if found != [f"{period}"]:
            print(f"FAIL {sdc}: core_period {found or 'missing'}, the limits give {period}")
            failed = True
        else:
            print(f"pass {sdc}: core_period {period}")
    if stale:
        print("FAIL stale: " + " ".join(stale) + " (run scripts/write_configs.py)")
        failed = True
    elif args.check:
        print(f"pass every configuration is written from a core_clk period of {period} ns")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
