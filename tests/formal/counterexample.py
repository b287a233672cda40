# Scan input counterexample report

import re
import sys

PIN_ROLES = {"D": "next state", "C": "clock", "S": "set", "R": "reset", "E": "latch enable"}


def read_vcd(path):
    names = {}
    values = {}
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "$var":
                names[fields[3]] = " ".join(fields[4:-1]).lstrip("\\")
            elif fields[0][0] in "01xz" and len(fields) == 1 and fields[0][1:] in names:
                values.setdefault(names[fields[0][1:]], fields[0][0])
            elif fields[0][0] == "b" and len(fields) == 2 and fields[1] in names:
                values.setdefault(names[fields[1]], fields[0][1:])
    return values


def describe(name):
    state = re.match(r"^(.*?)(\.IQN?|\.IQ)?\.state\.(\w)$", name)
    if state:
        return f"{PIN_ROLES.get(state.group(3), state.group(3))} of {state.group(1)}"
    if "." in name:
        return f"pin {name}"
    return f"output port {name}"


def main():
    values = read_vcd(sys.argv[1])

    # List the scan inputs that differ between the copies
    inputs = []
    for name, value in sorted(values.items()):
        free = re.match(r"^in_scan_free_(\d+)$", name)
        if free and values.get(f"in_scan_in_{free.group(1)}") != value:
            inputs.append(f"scan_in[{free.group(1)}]")
    print(f"scan inputs: counterexample, copies differ on {', '.join(inputs) or 'no scan input'}")

    # List the compared signals that differ
    differences = []
    for name, value in sorted(values.items()):
        if name.startswith("gold_") and values.get("gate_" + name[5:]) not in (None, value):
            differences.append(describe(name[5:]))
    for difference in differences[:20]:
        print(f"scan inputs: counterexample reaches {difference}")
    if len(differences) > 20:
        print(f"scan inputs: counterexample reaches {len(differences) - 20} more")


if __name__ == "__main__":
    main()
