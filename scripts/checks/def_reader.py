"""Strict readers of placed or routed DEF files and of LEF macros, for the outline and spares checks."""

import re
from decimal import Decimal

ORIENTS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
SECTIONS = ("VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "SPECIALNETS", "NETS", "BLOCKAGES",
            "REGIONS", "GROUPS", "FILLS", "PROPERTYDEFINITIONS", "STYLES", "PINPROPERTIES", "SCANCHAINS")
STATEMENTS = ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW", "TRACKS",
              "GCELLGRID", "TECHNOLOGY")


class ReadError(Exception):
    pass


def microns(value, units):
    """A DEF or LEF coordinate as an exact decimal string in um, with at least three places."""
    number = (Decimal(value) / Decimal(units)).normalize()
    places = max(3, -number.as_tuple().exponent)
    return f"{number:.{places}f}"


def transform(x, y, orient):
    """A point of a pin or cell shape turned by a DEF orientation about its origin."""
    return {"N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
            "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x)}[orient]


class Design:
    def __init__(self, path):
        self.path = path
        self.name = None
        self.units = None
        self.die = None
        self.rows = []
        self.tracks = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.net_uses = {}
        self.sections = set()

    def fail(self, message):
        raise ReadError(f"{self.path}: {message}")


def read_def(path, sections=("COMPONENTS", "PINS", "NETS")):
    """Header, rows, tracks and the named sections of a DEF. Every other section must be
    well formed but is not read; an entry or statement that is not understood stops the reader."""
    design = Design(path)
    try:
        text = open(path).read()
    except OSError as error:
        raise ReadError(f"{path}: {error.strerror}")
    position = 0
    length = len(text)
    statement = re.compile(r"\s*(#[^\n]*\n|[A-Z]+)")
    while position < length:
        match = statement.match(text, position)
        if not match:
            if text[position:].strip() == "":
                break
            design.fail("unreadable text at offset %d: %r" % (position, text[position:position + 60]))
        keyword = match.group(1)
        if keyword.startswith("#"):
            position = match.end()
            continue
        if keyword == "END":
            end = text.find("\n", match.end())
            line = text[match.start():end if end >= 0 else length].split()
            if line == ["END", "DESIGN"]:
                design.sections.add("END DESIGN")
                break
            design.fail("unexpected %s" % " ".join(line))
        if keyword in SECTIONS:
            closing = re.compile(r"^\s*END %s\s*$" % keyword, re.M)
            end = closing.search(text, match.end())
            if not end:
                design.fail(f"section {keyword} has no END")
            head_end = text.find(";", match.end())
            body = text[head_end + 1:end.start()]
            if keyword in sections:
                declared = text[match.end():head_end].split()
                count = int(declared[0]) if declared and declared[0].isdigit() else None
                read_section(design, keyword, body, count)
            design.sections.add(keyword)
            position = end.end()
            continue
        if keyword in STATEMENTS:
            end = text.find(";", match.end())
            if end < 0:
                design.fail(f"{keyword} statement has no end")
            if keyword == "UNITS":
                # UNITS DISTANCE MICRONS n ;
                words = text[match.end():end].split()
                if words[:2] != ["DISTANCE", "MICRONS"] or len(words) != 3:
                    design.fail("unreadable UNITS statement")
                design.units = int(words[2])
            elif keyword == "DESIGN":
                design.name = text[match.end():end].strip()
            elif keyword == "DIEAREA":
                values = re.fullmatch(r"\s*\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s*", text[match.end():end])
                if not values:
                    design.fail("DIEAREA is not a rectangle")
                design.die = tuple(int(v) for v in values.groups())
            elif keyword == "ROW":
                row = re.fullmatch(r"\s*(\S+) (\S+) (-?\d+) (-?\d+) (\S+)(?: DO (\d+) BY (\d+)(?: STEP (\d+) (\d+))?)?\s*",
                                   text[match.end():end])
                if not row or row.group(5) not in ORIENTS:
                    design.fail("unreadable ROW %s" % text[match.end():end].strip())
                name, site, x, y, orient, count_x, count_y, step_x, step_y = row.groups()
                count_x, count_y = int(count_x or 1), int(count_y or 1)
                step_x, step_y = int(step_x or 0), int(step_y or 0)
                design.rows.append({"name": name, "site": site, "x": int(x), "y": int(y), "orient": orient,
                                    "count_x": count_x, "count_y": count_y, "step_x": step_x, "step_y": step_y})
            elif keyword == "TRACKS":
                track = re.fullmatch(r"\s*([XY]) (-?\d+) DO (\d+) STEP (\d+)(?: MASK \d+(?: SAMEMASK)?)? LAYER (.+?)\s*",
                                     text[match.end():end])
                if not track:
                    design.fail("unreadable TRACKS %s" % text[match.end():end].strip())
                axis, start, count, step, layers = track.groups()
                for layer in layers.split():
                    design.tracks.append({"axis": axis, "start": int(start), "count": int(count),
                                          "step": int(step), "layer": layer})
            position = end + 1
            continue
        design.fail(f"unknown statement {keyword}")
    if "END DESIGN" not in design.sections:
        design.fail("no END DESIGN")
    if design.units is None or design.die is None:
        design.fail("no UNITS or DIEAREA")
    missing = [s for s in sections if s not in design.sections]
    if missing:
        design.fail("no %s section" % ", ".join(missing))
    return design


def entries(design, section, body, count):
    """The '- name ...' entries of a section, each without its closing semicolon."""
    parts = body.split(";")
    if parts and parts[-1].strip() == "":
        parts.pop()
    found = []
    for part in parts:
        part = part.strip()
        if not part.startswith("- "):
            design.fail(f"{section}: unreadable entry {part[:80]!r}")
        found.append(part[2:])
    if count is not None and count != len(found):
        design.fail(f"{section} declares {count} entries and holds {len(found)}")
    return found


def read_section(design, section, body, count):
    if section == "COMPONENTS":
        for entry in entries(design, section, body, count):
            read_component(design, entry)
    elif section == "PINS":
        for entry in entries(design, section, body, count):
            read_pin(design, entry)
    elif section == "NETS":
        connections = re.compile(r"(\S+)((?:\s*\(\s*\S+\s+\S+(?:\s+\+\s+SYNTHESIZED)?\s*\))*)\s*(\+.*)?", re.S)
        pair = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\+\s+SYNTHESIZED)?\s*\)")
        for entry in entries(design, section, body, count):
            match = connections.fullmatch(entry)
            if not match:
                design.fail("NETS: unreadable net %r" % entry[:80])
            name = match.group(1)
            if name in design.nets:
                design.fail(f"net {name} given twice")
            design.nets[name] = pair.findall(match.group(2))
            use = re.search(r"\+\s+USE\s+(\w+)", match.group(3) or "")
            if use:
                design.net_uses[name] = use.group(1)


