#!/usr/bin/env python3
"""Copy a layout netlist with the scan input of one flop in the middle of the netlist left open."""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

flops = list(re.finditer(r"^ SDFH\w+ (\\\S+ |\S+)\s*\(.*?\);", text, re.M | re.S))
if len(flops) < 2:
    sys.exit(f"{source}: fewer than two scan flops")

victim = flops[len(flops) // 2]
cut = re.sub(r"\.SI\((\\\S+ |[^)]*)\)", ".SI()", victim.group(0), count=1)
if cut == victim.group(0):
    sys.exit(f"{source}: {victim.group(1).strip()} has no scan input")
open(target, "w").write(text[:victim.start()] + cut + text[victim.end():])
print(f"{target}: scan input of {victim.group(1).strip()} left open")
