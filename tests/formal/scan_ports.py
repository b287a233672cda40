# Scan input ports of a level

import argparse
import gzip
import json
import re
import sys
from collections import Counter, defaultdict

# Same pattern as scan_chain_source in rwe_top.scan.sdc
BUFFER_NAME = re.compile(r"^(BUF|INV|HB[0-9])")
SCAN_FLOP_NAME = re.compile(r"^SDFHx\d+_ASAP7_75t_(R|SL)$")
ASYNC_FLOP_NAME = re.compile(r"^DFFASRHQNx\d+_ASAP7_75t_(R|SL)$")
FLOP_NAME = re.compile(r"^DFFHQNx\d+_ASAP7_75t_(R|SL)$")
CLOCK_GATE_NAME = re.compile(r"^ICGx\w+_ASAP7_75t_(R|SL)$")
CLOCK_GATE_TABLE = "L L L : - : L , L L H : - : H , L H L : - : H , L H H : - : H , H - - : - : N"


LABEL = "scan inputs"


def progress(message):
    print(f"{LABEL}: {message}", flush=True)


def fail(message):
    progress(message)
    sys.exit(1)


def bit_ranges(bits):
    bits = sorted(bits)
    ranges = []
    for bit in bits:
        if ranges and bit == ranges[-1][1] + 1:
            ranges[-1][1] = bit
        else:
            ranges.append([bit, bit])
    return ", ".join(f"{low}" if low == high else f"{low} to {high}" for low, high in ranges) or "none"


# Read the case analysis and the clocks of the functional mode
# Case analysis under the scan_enable_free switch counts as set, since sign-off reads the file with the switch at 0.
def read_sdc(path):
    directory = path.rsplit("/", 1)[0] if "/" in path else "."
    held = []
    clocks = {}
    multicycles = []
    with open(path) as stream:
        lines = stream.read().splitlines()
    for number, line in enumerate(lines, 1):
        text = line.split("#", 1)[0].strip()
        if not text:
            continue
        source = re.match(r"^source\s+(\S+)$", text)
        if source:
            target = source.group(1).replace("$constraints_dir", directory)
            if "$" in target:
                fail(f"cannot resolve '{text}' in {path}:{number}")
            try:
                more_held, more_clocks, more_multicycles = read_sdc(target)
            except OSError:
                fail(f"{target}, sourced from {path}:{number}, cannot be read")
            held += more_held
            clocks.update(more_clocks)
            multicycles += more_multicycles
            continue
        if "set_case_analysis" in text:
            case = re.match(r"^set_case_analysis\s+([01])\s+\[get_ports\s+\{?(\w+)\}?\]$", text)
            if not case:
                fail(f"unrecognized case analysis in {path}:{number}: {text}")
            held.append((case.group(2), int(case.group(1)), f"{path}:{number}"))
        if text.startswith("create_clock"):
            clock = re.match(r"^create_clock\s+-name\s+(\w+)\s+-period\s+\S+\s+\[get_ports\s+(\w+)\]$", text)
            if not clock:
                fail(f"unrecognized clock in {path}:{number}: {text}")
            clocks[clock.group(1)] = clock.group(2)
        if text.startswith("set_multicycle_path") and "core_scan_" in text:
            multicycles.append(f"{path}:{number}: {text}")
    return held, clocks, multicycles


# Collect what the proof needs to know of each used library cell
def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = stream.read()
        starts = [(match.start(), match.group(1)) for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text)]
        for index, (start, name) in enumerate(starts):
            if name not in wanted or name in cells:
                continue
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            cells[name] = liberty_cell(text[start:end], path)
    return cells


def liberty_cell(body, path):
    cell = {"library": path, "kind": "logic", "unmodelled_outputs": [], "clock_pin": None, "table": None}
    if re.search(r"\bstatetable\s*\(", body):
        cell["kind"] = "statetable"
        table = re.search(r"\bstatetable\s*\(([^)]*)\)\s*\{\s*\\?\s*table\s*:\s*\"([^\"]*)\"", body)
        if table:
            cell["table"] = " ".join(table.group(2).replace("\\", " ").split())
            cell["table_pins"] = " ".join(table.group(1).replace('"', " ").replace(",", " ").split())
        state = re.search(r"\bstate_function\s*:\s*\"([^\"]*)\"", body)
        cell["state_function"] = state.group(1) if state else None
    elif re.search(r"\bff\s*\(", body):
        cell["kind"] = "ff"
        clocked = re.search(r"\bclocked_on\s*:\s*\"([^\"]*)\"", body)
        cell["clock_pin"] = re.sub(r"[^\w]", "", clocked.group(1)) if clocked else None
    elif re.search(r"\blatch\s*\(", body):
        cell["kind"] = "latch"
    for match in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
        depth = 1
        position = match.end()
        while depth and position < len(body):
            brace = re.compile(r"[{}]").search(body, position)
            if not brace:
                break
            depth += 1 if brace.group() == "{" else -1
            position = brace.end()
        pin_text = body[match.end():position]
        top_level = re.sub(r"\{[^{}]*\}", "", pin_text)
        while re.search(r"\{[^{}]*\}", top_level):
            top_level = re.sub(r"\{[^{}]*\}", "", top_level)
        if re.search(r"\bdirection\s*:\s*output", top_level) and not re.search(
                r"(?<![\w])(function|state_function)\s*:", top_level):
            cell["unmodelled_outputs"].append(match.group(1))
    return cell


