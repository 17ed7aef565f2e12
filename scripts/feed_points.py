#!/usr/bin/env python3
import argparse
import re
import sys

BUMP_PITCH_UM = 50.0  # per rail
PAD_UM = 16.0  # a pad covers two straps of its rail
POINTS = 9  # per strap, end to end over the pad
LAYER = "M9"
RAILS = ("VDD", "VSS")
# first point, north of the straps' south end
FIRST_POINT_INSET_UM = 2.0


def fail(message):
    sys.exit(f"feed_points: {message}")


# POWER GRID FROM THE DEF
def read_def(path):
    """Return the database units, the die area and each rail's M9 straps as (x, south, north, width)."""
    units, die, straps = None, None, {rail: [] for rail in RAILS}
    net, in_special = None, False
    wire = re.compile(r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)")
    try:
        handle = open(path)
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    with handle:
        for line in handle:
            if not in_special:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    xs, ys = numbers[0::2], numbers[1::2]
                    die = (min(xs), min(ys), max(xs), max(ys))
                elif line.startswith("SPECIALNETS"):
                    in_special = True
                continue
            if line.startswith("END SPECIALNETS"):
                break
            start = re.match(r"\s*-\s+(\S+)", line)
            if start:
                net = start.group(1)
            match = wire.search(line)
            if not match or net not in straps or match.group(1) != LAYER:
                continue
            width = int(match.group(2))
            x1, y1 = int(match.group(3)), int(match.group(4))
            x2 = x1 if match.group(5) == "*" else int(match.group(5))
            y2 = y1 if match.group(6) == "*" else int(match.group(6))
            if x1 == x2 and y1 != y2:
                straps[net].append((x1, min(y1, y2), max(y1, y2), width))
    if units is None or die is None:
        fail(f"{path}: no UNITS or DIEAREA")
    for rail in RAILS:
        if len(straps[rail]) < 2:
            fail(f"{path}: {len(straps[rail])} {LAYER} straps of {rail} in SPECIALNETS, a pad needs two")
        straps[rail].sort()
    return units, die, straps


# THE BUMP PLAN
def pad_straps(rail_straps, site_x):
    """The two neighbouring straps whose middle is nearest the site."""
    pairs = list(zip(rail_straps, rail_straps[1:]))
    return min(pairs, key=lambda pair: abs((pair[0][0] + pair[1][0]) / 2 - site_x))


def feed_points(units, die, straps):
    pitch, pad, inset = round(BUMP_PITCH_UM * units), round(PAD_UM * units), round(FIRST_POINT_INSET_UM * units)
    step, spare = divmod(pad, POINTS - 1)
    if spare:
        fail(f"{POINTS} points do not divide a {PAD_UM} um pad in whole database units")
    south = max(strap[1] for rail in RAILS for strap in straps[rail])
    first = straps["VDD"][:2]
    origin = {"VDD": ((first[0][0] + first[1][0]) // 2, south + inset + pad // 2)}
    origin["VSS"] = (origin["VDD"][0] + pitch // 2, origin["VDD"][1] + pitch // 2)
    tables = {}
    for rail in RAILS:
        x0, y0 = origin[rail]
        columns = [x for x in range(x0 - (x0 - die[0]) // pitch * pitch, die[2] + 1, pitch)
                   if x - pad // 2 >= die[0] and x + pad // 2 <= die[2]]
        rows = [y for y in range(y0 - (y0 - die[1]) // pitch * pitch, die[3] + 1, pitch)
                if y - pad // 2 >= die[1] and y + pad // 2 <= die[3]]
        lines = []
        for site_x in columns:
            pair = pad_straps(straps[rail], site_x)
            middle = (pair[0][0] + pair[1][0]) / 2
            for site_y in rows:
                for x, strap_south, strap_north, width in pair:
                    if abs(x - middle) + width / 2 > pad / 2:
                        fail(f"{rail} pad at {site_x / units:.3f} um does not cover its strap at {x / units:.3f} um")
                    points = [site_y - pad // 2 + step * index for index in range(POINTS)]
                    if points[0] < strap_south or points[-1] > strap_north:
                        fail(f"{rail} pad at {site_y / units:.3f} um runs off its strap at {x / units:.3f} um")
                    lines.append([(x, y) for y in points])
        if not lines:
            fail(f"no {rail} bump fits the die")
        tables[rail] = lines
    return tables


def table_text(tables, units):
    text = []
    for rail in RAILS:
        text.append(f"sources.{rail} = [\n")
        for line in tables[rail]:
            text.append("  " + " ".join(f'["{LAYER}", {x / units:.3f}, {y / units:.3f}],' for x, y in line) + "\n")
        text.append("]\n")
    return "".join(text)


# THE CONFIGURATIONS
def split(path):
    """The configuration's lines before the sources tables, the tables and the lines after them."""
    try:
        lines = open(path).read().splitlines(keepends=True)
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    try:
        start = lines.index("sources.VDD = [\n")
        vdd_end = lines.index("]\n", start)
        if lines[vdd_end + 1] != "sources.VSS = [\n":
            raise ValueError
        end = lines.index("]\n", vdd_end + 2)
    except (ValueError, IndexError):
        fail(f"{path}: no [power] sources.VDD and sources.VSS tables")
    header = [line.strip() for line in lines[:start] if line.startswith("[")]
    if not header or header[-1] != "[power]":
        fail(f"{path}: the sources tables are not in the [power] table")
    return "".join(lines[:start]), "".join(lines[start:end + 1]), "".join(lines[end + 1:])


parser = argparse.ArgumentParser(description="Write the top's feed-point tables from the bump plan and the M9 straps.")
parser.add_argument("--def", dest="def_path", required=True, help="the top's routed DEF")
parser.add_argument("configs", nargs="+", help="sign-off configurations whose [power] sources tables are rewritten")
args = parser.parse_args()

units, die, straps = read_def(args.def_path)
tables = feed_points(units, die, straps)
table = table_text(tables, units)
counts = ", ".join(f"{rail} {len(tables[rail]) * POINTS} points" for rail in RAILS)
parts = {config: split(config) for config in args.configs}
for config, (before, old, after) in parts.items():
    if old != table:
        open(config, "w").write(before + table + after)
    print(f"feed_points: {config}: {counts}, {'unchanged' if old == table else 'rewritten'}")
