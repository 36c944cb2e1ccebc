#!/usr/bin/env python3
"""Global-route usage of a layout: edges at and over their derated capacity, and who uses a spot."""

import argparse
import collections
import math
import os
import re
import subprocess
import sys
import zlib

import numpy as np

GROUPS = [
    "SRAM clock gates",
    "clock tree",
    "bank read data",
    "read multiplexer",
    "drain multiplexer",
    "write data",
    "address and control",
    "valid vectors",
    "read band and window",
    "other",
]


def fail(message):
    print(f"route hotspot: FAIL  {message}")
    sys.exit(1)


def layout_tool():
    if os.environ.get("LAYOUT"):
        return os.environ["LAYOUT"]
    with open("tools/flow.mk") as make_include:
        for line in make_include:
            found = re.match(r"^LAYOUT\s*\?=\s*(\S+)", line)
            if found:
                return found.group(1)
    fail("no LAYOUT in tools/flow.mk")


def read_adjustments(setup):
    adjustments = {}
    with open(setup) as file:
        for line in file:
            found = re.match(r"\s*set_global_routing_layer_adjustment\s+(\S+)\s+([\d.]+)", line)
            if not found:
                continue
            layers, share = found.groups()
            if "-" in layers:
                first, last = (int(name[1:]) for name in layers.split("-"))
                for level in range(first, last + 1):
                    adjustments[f"M{level}"] = float(share)
            else:
                adjustments[layers] = float(share)
    if not adjustments:
        fail(f"no layer adjustment in {setup}")
    return adjustments


def read_grid(path):
    layers = {}
    with open(path) as file:
        dbu = int(file.readline().split()[1])
        grid_x = [int(value) for value in file.readline().split()[1:]]
        grid_y = [int(value) for value in file.readline().split()[1:]]
        current = None
        for line in file:
            fields = line.split()
            if fields[0] == "layer":
                current = {"direction": fields[2], "capacity": [], "usage": []}
                layers[fields[1]] = current
                continue
            values = np.array(fields[1:], dtype=np.int64)
            current["capacity"].append(values[0::2])
            current["usage"].append(values[1::2])
    if len(layers) != 6 or not grid_x or not grid_y:
        fail(f"{path} is incomplete")
    for layer in layers.values():
        layer["capacity"] = np.array(layer["capacity"])
        layer["usage"] = np.array(layer["usage"])
        if layer["capacity"].shape != (len(grid_y), len(grid_x)):
            fail(f"{path}: grid of the wrong size")
    return dbu, np.array(grid_x), np.array(grid_y), layers


def gcell_index(lines, value):
    return int(np.searchsorted(lines, value, side="right") - 1)


def read_guides(path, grid_x, grid_y, layers):
    """Count, for each gcell edge, the nets whose guide wire crosses it, and which nets they are."""
    usage = {name: np.zeros_like(layer["capacity"]) for name, layer in layers.items()}
    crossings = collections.defaultdict(list)
    with open(path) as file:
        for line in file:
            net, layer, x0, y0, x1, y1 = line.split()
            if layer not in usage:
                continue
            column0 = gcell_index(grid_x, int(x0))
            row0 = gcell_index(grid_y, int(y0))
            column1 = gcell_index(grid_x, int(x1) - 1)
            row1 = gcell_index(grid_y, int(y1) - 1)
            if layers[layer]["direction"] == "HORIZONTAL" and column1 > column0:
                usage[layer][row0, column0:column1] += 1
                crossings[layer].append((net, row0, column0, row0, column1 - 1))
            elif layers[layer]["direction"] == "VERTICAL" and row1 > row0:
                usage[layer][row0:row1, column0] += 1
                crossings[layer].append((net, row0, column0, row1 - 1, column0))
    return usage, crossings


def read_design(path):
    nets = {}
    instances = {}
    with open(path) as file:
        for line in file:
            fields = line.split()
            if fields[0] == "N":
                pins = [tuple(fields[index:index + 3]) for index in range(3, len(fields), 3)]
                nets[unescape(fields[1])] = (fields[2], [(unescape(inst), unescape(pin), way) for inst, pin, way in pins])
            elif fields[0] == "I":
                instances[unescape(fields[1])] = (fields[2], fields[3], [int(value) for value in fields[4:8]])
    if not nets or not instances:
        fail(f"{path} holds no nets or no instances")
    return nets, instances


def unescape(name):
    return name.replace("\\", "").strip("{}")


