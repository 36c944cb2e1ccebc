#!/usr/bin/env python3
"""ECO layout picture: the cells in grey, the ECO's rerouted nets and used spares in colour."""

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay


def fail(message):
    print(f"eco picture: FAIL  {message}")
    sys.exit(1)


def read_record(path):
    spares, nets, section = {}, [], ""
    for line in open(path):
        if line.startswith("Spare cells used"):
            section = "spares"
        elif line.startswith("Changed nets"):
            section = "nets"
        elif line.strip() and not line[0].isspace():
            section = ""
        elif section == "spares" and re.match(r"\s+spare_\S+\s+\S+\s+\S+", line):
            name, _, output = line.split()[:3]
            spares[name] = output
        elif section == "nets" and line.strip():
            nets.append(line.strip())
    if not spares or not nets:
        fail(f"{path} lists no spare or no changed net")
    return spares, nets


def read_sizes(lef_paths):
    sizes, macro = {}, None
    for path in lef_paths:
        for line in open(path):
            fields = line.split()
            if fields[:1] == ["MACRO"]:
                macro = fields[1]
            elif fields[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(fields[1]), float(fields[3]))
    return sizes


def read_def(path, wanted_nets):
    units, die, cells, routes = 1000, None, {}, {}
    section, statement = "", ""
    wanted = set(wanted_nets)
    for line in open(path):
        stripped = line.strip()
        if stripped.startswith("UNITS DISTANCE MICRONS"):
            units = int(stripped.split()[3])
        elif stripped.startswith("DIEAREA"):
            numbers = [int(value) for value in re.findall(r"-?\d+", stripped)]
            die = (numbers[0], numbers[1], numbers[2], numbers[3])
        elif stripped.startswith("COMPONENTS "):
            section = "components"
        elif stripped.startswith("NETS "):
            section = "nets"
        elif stripped.startswith("END "):
            section = ""
        elif section:
            statement += " " + stripped
            if not stripped.endswith(";"):
                continue
            if section == "components":
                found = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", statement)
                if found:
                    cells[found.group(1)] = (found.group(2), int(found.group(3)), int(found.group(4)), found.group(5))
            else:
                name = statement.split()[1].replace("\\", "")
                if name in wanted:
                    routes[name] = statement
            statement = ""
    return units, die, cells, routes


def wire_segments(statement):
    # Each ROUTED or NEW part holds a layer and points; a star repeats the coordinate before it
    segments = []
    for part in re.split(r"\+ ROUTED |NEW ", statement)[1:]:
        layer = part.split()[0]
        points, last = [], None
        for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", part):
            x = last[0] if x == "*" else int(x)
            y = last[1] if y == "*" else int(y)
            last = (x, y)
            points.append(last)
        for start, end in zip(points, points[1:]):
            segments.append((layer, start, end))
    return segments


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--record", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--width", type=int, default=1200)
    args = parser.parse_args()

    spares, nets = read_record(args.record)
    drawn_nets = [name.replace("\\", "") for name in nets if not re.fullmatch(r"spare_\d+_low", name)]
    sizes = read_sizes(args.lef)
    units, die, cells, routes = read_def(args.def_path, drawn_nets)
    if die is None:
        fail(f"no DIEAREA in {args.def_path}")
    missing = [name for name in drawn_nets if name not in routes]
    if missing:
        fail(f"{len(missing)} changed nets are not in {args.def_path}, the first {missing[0]}")
    missing = [name for name in spares if name not in cells]
    if missing:
        fail(f"spare {missing[0]} is not in {args.def_path}")

    # Build a layout of boxes in DEF units
    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("eco")
    layers = {name: layout.layer(index, 0) for index, name in enumerate(["die", "cells", "macros", "spares", "wires", "used"])}
    top.shapes(layers["die"]).insert(db.Box(*die))
    for name, (master, x, y, orientation) in cells.items():
        if master not in sizes:
            continue
        width, height = (round(value * units) for value in sizes[master])
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.Box(x, y, x + width, y + height)
        if name in spares:
            # Used spares are drawn a micron larger all round, so that they show at the scale of the die
            top.shapes(layers["used"]).insert(box.enlarged(units, units))
        elif master.startswith("fakeram"):
            top.shapes(layers["macros"]).insert(box)
        elif name.startswith("spare_"):
            top.shapes(layers["spares"]).insert(box)
        elif not master.startswith(("FILLER", "TAPCELL")):
            top.shapes(layers["cells"]).insert(box)
    half_width = round(0.25 * units)
    count = 0
    for name in drawn_nets:
        for layer, start, end in wire_segments(routes[name]):
            top.shapes(layers["wires"]).insert(db.Path([db.Point(*start), db.Point(*end)], 2 * half_width, half_width, half_width))
            count += 1
    print(f"eco picture: {len(drawn_nets)} nets in {count} segments, {len(spares)} spares, {len(cells)} placed cells")

    # Draw the layers from grey to bright
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, True)
    view.max_hier()
    styles = {
        "die": ("#000000", None),
        "cells": ("#c8c8c8", "#e4e4e4"),
        "macros": ("#8c8c8c", "#b4b4b4"),
        "spares": ("#7fa7d9", "#c3d7f0"),
        "wires": ("#d01c1c", "#d01c1c"),
        "used": ("#1c7d1c", "#2fbf2f"),
    }
    names = list(layers)
    nodes = view.begin_layers()
    while not nodes.at_end():
        node = nodes.current()
        frame, fill = styles[names[node.source_layer]]
        node.frame_color = int(frame[1:], 16)
        node.fill_color = int((fill or frame)[1:], 16)
        node.dither_pattern = 1 if fill is None else 0
        view.set_layer_properties(nodes, node)
        nodes.next()
    view.zoom_box(db.DBox(die[0] / units, die[1] / units, die[2] / units, die[3] / units))
    height = round(args.width * (die[3] - die[1]) / (die[2] - die[0]))
    view.save_image(args.output, args.width, height)
    print(f"eco picture: written to {args.output}")


if __name__ == "__main__":
    main()
