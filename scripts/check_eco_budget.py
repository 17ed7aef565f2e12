#!/usr/bin/env python3
import argparse
import re
import sys

# Fill and decap are laid again after every round, and taps never move, so neither counts as an ECO change.
UNCOUNTED = re.compile(r"^(FILLER|DECAP|TAPCELL)")
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", re.S)
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|LOCKED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def fail(message):
    print(f"eco-budget: {message}")
    sys.exit(1)


def components(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    match = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not match:
        fail(f"{path}: no COMPONENTS section")
    found = {}
    for entry in match.group(2).split(";")[:-1]:
        parsed = COMPONENT.match(entry + ";")
        if not parsed:
            fail(f"{path}: unreadable component '{entry.strip()[:80]}'")
        name, master, rest = parsed.groups()
        if UNCOUNTED.match(master):
            continue
        place = PLACEMENT.search(rest)
        found[name] = (master, place.groups()[1:] if place else None)
    if len(match.group(2).split(";")) - 1 != int(match.group(1)):
        fail(f"{path}: COMPONENTS says {match.group(1)}, the section holds {len(match.group(2).split(';')) - 1}")
    return found


parser = argparse.ArgumentParser(description="Count the instances that an ECO changed against its frozen start.")
parser.add_argument("--level", required=True)
parser.add_argument("--limit-pct", type=float, required=True)
parser.add_argument("start", help="DEF of the frozen start")
parser.add_argument("final", help="DEF after the last round")
args = parser.parse_args()

start = components(args.start)
final = components(args.final)
counts = dict.fromkeys(("added", "removed", "resized", "threshold", "moved"), 0)
for name, (master, place) in final.items():
    if name not in start:
        counts["added"] += 1
        continue
    old_master, old_place = start[name]
    if master != old_master:
        same_cell = FLAVOUR.sub("", master) == FLAVOUR.sub("", old_master)
        counts["threshold" if same_cell else "resized"] += 1
    elif place != old_place:
        counts["moved"] += 1
counts["removed"] = sum(1 for name in start if name not in final)

changed = sum(counts.values())
share = 100.0 * changed / len(start)
verdict = "PASS" if share <= args.limit_pct and counts["removed"] == 0 else "FAIL"
details = ", ".join(f"{kind} {count}" for kind, count in counts.items())
print(f"eco-budget {args.level} {verdict} {changed} of {len(start)} instances changed, fill, decap and taps aside ({share:.2f}%, limit {args.limit_pct:g}%): {details}")
if counts["removed"]:
    print(f"eco-budget {args.level}: an ECO round may resize, swap, buffer or move cells, and removed {counts['removed']}")
sys.exit(0 if verdict == "PASS" else 1)
