#!/usr/bin/env python3
"""Write run-time cell models for a gate-level simulation and a file list of them."""
import argparse
import pathlib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--kit", required=True, help="folder of the kit's RVT Verilog models")
parser.add_argument("--clock-gate", required=True, help="behavioural model of ICGx1_ASAP7_75t_R")
parser.add_argument("--out", required=True, help="folder for the copies and models.f")
parser.add_argument("netlists", nargs="+")
args = parser.parse_args()

out = pathlib.Path(args.out)
out.mkdir(parents=True, exist_ok=True)
MODULE = re.compile(r"^\s*module\s+(\w+)", re.M)
CELL = re.compile(r"^\s*(\w+_ASAP7_75t_(?:R|L|SL))\s", re.M)

# KIT FILES BY FLAVOUR
# The kit ships RVT models only. The L and SL cells behave alike, so their models are renamed copies.
# dff.v is left out because it redefines the kit's plain flops without their tables.
files = []
defined = set()
for source in sorted(pathlib.Path(args.kit).glob("*.v")):
    if source.name == "dff.v":
        continue
    text = source.read_text()
    for flavour in ("R", "L", "SL"):
        target = out / f"{source.stem}_{flavour}.v"
        copy = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text)
        target.write_text(copy)
        files.append(target)
        defined.update(MODULE.findall(copy))

# CELLS IN USE
used = set()
for netlist in args.netlists:
    used.update(CELL.findall(pathlib.Path(netlist).read_text()))

# CLOCK GATES WITHOUT A KIT MODEL
# Some kit releases lack the clock-gate models. Every size and flavour then takes the project's ICGx1 model under its own name.
gate_model = pathlib.Path(args.clock_gate).read_text()
for cell in sorted(used - defined):
    if cell.startswith("ICG"):
        target = out / f"{cell}.sv"
        target.write_text(gate_model.replace("ICGx1_ASAP7_75t_R", cell))
        files.append(target)
        defined.add(cell)

missing = sorted(used - defined)
if missing:
    sys.exit("no model for " + " ".join(missing))

(out / "models.f").write_text("".join(f"{path}\n" for path in files))
print(f"models: {len(used)} cells in use, {len(files)} model files in {out}")