def classify(nets, instances):
    """Name the group of each net from what it drives and what drives it."""
    output_net = {}
    loads = collections.defaultdict(list)
    for net, (_, pins) in nets.items():
        for inst, pin, way in pins:
            if inst == "PORT":
                continue
            if way == "out":
                output_net[inst] = net
    anchors = {
        "read multiplexer": re.compile(r"^u_write_band/read_register"),
        "drain multiplexer": re.compile(r"^u_write_band/drain_register"),
        "valid vectors": re.compile(r"^u_write_band/(bank\[\d+\]\.u_valid_vector/|p\d_channel_group|drain_channel_group)"),
        "read band and window": re.compile(r"^(u_read_band|u_window)"),
    }

    # Find the registers and macro pins that each net reaches through logic
    reach = {}

    def reached(start):
        stack = [(start, False)]
        while stack:
            net, expanded = stack.pop()
            if net in reach and not expanded:
                continue
            _, pins = nets[net]
            if not expanded:
                stack.append((net, True))
                for inst, pin, way in pins:
                    if way == "in" and inst in instances and instances[inst][1] == "cell":
                        following = output_net.get(inst)
                        if following and following not in reach:
                            stack.append((following, False))
                continue
            found = set()
            for inst, pin, way in pins:
                if way != "in" or inst not in instances:
                    continue
                kind = instances[inst][1]
                if kind == "cell":
                    following = output_net.get(inst)
                    if following:
                        found |= reach.get(following, set())
                elif kind == "macro" and inst.startswith("u_write_band/"):
                    if pin.startswith("wd_in"):
                        found.add("write data")
                    elif re.match(r"(addr_in|ce_in|we_in)", pin):
                        found.add("address and control")
                elif kind == "register":
                    for group, pattern in anchors.items():
                        if pattern.match(inst):
                            found.add(group)
            reach[net] = found
        return reach[start]

    groups = {}
    for net, (kind, pins) in nets.items():
        names = [inst for inst, _, _ in pins]
        driven_by_bank = any(inst.startswith("u_write_band/") and instances.get(inst, ("", ""))[1] == "macro"
                             and pin.startswith("rd_out") for inst, pin, _ in pins)
        if any(re.search(r"u_sram/u_clock_gate", name) for name in names):
            group = "SRAM clock gates"
        elif kind == "CLOCK":
            group = "clock tree"
        elif driven_by_bank:
            group = "bank read data"
        else:
            found = reached(net)
            if "read multiplexer" in found and "drain multiplexer" in found:
                group = "bank read data"
            elif "read multiplexer" in found:
                group = "read multiplexer"
            elif "drain multiplexer" in found:
                group = "drain multiplexer"
            elif "write data" in found:
                group = "write data"
            elif "address and control" in found:
                group = "address and control"
            elif "valid vectors" in found or any("u_valid_vector" in name for name in names):
                group = "valid vectors"
            elif "read band and window" in found or any(name.startswith(("u_read_band/", "u_window")) for name in names):
                group = "read band and window"
            else:
                group = "other"
        groups[net] = group
    return groups


