#!/usr/bin/env python3
"""LVT and SLVT cell models for the scan shift simulation"""

import pathlib
import re
import sys

# The kit's flip-flop models, built on sequential UDPs, corrupt a shift chain in Verilator 5.046
# (25 of 56 bits wrong through eight SDFHx1), so scan flip-flops get a plain model of the kit's
# function, QN = not (SE ? SI : D), and any other sequential cell stops the build.
SCAN_FLOP = """module {cell} (QN, D, SE, SI, CLK);
    output reg QN;
    input D;
    input SE;
    input SI;
    input CLK;
    always @(posedge CLK)
        QN <= ~(SE ? SI : D);
endmodule
"""

# Clock gates are sized by the layout, and their kit models are sequential too, so every size gets
# the latch of tb/models/ICGx1_ASAP7_75t_R.v.
CLOCK_GATE = """module {cell} (GCLK, ENA, SE, CLK);
    output GCLK;
    input ENA;
    input SE;
    input CLK;
    reg enable_latched;
    /* verilator lint_off LATCH */
    always @(CLK or ENA or SE)
        if (!CLK)
            enable_latched = ENA | SE;
    /* verilator lint_on LATCH */
    assign GCLK = CLK & enable_latched;
endmodule
"""


def kit_modules(files):
    """Map each module of the model files to its ports with directions, and whether it is sequential."""
    modules = {}
    header = re.compile(r"^\s*module\s+(\w+)\s*(\(([^)]*)\))?\s*;", re.M)
    for path in map(pathlib.Path, files):
        text = path.read_text()
        for match in header.finditer(text):
            name = match.group(1)
            body = text[match.end():text.index("endmodule", match.end())]
            directions = {}
            for declaration in re.finditer(r"^\s*(input|output|inout)\s+(?:reg\s+|wire\s+)?([^;]+);", body, re.M):
                for port in declaration.group(2).split(","):
                    directions[port.strip()] = declaration.group(1)
            ports = [port.strip() for port in (match.group(3) or "").split(",") if port.strip()]
            missing = [port for port in ports if port not in directions]
            if missing:
                raise SystemExit(f"cell flavors: {path.name}: {name} declares no direction for {missing}")
            sequential = re.search(r"^\s*altos_(dff|latch)", body, re.M) is not None
            modules.setdefault(name, ([(port, directions[port]) for port in ports], sequential))
    return modules


def main():
    if len(sys.argv) < 4:
        raise SystemExit("usage: cell_flavors.py NETLIST OUTPUT MODEL_FILE...")
    netlist, output, *files = sys.argv[1:]
    modules = kit_modules(files)
    if not modules:
        raise SystemExit("cell flavors: no modules in the model files")

    # Collect the flavored cells that the netlist instantiates
    text = pathlib.Path(netlist).read_text()
    used = sorted(set(re.findall(r"^\s*(\w+_ASAP7_75t_(?:L|SL))\s", text, re.M)))
    if not used:
        raise SystemExit(f"cell flavors: no LVT or SLVT cell in {netlist}")

    # Write one module per cell, around its RVT twin or as a scan flip-flop
    # The kit models only the RVT cells, and the other flavors share their logic.
    lines = ["// LVT and SLVT cell models, written by tests/scan/cell_flavors.py", ""]
    flops = 0
    gates = 0
    for cell in used:
        twin = re.sub(r"_ASAP7_75t_(L|SL)$", "_ASAP7_75t_R", cell)
        if twin not in modules:
            raise SystemExit(f"cell flavors: {cell} has no RVT model {twin}")
        ports, sequential = modules[twin]
        if sequential and re.match(r"ICGx\w+_ASAP7", cell) and [port for port, _ in ports] == ["GCLK", "ENA", "SE", "CLK"]:
            lines.append(CLOCK_GATE.format(cell=cell))
            gates += 1
            continue
        if sequential:
            if not re.match(r"SDFHx\d_", cell) or [port for port, _ in ports] != ["QN", "D", "SE", "SI", "CLK"]:
                raise SystemExit(f"cell flavors: {cell} is sequential and has no plain model here")
            lines.append(SCAN_FLOP.format(cell=cell))
            flops += 1
            continue
        names = ", ".join(port for port, _ in ports)
        lines.append(f"module {cell} ({names});" if ports else f"module {cell};")
        for port, direction in ports:
            lines.append(f"    {direction} {port};")
        if ports:
            connections = ", ".join(f".{port}({port})" for port, _ in ports)
            lines.append(f"    {twin} twin ({connections});")
        lines.append("endmodule")
        lines.append("")
    pathlib.Path(output).write_text("\n".join(lines))
    print(f"cell flavors: {len(used)} cells written to {output}, {flops} of them scan flip-flops, {gates} clock gates")


if __name__ == "__main__":
    main()
