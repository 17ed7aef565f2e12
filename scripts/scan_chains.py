#!/usr/bin/env python3
"""Trace the scan chains of a layout netlist and write the testbench's chain table and instance."""
import argparse
import pathlib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True)
parser.add_argument("--stage", required=True, action="append", help="the stage read, for the report, or one for each level")
parser.add_argument("--out", required=True, help="folder for scan_chains.svh and scan_dut.svh")
parser.add_argument("netlists", nargs="+", help="the level's netlist, then those of its partitions")
args = parser.parse_args()

CELL_OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
CLOCK_PORTS = ("pkt_clk", "apb_pclk")
RESET_PORTS = ("pkt_rst_n", "apb_presetn")


# NETLIST PARSING
def name(token):
    token = token.strip()
    return token[1:].rstrip() if token.startswith("\\") else token


def split_top(text, separator):
    """Split at separators outside braces, parentheses and escaped names."""
    parts, depth, start, index = [], 0, 0, 0
    while index < len(text):
        char = text[index]
        if char == "\\":
            while index < len(text) and not text[index].isspace():
                index += 1
            continue
        if char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        elif char == separator and depth == 0:
            parts.append(text[start:index])
            start = index + 1
        index += 1
    parts.append(text[start:])
    return parts


class Module:
    def __init__(self, module_name):
        self.name = module_name
        self.ports = {}
        self.instances = []
        self.assigns = {}

    def width(self, port):
        return self.ports[port][1]

    def bits(self, expression):
        """Bits of a connection, most significant first, as net names (None for a constant or an open pin)."""
        expression = expression.strip()
        if not expression:
            return []
        if expression.startswith("{"):
            bits = []
            for part in split_top(expression[1:-1], ","):
                bits.extend(self.bits(part))
            return bits
        if re.match(r"^\d*'[bhd]", expression):
            size = int(expression.split("'")[0] or 1)
            return [None] * size
        net = name(expression)
        if net in self.ports and self.ports[net][1] > 1:
            return [f"{net}[{bit}]" for bit in reversed(range(self.ports[net][1]))]
        return [net]


def parse(path):
    text = re.sub(r"//[^\n]*", "", pathlib.Path(path).read_text())
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S):
        module = Module(match.group(1))
        for statement in split_top(match.group(3), ";"):
            statement = " ".join(statement.split())
            if not statement:
                continue
            declaration = re.match(r"^(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.+)$", statement)
            if declaration:
                kind, _, msb, lsb, names = declaration.groups()
                width = abs(int(msb) - int(lsb)) + 1 if msb else 1
                if kind != "wire":
                    for port in split_top(names, ","):
                        module.ports[name(port)] = (kind, width)
                continue
            assignment = re.match(r"^assign\s+(.+?)\s*=\s*(.+)$", statement)
            if assignment:
                for left, right in zip(module.bits(assignment.group(1)), module.bits(assignment.group(2))):
                    module.assigns[left] = right
                continue
            instance = re.match(r"^(\S+)\s+(\\\S+ |\S+)\s*\((.*)\)$", statement)
            if instance:
                cell, inst, body = instance.groups()
                pins = {}
                for connection in split_top(body, ","):
                    pin = re.match(r"^\s*\.(\w+)\s*\((.*)\)\s*$", connection, re.S)
                    if pin:
                        pins[pin.group(1)] = pin.group(2)
                module.instances.append((cell, name(inst), pins))
        modules[module.name] = module
    return modules


modules = {}
for netlist in args.netlists:
    modules.update(parse(netlist))
if args.top not in modules:
    sys.exit(f"no module {args.top} in {args.netlists[0]}")


# DRIVERS
drivers = {}


def drivers_of(module):
    if module.name in drivers:
        return drivers[module.name]
    table = {}
    for cell, inst, pins in module.instances:
        for pin, expression in pins.items():
            if cell in modules:
                output = modules[cell].ports.get(pin, ("input", 1))[0] == "output"
            else:
                output = pin in CELL_OUTPUTS
            if not output:
                continue
            for index, net in enumerate(module.bits(expression)):
                if net is not None:
                    table[net] = (cell, inst, pins, pin, index)
    drivers[module.name] = table
    return table


