import argparse
import fnmatch
import re
import sys
from collections import Counter, defaultdict

import klayout.db as db

# signal pins of each edge, as the floorplan places them
EDGE_PINS = [
    ("notch top", ["adc_sum*", "adc_diff*"]),
    ("notch right", ["clk_adc", "rst_adc_n", "adc_sign", "adc_ctrl*"]),
    ("top", ["clk_core", "rst_core_n", "clk_apb", "rst_apb_n", "scan_en", "test_mode", "scan_in*", "scan_out*",
             "sched_*", "apb_*"]),
    ("right", ["rpt_*"]),
]
ADC_EDGES = ("notch top", "notch right")
BLOCK_LAYERS = ["li1", "met1", "met2", "met3", "met4"]
CUT_LAYERS = ["mcon", "via", "via2", "via3"]
SUPPLY_LAYER = "met4"

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", required=True)
parser.add_argument("--gds", required=True)
parser.add_argument("--netlist", required=True)
parser.add_argument("--pg-netlist", required=True)
parser.add_argument("--cell-lefs", required=True, help="kit cell and SRAM LEF files, space separated")
parser.add_argument("--srams", required=True, help="SRAM master names, space separated")
parser.add_argument("--settings", required=True)
parser.add_argument("--report", required=True)
args = parser.parse_args()

results = []


def verdict(item, faults, detail):
    if faults:
        shown = "; ".join(faults[:6]) + (" ..." if len(faults) > 6 else "")
        results.append((False, f"FAIL {item}: {len(faults)} faults: {shown}", faults))
    else:
        results.append((True, f"PASS {item}: {detail}", []))


def finish():
    failed = sum(1 for passed, _, _ in results if not passed)
    summary = (f"ABSTRACT FAIL: {failed} of {len(results)} checks" if failed
               else f"ABSTRACT PASS: all {len(results)} checks")
    with open(args.report, "w") as report:
        for passed, line, faults in results:
            print(line)
            report.write(line + "\n")
            for fault in faults:
                report.write(f"fault {fault}\n")
        print(summary)
        report.write(summary + "\n")
    sys.exit(1 if failed else 0)


def settings_value(name):
    with open(args.settings) as channel:
        match = re.search(rf"^set {name} (\{{[^}}]*\}}|\S+)", channel.read(), re.M)
    if not match:
        raise SystemExit(f"FAIL settings: no {name} in {args.settings}")
    return match.group(1).strip("{}").split()


# lef
def read_lef(path, units):
    macros = {}
    macro = pin = shapes = None
    layer = None
    pending = None
    with open(path) as channel:
        for raw in channel:
            line = raw.split("#", 1)[0].strip()
            if not line:
                continue
            if pending is not None:
                pending += " " + line
                if ";" not in line:
                    continue
                line, pending = pending, None
            words = line.replace(";", " ").split()
            key = words[0]
            if key in ("RECT", "POLYGON") and ";" not in line:
                pending = line
                continue
            if key == "MACRO":
                macro = {"name": words[1], "pins": {}, "obs": [], "size": None, "origin": (0, 0), "foreign": None,
                         "class": None}
                macros[words[1]] = macro
            elif macro is None:
                continue
            elif key == "END" and len(words) > 1 and words[1] == macro["name"] and pin is None:
                macro = None
            elif key == "SIZE" and pin is None:
                macro["size"] = (units(words[1]), units(words[3]))
            elif key == "ORIGIN" and pin is None:
                macro["origin"] = (units(words[1]), units(words[2]))
            elif key == "FOREIGN":
                macro["foreign"] = words[1]
            elif key == "CLASS" and pin is None:
                macro["class"] = words[1]
            elif key == "PIN" and pin is None and shapes is None:
                pin = {"direction": None, "use": "SIGNAL", "shapes": []}
                macro["pins"][words[1]] = pin
            elif key == "DIRECTION" and pin is not None:
                pin["direction"] = words[1]
            elif key == "USE" and pin is not None:
                pin["use"] = words[1]
            elif key == "PORT" and pin is not None:
                shapes = pin["shapes"]
                layer = None
            elif key == "OBS":
                shapes = macro["obs"]
                layer = None
            elif key == "LAYER" and shapes is not None:
                layer = words[1]
            elif key in ("RECT", "POLYGON") and shapes is not None:
                numbers = [word for word in words[1:] if word != "MASK"]
                if words[1] == "MASK":
                    numbers = numbers[1:]
                points = [units(value) for value in numbers]
                if key == "RECT":
                    shape = db.Polygon(db.Box(*points))
                else:
                    shape = db.Polygon([db.Point(points[k], points[k + 1]) for k in range(0, len(points), 2)])
                shapes.append((layer, shape))
            elif key == "END" and len(words) == 1 and shapes is not None:
                shapes = None
            elif key == "END" and pin is not None and len(words) > 1:
                pin = None
    return macros


