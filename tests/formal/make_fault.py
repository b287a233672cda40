# Scan input fault in a netlist copy

import argparse
import re
import sys

KINDS = {
    "register": (r"SDFHx\d+_ASAP7_75t_(?:R|SL)", "D"),
    "gate": (r"(?:AND|NAND|OR|NOR)2x\d+_ASAP7_75t_(?:R|SL)", "A"),
    "memory": (r"fakeram\w+", "we_in"),
}

# An output fault turns the port buffer into an AND gate whose second input is the D pin of the first scan flop
OUTPUT_BUFFER = r"BUFx\d+\w*_ASAP7_75t_(?:R|SL)"
OUTPUT_GATE = "AND2x2_ASAP7_75t_R"


def output_fault(text, port):
    instance = re.compile(rf"^(\s*)({OUTPUT_BUFFER})\s+(\S+)\s+\(\.A\(([^()]+?)\),\s*\.Y\({re.escape(port)}\)\);",
                          re.M)
    buffer = instance.search(text)
    if not buffer:
        sys.exit(f"fault: no buffer drives {port}")
    flop = re.search(rf"^\s*{KINDS['register'][0]}\s+\S+\s+\((.*?)\);", text, re.M | re.S)
    data = re.search(r"\.D\(([^()]+?)\)", flop.group(1)) if flop else None
    if not data:
        sys.exit("fault: no scan flop with a D pin")
    gate = f"{buffer.group(1)}{OUTPUT_GATE} {buffer.group(3)} (.A({buffer.group(4)}),\n    .B({data.group(1).strip()}),\n" \
        f"    .Y({port}));"
    message = (f"fault: {buffer.group(2)} {buffer.group(3)} on {port} made {OUTPUT_GATE} with B on "
               f"{data.group(1).strip()}")
    return text[:buffer.start()] + gate + text[buffer.end():], message


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kind", choices=sorted(KINDS) + ["output"], default="register")
    parser.add_argument("--port", default="scan_in[0]")
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.netlist) as stream:
        text = stream.read()
    direction = "output" if args.kind == "output" else "input"
    if not re.search(rf"^\s*{direction}\s+\[\d+:0\]\s+{re.escape(args.port.split('[')[0])};", text, re.M):
        sys.exit(f"fault: no {direction} bus for {args.port} in {args.netlist}")

    # Make the port buffer an AND gate
    if args.kind == "output":
        faulty, message = output_fault(text, args.port)
        with open(args.output, "w") as stream:
            stream.write(faulty)
        print(f"{message}, written to {args.output}")
        return

    # Move the pin of the first instance of the kind to the port
    cell_pattern, pin = KINDS[args.kind]
    instance = re.compile(rf"^\s*({cell_pattern})\s+(\S+)\s+\((.*?)\);", re.M | re.S)
    for match in instance.finditer(text):
        connection = re.search(rf"\.{pin}\(([^(){{}}]+?)\)", match.group(3))
        if not connection or connection.group(1).strip() == args.port:
            continue
        start = match.start(3) + connection.start(1)
        end = match.start(3) + connection.end(1)
        faulty = text[:start] + args.port + text[end:]
        with open(args.output, "w") as stream:
            stream.write(faulty)
        print(f"fault: {match.group(1)} {match.group(2)} pin {pin} moved from {connection.group(1).strip()} "
              f"to {args.port}, written to {args.output}")
        return
    sys.exit(f"fault: no {args.kind} instance with a {pin} pin in {args.netlist}")


if __name__ == "__main__":
    main()
