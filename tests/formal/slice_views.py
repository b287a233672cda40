# Slice netlist and view pairing

import argparse
import gzip
import hashlib
import os
import re
import subprocess
import sys
from collections import defaultdict

CORNERS = {"ss": "SS", "tt": "TT", "ff": "FF"}


def progress(message):
    print(f"slice views: {message}", flush=True)


def fail(message):
    progress(f"FAIL: {message}")
    sys.exit(1)


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def plain(name):
    return name.replace("\\", "").strip()


# Read the ports and the loads of each input port bit
def read_netlist(path):
    with open(path) as stream:
        text = stream.read()
    ports = {}
    for direction, low_high, names in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([^;]+);", text, re.M):
        for name in names.replace(",", " ").split():
            if low_high:
                high, low = map(int, re.findall(r"\d+", low_high))
                for index in range(min(low, high), max(low, high) + 1):
                    ports[f"{name}[{index}]"] = direction
            else:
                ports[name] = direction
    inputs = {name for name, direction in ports.items() if direction == "input"}
    loads = defaultdict(set)
    body = text[text.index(");", text.index("module")) + 2:]
    for match in re.finditer(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|\S+)\s*\((.*?)\);", body, re.M | re.S):
        cell_type, instance, pins = match.groups()
        if cell_type in ("input", "output", "inout", "wire", "assign"):
            continue
        for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", pins):
            net = plain(net)
            if net in inputs:
                loads[net].add((plain(instance), pin, cell_type))
    return ports, loads


# Read each port net's wire capacitance and loads from the parasitics
def read_spef(path):
    names = {}
    nets = {}
    unit = None
    current = None
    section = None
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if not fields:
                continue
            key = fields[0]
            if key == "*C_UNIT":
                unit = {"PF": 1000.0, "FF": 1.0}.get(fields[2].upper()) if len(fields) == 3 else None
                if unit is None or fields[1] != "1":
                    fail(f"unrecognized capacitance unit in {path}: {line.strip()}")
            elif key == "*NAME_MAP":
                section = "map"
            elif section == "map" and key.startswith("*") and key[1:].isdigit() and len(fields) == 2:
                names[key] = plain(fields[1])
            elif key == "*D_NET":
                section = "net"
                current = {"total": float(fields[2]), "ports": [], "loads": set()}
                nets[names.get(fields[1], plain(fields[1]))] = current
            elif section == "net" and key == "*P":
                current["ports"].append(names.get(fields[1], plain(fields[1])))
            elif section == "net" and key == "*I":
                instance, pin = fields[1].rsplit(":", 1)
                current["loads"].add((names.get(instance, plain(instance)), pin))
            elif key == "*END":
                current = None
    if unit is None:
        fail(f"no capacitance unit in {path}")
    ports = {}
    for net in nets.values():
        for port in net["ports"]:
            ports[port] = (net["total"] * unit, net["loads"])
    return ports


# Read the input pin capacitances of the wanted cells
# Each pin gives the lowest and highest of its capacitance, rise_capacitance and fall_capacitance, and the check
# accepts any sum between the two bounds. The timing models of the slices of slice-r12 take the larger of the rise
# and fall figures for every input but scan_en, which the views' mode holds constant, and the rise figure for it:
# the base slice's TT view gives scan_en 4.9304 fF, which is its wire and the rise capacitance of its two loads,
# against 4.9316 fF with their fall capacitance, which is the larger at TT for one of them.
def cell_capacitances(paths, wanted):
    caps = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = stream.read()
        starts = [(match.start(), match.group(1)) for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text)]
        for index, (start, name) in enumerate(starts):
            if name not in wanted or name in caps:
                continue
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            body = text[start:end]
            caps[name] = {}
            pins = list(re.finditer(r"\bpin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", body))
            for number, pin in enumerate(pins):
                stop = pins[number + 1].start() if number + 1 < len(pins) else len(body)
                values = [float(value) for value in re.findall(r"(?<![\w])(?:rise_|fall_)?capacitance\s*:\s*([-\d.eE+]+)",
                                                               body[pin.end():stop])]
                if values:
                    caps[name][pin.group(1)] = (min(values), max(values))
    return caps