# def
DEF_TRANSFORMS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_def(path, sram_masters):
    design = {"srams": [], "pins": {}, "components": set()}
    section = None
    statement = ""
    with open(path) as channel:
        for raw in channel:
            line = raw.strip()
            if section is None:
                if line.startswith("DESIGN "):
                    design["name"] = line.split()[1]
                elif line.startswith("UNITS DISTANCE MICRONS"):
                    design["dbu"] = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    values = [int(value) for value in re.findall(r"-?\d+", line)]
                    points = [db.Point(values[k], values[k + 1]) for k in range(0, len(values), 2)]
                    if len(points) == 2:
                        design["die"] = db.Polygon(db.Box(points[0], points[1]))
                    else:
                        design["die"] = db.Polygon(points)
                elif line.startswith("COMPONENTS "):
                    section = "COMPONENTS"
                elif line.startswith("PINS "):
                    section = "PINS"
                continue
            if line.startswith("END " + section):
                section = None
                continue
            statement += " " + line
            if not line.endswith(";"):
                continue
            text, statement = statement.strip(), ""
            if section == "COMPONENTS":
                words = text.split()
                name = unescape(words[1])
                design["components"].add(name)
                if words[2] in sram_masters:
                    place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", text)
                    design["srams"].append((name, words[2], int(place.group(1)), int(place.group(2)), place.group(3)))
            else:
                design["pins"][unescape(text.split()[1])] = def_pin(text)
    return design


