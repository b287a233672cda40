#!/usr/bin/env python3
"""Scan chain break for the shift test"""
import re
import sys


def instance(netlist, name):
    pattern = r"^\s*\S+\s+\\?" + re.escape(name) + r"\s+\((.*?)\);"
    match = re.search(pattern, netlist, re.MULTILINE | re.DOTALL)
    if not match:
        sys.exit(f"FAIL: instance {name} not found in the netlist")
    return match


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: break_chain.py NETLIST CHAINS CHAIN OUTPUT")
    netlist_path, chains_path, chain, output_path = sys.argv[1:]

    # Look up the chain ends
    ends = None
    with open(chains_path) as chains:
        for line in chains:
            fields = line.split()
            if fields and not fields[0].startswith("#") and fields[0] == chain:
                ends = fields[3], fields[4]
    if ends is None:
        sys.exit(f"FAIL: chain {chain} not listed in {chains_path}")
    first, last = ends
    if first == last:
        sys.exit(f"FAIL: chain {chain} has a single flop")

    with open(netlist_path) as source:
        netlist = source.read()

    # Take the first flop's QN net
    output = re.search(r"\.QN\((.*?)\)\s*[,)]", instance(netlist, first).group(1) + ")", re.DOTALL)
    if not output:
        sys.exit(f"FAIL: {first} has no QN connection")
    first_output = output.group(1)

    # Rewire SI of the last flop
    # The chain shrinks to its first and last flop, so data reaches scan_out too early and the shift test must fail.
    match = instance(netlist, last)
    pins = match.group(1)
    rewired, count = re.subn(r"\.SI\((.*?)\)(\s*[,)]|\s*$)", lambda m: f".SI({first_output}){m.group(2)}", pins,
                             count=1, flags=re.DOTALL)
    if count != 1:
        sys.exit(f"FAIL: {last} has no SI connection")
    netlist = netlist[:match.start(1)] + rewired + netlist[match.end(1):]

    with open(output_path, "w") as target:
        target.write(netlist)
    print(f"scan: chain {chain} broken, SI of {last} now comes from QN of {first}")


if __name__ == "__main__":
    main()
