#!/usr/bin/env python3
import argparse
import re

parser = argparse.ArgumentParser(description="Write a layout that an ECO check must refuse.")
parser.add_argument("kind", choices=["thresholds", "grid"])
parser.add_argument("start")
parser.add_argument("out")
args = parser.parse_args()
text = open(args.start).read()

# Every twentieth logic cell swapped from RVT to LVT, 5% of the instances, past the 4% budget
if args.kind == "thresholds":
    count = 0

    def swap(match):
        global count
        count += 1
        return match.group(0).replace("_ASAP7_75t_R ", "_ASAP7_75t_L ") if count % 20 == 0 else match.group(0)

    text = re.sub(r"^\s*-\s+\S+\s+(?!FILLER|DECAP|TAPCELL)\S+_ASAP7_75t_R\s", swap, text, flags=re.M)

# One VDD strap a database unit to the east
if args.kind == "grid":
    section = text.index("SPECIALNETS")
    strap = re.compile(r"(ROUTED|NEW) (M\d) (\d+) \+ SHAPE STRIPE \( (\d+) ")
    match = strap.search(text, section)
    moved = f"{match.group(1)} {match.group(2)} {match.group(3)} + SHAPE STRIPE ( {int(match.group(4)) + 1} "
    text = text[:match.start()] + moved + text[match.end():]

open(args.out, "w").write(text)
