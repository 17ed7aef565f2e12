#!/usr/bin/env python3
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

declaration = re.search(r"output\s*(\[\d+:\d+\])?\s*scan_out\s*;", text)
if not declaration:
    sys.exit(f"{source}: no scan_out port")

# The port may stand anywhere in the header's list, last one included.
header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
ports = [port.strip() for port in header.group(1).split(",")]
if "scan_out" not in ports:
    sys.exit(f"{source}: scan_out is not in the module header")
ports.remove("scan_out")
text = text[:header.start(1)] + ",\n    ".join(ports) + text[header.end(1):]

text = text.replace(declaration.group(0), f"wire {declaration.group(1) or ''} scan_chain_end;")
text = re.sub(r"(?<!\.)\bscan_out\b", "scan_chain_end", text)
open(target, "w").write(text)
