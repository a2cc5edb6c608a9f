"""Antenna ratios from the strict deck's report: the worst nets on the die and those of a list of nets."""

import argparse
import collections
import sys

import klayout.db as db
import klayout.rdb as rdb

from def_reader import ReadError, read_def, read_lefs

RATIO_CATEGORY = "Ratio"
METAL = "sum_m1_tm2"
VIA = "sum_v1_tv2"
BUCKET = 20.0
# DEF orientations as klayout's fixpoint transformations, matching def_reader.transform
ORIENTATIONS = {"N": db.DTrans.R0, "W": db.DTrans.R90, "S": db.DTrans.R180, "E": db.DTrans.R270,
                "FS": db.DTrans.M0, "FW": db.DTrans.M45, "FN": db.DTrans.M90, "FE": db.DTrans.M135}
GDS_LAYERS = {"activ": (1, 0), "poly": (5, 0), "cont": (6, 0), "metal1": (8, 0)}


class Grid:
    """Boxes in buckets of BUCKET um, for lookups by point or box."""

    def __init__(self):
        self.buckets = collections.defaultdict(list)

    def keys(self, box):
        for x in range(int(box.left // BUCKET), int(box.right // BUCKET) + 1):
            for y in range(int(box.bottom // BUCKET), int(box.top // BUCKET) + 1):
                yield x, y

    def add(self, box, value):
        for key in self.keys(box):
            self.buckets[key].append((box, value))

    def find(self, box):
        seen = set()
        for key in self.keys(box):
            for found, value in self.buckets.get(key, ()):
                if id(value) not in seen and found.overlaps(box):
                    seen.add(id(value))
                    yield value


class Gates:
    """Gate areas of each input pin of the kit's cells, in the cell's own frame (um)."""

    def __init__(self, gds, macros):
        self.layout = db.Layout()
        self.layout.read(gds)
        self.macros = macros
        self.memo = {}

    def __contains__(self, master):
        return self.layout.cell(master) is not None and master in self.macros

    def region(self, cell, name):
        index = self.layout.find_layer(*GDS_LAYERS[name])
        return db.Region(cell.begin_shapes_rec(index)) if index is not None else db.Region()

    def pins(self, master):
        if master in self.memo:
            return self.memo[master]
        cell = self.layout.cell(master)
        activ, poly = self.region(cell, "activ"), self.region(cell, "poly").merged()
        cont, metal1 = self.region(cell, "cont"), self.region(cell, "metal1").merged()
        scale = 1 / self.layout.dbu
        found = {}
        for pin, data in self.macros[master]["pins"].items():
            if data["direction"] not in ("INPUT", "INOUT") or data["use"] not in ("SIGNAL", "CLOCK"):
                continue
            shapes = db.Region()
            for port in data["ports"]:
                for layer, x0, y0, x1, y1 in port:
                    if layer == "Metal1":
                        shapes.insert(db.Box(int(round(float(x0) * scale)), int(round(float(y0) * scale)),
                                             int(round(float(x1) * scale)), int(round(float(y1) * scale))))
            # Pin metal, its contacts, the poly that they land on, and that poly's gates
            contacts = cont.interacting(metal1.interacting(shapes))
            gates = (poly.interacting(contacts) & activ).merged()
            found[pin] = [polygon.to_dtype(self.layout.dbu).bbox() for polygon in gates.each()]
        self.memo[master] = found
        return found


class Placed:
    """A DEF's cells in um, indexed by place, with each input's net."""

    def __init__(self, path, macros, gates):
        self.design = read_def(path)
        self.units = self.design.units
        self.gates = gates
        self.grid = Grid()
        self.trans = {}
        for name, component in self.design.components.items():
            master = macros.get(component["master"])
            if component["x"] is None or master is None or master["size"] is None:
                continue
            rotation = db.DTrans(ORIENTATIONS[component["orient"]], 0, 0)
            outline = rotation * db.DBox(0, 0, float(master["size"][0]), float(master["size"][1]))
            shift = db.DVector(component["x"] / self.units - outline.left, component["y"] / self.units - outline.bottom)
            trans = db.DTrans(shift) * rotation
            self.trans[name] = trans
            self.grid.add(trans * db.DBox(0, 0, float(master["size"][0]), float(master["size"][1])), name)
        self.net_of = {}
        for net, connections in self.design.nets.items():
            for instance, pin in connections:
                self.net_of[(instance, pin)] = net

    def pin_gates(self, instance, pin):
        master = self.design.components[instance]["master"]
        if master not in self.gates or instance not in self.trans:
            return None
        return [self.trans[instance] * box for box in self.gates.pins(master).get(pin, [])]

    def name(self, box):
        """Instance, pin and net of a gate area given in this DEF's frame."""
        macros = []
        for instance in self.grid.find(box):
            master = self.design.components[instance]["master"]
            if master not in self.gates:
                macros.append(instance)
                continue
            local = self.trans[instance].inverted() * box
            for pin, boxes in self.gates.pins(master).items():
                if any(gate.overlaps(local) for gate in boxes):
                    return instance, pin, self.net_of.get((instance, pin))
        if macros:
            return macros[0], None, None
        return None, None, None


def read_report(path):
    database = rdb.ReportDatabase("")
    database.load(path)
    counts = {category.name(): category.num_items() for category in database.each_category()}
    if RATIO_CATEGORY not in counts:
        raise ReadError(f"{path} has no category {RATIO_CATEGORY}: not written by the strict copy of the deck")

    # Die placements of each report cell
    placements = {}

    def placed(cell_id):
        if cell_id in placements:
            return placements[cell_id]
        cell = database.cell_by_id(cell_id)
        found = []
        if cell.name() == database.top_cell_name:
            found = [db.DCplxTrans()]
        for reference in cell.each_reference():
            for above in placed(reference.parent_cell_id):
                found.append(above * reference.trans)
        placements[cell_id] = found
        return found

    ratio_id = database.category_by_path(RATIO_CATEGORY).rdb_id()
    items = []
    violations = collections.defaultdict(list)
    for item in database.each_item():
        cell = database.cell_by_id(item.cell_id())
        box = None
        values = {}
        for value in item.each_value():
            if value.is_polygon():
                box = value.polygon().bbox()
            elif value.is_box():
                box = value.box()
            elif value.tag_id and value.is_float():
                values[database.tag_name(value.tag_id)] = value.float()
        if item.category_id() != ratio_id:
            category = database.category_by_id(item.category_id()).name()
            violations[category].append((cell.name(), box, placed(item.cell_id())))
            continue
        if box is None or METAL not in values or VIA not in values:
            raise ReadError(f"{path}: an item of {RATIO_CATEGORY} has no shape, {METAL} or {VIA}")
        items.append({"cell": cell.name(), "box": box, "values": values, "placements": placed(item.cell_id())})
    return database.top_cell_name, counts, violations, items


def read_net_list(path, column):
    lines = [line.rstrip("\n") for line in open(path) if line.strip() and not line.startswith("#")]
    if lines and "\t" in lines[0]:
        header = lines[0].split("\t")
        if column not in header:
            raise ReadError(f"{path} has no column {column}")
        position = header.index(column)
        names = [line.split("\t")[position].strip() for line in lines[1:]]
    else:
        names = [line.strip() for line in lines]
    unique = []
    for name in names:
        if name and name != "-" and name not in unique:
            unique.append(name)
    return unique


def find_net(design, name):
    if name in design.nets:
        return name
    plain = {net.replace("\\", ""): net for net in design.nets}
    return plain.get(name.replace("\\", ""))


def where(item):
    first = item["placements"][0] * item["box"].center() if item["placements"] else item["box"].center()
    return f"{first.x:.2f} {first.y:.2f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="the strict deck's .lyrdb")
    parser.add_argument("--def", dest="def_file", required=True, help="the top's DEF, for net names")
    parser.add_argument("--partition", nargs="*", default=[], help="CELL=DEF of a partition placed in the top")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of the cells and partitions")
    parser.add_argument("--cell-gds", required=True, help="the kit's cell layouts, for the gates of each pin")
    parser.add_argument("--nets", help="file of net names to report, one a line, or a table with --column")
    parser.add_argument("--column", default="new_net")
    parser.add_argument("--limit", type=float, default=200.0, help="metal ratio that fails a listed net")
    parser.add_argument("--via-limit", type=float, default=20.0, help="via ratio that fails a listed net")
    parser.add_argument("--floor", type=float, required=True, help="metal ratio from which the report holds a net")
    parser.add_argument("--worst", type=int, default=10)
    args = parser.parse_args()

    try:
        top, counts, violations, items = read_report(args.report)
        macros = read_lefs(args.lef)
        gates = Gates(args.cell_gds, macros)
        designs = {top: Placed(args.def_file, macros, gates)}
        for entry in args.partition:
            cell, _, path = entry.partition("=")
            designs[cell] = Placed(path, macros, gates)
        listed = read_net_list(args.nets, args.column) if args.nets else []
    except (OSError, RuntimeError, ReadError) as error:
        print(f"FAIL  {error}")
        print("ANTENNA RATIOS FAIL")
        return 1

    # Items by net: named where a DEF places the gate, else by cell and ratios
    nets = {}
    for item in items:
        net = instance = pin = None
        if item["cell"] in designs:
            instance, pin, net = designs[item["cell"]].name(item["box"])
        if net:
            key = (item["cell"], net)
            label = net if item["cell"] == top else f"{item['cell']}/{net}"
        else:
            key = (item["cell"], round(item["values"][METAL], 6), round(item["values"][VIA], 6))
            label = f"{instance} ({pin or 'macro input'})" if instance else f"inside {item['cell']}"
        group = nets.setdefault(key, {"label": label, "metal": 0.0, "via": 0.0, "items": [],
                                      "load": f"{instance}/{pin}" if pin else ""})
        group["metal"] = max(group["metal"], item["values"][METAL])
        group["via"] = max(group["via"], item["values"][VIA])
        group["items"].append(item)
    ranked = sorted(nets.values(), key=lambda group: -group["metal"])
    over = [group for group in ranked if group["metal"] >= args.limit or group["via"] >= args.via_limit]

    lines = [f"Strict antenna deck report {args.report}, top cell {top}",
             f"Nets held in the report: {len(nets)} with a metal ratio of {args.floor:g} or more "
             f"(or a via ratio over the floor)", "", "Deck results by rule:"]
    for category, count in counts.items():
        if category != RATIO_CATEGORY:
            lines.append(f"  {category:<22} {count}")
            for cell, box, placements in violations.get(category, [])[:5]:
                point = placements[0] * box.center() if placements and box else None
                lines.append(f"      {cell} at {f'{point.x:.2f} {point.y:.2f}' if point else 'no shape'}")

    lines += ["", f"The {args.worst} worst metal ratios on the die:",
              f"  {'metal':>8} {'via':>7}  {'gates':>5}  {'where (um)':<20} net"]
    for group in ranked[:args.worst]:
        first = group["items"][0]
        copies = len(first["placements"])
        lines.append(f"  {group['metal']:>8.1f} {group['via']:>7.2f}  {len(group['items']):>5}  {where(first):<20} "
                     f"{group['label']}{f' (x{copies})' if copies > 1 else ''}")

    lines += ["", f"Nets at or over a limit ({args.limit:g} metal, {args.via_limit:g} via): {len(over)}"]
    for group in over:
        lines.append(f"  {group['metal']:>8.1f} {group['via']:>7.2f}  {where(group['items'][0]):<20} {group['label']}")

    # Listed nets, found by the gates of their loads
    failures = []
    if args.nets:
        design = designs[top]
        index = Grid()
        for item in items:
            if item["cell"] == top:
                index.add(item["box"], item)
        lines += ["", f"Nets of {args.nets} ({len(listed)}):",
                  f"{'':<5} {'metal':>8} {'via':>7}  {'where (um)':<20} net"]
        for name in listed:
            net = find_net(design.design, name)
            if net is None:
                failures.append(f"net {name} is not in {args.def_file}")
                lines.append(f"{'FAIL':<5} {'':>8} {'':>7}  {'':<20} {name}: not in the DEF")
                continue
            loads = [(instance, pin) for instance, pin in design.design.nets[net] if instance != "PIN"]
            gate_boxes, unplaced = [], []
            for instance, pin in loads:
                boxes = design.pin_gates(instance, pin)
                if boxes:
                    gate_boxes += boxes
                elif boxes is None:
                    unplaced.append(f"{instance}/{pin}")
            found = [item for box in gate_boxes for item in index.find(box)]
            location = f"{gate_boxes[0].center().x:.2f} {gate_boxes[0].center().y:.2f}" if gate_boxes else ""
            if found:
                metal = max(item["values"][METAL] for item in found)
                via = max(item["values"][VIA] for item in found)
                verdict = "FAIL" if metal >= args.limit or via >= args.via_limit else "ok"
                lines.append(f"{verdict:<5} {metal:>8.1f} {via:>7.2f}  {location:<20} {net}")
                if verdict == "FAIL":
                    failures.append(f"net {net}: metal ratio {metal:.1f}, via ratio {via:.2f}")
            elif gate_boxes:
                lines.append(f"{'ok':<5} {'<' + format(args.floor, 'g'):>8} {'':>7}  {location:<20} {net}")
            elif not loads or not unplaced:
                lines.append(f"{'ok':<5} {'-':>8} {'':>7}  {'':<20} {net}: no gate on the net")
            else:
                failures.append(f"net {net}: no gate found at its loads {' '.join(unplaced[:4])}")
                lines.append(f"{'FAIL':<5} {'?':>8} {'':>7}  {'':<20} {net}: loads {' '.join(unplaced[:4])} not in "
                             "the kit's cells")

    verdict = "ANTENNA RATIOS FAIL" if failures else "ANTENNA RATIOS PASS"
    lines += [""] + [f"FAIL  {failure}" for failure in failures] + [verdict]
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
