#!/usr/bin/env python3
"""Copy a partition's layout netlist with every data buffer swapped for the slowest delay cell of its flavour."""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

# Clock tree buffers keep their masters, so that only data paths slow down. The delay cell has the buffer's pins.
pattern = re.compile(r"^ BUFx\w+?_ASAP7_75t_(R|L|SL) (?!\\?clk|\\\S*clock_gate)", re.M)
text, swapped = pattern.subn(lambda match: f" HB4xp67_ASAP7_75t_{match.group(1)} ", text)
if swapped == 0:
    sys.exit(f"{source}: no data buffer to swap")
open(target, "w").write(text)
print(f"{target}: {swapped} data buffers swapped for HB4xp67")
