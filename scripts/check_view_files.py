# Structural checks of the hand-off views

import re
import sys

PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);\s*$")
INSTANCE = re.compile(r"^ (?!wire |input |output |inout |assign )(\S+) (\\\S+ |\S+) \((.*)$")
CONNECTION = re.compile(r"\.(\w+)\(")


def fail(message):
    print(f"check views: FAIL  {message}")
    sys.exit(1)


def read_netlist(path):
    """Ports as (direction, high, low) by name, and each instance's cell and pins."""
    ports = {}
    instances = {}
    current = None
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    modules = re.findall(r"^module (\S+)", text, flags=re.M)
    if modules != ["vct"]:
        fail(f"{path} holds modules {modules}, where only vct is expected")
    for line in text.splitlines():
        port = PORT.match(line)
        if port and current is None:
            direction, high, low, name = port.groups()
            ports[name] = (direction, high, low)
            continue
        instance = INSTANCE.match(line)
        if instance:
            current = instance.group(2).strip()
            instances[current] = [instance.group(1), CONNECTION.findall(instance.group(3))]
        elif current is not None:
            instances[current][1].extend(CONNECTION.findall(line))
    return ports, instances


# Write a top that holds one vct, for timing the model
def wrapper(netlist, target):
    ports, _ = read_netlist(netlist)
    if not ports:
        fail(f"no ports in {netlist}")
    lines = [f"module vct_wrapper ({', '.join(ports)});"]
    for name, (direction, high, low) in ports.items():
        width = f" [{high}:{low}]" if high is not None else ""
        lines.append(f"  {direction}{width} {name};")
    connections = ",\n    ".join(f".{name}({name})" for name in ports)
    lines += [f"  vct u_vct (\n    {connections});", "endmodule", ""]
    open(target, "w").write("\n".join(lines))
    print(f"check views: wrapper of {len(ports)} ports written to {target}")


# Compare the netlists with and without supply pins
def netlists(plain_path, power_path):
    plain_ports, plain = read_netlist(plain_path)
    power_ports, power = read_netlist(power_path)
    print(f"check views: {plain_path}: {len(plain_ports)} ports, {len(plain)} instances")
    print(f"check views: {power_path}: {len(power_ports)} ports, {len(power)} instances")
    if not plain:
        fail(f"no instances in {plain_path}")
    for supply, direction in (("VDD", "inout"), ("VSS", "inout")):
        if power_ports.get(supply, (None,))[0] != direction:
            fail(f"{power_path} has no {direction} port {supply}")
        if supply in plain_ports:
            fail(f"{plain_path} has the supply port {supply}")
    extra = set(power_ports) - set(plain_ports) - {"VDD", "VSS"}
    missing = set(plain_ports) - set(power_ports)
    if extra or missing:
        fail(f"the netlists' ports differ: {sorted(extra | missing)[:5]}")
    if set(plain) != set(power):
        differ = sorted(set(plain) ^ set(power))
        fail(f"{len(differ)} instances stand in one netlist only, first {differ[:3]}")
    unsupplied = []
    for name, (cell, pins) in power.items():
        if cell != plain[name][0]:
            fail(f"{name} is a {plain[name][0]} in {plain_path} and a {cell} in {power_path}")
        if not {"VDD", "VSS"} <= set(pins):
            unsupplied.append(name)
    if unsupplied:
        fail(f"{len(unsupplied)} instances of {power_path} lack a supply pin, first {unsupplied[:3]}")
    print("check views: netlists agree, every instance has VDD and VSS in the one with supply pins")


# Check that the stream holds the block with the abstract's outline
def gds(gds_path, lef_path):
    import klayout.db as db
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", open(lef_path).read(), flags=re.M)
    if not size:
        fail(f"no SIZE in {lef_path}")
    layout = db.Layout()
    try:
        layout.read(gds_path)
    except RuntimeError as error:
        fail(f"cannot read {gds_path}: {error}")
    tops = [cell.name for cell in layout.top_cells()]
    if tops != ["vct"]:
        fail(f"{gds_path} has top cells {tops}, where only vct is expected")
    box = layout.top_cell().dbbox()
    width, height = float(size.group(1)), float(size.group(2))
    print(f"check views: {gds_path}: top cell vct, {box.width():.3f} x {box.height():.3f} um; abstract {width} x {height} um")
    if box.left < -1e-6 or box.bottom < -1e-6 or abs(box.right - width) > 1e-3 or abs(box.top - height) > 1e-3:
        fail(f"the stream's extent {box} is not the abstract's outline")


if __name__ == "__main__":
    commands = {"wrapper": wrapper, "netlists": netlists, "gds": gds}
    if len(sys.argv) != 4 or sys.argv[1] not in commands:
        fail(f"usage: check_view_files.py {'|'.join(commands)} FILE FILE")
    commands[sys.argv[1]](*sys.argv[2:])
