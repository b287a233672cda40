# Scan output sources of a level

import argparse
import re
import sys

import scan_ports
from scan_ports import BUFFER_NAME, Netlist, bit_ranges, fail, progress, read_sdc, sort_cells

scan_ports.LABEL = "scan outputs"


# Read the held ports of one mode
def held_ports(path, mode):
    held, _, multicycles = read_sdc(path)
    for port, value, where in held:
        progress(f"{mode}: case analysis: {port} held at {value} ({where})")
    if "scan_en" not in [port for port, _, _ in held]:
        fail(f"{path} holds no value on scan_en")
    return [(port, value) for port, value, _ in held], multicycles


# Follow a scan input forward through buffers to the hardened block pins it feeds
def block_pins(netlist, bit, hard_blocks):
    pins = set()
    others = set()
    pending = [bit]
    visited = set()
    while pending:
        net = pending.pop()
        if net in visited:
            continue
        visited.add(net)
        for cell, pin in netlist.loads.get(net, []):
            if cell != "port" and BUFFER_NAME.match(netlist.type_of(cell)):
                pending += netlist.pin_bits(cell, "output")
            elif cell != "port" and netlist.type_of(cell) in hard_blocks:
                pins.add((cell, pin))
            else:
                others.add((cell, pin))
    return pins, others


