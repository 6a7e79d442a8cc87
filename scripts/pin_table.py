#!/usr/bin/env python3
import argparse
import re
import sys

# coordinates are held in nanometres, in the macro's frame, where the die's lower left corner is 0 0
EDGE_ORDER = ["left", "right", "top", "bottom", "notch top", "notch right", "inside"]
COLUMNS = ["pin", "layer", "edge", "x1", "y1", "x2", "y2", "centre", "use"]


class InputError(Exception):
    pass


def nanometres(word, scale=1.0):
    try:
        return int(round(float(word) * 1000.0 / scale))
    except ValueError:
        raise InputError(f"'{word}' is not a number")


def microns(value):
    return f"{value / 1000:.3f}"


def read_text(path):
    try:
        with open(path) as channel:
            return channel.read()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")


# lef
PIN_IGNORED = ("SHAPE", "DIRECTION", "ANTENNA", "TAPERRULE", "NETEXPR", "MUSTJOIN", "SUPPLYSENSITIVITY",
               "GROUNDSENSITIVITY", "CLASS")


def read_lef(path):
    macros = []
    layout = pin = shapes = None
    layer = None
    pending = ""
    for number, raw in enumerate(read_text(path).splitlines(), 1):
        line = (pending + " " + raw.split("#", 1)[0]).strip()
        pending = ""
        if not line:
            continue
        words = line.replace(";", " ; ").split()
        key = words[0]
        if key in ("RECT", "POLYGON") and ";" not in words:
            pending = line
            continue
        if key == "MACRO":
            layout = {"name": words[1], "size": None, "origin": (0, 0), "overlap": None, "pins": {}}
            macros.append(layout)
        elif layout is None:
            continue
        elif pin is not None:
            if key == "USE":
                pin["use"] = words[1].lower()
            elif key == "PORT":
                shapes = pin["shapes"]
                layer = None
            elif key == "LAYER" and shapes is not None:
                layer = words[1]
            elif key == "RECT" and shapes is not None and layer is not None:
                values = [word for word in words[1:-1] if word != "MASK"]
                if words[1] == "MASK":
                    values = values[1:]
                if len(values) != 4:
                    raise InputError(f"{path} line {number}: unparsed rectangle '{line}'")
                x1, y1, x2, y2 = (nanometres(value) for value in values)
                shapes.append((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
            elif key == "END" and len(words) == 1 and shapes is not None:
                shapes = None
            elif key == "END" and words[1:2] == [pin["name"]]:
                pin = None
            elif not key.startswith(PIN_IGNORED):
                raise InputError(f"{path} line {number}: unparsed line in pin {pin['name']}: '{line}'")
        elif key == "PIN":
            pin = {"name": words[1], "use": "signal", "shapes": []}
            layout["pins"][words[1]] = pin
            shapes = None
        elif key == "SIZE":
            layout["size"] = (nanometres(words[1]), nanometres(words[3]))
        elif key == "ORIGIN":
            layout["origin"] = (nanometres(words[1]), nanometres(words[2]))
        elif key == "OBS":
            shapes = []
        elif key == "LAYER" and shapes is not None:
            layer = words[1]
        elif key == "POLYGON" and layer == "OVERLAP":
            values = [nanometres(word) for word in words[1:-1]]
            layout["overlap"] = list(zip(values[0::2], values[1::2]))
        elif key == "END" and words[1:2] == [layout["name"]]:
            layout = None

    # lef shapes are given from the origin, so adding it puts the lower left corner at 0 0
    if len(macros) != 1:
        raise InputError(f"{path} holds {len(macros)} macros, not one abstract")
    layout = macros[0]
    if layout["size"] is None:
        raise InputError(f"{path}: macro {layout['name']} has no SIZE")
    if layout["overlap"] is None:
        raise InputError(f"{path}: macro {layout['name']} has no OVERLAP polygon")
    dx, dy = layout["origin"]
    layout["outline"] = [(x + dx, y + dy) for x, y in layout["overlap"]]
    for pin in layout["pins"].values():
        pin["shapes"] = [(layer, (x1 + dx, y1 + dy, x2 + dx, y2 + dy)) for layer, (x1, y1, x2, y2) in pin["shapes"]]
    return layout


# def
DEF_TURNS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_def(path):
    text = read_text(path)
    name = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+([^;]*);", text, re.M)
    section = re.search(r"^\s*PINS\s+(\d+)\s*;(.*?)^\s*END\s+PINS\b", text, re.M | re.S)
    for found, what in ((name, "DESIGN"), (units, "UNITS DISTANCE MICRONS"), (die, "DIEAREA"), (section, "PINS")):
        if not found:
            raise InputError(f"{path} has no {what} statement")
    scale = float(units.group(1))
    values = [nanometres(word, scale) for word in re.findall(r"-?\d+", die.group(1))]
    points = list(zip(values[0::2], values[1::2]))
    if len(points) == 2:
        (x1, y1), (x2, y2) = points
        points = [(x1, y1), (x2, y1), (x2, y2), (x1, y2)]
    left = min(x for x, _ in points)
    bottom = min(y for _, y in points)
    layout = {"name": name.group(1), "outline": [(x - left, y - bottom) for x, y in points], "pins": {}}
    layout["size"] = (max(x for x, _ in points) - left, max(y for _, y in points) - bottom)

    statements = [statement.strip() for statement in section.group(2).split(";") if statement.strip()]
    if len(statements) != int(section.group(1)):
        raise InputError(f"{path}: PINS {section.group(1)} announces another count than the {len(statements)} pins")
    for statement in statements:
        words = statement.split()
        if words[0] != "-":
            raise InputError(f"{path}: unparsed pin statement '{statement[:80]}'")
        pin = {"name": unescape(words[1]), "use": "signal", "shapes": []}
        use = re.search(r"\+ USE (\S+)", statement)
        if use:
            pin["use"] = use.group(1).lower()
        for port in re.split(r"\+ PORT\b", statement)[1:] if "+ PORT" in statement else [statement]:
            if "+ POLYGON" in port or "+ VIA" in port:
                raise InputError(f"{path}: pin {pin['name']} has a shape other than a rectangle")
            rects = re.findall(r"\+ LAYER (\S+)(?: MASK \d+)?(?: SPACING \d+| DESIGNRULEWIDTH \d+)? "
                               r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
            if len(rects) != port.count("+ LAYER") or (rects and not place):
                raise InputError(f"{path}: unparsed or unplaced port of pin {pin['name']}")
            for layer, *corners in rects:
                turn = DEF_TURNS[place.group(3)]
                x0, y0 = int(place.group(1)), int(place.group(2))
                a = turn(int(corners[0]), int(corners[1]))
                b = turn(int(corners[2]), int(corners[3]))
                box = (min(a[0], b[0]) + x0, min(a[1], b[1]) + y0, max(a[0], b[0]) + x0, max(a[1], b[1]) + y0)
                x1, y1, x2, y2 = (nanometres(value, scale) for value in box)
                pin["shapes"].append((layer, (x1 - left, y1 - bottom, x2 - left, y2 - bottom)))
        layout["pins"][pin["name"]] = pin
    return layout


# outline and edges
def normal_outline(points):
    # drop repeated and collinear corners, run counter-clockwise and start at the lowest left corner
    corners = [point for k, point in enumerate(points) if point != points[k - 1]]
    corners = [point for k, point in enumerate(corners)
               if (corners[k - 1][0] - point[0]) * (corners[(k + 1) % len(corners)][1] - point[1])
               != (corners[k - 1][1] - point[1]) * (corners[(k + 1) % len(corners)][0] - point[0])]
    area = sum(x1 * y2 - x2 * y1 for (x1, y1), (x2, y2) in zip(corners, corners[1:] + corners[:1]))
    if area < 0:
        corners.reverse()
    start = corners.index(min(corners, key=lambda point: (point[1], point[0])))
    return corners[start:] + corners[:start]


def outline_edges(outline):
    if any(x1 != x2 and y1 != y2 for (x1, y1), (x2, y2) in zip(outline, outline[1:] + outline[:1])):
        raise InputError("the outline has an edge that is neither horizontal nor vertical")
    left = min(x for x, _ in outline)
    right = max(x for x, _ in outline)
    bottom = min(y for _, y in outline)
    top = max(y for _, y in outline)
    edges = []
    for (x1, y1), (x2, y2) in zip(outline, outline[1:] + outline[:1]):
        if y1 == y2:
            kind = "top" if y1 == top else "bottom" if y1 == bottom else "notch top"
            edges.append((kind, "x", y1, min(x1, x2), max(x1, x2)))
        else:
            kind = "right" if x1 == right else "left" if x1 == left else "notch right"
            edges.append((kind, "y", x1, min(y1, y2), max(y1, y2)))
    return sorted(edges, key=lambda edge: EDGE_ORDER.index(edge[0]))


def edge_place(box, edges):
    # the edge whose line the rectangle touches within the edge's span, and the rectangle's centre along it
    x1, y1, x2, y2 = box
    for kind, along, line, low, high in edges:
        if along == "x" and line in (y1, y2) and low <= x1 and x2 <= high:
            return kind, (x1 + x2) / 2
        if along == "y" and line in (x1, x2) and low <= y1 and y2 <= high:
            return kind, (y1 + y2) / 2
    return "inside", None


def pin_rows(layout):
    edges = outline_edges(layout["outline"])
    rows = {}
    for name, pin in sorted(layout["pins"].items()):
        shapes = [(layer, *edge_place(box, edges), box, pin["use"]) for layer, box in pin["shapes"]]
        rows[name] = sorted(shapes, key=lambda shape: (shape[0], shape[1], shape[2] or 0, shape[3]))
    return rows


def format_row(name, layer, edge, centre, box, use):
    where = "-" if centre is None else microns(centre)
    return "\t".join([name, layer, edge, *(microns(value) for value in box), where, use])


def table_text(layout, source):
    outline = normal_outline(layout["outline"])
    lines = [f"# generated by scripts/pin_table.py from {source}",
             "# " + " ".join(COLUMNS),
             "\t".join(["outline", layout["name"], microns(layout["size"][0]), microns(layout["size"][1]),
                        " ".join(f"{microns(x)} {microns(y)}" for x, y in outline)])]
    for name, shapes in pin_rows(layout).items():
        if not shapes:
            raise InputError(f"pin {name} has no rectangle")
        lines += [format_row(name, *shape) for shape in shapes]
    return "\n".join(lines) + "\n"


if __name__ == "__main__":
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--source", required=True, help="name of the abstract for the table's first line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        layout = read_lef(args.lef)
        text = table_text(layout, args.source)
    except InputError as error:
        sys.exit(f"pin_table: {error}")
    with open(args.out, "w") as channel:
        channel.write(text)
    count = sum(1 for line in text.splitlines() if not line.startswith(("#", "outline")))
    print(f"pin_table: {len(layout['pins'])} pins, {count} shapes of {layout['name']} in {args.out}")
