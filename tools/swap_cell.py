#!/usr/bin/env python3
# Netlist gate swap

import re
import sys


def swap_cell(text, net, old_cell, new_cell):
    # Find the instances of the old cell whose output pin Y drives the net
    instance = re.compile(r"^(\s*)" + re.escape(old_cell) + r"(\s+\S+\s*\((?:[^;]*?)\);)", re.M | re.S)
    output = re.compile(r"\.Y\(\s*" + re.escape(net) + r"\s*\)")
    hits = [match for match in instance.finditer(text) if output.search(match.group(2))]
    if len(hits) != 1:
        sys.exit(f"swap_cell: {len(hits)} {old_cell} instances drive {net}, not one")
    hit = hits[0]
    name = hit.group(2).split()[0]
    print(f"swap_cell: {name} on {net} is a {new_cell} now, not a {old_cell}")
    return text[:hit.start()] + hit.group(1) + new_cell + hit.group(2) + text[hit.end():]


def main():
    if len(sys.argv) != 6:
        sys.exit("usage: swap_cell.py IN.v OUT.v NET OLD_CELL NEW_CELL")
    source, target, net, old_cell, new_cell = sys.argv[1:]
    with open(source) as handle:
        text = handle.read()
    with open(target, "w") as handle:
        handle.write(swap_cell(text, net, old_cell, new_cell))


if __name__ == "__main__":
    main()