class Netlist:
    def __init__(self, path, top):
        with open(path) as stream:
            design = json.load(stream)
        if top not in design["modules"]:
            fail(f"no module {top} in {path}")
        module = design["modules"][top]
        self.ports = module["ports"]
        self.cells = module["cells"]
        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)
        self.port_bits = {}
        for name, port in self.ports.items():
            for index, bit in enumerate(port["bits"]):
                label = name if len(port["bits"]) == 1 else f"{name}[{index}]"
                self.port_bits[label] = bit
                if port["direction"] == "input":
                    self.drivers[bit].append(("port", label))
                else:
                    self.loads[bit].append(("port", label))
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for pin, bits in cell["connections"].items():
                for index, bit in enumerate(bits):
                    if isinstance(bit, str):
                        continue
                    label = pin if len(bits) == 1 else f"{pin}[{index}]"
                    if directions.get(pin) == "output":
                        self.drivers[bit].append((name, label))
                    else:
                        self.loads[bit].append((name, label))

    def type_of(self, name):
        return self.cells[name]["type"]

    def pin_bits(self, name, direction):
        cell = self.cells[name]
        bits = []
        for pin, pin_bits in cell["connections"].items():
            if cell.get("port_directions", {}).get(pin) == direction:
                bits += [bit for bit in pin_bits if not isinstance(bit, str)]
        return bits


# Follow a clock pin back to its port through buffers and clock gates
def clock_root(netlist, bit, library):
    for _ in range(64):
        drivers = netlist.drivers.get(bit, [])
        if len(drivers) != 1:
            return None
        cell, pin = drivers[0]
        if cell == "port":
            return pin
        kind = library.get(netlist.type_of(cell), {}).get("kind")
        if BUFFER_NAME.match(netlist.type_of(cell)):
            inputs = netlist.pin_bits(cell, "input")
        elif kind == "statetable" and pin == "GCLK":
            inputs = [bit for bit in netlist.cells[cell]["connections"].get("CLK", []) if not isinstance(bit, str)]
        else:
            return None
        if len(inputs) != 1:
            return None
        bit = inputs[0]
    return None


# Find the register behind a scan output, as scan_chain_source in rwe_top.scan.sdc does
# The SDC gives up after 16 cells. The comparison with the chain list looks further, past the top's long repeater
# runs on the core chains.
def scan_chain_source(netlist, bit, depth=16):
    bits = {bit}
    for _ in range(depth):
        drivers = [driver for net in bits for driver in netlist.drivers.get(net, []) if driver[0] != "port"]
        if len(drivers) != 1:
            return ""
        cell = drivers[0][0]
        if not BUFFER_NAME.match(netlist.type_of(cell)):
            return cell
        bits = set(netlist.pin_bits(cell, "input"))
    return ""


# Follow a scan input forward through buffers to its loads
def scan_input_sinks(netlist, bit, hard_blocks):
    sinks = set()
    pending = [bit]
    visited = set()
    while pending:
        net = pending.pop()
        if net in visited:
            continue
        visited.add(net)
        for cell, pin in netlist.loads.get(net, []):
            if cell == "port":
                sinks.add(f"output port {pin}")
                continue
            cell_type = netlist.type_of(cell)
            if BUFFER_NAME.match(cell_type):
                pending += netlist.pin_bits(cell, "output")
            elif cell_type in hard_blocks and re.match(r"^scan_in(\[\d+\])?$", pin):
                sinks.add(f"{cell_type} scan_in")
            elif SCAN_FLOP_NAME.match(cell_type) and pin == "SI":
                sinks.add("scan flop SI")
            else:
                sinks.add(f"{cell_type} pin {pin}")
    return sinks