# Read the pins of a timing view
# Only a pin's own attributes are read, those ahead of its first timing group or its end.
def read_view(path):
    with open(path) as stream:
        text = stream.read()
    pins = {}
    for match in re.finditer(r"\bpin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{([^{}]*)", text):
        direction = re.search(r"\bdirection\s*:\s*(\w+)\s*;", match.group(2))
        capacitance = re.search(r"(?<![\w])capacitance\s*:\s*([-\d.eE+]+)\s*;", match.group(2))
        if not direction:
            fail(f"pin {match.group(1)} in {path} has no direction")
        pins[match.group(1)] = (direction.group(1), float(capacitance.group(1)) if capacitance else None)
    return pins


# Read the signal and supply pins of the abstract
def read_lef(path):
    pins = {}
    supplies = set()
    name = direction = None
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if fields[:1] == ["PIN"] and len(fields) == 2:
                name, direction = fields[1], None
            elif name and fields[:1] == ["DIRECTION"]:
                direction = fields[1].lower()
            elif name and fields[:1] == ["USE"]:
                if fields[1] in ("POWER", "GROUND"):
                    supplies.add(name)
                else:
                    pins[name] = direction
            elif name and fields[:2] == ["END", name]:
                name = None
    return pins, supplies


def library_lists(corner):
    script = (f"source flow/lib/platform.tcl; source flow/rwe_slice/setup.tcl; "
              f"puts [concat [cell_libs $vt_list {CORNERS[corner]}] [lmap name $macro_names {{macro_lib $name}}]]")
    environment = dict(os.environ, VARIANT=os.environ.get("VARIANT", "base"),
                       FLOW_HOME=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    answer = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, env=environment)
    if answer.returncode != 0 or not answer.stdout.split():
        fail(f"no Liberty list for the {corner} corner: {answer.stderr.strip()}")
    paths = answer.stdout.split()
    for path in paths:
        if not os.path.isfile(path):
            fail(f"{path} missing")
    return paths