def options(text):
    """The '+ KEYWORD words' options of an entry, in order."""
    found = []
    for part in re.split(r"(?:^|\s)\+\s", " " + text):
        part = part.strip()
        if part:
            words = part.split()
            found.append((words[0], words[1:]))
    return found


def read_component(design, entry):
    head, _, rest = entry.partition("+")
    words = head.split()
    if len(words) != 2:
        design.fail(f"COMPONENTS: unreadable entry {entry[:80]!r}")
    name, master = words
    component = {"master": master, "status": "UNPLACED", "x": None, "y": None, "orient": None,
                 "halo": None, "source": None}
    for keyword, values in options("+" + rest if rest else ""):
        if keyword in ("PLACED", "FIXED", "COVER"):
            if len(values) != 5 or values[0] != "(" or values[3] != ")" or values[4] not in ORIENTS:
                design.fail(f"component {name}: unreadable placement")
            component.update(status=keyword, x=int(values[1]), y=int(values[2]), orient=values[4])
        elif keyword == "UNPLACED":
            component["status"] = "UNPLACED"
        elif keyword == "SOURCE" and len(values) == 1:
            component["source"] = values[0]
        elif keyword == "HALO":
            numbers = values[1:] if values[:1] == ["SOFT"] else values
            if len(numbers) != 4:
                design.fail(f"component {name}: unreadable halo")
            component["halo"] = tuple(int(v) for v in numbers)
        elif keyword in ("WEIGHT", "REGION", "EEQMASTER", "PROPERTY", "ROUTEHALO", "MASKSHIFT"):
            component.setdefault("other", []).append((keyword, values))
        else:
            design.fail(f"component {name}: unknown option {keyword}")
    if name in design.components:
        design.fail(f"component {name} given twice")
    design.components[name] = component


