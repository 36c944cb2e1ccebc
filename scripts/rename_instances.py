#!/usr/bin/env python3
# Netlist instance renaming

import re
import sys

SIMPLE_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*")
IDENTIFIER = r"(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"
INSTANCE = re.compile(r"^(\s*[A-Za-z_][A-Za-z0-9_$]*\s+)" + IDENTIFIER + r"(\s*\()", re.M)
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "supply0", "supply1"}


def bare(identifier):
    return identifier[1:] if identifier.startswith("\\") else identifier


def written(name, following):
    # An escaped name ends at white space, so one is added where none follows
    if SIMPLE_NAME.fullmatch(name):
        return name
    return "\\" + name + ("" if following.isspace() else " ")


def read_map(path):
    names = {}
    for number, line in enumerate(open(path), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        fields = line.split()
        if len(fields) != 2:
            sys.exit(f"rename_instances: {path}:{number}: want an instance and its new name, found '{line}'")
        old, new = fields
        if old in names:
            sys.exit(f"rename_instances: {path}:{number}: {old} is named twice")
        names[old] = new
    if not names:
        sys.exit(f"rename_instances: {path} names no instance")
    return names


def rename(text, names):
    # Find each instance of the map, exactly once, with its cell
    found = {}
    for match in INSTANCE.finditer(text):
        cell = match.group(1).split()[0]
        name = bare(match.group(2))
        if cell in KEYWORDS or name not in names:
            continue
        if name in found:
            sys.exit(f"rename_instances: {name} is instantiated twice")
        found[name] = (match, cell)
    missing = sorted(set(names) - set(found))
    if missing:
        sys.exit("rename_instances: no instance " + ", ".join(missing))

    # Refuse a new name that stays in use, as an instance or a net
    in_use = {bare(token) for token in re.findall(IDENTIFIER, text)}
    targets = list(names.values())
    for new in targets:
        if targets.count(new) > 1:
            sys.exit(f"rename_instances: {new} is given to more than one instance")
        if new in in_use and new not in names:
            sys.exit(f"rename_instances: {new} is in use already")

    # Write every new name at once, so that two instances can trade names
    pieces = []
    last = 0
    for old, (match, cell) in sorted(found.items(), key=lambda item: item[1][0].start()):
        pieces.append(text[last:match.start(2)])
        pieces.append(written(names[old], text[match.end(2)]))
        last = match.end(2)
        print(f"rename_instances: {old} ({cell}) is {names[old]} now")
    pieces.append(text[last:])
    return "".join(pieces)


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: rename_instances.py IN.v OUT.v MAP")
    source, target, map_path = sys.argv[1:]
    names = read_map(map_path)
    with open(source) as handle:
        text = handle.read()
    renamed = rename(text, names)
    with open(target, "w") as handle:
        handle.write(renamed)
    print(f"rename_instances: {len(names)} instances renamed into {target}")


if __name__ == "__main__":
    main()
