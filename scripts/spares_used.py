#!/usr/bin/env python3
"""Spares of a metal-only ECO: the record's list against the wiring of the final layout."""

import argparse
import re
import sys

INPUTS = {"A", "B", "A1", "A2", "D", "SI", "SE"}
OUTPUTS = {"Y", "QN"}


def fail(message):
    print(f"spares used: FAIL  {message}")
    sys.exit(1)


def read_record(path):
    try:
        lines = open(path).read().splitlines()
    except OSError:
        fail(f"no ECO record at {path}")
    listed, count, section = {}, None, False
    for line in lines:
        found = re.match(r"^Spare cells used \((\d+)\)$", line)
        if found:
            count, section = int(found.group(1)), True
        elif section and re.match(r"^\s+spare_", line):
            fields = line.split()
            if len(fields) < 3:
                fail(f"unparsed spare line in {path}: {line.strip()}")
            listed[fields[0]] = (fields[1], fields[2])
        elif section and line.strip():
            section = False
    if count is None:
        fail(f"{path} has no list of spare cells")
    if count != len(listed):
        fail(f"{path} gives {count} spare cells and lists {len(listed)}")
    return listed


def read_def(path):
    try:
        text = open(path).read()
    except OSError:
        fail(f"no DEF at {path}")
    components = {}
    body = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not body or not nets:
        fail(f"{path} has no COMPONENTS or NETS section")
    for found in re.finditer(r"^\s*- (spare_\S+) (\S+)", body.group(1), re.M):
        components[found.group(1)] = found.group(2)
    pins = {name: {} for name in components}
    for statement in nets.group(1).split(";"):
        head = re.match(r"\s*- (\S+)", statement)
        if not head:
            continue
        net = head.group(1).replace("\\", "")
        connections = statement.split("+", 1)[0]
        for inst, pin in re.findall(r"\( (\S+) (\S+) \)", connections):
            if inst in pins:
                pins[inst][pin] = net
    return components, pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--record", required=True)
    args = parser.parse_args()

    listed = read_record(args.record)
    components, pins = read_def(args.def_path)
    if not components:
        fail(f"{args.def_path} holds no spare cell")
    print(f"spares used: {len(listed)} listed in {args.record}, {len(components)} spare cells in {args.def_path}")

    # A spare is wired when an input has left its cluster's tie-low net
    problems = []
    used = 0
    for name, master in sorted(components.items()):
        cluster = re.match(r"(spare_\d+)_", name).group(1)
        inputs = {pin: net for pin, net in pins[name].items() if pin in INPUTS}
        wired = [pin for pin, net in inputs.items() if net != f"{cluster}_low"]
        if master.startswith("TIELO"):
            continue
        if name in listed:
            used += 1
            cell, output = listed[name]
            if not master.startswith(cell):
                problems.append(f"{name} is a {master}, the record says {cell}")
            if not cell.startswith("SDFH"):
                if set(wired) != set(inputs) or not inputs:
                    problems.append(f"{name} is listed, but pins {sorted(set(inputs) - set(wired))} stay tied low")
                driven = [net for pin, net in pins[name].items() if pin in OUTPUTS]
                if driven != [output]:
                    problems.append(f"{name} drives {driven}, the record says {output}")
            elif not {"D", "SI"} <= set(wired):
                problems.append(f"{name} is listed, but its D or SI stays tied low")
        elif wired:
            problems.append(f"{name} is wired on {sorted(wired)} but not listed")
    missing = sorted(set(listed) - set(components))
    problems += [f"{name} is listed but not in the layout" for name in missing]
    for problem in problems:
        print(f"spares used: {problem}")
    print(f"figure spares_used {used}")
    print(f"figure spares_free {len(components) - used - sum(1 for m in components.values() if m.startswith('TIELO'))}")
    if problems:
        fail(f"{len(problems)} differences between the record and the layout")
    print(f"spares used: pass  {used} spares wired as the record lists them, every other spare free")


if __name__ == "__main__":
    main()
