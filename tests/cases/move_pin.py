#!/usr/bin/env python3
# a copy of an abstract or a DEF with one pin moved along its edge, or grown along it by the same amount at each end
# The edge is found from the file's own outline without the pin check's parsing, so that a fault there cannot hide
# itself.
import argparse
import re
import sys

parser = argparse.ArgumentParser()
source = parser.add_mutually_exclusive_group(required=True)
source.add_argument("--lef")
source.add_argument("--def", dest="def_file")
parser.add_argument("--pin", required=True)
change = parser.add_mutually_exclusive_group(required=True)
change.add_argument("--move", type=float, help="distance along the edge in um")
change.add_argument("--widen", type=float, help="growth at each end along the edge in um")
parser.add_argument("--out", required=True)
args = parser.parse_args()


def along_axis(outline, box):
    # 0 when the rectangle sits on a horizontal edge of the outline, 1 on a vertical one
    x1, y1, x2, y2 = box
    for (ax, ay), (bx, by) in zip(outline, outline[1:] + outline[:1]):
        if ay == by and ay in (y1, y2) and min(ax, bx) <= x1 and x2 <= max(ax, bx):
            return 0
        if ax == bx and ax in (x1, x2) and min(ay, by) <= y1 and y2 <= max(ay, by):
            return 1
    sys.exit(f"move_pin: {args.pin} at {box} is on no edge of the outline")


def changed(box, axis, step):
    low, high = list(box[axis::2])
    if args.move is not None:
        low, high = low + step, high + step
    else:
        low, high = low - step, high + step
    box = list(box)
    box[axis], box[axis + 2] = low, high
    return box


with open(args.lef or args.def_file) as channel:
    text = channel.read()

# lef, in nanometres
if args.lef:
    if re.search(r"^\s*ORIGIN\s+(?!0 0 ;)", text, re.M):
        sys.exit("move_pin: the abstract's origin is not 0 0")
    polygon = re.search(r"LAYER OVERLAP ;\s*POLYGON ([^;]*);", text)
    pin = re.search(rf"\n  PIN {re.escape(args.pin)}\n.*?\n  END {re.escape(args.pin)}\n", text, re.S)
    if not polygon or not pin:
        sys.exit(f"move_pin: no OVERLAP polygon or no pin {args.pin} in {args.lef}")
    values = [round(float(word) * 1000) for word in polygon.group(1).split()]
    outline = list(zip(values[0::2], values[1::2]))
    step = round((args.move if args.move is not None else args.widen) * 1000)

    def new_rect(match):
        box = [round(float(word) * 1000) for word in match.group(1, 2, 3, 4)]
        box = changed(box, along_axis(outline, box), step)
        return "RECT " + " ".join(f"{value / 1000:.3f}" for value in box)

    block, count = re.subn(r"RECT\s+(\S+) (\S+) (\S+) (\S+)", new_rect, pin.group(0))
    text = text[:pin.start()] + block + text[pin.end():]

# def, in database units
else:
    scale = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    values = [int(word) for word in re.findall(r"-?\d+", re.search(r"DIEAREA ([^;]*);", text).group(1))]
    outline = list(zip(values[0::2], values[1::2]))
    pin = re.search(rf"\n\s*- {re.escape(args.pin)} \+ NET [^;]*;", text)
    if not pin or pin.group(0).count("+ LAYER") != 1:
        sys.exit(f"move_pin: no pin {args.pin} of a single rectangle in {args.def_file}")
    shape = re.search(r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", pin.group(0))
    place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) N ;", pin.group(0))
    if not place:
        sys.exit(f"move_pin: {args.pin} is not placed in orientation N")
    x, y = int(place.group(2)), int(place.group(3))
    corners = [int(value) for value in shape.group(1, 2, 3, 4)]
    box = [corners[0] + x, corners[1] + y, corners[2] + x, corners[3] + y]
    axis = along_axis(outline, box)
    step = round((args.move if args.move is not None else args.widen) * scale)
    if args.move is not None:
        point = [x, y]
        point[axis] += step
        new = f"+ {place.group(1)} ( {point[0]} {point[1]} ) N ;"
        block = pin.group(0)[:place.start()] + new + pin.group(0)[place.end():]
    else:
        corners = changed(corners, axis, step)
        new = f"( {corners[0]} {corners[1]} ) ( {corners[2]} {corners[3]} )"
        block = pin.group(0)[:shape.start()] + new + pin.group(0)[shape.end():]
    count = 1
    text = text[:pin.start()] + block + text[pin.end():]

with open(args.out, "w") as channel:
    channel.write(text)
what = f"moved {args.move:+.3f} um" if args.move is not None else f"widened {args.widen:.3f} um at each end"
print(f"move_pin: {args.pin} {what} along its edge, {count} shapes, in {args.out}")