# Name the output pin of a chain's last flop
def flop_output(netlist, name, library):
    if name not in netlist.cells:
        fail(f"last flop {name} of the chain list is not in the netlist")
    cell = netlist.cells[name]
    entry = library.get(cell["type"])
    if not entry or entry["kind"] != "ff":
        fail(f"last flop {name} of the chain list is a {cell['type']}, not a flop")
    outputs = [pin for pin, direction in cell.get("port_directions", {}).items()
               if direction == "output" and cell["connections"].get(pin)]
    if len(outputs) != 1:
        fail(f"last flop {name} has {len(outputs)} connected outputs, not one")
    return outputs[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="netlist as Yosys JSON")
    parser.add_argument("--top", default="rwe_top")
    parser.add_argument("--hard-block", action="append", default=[], help="hardened block, its scan_out pins sources")
    parser.add_argument("--macro", action="append", default=[])
    parser.add_argument("--sdc", required=True, help="functional constraints")
    parser.add_argument("--shift-sdc", required=True, help="shift constraints")
    parser.add_argument("--chains", required=True, help="chain list of the scan stitching")
    parser.add_argument("--clock-gates", required=True, help="Verilog file with the clock gate models")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--physical", required=True)
    parser.add_argument("--sources", required=True, help="list of each scan_out bit and its source, written")
    parser.add_argument("--coverage", required=True)
    parser.add_argument("liberty", nargs="+")
    args = parser.parse_args()

    # Read the held ports of both modes
    func_held, multicycles = held_ports(args.sdc, "func")
    shift_held, _ = held_ports(args.shift_sdc, "shift")
    relaxed = [line for line in multicycles if "core_scan_outputs" in line]
    for line in relaxed:
        progress(f"func: multicycle {line}")
    if not relaxed:
        progress(f"func: no multicycle to the scan outputs in {args.sdc}, the ports keep the budgets of the level")

    netlist = Netlist(args.netlist, args.top)
    for port, _ in func_held + shift_held:
        if port not in netlist.ports or netlist.ports[port]["direction"] != "input" \
                or len(netlist.ports[port]["bits"]) != 1:
            fail(f"held port {port} is not a one-bit input of {args.top}")
    scan_out = netlist.ports.get("scan_out")
    scan_in = netlist.ports.get("scan_in")
    if not scan_out or scan_out["direction"] != "output" or not scan_in or scan_in["direction"] != "input":
        fail("no scan_in input and scan_out output ports")
    if len(scan_in["bits"]) != len(scan_out["bits"]):
        fail(f"{len(scan_in['bits'])} scan inputs and {len(scan_out['bits'])} scan outputs")

    # Sort the cells
    black_boxes = args.hard_block + args.macro
    library, physical, _ = sort_cells(netlist, args.liberty, args.clock_gates, black_boxes, checked=False)

    # Take the last flop of each chain stitched at this level
    # The chain list names it, so the expected source does not come from the netlist's own output path.
    sources = {}
    with open(args.chains) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if len(fields) != 5 or not fields[0].isdigit():
                fail(f"unrecognized chain in {args.chains}:{number}: {line.strip()}")
            chain, last = int(fields[0]), fields[4]
            if chain >= len(scan_out["bits"]) or chain in sources:
                fail(f"chain {chain} in {args.chains}:{number} has no scan_out bit or is listed twice")
            sources[chain] = ("flop", last, f"{last}.{flop_output(netlist, last, library)}")
    if sources:
        progress(f"scan_out {bit_ranges(sources)}: last flops from {args.chains}")

    # Take the hardened block pin of each other chain
    # A chain that enters a block at scan_in[j] leaves it at the same block's scan_out[j], which the block's own
    # level of this proof holds to its last flop.
    block_chains = []
    for chain in range(len(scan_out["bits"])):
        if chain in sources:
            continue
        pins, others = block_pins(netlist, netlist.port_bits[f"scan_in[{chain}]"], args.hard_block)
        inputs = [(cell, pin) for cell, pin in pins if re.match(r"^scan_in\[\d+\]$", pin)]
        if len(inputs) != 1 or len(pins) != 1 or others:
            fail(f"scan_in[{chain}] is no chain of {args.chains} and reaches no single {' or '.join(args.hard_block) or 'block'}"
                 " scan_in pin")
        cell, pin = inputs[0]
        index = int(re.match(r"^scan_in\[(\d+)\]$", pin).group(1))
        sources[chain] = ("block", cell, f"{cell}.scan_out[{index}]")
        block_chains.append(chain)
    pins = [source for kind, _, source in sources.values() if kind == "block"]
    if len(set(pins)) != len(pins):
        fail("two scan outputs take the same hardened block pin")
    if block_chains:
        progress(f"scan_out {bit_ranges(block_chains)}: scan_out pins of the "
                 f"{len({sources[chain][1] for chain in block_chains})} {' and '.join(args.hard_block)} instances"
                 " that their scan_in bits enter")

    # Write the settings of the proof
    with open(args.sources, "w") as stream:
        for chain in sorted(sources):
            stream.write(f"{chain} {sources[chain][2]}\n")
    with open(args.settings, "w") as stream:
        stream.write(f"set scan_sources {{{' '.join(f'{{{chain} {{{sources[chain][2]}}}}}' for chain in sorted(sources))}}}\n")
        stream.write(f"set func_held {{{' '.join(f'{{{port} {value}}}' for port, value in func_held)}}}\n")
        stream.write(f"set shift_held {{{' '.join(f'{{{port} {value}}}' for port, value in shift_held)}}}\n")
        stream.write(f"set block_types {{{' '.join(black_boxes)}}}\n")
        stream.write(f"set physical_types {{{' '.join(physical)}}}\n")
    with open(args.coverage, "w") as stream:
        stream.write(f"scan_out {bit_ranges(sources)} checked in func and shift")
        if block_chains:
            stream.write(f", scan_out {bit_ranges(block_chains)} of them up to the {' and '.join(args.hard_block)}"
                         " scan_out pins")
        stream.write("\n")
    with open(args.physical, "w") as stream:
        for cell_type in physical:
            stream.write(f"(* blackbox *)\nmodule {cell_type};\nendmodule\n")


# Report the chains of a counterexample whose scan_out differs from its source
def report(vcd, sources_path):
    from counterexample import read_vcd

    values = read_vcd(vcd)
    differences = []
    with open(sources_path) as stream:
        for line in stream:
            chain, source = line.split()
            port = values.get(f"scan_out_{chain}")
            # The VCD writer turns each $ into _ and keeps a block pin's bus whole, most significant bit first
            name = source.replace("$", "_")
            value = values.get(name)
            bus = re.match(r"^(.*)\[(\d+)\]$", name)
            if value is None and bus and bus.group(1) in values:
                bits = values[bus.group(1)]
                index = int(bus.group(2))
                value = bits[-1 - index] if index < len(bits) else "0"
            if port is not None and value is not None and port != value:
                differences.append(f"scan_out[{chain}] is {port} where {source} is {value}")
    for difference in differences[:20]:
        progress(f"counterexample: {difference}")
    if not differences:
        progress("counterexample: no differing chain among the shown signals")


if __name__ == "__main__":
    if sys.argv[1:2] == ["report"]:
        report(*sys.argv[2:4])
    else:
        main()
