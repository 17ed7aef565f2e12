#!/usr/bin/env python3
"""Copy a top's layout with one partition moved toward a neighbour, so that the channel between them has a given width."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--lefs", required=True, help="LEF files that give the blocks' sizes")
parser.add_argument("--instance", required=True)
parser.add_argument("--side", choices=["north", "south"], default="north", help="side of the instance whose channel narrows")
parser.add_argument("--channel", type=float, required=True, help="width of that channel in um")
parser.add_argument("layout")
parser.add_argument("out")
args = parser.parse_args()

# PARTITION SIZES
sizes = {}
for lef in args.lefs.split():
    macro = None
    for line in open(lef):
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif words[:2] == ["CLASS", "BLOCK"] and macro:
            sizes[macro] = None
        elif words[:1] == ["SIZE"] and macro in sizes:
            sizes[macro] = (float(words[1]), float(words[3]))
        elif words[:1] == ["END"] and words[1:2] == [macro]:
            macro = None

# PLACED PARTITIONS
text = open(args.layout).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
start = text.index("\nCOMPONENTS ")
end = text.index("\nEND COMPONENTS", start)
component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", re.M)
boxes = {}
for match in component.finditer(text, start, end):
    name, master, x, y, orient = match.groups()
    if not sizes.get(master):
        continue
    width, height = (round(size * units) for size in sizes[master])
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    boxes[name] = [int(x), int(y), int(x) + width, int(y) + height, match]
if args.instance not in boxes:
    sys.exit(f"{args.layout}: no placed partition {args.instance}")

# THE MOVE
left, bottom, right, top, match = boxes[args.instance]
beside = [box for name, box in boxes.items() if name != args.instance and box[2] > left and box[0] < right]
north = min((box[1] for box in beside if box[1] >= top), default=None)
south = max((box[3] for box in beside if box[3] <= bottom), default=None)
width = round(args.channel * units)
if north is None or south is None:
    sys.exit(f"{args.layout}: {args.instance} has no partition north and south of it")
new_bottom = north - width - (top - bottom) if args.side == "north" else south + width
if new_bottom < south or new_bottom + top - bottom > north:
    sys.exit(f"{args.layout}: {args.instance} does not fit between its neighbours with a {args.channel} um channel")
placement = match.group(0)
moved = placement[:match.start(4) - match.start()] + str(new_bottom) + placement[match.end(4) - match.start():]
text = text[:match.start()] + moved + text[match.end():]
open(args.out, "w").write(text)
print(f"{args.out}: {args.instance} moved from y {bottom / units:.3f} to {new_bottom / units:.3f} um, "
      f"channels {(north - new_bottom - top + bottom) / units:.2f} um north and {(new_bottom - south) / units:.2f} um south")