# Sort the cells used by the netlist
def sort_cells(netlist, liberty_paths, clock_gate_path, black_boxes, checked=True):
    census = Counter(cell["type"] for cell in netlist.cells.values())
    library = read_liberty(liberty_paths, set(census))
    with open(clock_gate_path) as stream:
        gate_models = set(re.findall(r"`\w+\((\w+)\)", stream.read()))
    physical = []
    flop_checks = []
    clock_gates = []
    for cell_type, count in sorted(census.items()):
        if cell_type in black_boxes:
            continue
        instances = [cell for cell in netlist.cells.values() if cell["type"] == cell_type]
        if cell_type not in library:
            if any(cell["connections"] for cell in instances):
                fail(f"{cell_type} ({count} instances) is in no Liberty file and has connections")
            physical.append(cell_type)
            continue
        cell = library[cell_type]
        if cell["kind"] == "statetable":
            if not CLOCK_GATE_NAME.match(cell_type) or cell_type not in gate_models:
                fail(f"{cell_type} has a state table and no model in {clock_gate_path}")
            if cell["table"] != CLOCK_GATE_TABLE or cell["table_pins"] != "CLK ENA SE IQ" \
                    or cell["state_function"] != "CLK & IQ":
                fail(f"{cell_type} state table in {cell['library']} differs from the clock gate model")
            clock_gates.append(cell_type)
        elif cell["kind"] == "ff":
            if SCAN_FLOP_NAME.match(cell_type):
                flop_checks.append((cell_type, "scan_flop_reference"))
            elif ASYNC_FLOP_NAME.match(cell_type):
                flop_checks.append((cell_type, "async_flop_reference"))
            elif FLOP_NAME.match(cell_type):
                flop_checks.append((cell_type, "flop_reference"))
            else:
                fail(f"{cell_type} is a flop without a reference model")
        elif cell["kind"] == "latch":
            fail(f"{cell_type} is a latch without a reference model")
        elif cell["unmodelled_outputs"]:
            fail(f"{cell_type} output {', '.join(cell['unmodelled_outputs'])} has no function in {cell['library']}")
    boxes = ", ".join(f"{census[cell_type]} {cell_type}" for cell_type in black_boxes if census.get(cell_type))
    progress(f"{len(netlist.cells)} instances of {len(census)} cell types, black boxes: {boxes or 'none'}")
    for cell_type, reference in flop_checks:
        if checked:
            progress(f"flop {cell_type} ({census[cell_type]}): Liberty model, checked against {reference}")
        else:
            progress(f"flop {cell_type} ({census[cell_type]}): cut to a free stored value")
    for cell_type in clock_gates:
        progress(f"clock gate {cell_type} ({census[cell_type]}): behavioural model, Liberty state table matches")
    for cell_type in physical:
        progress(f"physical only {cell_type} ({census[cell_type]}): no pins connected, left out")
    return library, physical, flop_checks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="netlist as Yosys JSON")
    parser.add_argument("--top", default="rwe_top")
    parser.add_argument("--hard-block", action="append", default=[], help="hardened block, scan_in left to its proof")
    parser.add_argument("--macro", action="append", default=[], help="memory macro, every input pin compared")
    parser.add_argument("--apb-clock", default="", help="clock whose chains lie outside the multicycle")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--chains", required=True, help="chain list of the scan stitching")
    parser.add_argument("--clock-gates", required=True, help="Verilog file with the clock gate models")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--physical", required=True)
    parser.add_argument("--coverage", required=True)
    parser.add_argument("liberty", nargs="+")
    args = parser.parse_args()

    # Read the functional constraints
    held, clocks, multicycles = read_sdc(args.sdc)
    for port, value, where in held:
        progress(f"case analysis: {port} held at {value} ({where})")
    if "scan_en" not in [port for port, _, _ in held]:
        fail(f"{args.sdc} holds no value on scan_en")
    for line in multicycles:
        progress(f"multicycle {line}")
    if args.apb_clock and args.apb_clock not in clocks:
        fail(f"no {args.apb_clock} clock in {args.sdc}")
    if not clocks:
        fail(f"no clock in {args.sdc}")
    black_boxes = args.hard_block + args.macro

    netlist = Netlist(args.netlist, args.top)
    for port, value, _ in held:
        if port not in netlist.ports or netlist.ports[port]["direction"] != "input" \
                or len(netlist.ports[port]["bits"]) != 1:
            fail(f"held port {port} is not a one-bit input of {args.top}")

    library, physical, flop_checks = sort_cells(netlist, args.liberty, args.clock_gates, black_boxes)

    # Find the registers of the APB clock
    # With no APB clock the set stays empty, and every chain counts as core.
    apb_registers = set()
    unclocked = []
    for name, cell in netlist.cells.items():
        entry = library.get(cell["type"])
        if not entry or entry["kind"] not in ("ff", "latch"):
            continue
        pin_bits = [bit for bit in cell["connections"].get(entry["clock_pin"] or "CLK", []) if not isinstance(bit, str)]
        root = clock_root(netlist, pin_bits[0], library) if len(pin_bits) == 1 else None
        if root is None:
            unclocked.append(name)
        elif args.apb_clock and root == clocks[args.apb_clock]:
            apb_registers.add(name)
    if unclocked:
        fail(f"{len(unclocked)} registers reach no clock port, {unclocked[0]} first")
    if args.apb_clock:
        progress(f"{len(apb_registers)} registers on {clocks[args.apb_clock]}")
    else:
        progress(f"no APB clock, clocks {', '.join(sorted(clocks))}")

    # Sort the scan ports as rwe_top.scan.sdc does
    core_bits = []
    apb_bits = []
    stitched_bits = set()
    scan_out = netlist.ports.get("scan_out")
    if not scan_out or scan_out["direction"] != "output":
        fail("no scan_out output port")
    for index, bit in enumerate(scan_out["bits"]):
        if f"scan_in[{index}]" not in netlist.port_bits or netlist.ports["scan_in"]["direction"] != "input":
            fail(f"scan_out[{index}] has no scan_in[{index}]")
        source = scan_chain_source(netlist, bit)
        (apb_bits if source in apb_registers else core_bits).append(index)
        driver = scan_chain_source(netlist, bit, depth=1000)
        if not driver:
            fail(f"scan_out[{index}] is driven by no register or hardened block")
        if netlist.type_of(driver) not in args.hard_block:
            stitched_bits.add(index)
    if args.apb_clock:
        progress(f"core scan inputs, as the SDC lists them: scan_in {bit_ranges(core_bits)}")
        progress(f"APB scan inputs, outside the multicycle: scan_in {bit_ranges(apb_bits)}")
    else:
        progress(f"scan inputs, all of them core: scan_in {bit_ranges(core_bits)}")

    # Compare with the stitched chains
    # The list holds the chains stitched at this level, so it must name each scan_out driven by a register here.
    listed = set()
    with open(args.chains) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if len(fields) < 2 or not fields[0].isdigit():
                fail(f"unrecognized chain in {args.chains}:{number}: {line.strip()}")
            chain, clock = int(fields[0]), fields[1]
            if clock not in clocks:
                fail(f"chain {chain} is on {clock} in {args.chains}, a clock {args.sdc} does not define")
            if (clock == args.apb_clock) != (chain in apb_bits):
                fail(f"chain {chain} is on {clock} in {args.chains}, the SDC sorting disagrees")
            listed.add(chain)
    if listed != stitched_bits:
        fail(f"{args.chains} lists chains {bit_ranges(listed)}, the netlist stitches {bit_ranges(stitched_bits)}")
    progress(f"port sorting agrees with {args.chains}")

    # Follow the core scan inputs to their loads
    hard_block_cells = sorted(name for name, cell in netlist.cells.items() if cell["type"] in args.hard_block)
    for name in hard_block_cells:
        if not re.match(r"^\w+$", name):
            fail(f"hardened block instance name {name} needs escaping")
    groups = defaultdict(list)
    for index in core_bits:
        sinks = scan_input_sinks(netlist, netlist.port_bits[f"scan_in[{index}]"], args.hard_block)
        groups[", ".join(sorted(sinks)) or "no load"].append(index)
    for sinks, bits in sorted(groups.items(), key=lambda item: item[1][0]):
        progress(f"scan_in {bit_ranges(bits)} reach {sinks}")
    coverage = f"scan_in {bit_ranges(core_bits)} checked"
    for block in args.hard_block:
        block_only = groups.get(f"{block} scan_in", [])
        if block_only:
            progress(f"scan_in {bit_ranges(block_only)} go only to {block} scan_in pins: the multicycle ends at "
                     f"those pins, and this proof covers {args.top} up to them and its {block} level the flops beyond")
            coverage += f", scan_in {bit_ranges(block_only)} of them only up to the {block} scan_in pins"
    if args.apb_clock:
        coverage += f"; scan_in {bit_ranges(apb_bits)} outside the multicycle, not checked"

    # Write the settings of the proof
    with open(args.settings, "w") as stream:
        stream.write(f"set core_scan_bits {{{' '.join(str(bit) for bit in core_bits)}}}\n")
        stream.write(f"set held_ports {{{' '.join(f'{{{port} {value}}}' for port, value, _ in held)}}}\n")
        stream.write(f"set block_types {{{' '.join(black_boxes)}}}\n")
        stream.write(f"set hard_block_cells {{{' '.join(hard_block_cells)}}}\n")
        stream.write(f"set physical_types {{{' '.join(physical)}}}\n")
        stream.write(f"set flop_checks {{{' '.join(f'{{{cell} {reference}}}' for cell, reference in flop_checks)}}}\n")
    with open(args.coverage, "w") as stream:
        stream.write(coverage + "\n")
    with open(args.physical, "w") as stream:
        for cell_type in physical:
            stream.write(f"(* blackbox *)\nmodule {cell_type};\nendmodule\n")


if __name__ == "__main__":
    main()