def def_pin(text):
    pin = {"direction": None, "use": "SIGNAL", "net": None, "shapes": []}
    words = text.split()
    for k, word in enumerate(words):
        if word == "+" and k + 2 < len(words) and words[k + 1] == "DIRECTION":
            pin["direction"] = words[k + 2]
        elif word == "+" and k + 2 < len(words) and words[k + 1] == "USE":
            pin["use"] = words[k + 2]
        elif word == "+" and k + 2 < len(words) and words[k + 1] == "NET":
            pin["net"] = words[k + 2]
    for port in re.split(r"\+ PORT\b", text)[1:] if "+ PORT" in text else [text]:
        rects = re.findall(r"\+ LAYER (\S+)(?: MASK \d+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
        x, y, orientation = int(place.group(1)), int(place.group(2)), place.group(3)
        turn = DEF_TRANSFORMS[orientation]
        for layer, x0, y0, x1, y1 in rects:
            a = turn(int(x0), int(y0))
            b = turn(int(x1), int(y1))
            box = db.Box(min(a[0], b[0]) + x, min(a[1], b[1]) + y, max(a[0], b[0]) + x, max(a[1], b[1]) + y)
            pin["shapes"].append((layer, db.Polygon(box)))
    return pin


# verilog
def read_verilog(path):
    with open(path) as channel:
        text = channel.read()
    module = {"ports": {}, "instances": {}}
    header = re.search(r"\bmodule\s+(\S+)\s*\(", text)
    module["name"] = header.group(1)
    escaped = r"\\\S+\s|[A-Za-z_][\w$]*"
    for statement in text[header.end():].split(";")[1:]:
        statement = statement.strip()
        if not statement or statement.startswith("endmodule"):
            continue
        words = statement.split(None, 1)
        if words[0] in ("input", "output", "inout"):
            for name in re.findall(escaped, re.sub(r"\[[^\]]*\]", " ", words[1])):
                module["ports"][name.strip().lstrip("\\")] = words[0]
            continue
        if words[0] in ("wire", "assign", "supply0", "supply1", "tri"):
            continue
        match = re.match(rf"(\S+)\s+({escaped})\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise SystemExit(f"FAIL netlist: unparsed statement in {path}: {statement[:120]}")
        connections = dict(re.findall(r"\.([A-Za-z_]\w*)\s*\(\s*([^()]*?)\s*\)", match.group(3)))
        module["instances"][match.group(2).strip().lstrip("\\")] = (match.group(1), connections)
    return module


srams = args.srams.split()
design = read_def(args.def_file, set(srams))
dbu = design["dbu"]


def units(value):
    return int(round(float(value) * dbu))


abstract_macros = read_lef(args.lef, units)
masters = {}
for path in args.cell_lefs.split():
    masters.update(read_lef(path, units))

die = design["die"]
die_region = db.Region(die)
die_box = die.bbox()

# size and name
faults = []
if design["name"] not in abstract_macros or len(abstract_macros) != 1:
    faults.append(f"the abstract holds {sorted(abstract_macros)}, not {design['name']} alone")
    verdict("macro", faults, "")
    finish()
abstract = abstract_macros[design["name"]]
if abstract["class"] != "BLOCK":
    faults.append(f"class {abstract['class']}, not BLOCK")
if abstract["foreign"] != design["name"]:
    faults.append(f"foreign cell {abstract['foreign']}, not {design['name']}")
width, height = die_box.width(), die_box.height()
if abstract["size"] != (width, height):
    size = abstract["size"] or (0, 0)
    faults.append(f"size {size[0] / dbu:.3f} x {size[1] / dbu:.3f} um, die {width / dbu:.3f} x {height / dbu:.3f} um")
if abstract["origin"] != (-die_box.left, -die_box.bottom):
    faults.append(f"origin {abstract['origin']} does not bring the die's corner {die_box.p1} to 0 0")
verdict("size", faults, f"{design['name']} CLASS BLOCK, {width / dbu:.3f} x {height / dbu:.3f} um, the die's bounding box")

# outline
# Abstract shapes are in the macro's frame, which the origin shifts from the die's.
shift = db.Trans(die_box.left, die_box.bottom)
obstructions = defaultdict(db.Region)
for layer, shape in abstract["obs"]:
    obstructions[layer].insert(shape.transformed(shift))
for region in obstructions.values():
    region.merge()
notch = db.Region(die_box) - die_region


def difference(region, name):
    found = []
    extra = region - die_region
    missing = die_region - region
    if not extra.is_empty():
        inside_notch = (extra & notch).area() / dbu ** 2
        outside = (extra - notch).area() / dbu ** 2
        found.append(f"{name} covers {inside_notch:.3f} um2 of the notch and {outside:.3f} um2 outside the box")
    if not missing.is_empty():
        box = missing.bbox()
        found.append(f"{name} leaves {missing.area() / dbu ** 2:.3f} um2 of the L open, within "
                     f"({box.left / dbu:.3f} {box.bottom / dbu:.3f} {box.right / dbu:.3f} {box.top / dbu:.3f})")
    return found


faults = []
if "OVERLAP" not in obstructions:
    faults.append("no OVERLAP obstruction")
else:
    faults += difference(obstructions["OVERLAP"], "OVERLAP")
corners = " ".join(f"({point.x / dbu:.3f} {point.y / dbu:.3f})" for point in die.each_point_hull())
verdict("outline", faults, f"OVERLAP equals the die polygon {corners}")

# obstructions
faults = []
for layer in BLOCK_LAYERS:
    if layer not in obstructions:
        faults.append(f"no obstruction on {layer}")
    else:
        faults += difference(obstructions[layer], layer)
for layer, region in sorted(obstructions.items()):
    if layer in BLOCK_LAYERS or layer == "OVERLAP":
        continue
    if layer in CUT_LAYERS:
        if not (region - die_region).is_empty():
            faults.append(f"{layer} obstruction outside the L")
    else:
        faults.append(f"obstruction on {layer}, which is left to the chip")
verdict("obstructions", faults, f"{' '.join(BLOCK_LAYERS)} cover the L exactly, nothing in the notch, "
        f"no obstruction on met5 or any other layer")

# pins and directions
faults = []
for name in sorted(set(design["pins"]) - set(abstract["pins"])):
    faults.append(f"port {name} has no pin in the abstract")
for name in sorted(set(abstract["pins"]) - set(design["pins"])):
    faults.append(f"pin {name} is no port of the layout")
for name in sorted(set(design["pins"]) & set(abstract["pins"])):
    port, pin = design["pins"][name], abstract["pins"][name]
    if port["direction"] != pin["direction"]:
        faults.append(f"{name} is {pin['direction']} in the abstract and {port['direction']} in the layout")
    if port["use"] != pin["use"]:
        faults.append(f"{name} has use {pin['use']} in the abstract and {port['use']} in the layout")
verdict("pins", faults, f"{len(design['pins'])} ports of the layout, each a pin of the abstract with its direction and use")

# signal pin shapes and edges
points = list(die.each_point_hull())
edges = {}
for first, second in zip(points, points[1:] + points[:1]):
    if first.y == second.y:
        kind = "top" if first.y == die_box.top else "bottom" if first.y == die_box.bottom else "notch top"
    else:
        kind = "right" if first.x == die_box.right else "left" if first.x == die_box.left else "notch right"
    edges.setdefault(kind, []).append(db.Edge(first, second))
pin_layer_horizontal = settings_value("pin_layer_horizontal")[0]
pin_layer_vertical = settings_value("pin_layer_vertical")[0]
adc_reach = units(settings_value("adc_pin_reach")[0])
inner_corner = None
if len(edges.get("notch top", [])) == 1 and len(edges.get("notch right", [])) == 1:
    top_edge, right_edge = edges["notch top"][0], edges["notch right"][0]
    shared = {(point.x, point.y) for point in (top_edge.p1, top_edge.p2)} & \
        {(point.x, point.y) for point in (right_edge.p1, right_edge.p2)}
    inner_corner = db.Point(*shared.pop()) if shared else None

faults = []
if inner_corner is None:
    faults.append("the die polygon has no single notch corner")
shape_faults = []
counts = Counter()
for name, pin in sorted(abstract["pins"].items()):
    if pin["use"] in ("POWER", "GROUND"):
        continue
    if name in design["pins"]:
        abstract_shapes = sorted((layer, str(shape.transformed(shift))) for layer, shape in pin["shapes"])
        layout_shapes = sorted((layer, str(shape)) for layer, shape in design["pins"][name]["shapes"])
        if abstract_shapes != layout_shapes:
            shape_faults.append(f"{name} differs from the layout's pin")
    edge_name = next((edge for edge, patterns in EDGE_PINS
                      if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)), None)
    if edge_name is None:
        faults.append(f"{name} belongs to no edge")
        continue
    layer_name = pin_layer_vertical if edge_name in ("top", "notch top") else pin_layer_horizontal
    if not pin["shapes"]:
        faults.append(f"{name} has no shape")
    for layer, shape in pin["shapes"]:
        box = shape.transformed(shift).bbox()
        where = f"({box.left / dbu:.3f} {box.bottom / dbu:.3f} {box.right / dbu:.3f} {box.top / dbu:.3f})"
        if layer != layer_name:
            faults.append(f"{name} on {layer}, not {layer_name} of the {edge_name} edge")
        on_edge = False
        for edge in edges.get(edge_name, []):
            if edge.dy() == 0:
                touches = edge.p1.y in (box.bottom, box.top)
                within = min(edge.p1.x, edge.p2.x) <= box.left and box.right <= max(edge.p1.x, edge.p2.x)
            else:
                touches = edge.p1.x in (box.left, box.right)
                within = min(edge.p1.y, edge.p2.y) <= box.bottom and box.top <= max(edge.p1.y, edge.p2.y)
            on_edge = on_edge or (touches and within)
        if not on_edge or not (db.Region(box) - die_region).is_empty():
            faults.append(f"{name} at {where} is not on the {edge_name} edge")
        elif edge_name in ADC_EDGES and inner_corner is not None:
            reach = max(abs(inner_corner.x - box.left), abs(inner_corner.x - box.right)) if edge_name == "notch top" \
                else max(abs(inner_corner.y - box.bottom), abs(inner_corner.y - box.top))
            if reach > adc_reach:
                faults.append(f"{name} at {where} is {reach / dbu:.3f} um from the notch corner, "
                              f"beyond {adc_reach / dbu:.1f} um")
    counts[edge_name] += 1
detail = ", ".join(f"{counts[edge]} on the {edge} edge" for edge, _ in EDGE_PINS)
verdict("pin edges", faults, f"{detail}, ADC pins within {adc_reach / dbu:.1f} um of the notch corner, "
        f"{pin_layer_vertical} on horizontal edges and {pin_layer_horizontal} on vertical ones")
verdict("pin shapes", shape_faults, "every signal pin of the abstract has exactly the shapes of the layout's pin")

# supply pins
faults = []
sram_boxes = []
for name, master, x, y, orientation in design["srams"]:
    size = masters[master]["size"]
    if orientation in ("N", "S", "FN", "FS"):
        sram_boxes.append((name, db.Box(x, y, x + size[0], y + size[1])))
    else:
        sram_boxes.append((name, db.Box(x, y, x + size[1], y + size[0])))
supply_counts = {}
for name, port in sorted(design["pins"].items()):
    if port["use"] not in ("POWER", "GROUND"):
        continue
    pin = abstract["pins"].get(name)
    if pin is None:
        continue
    abstract_shapes = Counter((layer, str(shape.transformed(shift))) for layer, shape in pin["shapes"])
    layout_shapes = Counter((layer, str(shape)) for layer, shape in port["shapes"])
    for layer, shape in pin["shapes"]:
        if layer != SUPPLY_LAYER:
            faults.append(f"{name} shape {shape.transformed(shift)} on {layer}, not {SUPPLY_LAYER}")
    ring_sides = 0
    for layer, shape in port["shapes"]:
        box = shape.bbox()
        where = f"({box.left / dbu:.3f} {box.bottom / dbu:.3f} {box.right / dbu:.3f} {box.top / dbu:.3f})"
        owner = next((sram for sram, sram_box in sram_boxes if sram_box.contains(box.p1) and sram_box.contains(box.p2)),
                     None)
        if owner is not None:
            ring_sides += 1
        if abstract_shapes[(layer, str(shape))] == 0:
            what = f"ring side of {owner}" if owner else "strap"
            faults.append(f"{name} {what} on {layer} at {where} is not in the abstract")
    for sram, sram_box in sram_boxes:
        sides = [shape for _, shape in port["shapes"] if sram_box.contains(shape.bbox().p1)
                 and sram_box.contains(shape.bbox().p2)]
        if len(sides) < 2:
            faults.append(f"{name} has {len(sides)} ring sides of {sram} among the layout's pins, fewer than 2")
    extra = abstract_shapes - layout_shapes
    for (layer, text), number in sorted(extra.items()):
        faults.append(f"{name} shape {text} on {layer} is not a pin shape of the layout")
    supply_counts[name] = (len(port["shapes"]), ring_sides)
detail = ", ".join(f"{name} {shapes} shapes with {sides} SRAM ring sides" for name, (shapes, sides)
                   in sorted(supply_counts.items()))
if not supply_counts:
    faults.append("the layout has no supply port")
verdict("supply pins", faults, f"{detail}, every shape on {SUPPLY_LAYER} and every one a pin shape of the layout")

# gds
faults = []
layout = db.Layout()
layout.read(args.gds)
tops = layout.top_cells()
if [cell.name for cell in tops] != [design["name"]]:
    faults.append(f"top cells {[cell.name for cell in tops]}, not {design['name']} alone")
top = layout.cell(design["name"])
scale = layout.dbu * dbu
placed = defaultdict(list)
if top is not None:
    for instance in top.each_inst():
        master = layout.cell(instance.cell_index).name
        if master in srams:
            box = instance.bbox()
            placed[master].append(db.Box(round(box.left * scale), round(box.bottom * scale),
                                         round(box.right * scale), round(box.top * scale)))
for master in srams:
    cell = layout.cell(master)
    if cell is None:
        faults.append(f"no cell {master}")
        continue
    shape_count = sum(cell.shapes(layer).size() for layer in layout.layer_indexes())
    if cell.is_empty() or shape_count == 0 or cell.child_cells() == 0:
        faults.append(f"{master} is empty ({shape_count} shapes, {cell.child_cells()} child cells)")
    box = cell.bbox()
    size = masters[master]["size"]
    if (round(box.width() * scale), round(box.height() * scale)) != size:
        faults.append(f"{master} is {box.width() * layout.dbu:.3f} x {box.height() * layout.dbu:.3f} um, "
                      f"its LEF {size[0] / dbu:.3f} x {size[1] / dbu:.3f} um")
    expected = sorted(str(box) for name, box in sram_boxes
                      if any(entry[0] == name and entry[1] == master for entry in design["srams"]))
    if sorted(str(box) for box in placed[master]) != expected:
        faults.append(f"{master} placed {len(placed[master])} times in the GDS at other places than the layout's "
                      f"{len(expected)}")
verdict("gds", faults, f"top cell {design['name']}, {len(sram_boxes)} SRAMs where the layout places them, "
        f"each of {len(srams)} masters with its layout and its LEF size")

# supply netlist
faults = []
netlist = read_verilog(args.netlist)
powered = read_verilog(args.pg_netlist)
supply_nets = {"POWER": [], "GROUND": []}
for name, port in design["pins"].items():
    if port["use"] in supply_nets:
        supply_nets[port["use"]].append(name)
if powered["name"] != design["name"]:
    faults.append(f"module {powered['name']}, not {design['name']}")
expected_ports = dict(netlist["ports"])
for names in supply_nets.values():
    for name in names:
        expected_ports[name] = "inout"
if powered["ports"] != expected_ports:
    missing = sorted(set(expected_ports) - set(powered["ports"]))
    extra = sorted(set(powered["ports"]) - set(expected_ports))
    faults.append(f"ports differ from the netlist's with the supplies: missing {missing[:5]}, extra {extra[:5]}")
physical_masters = settings_value("physical_masters")
for name, (master, _) in netlist["instances"].items():
    entry = powered["instances"].get(name)
    if entry is None or entry[0] != master:
        faults.append(f"{master} {name} of the netlist is not in the supply netlist")
for name, (master, _) in powered["instances"].items():
    if name not in netlist["instances"] and not any(fnmatch.fnmatchcase(master, pattern)
                                                    for pattern in physical_masters):
        faults.append(f"{master} {name} is in the supply netlist alone")
if set(powered["instances"]) != design["components"]:
    faults.append(f"{len(powered['instances'])} instances against {len(design['components'])} components "
                  f"in the layout")
connections = Counter()
for name, (master, pins) in powered["instances"].items():
    if master not in masters:
        faults.append(f"{name}: no LEF for {master}")
        continue
    for pin_name, pin in masters[master]["pins"].items():
        if pin["use"] not in supply_nets:
            continue
        net = pins.get(pin_name, "").lstrip("\\").strip()
        if net not in supply_nets[pin["use"]]:
            faults.append(f"{master} {name} {pin_name} on '{net}', not {' '.join(supply_nets[pin['use']])}")
        else:
            connections[(master in srams, net)] += 1
sram_count = sum(1 for master, _ in powered["instances"].values() if master in srams)
verdict("supply netlist", faults,
        f"{len(powered['instances'])} instances ({sram_count} SRAMs) as in the layout, the netlist's "
        f"{len(netlist['instances'])} among them, with "
        + ", ".join(f"{count} {'SRAM' if sram else 'cell'} supply pins on {net}"
                    for (sram, net), count in sorted(connections.items())))

finish()