def read_pin(design, entry):
    words = entry.split(None, 1)
    name = words[0]
    pin = {"net": None, "special": False, "direction": None, "use": None, "ports": []}
    port = None

    def current():
        nonlocal port
        if port is None:
            port = {"shapes": [], "status": None, "x": None, "y": None, "orient": None}
            pin["ports"].append(port)
        return port

    for keyword, values in options(words[1] if len(words) > 1 else ""):
        if keyword == "NET" and len(values) == 1:
            pin["net"] = values[0]
        elif keyword == "SPECIAL" and not values:
            pin["special"] = True
        elif keyword == "DIRECTION" and len(values) == 1:
            pin["direction"] = values[0]
        elif keyword == "USE" and len(values) == 1:
            pin["use"] = values[0]
        elif keyword == "PORT" and not values:
            port = None
            current()
        elif keyword == "LAYER":
            shape = re.fullmatch(r"(\S+)(?: MASK \d+)?(?: (?:SPACING|DESIGNRULEWIDTH) \d+)? "
                                 r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", " ".join(values))
            if not shape:
                design.fail(f"pin {name}: unreadable shape LAYER {' '.join(values)}")
            layer = shape.group(1)
            x0, y0, x1, y1 = (int(v) for v in shape.groups()[1:])
            current()["shapes"].append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
        elif keyword in ("PLACED", "FIXED", "COVER"):
            if len(values) != 5 or values[0] != "(" or values[3] != ")" or values[4] not in ORIENTS:
                design.fail(f"pin {name}: unreadable placement")
            current().update(status=keyword, x=int(values[1]), y=int(values[2]), orient=values[4])
        else:
            design.fail(f"pin {name}: unknown or unreadable option {keyword} {' '.join(values)}".rstrip())
    if pin["net"] is None:
        design.fail(f"pin {name} names no net")
    if name in design.pins:
        design.fail(f"pin {name} given twice")
    design.pins[name] = pin


# LEF macros: statements that a macro, pin or port may hold, and those read
MACRO_WORDS = ("CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE", "PROPERTY", "SOURCE", "EEQ", "LEQ",
               "FIXEDMASK", "DENSITY")
PIN_WORDS = ("DIRECTION", "USE", "SHAPE", "NETEXPR", "MUSTJOIN", "TAPERRULE", "SUPPLYSENSITIVITY",
             "GROUNDSENSITIVITY", "PROPERTY")
SHAPE_WORDS = ("LAYER", "RECT", "POLYGON", "VIA", "WIDTH", "CLASS")


class Library(dict):
    """LEF macros by name, with the sizes of the sites beside them."""

    def __init__(self):
        super().__init__()
        self.sites = {}


def read_lefs(paths):
    """Macros of LEF files by name: class, subclass, size and pins with direction, use and port shapes,
    and the sites' sizes. A statement inside a macro that is not known stops the reader."""
    macros = Library()
    for path in paths:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            raise ReadError(f"{path}: {error.strerror}")
        macro = None
        pin = None
        port = None
        obs = False
        layer = None
        pending = ""
        site = None
        for number, line in enumerate(lines, 1):
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            if macro is None:
                words = line.split()
                if words[0] == "MACRO" and len(words) == 2:
                    macro = {"name": words[1], "class": None, "subclass": None, "size": None, "pins": {}}
                elif words[0] == "SITE" and len(words) == 2:
                    site = words[1]
                elif site and words[0] == "SIZE" and len(words) == 5 and words[2] == "BY":
                    macros.sites[site] = (Decimal(words[1]), Decimal(words[3]))
                elif site and words == ["END", site]:
                    site = None
                continue
            if pending:
                line = pending + " " + line
                pending = ""
            words = line.split()
            where = f"{path}:{number}"
            if words[0] == "END":
                if pin is not None and port is not None and len(words) == 1:
                    port = None
                elif obs and len(words) == 1:
                    obs = False
                elif pin is not None and words[1:] == [pin["name"]]:
                    pin = None
                elif pin is None and words[1:] == [macro["name"]]:
                    macros[macro["name"]] = macro
                    macro = None
                else:
                    raise ReadError(f"{where}: unexpected {line}")
                continue
            if words[0] == "PIN" and pin is None and len(words) == 2:
                pin = {"name": words[1], "direction": None, "use": "SIGNAL", "ports": []}
                macro["pins"][words[1]] = pin
                continue
            if words[0] == "PORT" and pin is not None and port is None and len(words) == 1:
                port = []
                pin["ports"].append(port)
                layer = None
                continue
            if words[0] == "OBS" and pin is None and len(words) == 1:
                obs = True
                continue
            if not line.endswith(";"):
                pending = line
                continue
            words = line.rstrip(";").split()
            if port is not None or obs:
                if words[0] not in SHAPE_WORDS:
                    raise ReadError(f"{where}: unknown shape statement {line}")
                if port is not None and words[0] == "LAYER":
                    layer = words[1]
                elif port is not None and words[0] == "RECT":
                    values = [v for v in words[1:] if v not in ("MASK",)]
                    if len(values) != 4 or layer is None:
                        raise ReadError(f"{where}: unreadable RECT")
                    x0, y0, x1, y1 = (Decimal(v) for v in values)
                    port.append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
                elif port is not None and words[0] in ("POLYGON", "VIA"):
                    raise ReadError(f"{where}: {words[0]} in a pin port is not read")
                continue
            if pin is not None:
                if words[0] == "DIRECTION":
                    pin["direction"] = words[1]
                elif words[0] == "USE":
                    pin["use"] = words[1]
                elif words[0] not in PIN_WORDS and not words[0].startswith("ANTENNA"):
                    raise ReadError(f"{where}: unknown pin statement {line}")
                continue
            if words[0] == "CLASS":
                macro["class"] = words[1]
                macro["subclass"] = words[2] if len(words) > 2 else None
            elif words[0] == "SIZE":
                if len(words) != 4 or words[2] != "BY":
                    raise ReadError(f"{where}: unreadable SIZE")
                macro["size"] = (Decimal(words[1]), Decimal(words[3]))
            elif words[0] not in MACRO_WORDS:
                raise ReadError(f"{where}: unknown macro statement {line}")
        if macro is not None:
            raise ReadError(f"{path}: macro {macro['name']} has no END")
    return macros


def cell_box(design, macros, name):
    """A placed instance's outline in DEF units."""
    component = design.components[name]
    master = macros.get(component["master"])
    if master is None or master["size"] is None:
        design.fail(f"{name}: master {component['master']} has no LEF size")
    if component["x"] is None:
        design.fail(f"{name} is not placed")
    width = int(master["size"][0] * design.units)
    height = int(master["size"][1] * design.units)
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)
