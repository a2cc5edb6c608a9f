"""Abstract of a level against a reference release: size, pins, their directions, layers and shapes."""

import argparse
import re
import sys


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
    parser.add_argument("--reference", required=True, help="the release's LEF")
    parser.add_argument("--lef", required=True, help="the LEF to check")
    parser.add_argument("--macro", required=True)
    args = parser.parse_args()
    try:
        reference = read_abstract(args.reference)
        candidate = read_abstract(args.lef)
    except (OSError, LefError) as error:
        print("FAIL  %s" % error)
        return 1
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
          % (args.macro, size[0], size[1], pins, args.reference))
    print("LEF COMPARE PASS %s" % args.macro)
    return 0


if __name__ == "__main__":
    sys.exit(main())
