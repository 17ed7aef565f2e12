import argparse
import re
import sys


def fail(message):
    sys.exit(f"channel_nets: {message}")


# PARTITION SIZES
def macro_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


# PLACEMENT AND WIRES
def read_def(path, instances):
    units, placed, nets = None, {}, {}
    section, net, layer = None, None, None
    component = re.compile(r"-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    point = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("COMPONENTS"):
            section = "components"
        elif line.startswith("NETS"):
            section = "nets"
        elif line.startswith("END COMPONENTS") or line.startswith("END NETS"):
            section = None
        elif section == "components":
            match = component.search(line)
            if match and match.group(1) in instances:
                placed[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)), match.group(5))
        elif section == "nets":
            start = re.match(r"\s*-\s+(\S+)", line)
            if start:
                net = start.group(1)
                nets[net] = []
            words = re.search(r"(?:ROUTED|NEW)\s+(M\d+)", line)
            if words:
                layer = words.group(1)
                previous = None
                for x, y in point.findall(line):
                    x = previous[0] if x == "*" else int(x)
                    y = previous[1] if y == "*" else int(y)
                    if previous is not None:
                        nets[net].append((layer, min(previous[0], x), min(previous[1], y), max(previous[0], x), max(previous[1], y)))
                    previous = (x, y)
    if units is None:
        fail(f"{path}: no UNITS")
    return units, placed, nets


def box_of(placed, sizes, units, name):
    master, x, y, orient = placed[name]
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + round(width * units), y + round(height * units))


parser = argparse.ArgumentParser(description="Count the top's signal nets that run in the channels beside the chunk partition.")
parser.add_argument("--def", dest="def_path", required=True)
parser.add_argument("--lefs", nargs="+", required=True)
args = parser.parse_args()

sizes = macro_sizes(args.lefs)
names = ["u_chunk", "u_slice0", "u_slice1", "u_slice2", "u_slice3"]
units, placed, nets = read_def(args.def_path, set(names))
missing = [name for name in names if name not in placed or placed[name][0] not in sizes]
if missing:
    fail(f"no placement or size for {', '.join(missing)}")
boxes = {name: box_of(placed, sizes, units, name) for name in names}
chunk = boxes["u_chunk"]

# CHANNELS
# A side channel spans the chunk partition's width, between it and the nearest slice above or below.
above = min((box[1] for name, box in boxes.items() if name != "u_chunk" and box[1] >= chunk[3] and box[0] < chunk[2] and box[2] > chunk[0]), default=None)
below = max((box[3] for name, box in boxes.items() if name != "u_chunk" and box[3] <= chunk[1] and box[0] < chunk[2] and box[2] > chunk[0]), default=None)
if above is None or below is None:
    fail("the chunk partition has no slice above or below it")
channels = {"north": (chunk[0], chunk[3], chunk[2], above), "south": (chunk[0], below, chunk[2], chunk[1])}

# A net is carried by a channel where one of its wires runs east-west across the channel's middle. Repeaters split a
# long net, so the count is taken at one place only.
for side, (x1, y1, x2, y2) in channels.items():
    middle = (x1 + x2) // 2
    carried = {}
    for net, segments in nets.items():
        for layer, sx1, sy1, sx2, sy2 in segments:
            if sx1 < middle < sx2 and sy1 > y1 and sy2 < y2:
                carried.setdefault(net, set()).add(layer)
    layers = {}
    for used in carried.values():
        for layer in used:
            layers[layer] = layers.get(layer, 0) + 1
    print(f"channel {side}: {(y2 - y1) / units:.2f} um wide, {(x2 - x1) / units:.2f} um long, {len(carried)} nets across its middle, "
          + "by layer " + " ".join(f"{layer} {count}" for layer, count in sorted(layers.items())))
