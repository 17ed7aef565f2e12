#!/usr/bin/env python3
import argparse
import re
import sys


def fail(message):
    print(f"grid-frozen: {message}")
    sys.exit(1)


# Every supply net of SPECIALNETS, as its sorted wire and via statements
def supply_shapes(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    match = re.search(r"^SPECIALNETS\s+\d+\s*;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if not match:
        fail(f"{path}: no SPECIALNETS section")
    nets = {}
    for entry in match.group(1).split(";")[:-1]:
        name = re.match(r"\s*-\s+(\S+)", entry)
        if not name:
            fail(f"{path}: unreadable special net '{entry.strip()[:80]}'")
        if "+ USE POWER" not in entry and "+ USE GROUND" not in entry:
            continue
        shapes = re.findall(r"(?:ROUTED|NEW)\s+(.*?)(?=\s+NEW\s|\s*\+\s+USE|\s*$)", entry, re.S)
        nets[name.group(1)] = sorted(" ".join(shape.split()) for shape in shapes)
    if not nets:
        fail(f"{path}: no power or ground net in SPECIALNETS")
    return nets


parser = argparse.ArgumentParser(description="Compare the supply nets' shapes of a layout with those of its frozen start.")
parser.add_argument("--level", required=True)
parser.add_argument("start", help="DEF of the frozen start")
parser.add_argument("final", help="DEF after the last round")
args = parser.parse_args()

start = supply_shapes(args.start)
final = supply_shapes(args.final)
differences = []
for net in sorted(set(start) | set(final)):
    if start.get(net) != final.get(net):
        missing = len(set(start.get(net, [])) - set(final.get(net, [])))
        extra = len(set(final.get(net, [])) - set(start.get(net, [])))
        differences.append(f"{net} {missing} shapes gone, {extra} new")
summary = ", ".join(f"{net} {len(shapes)} shapes" for net, shapes in sorted(start.items()))
if differences:
    print(f"grid-frozen {args.level} FAIL: {'; '.join(differences)}")
    sys.exit(1)
print(f"grid-frozen {args.level} PASS: {summary}, the same in both layouts")