# CHAIN TRACE
# A chain is walked back from its scan_out bit through buffers, inverters and scan flops, and through a partition's own
# chain where it passes one, until it reaches its scan_in bit. Each scan flop inverts, because SDFH has only QN.
def trace(module, chain):
    table = drivers_of(module)
    net = f"scan_out[{chain}]"
    flops, inverted, seen, last = 0, 0, set(), "scan_out"
    while True:
        if net == f"scan_in[{chain}]":
            return flops, inverted, None
        if net is None:
            return flops, inverted, f"open input at {last}"
        if net in seen:
            return flops, inverted, f"loop at {net}"
        seen.add(net)
        if net in module.assigns:
            net = module.assigns[net]
            continue
        if net not in table:
            return flops, inverted, f"{net} has no driver"
        cell, inst, pins, pin, index = table[net]
        last = inst
        if cell.startswith("SDFH") and pin == "QN":
            flops += 1
            inverted ^= 1
            net = (module.bits(pins.get("SI", "")) or [None])[0]
        elif re.match(r"^(BUF|HB\d)", cell) and pin == "Y":
            net = (module.bits(pins.get("A", "")) or [None])[0]
        elif re.match(r"^(INV|CKINV)", cell) and pin == "Y":
            inverted ^= 1
            net = (module.bits(pins.get("A", "")) or [None])[0]
        elif cell in modules and pin == "scan_out":
            block = modules[cell]
            inner = block.width("scan_out") - 1 - index
            block_flops, block_inverted, fault = trace(block, inner)
            if fault:
                return flops + block_flops, inverted, f"{inst}: {fault}"
            flops += block_flops
            inverted ^= block_inverted
            net = module.bits(pins.get("scan_in", ""))[block.width("scan_in") - 1 - inner]
        else:
            return flops, inverted, f"{net} is driven by {inst} ({cell}.{pin})"


top = modules[args.top]
width = top.width("scan_in")
lengths, inversions, faults = [], [], []
for chain in range(width):
    flops, inverted, fault = trace(top, chain)
    lengths.append(flops)
    inversions.append(inverted)
    faults.append(fault)
    if fault:
        print(f"chain {chain} broken after {flops} flops: {fault}")


# TESTBENCH INCLUDES
out = pathlib.Path(args.out)
out.mkdir(parents=True, exist_ok=True)


def sv_list(values):
    return "'{" + ", ".join(str(value) for value in values) + "}"


(out / "scan_chains.svh").write_text(
    f'localparam string LEVEL = "{args.top}";\n'
    f'localparam string STAGE = "{", ".join(args.stage)}";\n'
    f"localparam int CHAINS = {width};\n"
    f"localparam int LENGTH [CHAINS] = {sv_list(lengths)};\n"
    f"localparam bit INVERTED [CHAINS] = {sv_list(inversions)};\n"
    f"localparam bit TRACED [CHAINS] = {sv_list(int(fault is None) for fault in faults)};\n"
    f"localparam int LONGEST = {max(lengths)};\n")

# Every input other than the clocks, resets, scan_en and scan_in is held at 0, and resets are held inactive.
connections = []
for port, (kind, _) in top.ports.items():
    if port in CLOCK_PORTS:
        value = "shift_clk"
    elif port in RESET_PORTS:
        value = "1'b1"
    elif port == "scan_en":
        value = "1'b1"
    elif port in ("scan_in", "scan_out"):
        value = port
    elif kind == "input":
        value = "'0"
    else:
        value = ""
    connections.append(f"    .{port}({value})")
(out / "scan_dut.svh").write_text(f"  {args.top} dut (\n" + ",\n".join(connections) + "\n  );\n")

print(f"chains: {args.top} {width} chains, " + "/".join(str(length) for length in lengths) + " flops")
