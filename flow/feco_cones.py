#!/usr/bin/env python3
# Functional ECO: register cones that changed between two netlists
#
# Compares the next-state cone of every register in the frozen design's
# synthesized netlist with that in the netlist synthesized from the patched
# RTL, and writes a Tcl file of the edits that give the routed database the
# new cones: the new cone cells, their leaves (register outputs, ports and
# block pins, found in the database by register and pin name) and the
# register pins that they drive. Gate and net names differ between two
# syntheses, and ABC restructures logic that the patch never touched (348
# of 3,789 register cones of the final top changed shape for a change to
# three registers), so cones are compared by function: both cones are
# simulated on the same random values of their leaves (registers, ports
# and block pins), and a cone is copied only where some value tells them
# apart. A cone that no value tells apart is kept; sign-off's equivalence
# check then proves the whole result against the patched netlist.

import argparse
import gzip
import hashlib
import random
import re
import sys
from collections import defaultdict

OUTPUT_PINS = set()
REGISTER_OUTPUTS = {"Q", "QN"}
CLOCK_PINS = {"CLK"}


def progress(message):
    print(f"feco: {message}", flush=True)


def fail(message):
    print(f"FAIL: feco: {message}", flush=True)
    sys.exit(1)


# Read pin directions and widths from LEF
def read_lef_pins(paths):
    directions = defaultdict(dict)
    for path in paths:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1].rstrip(";").upper()
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


# Read the output functions of the cells from Liberty
def read_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for cell_match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text):
            cell = cell_match.group(1)
            start = cell_match.end()
            end = text.find("\n  cell (", start)
            body = text[start:end if end > 0 else len(text)]
            for pin_match in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                pin_body = body[pin_match.end():pin_match.end() + 4000]
                function = re.match(r"[^{}]*?\bfunction\s*:\s*\"([^\"]+)\"", pin_body, re.S)
                if function:
                    functions.setdefault(cell, {})[pin_match.group(1)] = function.group(1)
    return functions


# Turn a Liberty function into a Python expression on integer bit masks
def compile_function(text):
    expression = text.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    expression = re.sub(r"\b1\b", "MASK", expression)
    expression = re.sub(r"\b0\b", "0", expression)
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)) - {"MASK"})
    return compile(f"({expression}) & MASK", text, "eval"), names


# Parse a structural netlist written by Yosys
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+(?::\d+)?\])?|\d+'[bhd][0-9a-fA-FxXzZ_]+|[{},]")


