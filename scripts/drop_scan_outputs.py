#!/usr/bin/env python3
"""Copy a flat netlist with its scan_out port turned into an internal wire."""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

declaration = re.search(r"output\s*(\[\d+:\d+\])?\s*scan_out\s*;", text)
if not declaration:
    sys.exit(f"{source}: no scan_out port")

text = re.sub(r"\n\s*scan_out\s*,", "\n", text, count=1)
text = text.replace(declaration.group(0), f"wire {declaration.group(1) or ''} scan_chain_end;")
text = re.sub(r"\bscan_out\b", "scan_chain_end", text)
open(target, "w").write(text)