def compare_ports(first, second, first_name, second_name):
    missing = sorted(set(first) - set(second))
    extra = sorted(set(second) - set(first))
    turned = sorted(name for name in set(first) & set(second) if first[name] != second[name])
    if missing or extra or turned:
        detail = []
        if missing:
            detail.append(f"{len(missing)} ports missing, {missing[0]} first")
        if extra:
            detail.append(f"{len(extra)} ports more, {extra[0]} first")
        if turned:
            detail.append(f"{len(turned)} ports in another direction, {turned[0]} first")
        fail(f"{second_name} does not match {first_name}: {'; '.join(detail)}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="slice netlist proven at the slice level")
    parser.add_argument("--views", required=True, help="folder of the views that the top reads")
    parser.add_argument("--spef", help="parasitics written with the netlist, beside it by default")
    parser.add_argument("--proven", action="append", default=[], help="netlist digest recorded by a slice proof")
    parser.add_argument("--corners", default="ss,tt,ff")
    parser.add_argument("--tolerance", type=float, default=0.0005, help="fF, above the rounding of the views and the parasitics")
    parser.add_argument("--relative", type=float, default=5e-5, help="share of the capacitance, for the parasitics'"
                        " six digits")
    args = parser.parse_args()
    for name in ("netlist", "views", "spef"):
        if getattr(args, name):
            setattr(args, name, os.path.abspath(getattr(args, name)))
    args.proven = [os.path.abspath(path) for path in args.proven]
    os.chdir(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))

    # Check the inputs
    spef = args.spef or re.sub(r"\.v$", ".spef", args.netlist)
    lef = os.path.join(args.views, "rwe_slice.lef")
    corners = args.corners.split(",")
    views = {corner: os.path.join(args.views, f"rwe_slice_{corner}.lib") for corner in corners}
    for path in [args.netlist, spef, lef] + list(views.values()) + args.proven:
        if not os.path.isfile(path):
            fail(f"{path} missing")
    if not args.proven:
        fail("no digest of a slice proof given, so nothing ties the netlist to a proof")
    progress(f"netlist {args.netlist}, parasitics {spef}, views {args.views}")

    # Compare the netlist with the digests of the slice proofs
    netlist_digest = digest(args.netlist)
    for record in args.proven:
        with open(record) as stream:
            fields = stream.read().split()
        if len(fields) != 2 or not re.fullmatch(r"[0-9a-f]{64}", fields[0]):
            fail(f"unrecognized digest record {record}")
        if fields[0] != netlist_digest:
            fail(f"{record} records {fields[1]} with sha256 {fields[0][:12]}, not this netlist ({netlist_digest[:12]})")
        progress(f"{record}: the slice proof ran on this netlist, sha256 {netlist_digest[:12]}")

    # Compare the ports of the netlist, the abstract and the timing views
    ports, loads = read_netlist(args.netlist)
    lef_pins, supplies = read_lef(lef)
    compare_ports(ports, lef_pins, args.netlist, lef)
    progress(f"{lef}: {len(ports)} signal pins, names and directions as in the netlist, supplies {' '.join(sorted(supplies))}")
    view_pins = {}
    for corner, path in views.items():
        # The views list the supplies as inputs without load
        view_pins[corner] = read_view(path)
        compare_ports(ports, {name: direction for name, (direction, _) in view_pins[corner].items()
                              if name not in supplies},
                      args.netlist, path)
        progress(f"{path}: {len(view_pins[corner]) - len(supplies)} signal pins, names and directions as in the netlist")

    # Compare the input loads of the netlist with the parasitics
    parasitics = read_spef(spef)
    inputs = sorted(name for name, direction in ports.items() if direction == "input")
    for name in inputs:
        if name not in parasitics:
            fail(f"input {name} has no net in {spef}")
        netlist_loads = {(instance, pin) for instance, pin, _ in loads[name]}
        if netlist_loads != parasitics[name][1]:
            fail(f"input {name} loads {len(netlist_loads)} pins in the netlist and {len(parasitics[name][1])} in {spef}")
    progress(f"{spef}: the loads of all {len(inputs)} inputs as in the netlist")

    # Rebuild each view's input capacitances from the netlist and its parasitics
    # write_timing_model gives an input the net's extracted capacitance and the pin capacitance of every load at the
    # view's corner, so any other routed database shows in these figures.
    wanted = {cell_type for name in inputs for _, _, cell_type in loads[name]}
    for corner, path in views.items():
        caps = cell_capacitances(library_lists(corner), wanted)
        worst = 0.0
        mismatches = []
        for name in inputs:
            low = high = parasitics[name][0]
            for instance, pin, cell_type in loads[name]:
                if pin not in caps.get(cell_type, {}):
                    fail(f"no {corner} capacitance for {cell_type} pin {pin}")
                low += caps[cell_type][pin][0]
                high += caps[cell_type][pin][1]
            actual = view_pins[corner][name][1]
            if actual is None:
                fail(f"{path} gives input {name} no capacitance")
            outside = max(low - actual, actual - high, 0.0)
            worst = max(worst, outside)
            if outside > args.tolerance + args.relative * high:
                expected = f"{low:.4f}" if low == high else f"{low:.4f} to {high:.4f}"
                mismatches.append(f"{name} {actual:.4f} fF against {expected}")
        if mismatches:
            fail(f"{path}: {len(mismatches)} of {len(inputs)} input capacitances differ from the netlist and its "
                 f"parasitics, {mismatches[0]} first")
        progress(f"{path}: all {len(inputs)} input capacitances from the netlist and its parasitics, "
                 f"within {worst:.5f} fF of the rise and fall bounds")

    progress(f"PASS, the views in {args.views} have the pins and input capacitances of {args.netlist} and its "
             f"parasitics, and the slice proofs ran on that netlist (sha256 {netlist_digest[:12]})")


if __name__ == "__main__":
    main()