class Netlist:
    def __init__(self, path):
        self.widths = {}
        self.ports = set()
        self.cells = {}
        text = open(path).read()
        body = text[text.index(";", text.index("module")) + 1:text.rindex("endmodule")]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            head = statement.split(None, 1)[0]
            if head in ("input", "output", "wire", "inout"):
                match = re.match(r"(input|output|wire|inout)\s*(?:\[(\d+):(\d+)\])?\s*(\\\S+|\S+)$", statement)
                if not match:
                    fail(f"{path}: unparsed declaration '{statement[:80]}'")
                kind, msb, lsb, name = match.groups()
                name = name.strip()
                self.widths[name] = (int(msb), int(lsb)) if msb is not None else None
                if kind != "wire":
                    self.ports.add(name)
                continue
            if head == "assign":
                fail(f"{path}: assign statements are not handled ('{statement[:80]}')")
            match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
            if not match:
                fail(f"{path}: unparsed statement '{statement[:80]}'")
            master, name, connections = match.groups()
            pins = {}
            for pin_match in re.finditer(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", connections):
                pins[pin_match.group(1)] = self.bits(pin_match.group(2))
            self.cells[name] = (master, pins)
        progress(f"{path}: {len(self.cells)} cells, {len(self.ports)} ports")

    # Expand a connection into its bits, most significant first
    def bits(self, expression):
        result = []
        for token in TOKEN.findall(expression):
            if token in "{},":
                continue
            if "'" in token:
                fail(f"constant {token} in a connection is not handled")
            if token.startswith("\\"):
                result.append(token)
                continue
            index = re.match(r"(\w+)\[(\d+)\]$", token)
            if index:
                result.append(f"{index.group(1)}[{index.group(2)}]")
                continue
            part = re.match(r"(\w+)\[(\d+):(\d+)\]$", token)
            if part:
                msb, lsb = int(part.group(2)), int(part.group(3))
                step = -1 if msb >= lsb else 1
                result.extend(f"{part.group(1)}[{bit}]" for bit in range(msb, lsb + step, step))
                continue
            width = self.widths.get(token)
            if width is None:
                result.append(token)
            else:
                msb, lsb = width
                step = -1 if msb >= lsb else 1
                result.extend(f"{token}[{bit}]" for bit in range(msb, lsb + step, step))
        return result


def base_name(register):
    name = register.lstrip("\\").strip()
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


def net_name(bit):
    return bit.lstrip("\\").strip()


class Cones:
    def __init__(self, netlist, directions, block_masters):
        self.netlist = netlist
        self.directions = directions
        self.blocks = block_masters
        self.driver = {}
        self.registers = {}
        for name, (master, pins) in netlist.cells.items():
            if master not in directions:
                fail(f"no LEF view of {master}")
            cell_pins = directions[master]
            for pin, bits in pins.items():
                if master in self.blocks:
                    width = len(bits)
                    names = [f"{pin}[{width - 1 - i}]" for i in range(width)] if width > 1 or f"{pin}[0]" in cell_pins else [pin]
                else:
                    names = [pin]
                for bit, pin_bit in zip(bits, names):
                    direction = cell_pins.get(pin_bit)
                    if direction is None:
                        fail(f"{master} has no pin {pin_bit}")
                    if direction == "OUTPUT":
                        self.driver[bit] = (name, pin_bit)
            if master not in self.blocks and any(pin in REGISTER_OUTPUTS for pin in cell_pins):
                self.registers[base_name(name)] = name
        self.memo = {}
        self.values = {}

    def kind(self, cell):
        master = self.netlist.cells[cell][0]
        if master in self.blocks:
            return "block"
        pins = self.directions[master]
        if any(pin in REGISTER_OUTPUTS for pin in pins):
            return "register"
        if master.startswith("ICG"):
            return "register"
        if master.startswith("TIE"):
            return "tie"
        return "logic"

    # Leaf of a cone, as the database can find it
    def leaf(self, bit):
        if bit not in self.driver:
            name = net_name(bit)
            if name in self.netlist.ports or re.sub(r"\[\d+\]$", "", name) in self.netlist.ports:
                return ("port", name)
            fail(f"net {name} has no driver")
        cell, pin = self.driver[bit]
        kind = self.kind(cell)
        if kind == "register":
            return ("register", base_name(cell), pin)
        if kind == "block":
            return ("block", net_name(cell), pin)
        return None

    # Structural signature of the function of a net
    def signature(self, bit):
        if bit in self.memo:
            return self.memo[bit]
        leaf = self.leaf(bit)
        if leaf is not None:
            text = repr(leaf)
        else:
            cell, pin = self.driver[bit]
            master, pins = self.netlist.cells[cell]
            inputs = []
            for input_pin in sorted(pins):
                if self.directions[master].get(input_pin) == "INPUT":
                    inputs.append(f"{input_pin}={self.signature(pins[input_pin][0])}")
            footprint = re.sub(r"_ASAP7_75t_\w+$", "", master)
            text = f"{footprint}.{pin}({','.join(inputs)})"
        digest = hashlib.sha1(text.encode()).hexdigest()[:16]
        self.memo[bit] = digest
        return digest

    # Values of a net on the shared random leaf values
    def value(self, bit, leaves, functions, mask):
        cache = self.values
        if bit in cache:
            return cache[bit]
        stack = [bit]
        while stack:
            current = stack[-1]
            if current in cache:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                if leaf not in leaves:
                    leaves[leaf] = random.getrandbits(mask.bit_length())
                cache[current] = leaves[leaf]
                stack.pop()
                continue
            cell, pin = self.driver[current]
            master, pins = self.netlist.cells[cell]
            if master not in functions or pin not in functions[master]:
                fail(f"no Liberty function for {master}/{pin}")
            code, names = functions[master][pin]
            missing = [pins[name][0] for name in names if pins[name][0] not in cache]
            if missing:
                stack.extend(missing)
                continue
            scope = {name: cache[pins[name][0]] for name in names}
            scope["MASK"] = mask
            cache[current] = eval(code, {}, scope)
            stack.pop()
        return cache[bit]

    # Signature of every data input of a register
    def register_inputs(self, register):
        cell = self.registers[register]
        master, pins = self.netlist.cells[cell]
        result = {}
        for pin, bits in sorted(pins.items()):
            if self.directions[master].get(pin) != "INPUT":
                continue
            result[pin] = self.signature(bits[0]) if pin not in CLOCK_PINS else self.clock_signature(bits[0])
        return result

    def clock_signature(self, bit):
        if bit in self.driver:
            cell, pin = self.driver[bit]
            return f"{base_name(cell)}.{pin}"
        return net_name(bit)


def tcl_quote(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--frozen", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--block", action="append", default=[])
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--vectors", type=int, default=8192)
    parser.add_argument("--output", required=True)
    options = parser.parse_args()

    directions = read_lef_pins(options.lef)
    functions = {}
    for cell, pins in read_functions(options.liberty).items():
        functions[cell] = {pin: compile_function(text) for pin, text in pins.items()}
    progress(f"{len(functions)} cell functions read")
    random.seed(1)
    mask = (1 << options.vectors) - 1
    leaves = {}
    frozen = Cones(Netlist(options.frozen), directions, set(options.block))
    patched = Cones(Netlist(options.patched), directions, set(options.block))

    # Compare the registers
    if set(frozen.registers) != set(patched.registers):
        added = sorted(set(patched.registers) - set(frozen.registers))
        removed = sorted(set(frozen.registers) - set(patched.registers))
        fail(f"registers differ: added {added[:10]}, removed {removed[:10]}")
    changed = {}
    reshaped = 0
    for register in sorted(patched.registers):
        old = frozen.register_inputs(register)
        new = patched.register_inputs(register)
        if old.keys() != new.keys():
            fail(f"register {register} changed its pins: {sorted(old)} to {sorted(new)}")
        for pin in CLOCK_PINS & new.keys():
            if old[pin] != new[pin]:
                fail(f"register {register} changed its clock, which the ECO does not handle")
        pins = []
        for pin in sorted(new):
            if old[pin] == new[pin] or pin in CLOCK_PINS:
                continue
            old_bit = frozen.netlist.cells[frozen.registers[register]][1][pin][0]
            new_bit = patched.netlist.cells[patched.registers[register]][1][pin][0]
            if frozen.value(old_bit, leaves, functions, mask) != patched.value(new_bit, leaves, functions, mask):
                pins.append(pin)
            else:
                reshaped += 1
        if pins:
            changed[register] = pins
    progress(f"{len(patched.registers)} registers compared on {options.vectors} random values: "
             f"{reshaped} cones changed shape only, {len(changed)} changed function")
    for register, pins in changed.items():
        progress(f"changed: {register} {' '.join(pins)}")

    # Collect the new cones
    netlist = patched.netlist
    cells = {}
    order = []

    def visit(bit):
        if patched.leaf(bit) is not None:
            return
        cell, _ = patched.driver[bit]
        if cell in cells:
            return
        master, pins = netlist.cells[cell]
        cells[cell] = master
        for pin, bits in sorted(pins.items()):
            if directions[master].get(pin) == "INPUT":
                visit(bits[0])
        order.append(cell)

    targets = []
    for register, pins in changed.items():
        master, connections = netlist.cells[patched.registers[register]]
        for pin in pins:
            bit = connections[pin][0]
            visit(bit)
            targets.append((register, patched.registers[register], pin, bit))
    progress(f"{len(order)} cone cells to add")

    # Write the edits
    with open(options.output, "w") as out:
        out.write("# Generated by flow/feco_cones.py from\n")
        out.write(f"#   {options.frozen}\n#   {options.patched}\n")
        out.write("# Do not edit.\n")
        for cell in order:
            master, pins = netlist.cells[cell]
            connections = []
            for pin, bits in sorted(pins.items()):
                bit = bits[0]
                leaf = patched.leaf(bit)
                if leaf is None:
                    connections.append([pin, "net", net_name(bit)])
                else:
                    connections.append([pin, *leaf])
            out.write(f"feco_cell {tcl_quote(net_name(cell))} {master} {{")
            out.write(" ".join("{" + " ".join(tcl_quote(part) for part in item) + "}" for item in connections))
            out.write("}\n")
        for register, cell, pin, bit in targets:
            leaf = patched.leaf(bit)
            source = ["net", net_name(bit)] if leaf is None else list(leaf)
            out.write(f"feco_drive {tcl_quote(register)} {tcl_quote(net_name(cell))} {pin} {{")
            out.write(" ".join(tcl_quote(part) for part in source))
            out.write("}\n")
    progress(f"edits written to {options.output}")


if __name__ == "__main__":
    main()
