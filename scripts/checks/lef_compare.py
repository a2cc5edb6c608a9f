"""Abstract of a level against a reference release: size, pins, their directions, layers and shapes."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "handoff"))
from def_reader import ReadError  # noqa: E402
from release_lef import outline_row, partition_pins, plain, top_pins  # noqa: E402

SUPPLY_USES = ("POWER", "GROUND")


class LefError(Exception):
    pass


def read_abstract(path):
    macros = {}
    macro = pin = layer = None
    in_obs = False
    with open(path) as text:
        for number, line in enumerate(text, 1):
            fields = line.split()
            if not fields:
                continue
            head = fields[0]
            if head == "MACRO":
                macro = {"size": None, "pins": {}}
                macros[fields[1]] = macro
            elif macro is None:
                continue
            elif head == "SIZE":
                macro["size"] = (fields[1], fields[3])
            elif head == "OBS":
                in_obs = True
            elif head == "PIN":
                pin = {"direction": None, "use": None, "shapes": []}
                macro["pins"][fields[1]] = pin
                in_obs = False
            elif head == "END" and len(fields) > 1 and pin is not None and fields[1] in macro["pins"]:
                pin = None
            elif head == "END" and len(fields) == 1 and in_obs:
                in_obs = False
            elif in_obs:
                continue
            elif pin is not None and head == "DIRECTION":
                pin["direction"] = fields[1]
            elif pin is not None and head == "USE":
                pin["use"] = fields[1]
            elif pin is not None and head == "LAYER":
                layer = fields[1]
            elif pin is not None and head == "RECT":
                if layer is None or len(fields) < 5:
                    raise LefError("%s:%d: unreadable shape: %s" % (path, number, line.strip()))
                pin["shapes"].append((layer,) + tuple("%.3f" % float(value) for value in fields[1:5]))
    if not macros:
        raise LefError("%s holds no MACRO" % path)
    return macros


def table_abstract(folder, level, name):
    """The abstract that a release's outline tables give: the partition's abstract table and size, or
    the top's die and its pins placed on it, as the abstract writer takes them from the DEF."""
    folder = Path(folder)
    if level == "partition":
        box, pins = outline_row(folder, "abstract"), partition_pins(folder)
    else:
        box, pins = outline_row(folder, "die"), top_pins(folder)
    macro = {"size": (plain(box[2] - box[0]), plain(box[3] - box[1])), "pins": {}}
    for pin, entry in pins.items():
        macro["pins"][pin] = {"direction": entry["direction"], "use": entry["use"],
                              "shapes": [(layer,) + tuple("%.3f" % value for value in rest)
                                         for layer, *rest in entry["shapes"]]}
    return {name: macro}


def compare(reference, candidate, name):
    failures = []
    if name not in reference or name not in candidate:
        return ["macro %s is missing from %s" % (name, "the reference" if name not in reference else "the abstract")]
    old, new = reference[name], candidate[name]
    if old["size"] != new["size"]:
        failures.append("size %s x %s, release has %s x %s" % (new["size"] + old["size"]))
    for pin in sorted(set(old["pins"]) | set(new["pins"])):
        if pin not in new["pins"]:
            failures.append("pin %s is missing" % pin)
        elif pin not in old["pins"]:
            failures.append("pin %s is new" % pin)
        else:
            for item in ("direction", "use"):
                if old["pins"][pin][item] != new["pins"][pin][item]:
                    failures.append("pin %s %s %s, release has %s" % (pin, item, new["pins"][pin][item],
                                                                      old["pins"][pin][item]))
            if sorted(old["pins"][pin]["shapes"]) != sorted(new["pins"][pin]["shapes"]):
                failures.append("pin %s shapes %s, release has %s" % (pin, sorted(new["pins"][pin]["shapes"])[:2],
                                                                      sorted(old["pins"][pin]["shapes"])[:2]))
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--reference", help="the release's LEF")
    source.add_argument("--tables", help="folder of the release's outline tables of the level")
    parser.add_argument("--level", choices=("partition", "top"), help="kind of level, with --tables")
    parser.add_argument("--lef", required=True, help="the LEF to check")
    parser.add_argument("--macro", required=True)
    args = parser.parse_args()
    if args.tables and not args.level:
        parser.error("--tables needs --level")
    try:
        if args.tables:
            reference = table_abstract(args.tables, args.level, args.macro)
        else:
            reference = read_abstract(args.reference)
        candidate = read_abstract(args.lef)
    except (OSError, LefError, ReadError, ValueError, IndexError) as error:
        print("FAIL  %s" % error)
        return 1
    # Supply pins come from the power grid where the tables hold signal pins alone
    signal_only = args.tables and args.macro in candidate and not any(
        pin["use"] in SUPPLY_USES for pin in reference[args.macro]["pins"].values())
    if signal_only:
        candidate[args.macro]["pins"] = {name: pin for name, pin in candidate[args.macro]["pins"].items()
                                         if pin["use"] not in SUPPLY_USES}
    failures = compare(reference, candidate, args.macro)
    pins = len(candidate.get(args.macro, {}).get("pins", {}))
    for failure in failures[:20]:
        print("FAIL  %s" % failure)
    if len(failures) > 20:
        print("FAIL  and %d more differences" % (len(failures) - 20))
    if failures:
        print("LEF COMPARE FAIL %s" % args.macro)
        return 1
    size = candidate[args.macro]["size"]
    print("PASS  %s: size %s x %s and %d pins with their directions, layers and shapes as in %s"
          % (args.macro, size[0], size[1], pins, args.reference or args.tables))
    if signal_only:
        print("note  supply pins not compared: the tables hold signal pins only")
    print("LEF COMPARE PASS %s" % args.macro)
    return 0


if __name__ == "__main__":
    sys.exit(main())
