#!/usr/bin/env python3
"""Copy a layout with its lowest rows taken off, which shrinks the core that the rows span."""
import argparse
import math
import re

parser = argparse.ArgumentParser()
parser.add_argument("--share", type=float, required=True, help="share of the rows taken off, from the bottom")
parser.add_argument("layout")
parser.add_argument("out")
args = parser.parse_args()

text = open(args.layout).read()
row = re.compile(r"^ROW \S+ \S+ -?\d+ (-?\d+) .*\n", re.M)
heights = sorted({int(match.group(1)) for match in row.finditer(text)})
dropped = set(heights[:math.ceil(args.share * len(heights))])
text, removed = row.subn(lambda match: "" if int(match.group(1)) in dropped else match.group(0), text)
open(args.out, "w").write(text)
print(f"{args.out}: {removed} rows at the lowest {len(dropped)} of {len(heights)} heights taken off")