def write_map(path, two_d, rows, columns, scale=3):
    """Draw each gcell by the fuller of its two 2D edges, north up: black where no edge is open,
    blue to green up to 70 % of derated capacity, yellow up to 90 %, orange at 90 to 100 %,
    red at capacity and white over it."""
    fullest = np.full((rows, columns), -1.0)
    for used, capacity in two_d.values():
        ratio = np.where(capacity > 0, used / np.maximum(capacity, 1), -1.0)
        fullest = np.maximum(fullest, ratio)
    colours = np.zeros((rows, columns, 3), dtype=np.uint8)
    low = (fullest >= 0) & (fullest < 0.7)
    share = np.clip(fullest / 0.7, 0, 1)
    colours[low] = np.stack([np.zeros_like(share), 60 + 140 * share, 160 - 100 * share], axis=-1)[low]
    colours[(fullest >= 0.7) & (fullest < 0.9)] = (230, 220, 40)
    colours[(fullest >= 0.9) & (fullest < 1.0)] = (250, 140, 20)
    colours[fullest == 1.0] = (220, 20, 20)
    colours[fullest > 1.0] = (255, 255, 255)
    image = np.repeat(np.repeat(colours[::-1], scale, axis=0), scale, axis=1)
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return (len(data).to_bytes(4, "big") + kind + data
                + (zlib.crc32(kind + data) & 0xFFFFFFFF).to_bytes(4, "big"))

    header = width.to_bytes(4, "big") + height.to_bytes(4, "big") + bytes([8, 2, 0, 0, 0])
    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                   + chunk(b"IEND", b""))
    print(f"route hotspot: map of {columns} x {rows} gcells written to {path}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("database", help="global-routed database, e.g. build/c0/global_route/vct.odb")
    parser.add_argument("--window", nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"),
                        default=[74.196, 179.28, 96.228, 182.64],
                        help="area to break down, in um (default: the mouth between tiers 0 and 1 of r25's middle channel)")
    parser.add_argument("--edge", nargs=2, type=float, metavar=("X", "Y"), default=[90.63, 181.83],
                        help="gcell whose upward edge is listed net by net (default: r25's hot spot)")
    parser.add_argument("--setup", default="flow/setup.tcl", help="script that holds the layer adjustments")
    parser.add_argument("--dump", help="folder for the dump (default: checks/route_hotspot beside the stage)")
    parser.add_argument("--reuse", action="store_true", help="count an existing dump again")
    parser.add_argument("--map", help="PNG file for a map of the 2D edges' use against derated capacity")
    arguments = parser.parse_args()

    database = arguments.database
    if not os.path.isfile(database) or os.path.getsize(database) == 0:
        fail(f"no database at {database}")
    dump = arguments.dump or os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(database))),
                                          "checks", "route_hotspot")
    adjustments = read_adjustments(arguments.setup)

    # Dump the routed design
    if not arguments.reuse:
        for name in ("grid.txt", "guides.txt", "pins.txt", "shapes.txt"):
            if os.path.exists(os.path.join(dump, name)):
                os.remove(os.path.join(dump, name))
        print(f"route hotspot: dumping {database} to {dump}")
        command = [layout_tool(), "-exit", "-no_splash", "scripts/route_usage_dump.tcl"]
        environment = dict(os.environ, USAGE_DB=database, USAGE_DIR=dump)
        result = subprocess.run(command, env=environment, capture_output=True, text=True)
        if result.returncode != 0 or "usage dump: written" not in result.stdout:
            print(result.stdout[-3000:], result.stderr[-3000:])
            fail(f"the dump of {database} ended with exit {result.returncode}")
    for name in ("grid.txt", "guides.txt", "pins.txt", "shapes.txt"):
        if not os.path.isfile(os.path.join(dump, name)) or os.path.getsize(os.path.join(dump, name)) == 0:
            fail(f"no {name} in {dump}")

    dbu, grid_x, grid_y, layers = read_grid(os.path.join(dump, "grid.txt"))
    print(f"route hotspot: {len(grid_x)} x {len(grid_y)} gcells of {(grid_x[1] - grid_x[0]) / dbu:.2f} um")
    usage, crossings = read_guides(os.path.join(dump, "guides.txt"), grid_x, grid_y, layers)
    if not any(crossings.values()):
        fail(f"{database} holds no route guides")
    nets, instances = read_design(os.path.join(dump, "pins.txt"))
    groups = classify(nets, instances)
    print(f"route hotspot: {len(nets)} nets, {len(instances)} instances, "
          f"{sum(len(items) for items in crossings.values())} guide wires")

    # Split each edge's reduction into derating and blocked tracks
    # The grid's usage is routes plus reduction, so the reduction is what the guides do not explain.
    derated = {}
    blocked = {}
    for name, layer in layers.items():
        if name not in adjustments:
            fail(f"no adjustment for {name} in {arguments.setup}")
        reduction = layer["usage"] - usage[name]
        unexplained = int((reduction < 0).sum())
        if unexplained > 0.001 * reduction.size:
            fail(f"{name}: guides use more than the grid on {unexplained} gcells")
        reduction = np.maximum(reduction, 0)
        derating = np.ceil(layer["capacity"] * adjustments[name] - 1e-9).astype(np.int64)
        derated[name] = layer["capacity"] - reduction
        blocked[name] = np.maximum(reduction - derating, 0)
        # The last column or row has no edge in the layer's direction
        if layer["direction"] == "HORIZONTAL":
            derated[name][:, -1] = 0
        else:
            derated[name][-1, :] = 0

    # Count the edges at and over their derated capacity, layer by layer and per direction
    print()
    print("Whole block, gcell edges with routes at or over their derated capacity")
    print(f"{'layer':6} {'edges':>8} {'at':>7} {'over':>6} {'routes':>9} {'derated cap':>12}")
    totals = collections.Counter()
    two_d = {}
    for name, layer in layers.items():
        open_edges = derated[name] > 0
        at = int(((usage[name] == derated[name]) & open_edges).sum())
        over = int((usage[name] > derated[name]).sum())
        print(f"{name:6} {int(open_edges.sum()):8d} {at:7d} {over:6d} {int(usage[name].sum()):9d} "
              f"{int(derated[name].sum()):12d}")
        totals["at"] += at
        totals["over"] += over
        direction = layer["direction"]
        if direction not in two_d:
            two_d[direction] = [np.zeros_like(usage[name]), np.zeros_like(usage[name])]
        two_d[direction][0] += usage[name]
        two_d[direction][1] += derated[name]
    print(f"{'all':6} {'':8} {totals['at']:7d} {totals['over']:6d}")
    at_2d = over_2d = 0
    for direction, (used, capacity) in two_d.items():
        at = int(((used == capacity) & (capacity > 0)).sum())
        over = int((used > capacity).sum())
        print(f"2D {direction.lower():10} edges at {at}, over {over}")
        at_2d += at
        over_2d += over
    print(f"figure edges_at_capacity_3d {totals['at']}")
    print(f"figure edges_over_capacity_3d {totals['over']}")
    print(f"figure edges_at_capacity_2d {at_2d}")
    print(f"figure edges_over_capacity_2d {over_2d}")

    if arguments.map:
        write_map(arguments.map, two_d, len(grid_y), len(grid_x))

    # List the fullest 2D edges
    print()
    print("Fullest 2D edges (routes / derated capacity), lower left of the gcell in um")
    ranked = []
    for direction, (used, capacity) in two_d.items():
        rows, columns = np.nonzero(capacity > 0)
        ratio = used[rows, columns] / capacity[rows, columns]
        for index in np.argsort(-ratio, kind="stable")[:8]:
            row, column = rows[index], columns[index]
            ranked.append((ratio[index], direction, grid_x[column] / dbu, grid_y[row] / dbu,
                           int(used[row, column]), int(capacity[row, column])))
    for ratio, direction, x, y, used, capacity in sorted(ranked, reverse=True)[:12]:
        print(f"  {direction.lower():10} ({x:7.2f}, {y:7.2f})  {used:3d} / {capacity:3d}")

    # Break the window down by layer and group
    x0, y0, x1, y1 = (round(value * dbu) for value in arguments.window)
    column0, column1 = gcell_index(grid_x, x0), gcell_index(grid_x, x1 - 1)
    row0, row1 = gcell_index(grid_y, y0), gcell_index(grid_y, y1 - 1)
    if column0 < 0 or row0 < 0 or column1 >= len(grid_x) or row1 >= len(grid_y) or column1 < column0 or row1 < row0:
        fail(f"window {arguments.window} lies outside the grid")
    print()
    print(f"Window {arguments.window[0]:.2f}, {arguments.window[1]:.2f} to {arguments.window[2]:.2f}, "
          f"{arguments.window[3]:.2f} um: gcells {column0} to {column1}, rows {row0} to {row1}")

    shapes = collections.defaultdict(list)
    with open(os.path.join(dump, "shapes.txt")) as file:
        for line in file:
            kind, _, layer, *box = line.split()
            shapes[(kind, layer)].append([int(value) for value in box])

    def covered(kind, layer, row, column):
        left, bottom = grid_x[column], grid_y[row]
        right = grid_x[column + 1] if column + 1 < len(grid_x) else left + (grid_x[1] - grid_x[0])
        top = grid_y[row + 1] if row + 1 < len(grid_y) else bottom + (grid_y[1] - grid_y[0])
        return any(box[0] < right and box[2] > left and box[1] < top and box[3] > bottom
                   for box in shapes[(kind, layer)])

    print(f"{'layer':6} {'edges':>6} {'derated':>8} {'routes':>7} {'at':>4} {'over':>5} {'derating':>9} "
          f"{'macro':>6} {'straps':>7} {'other':>6}")
    for name, layer in layers.items():
        window = (slice(row0, row1 + 1), slice(column0, column1 + 1))
        capacity = layer["capacity"][window]
        reduction = np.maximum(layer["usage"][window] - usage[name][window], 0)
        derating = np.ceil(capacity * adjustments[name] - 1e-9).astype(np.int64)
        by_source = collections.Counter()
        for (row, column), count in np.ndenumerate(blocked[name][window]):
            if count == 0:
                continue
            row += row0
            column += column0
            if covered("obstruction", name, row, column):
                by_source["macro"] += int(count)
            elif covered("strap", name, row, column):
                by_source["straps"] += int(count)
            else:
                by_source["other"] += int(count)
        open_edges = derated[name][window] > 0
        at = int(((usage[name][window] == derated[name][window]) & open_edges).sum())
        over = int((usage[name][window] > derated[name][window]).sum())
        print(f"{name:6} {capacity.size:6d} {int(derated[name][window].sum()):8d} {int(usage[name][window].sum()):7d} "
              f"{at:4d} {over:5d} {int(np.minimum(derating, reduction).sum()):9d} {by_source['macro']:6d} "
              f"{by_source['straps']:7d} {by_source['other']:6d}")

    # Count the route crossings in the window by group
    crossing_count = collections.defaultdict(collections.Counter)
    window_nets = collections.defaultdict(set)
    for layer, items in crossings.items():
        horizontal = layers[layer]["direction"] == "HORIZONTAL"
        for net, first_row, first_column, last_row, last_column in items:
            if horizontal:
                if not row0 <= first_row <= row1:
                    continue
                count = max(0, min(last_column, column1) - max(first_column, column0) + 1)
            else:
                if not column0 <= first_column <= column1:
                    continue
                count = max(0, min(last_row, row1) - max(first_row, row0) + 1)
            if count:
                group = groups.get(unescape(net), "other")
                crossing_count[group][layer] += count
                window_nets[group].add(net)
    print()
    print("Edge crossings in the window by group and layer (nets in brackets)")
    names = list(layers)
    print(f"{'group':22} " + " ".join(f"{name:>6}" for name in names) + f" {'total':>7} {'nets':>6}")
    for group in GROUPS:
        counts = crossing_count[group]
        if not counts:
            continue
        print(f"{group:22} " + " ".join(f"{counts[name]:6d}" for name in names)
              + f" {sum(counts.values()):7d} {len(window_nets[group]):6d}")

    # Name the registers on the nets of no group
    stems = collections.Counter()
    for net in window_nets["other"]:
        for inst, _, _ in nets[unescape(net)][1]:
            if inst in instances and instances[inst][1] != "cell":
                stems[re.sub(r"\[\d+\]|\$.*", "", inst)] += 1
    if stems:
        print("Registers and macros on the nets of no group: "
              + ", ".join(f"{stem} {count}" for stem, count in stems.most_common(8)))

    # List the nets through the chosen gcell's edges
    column = gcell_index(grid_x, round(arguments.edge[0] * dbu))
    row = gcell_index(grid_y, round(arguments.edge[1] * dbu))
    print()
    print(f"Gcell ({grid_x[column] / dbu:.2f}, {grid_y[row] / dbu:.2f}): routes / derated capacity on its "
          f"edges to the east (horizontal layers) and north (vertical layers)")
    edge_groups = collections.defaultdict(collections.Counter)
    for layer, items in crossings.items():
        horizontal = layers[layer]["direction"] == "HORIZONTAL"
        for net, first_row, first_column, last_row, last_column in items:
            if horizontal and first_row == row and first_column <= column <= last_column:
                edge_groups[layer][groups.get(unescape(net), "other")] += 1
            elif not horizontal and first_column == column and first_row <= row <= last_row:
                edge_groups[layer][groups.get(unescape(net), "other")] += 1
    for name, layer in layers.items():
        capacity = layer["capacity"][row, column]
        reduction = max(int(layer["usage"][row, column] - usage[name][row, column]), 0)
        derating = math.ceil(capacity * adjustments[name] - 1e-9)
        detail = ", ".join(f"{group} {count}" for group, count in edge_groups[name].most_common())
        print(f"  {name} {layer['direction'].lower():10} {int(usage[name][row, column]):3d} / "
              f"{int(derated[name][row, column]):3d} (tracks {capacity}, derating {min(derating, reduction)}, "
              f"blocked {max(reduction - derating, 0)}): {detail}")

    # Count the cells of each multiplexer near the window
    print()
    print("Placed cells of each group within 10 um of the window")
    near = collections.Counter()
    for net, group in groups.items():
        if group in ("other", "clock tree"):
            continue
        for inst, _, way in nets[net][1]:
            if way != "out" or inst not in instances or instances[inst][1] == "macro":
                continue
            box = instances[inst][2]
            if box[2] > x0 - 10 * dbu and box[0] < x1 + 10 * dbu and box[3] > y0 - 10 * dbu and box[1] < y1 + 10 * dbu:
                near[group] += 1
    for group in GROUPS:
        if near[group]:
            print(f"  {group:22} {near[group]:6d}")
    print("route hotspot: done")


if __name__ == "__main__":
    main()
