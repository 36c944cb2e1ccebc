#!/usr/bin/env python3
"""Stepping C0 power budget."""
import argparse
import csv
import gzip
import json
import os
import re
import sys

flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
parser = argparse.ArgumentParser()
parser.add_argument("--counts", default="c0/access_counts.tsv")
parser.add_argument("--sram-liberty", default=f"{flow_home}/platforms/asap7/lib/NLDM/fakeram_256x64.lib")
parser.add_argument("--liberty-dir", default=f"{flow_home}/platforms/asap7/lib/NLDM", help="standard-cell Liberty, TT")
parser.add_argument("--netlist", help="C0 layout netlist, for the cells of the SRAM clock gates")
parser.add_argument("--floorplan", default="c0/flow/floorplan.tcl", help="C0 floorplan script, for the gate cell it sets")
parser.add_argument("--report", default="build/signoff/vct-a0", help="A0 sign-off output folder")
parser.add_argument("--limits", default="signoff/vct.limits.toml")
parser.add_argument("--output", default="c0/power_budget.rst")
parser.add_argument("--check", action="store_true", help="fail if the output differs from what would be written")
arguments = parser.parse_args()


def fail(message):
    sys.exit(f"power budget: {message}")


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def group_of(text, keyword, name):
    """Body of a Liberty group such as pin(clk) or cell (ICGx1), found by brace depth."""
    match = re.search(rf"\b{keyword}\s*\(\s*\"?{re.escape(name)}\"?\s*\)\s*{{", text)
    if match is None:
        fail(f"no {keyword}({name}) in the Liberty")
    depth = 1
    index = match.end()
    while depth:
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        index += 1
    return text[match.end():index - 1]


def transition_energies(body):
    """Every rise and fall energy value of the internal_power groups of one pin."""
    values = []
    for table in re.findall(r"(?:rise|fall)_power\s*\([^)]*\)\s*{([^}]*)}", body):
        numbers = re.search(r"values\s*\(([^)]*)\)", table)
        values += [float(value) for value in re.findall(r"-?\d+\.?\d*(?:e-?\d+)?", numbers.group(1))]
    if not values:
        fail("a pin has no internal energy table")
    return values


def groups(text, keyword):
    """Every group of one kind in a Liberty body, as (argument, body)."""
    found = []
    for match in re.finditer(rf"\b{keyword}\s*\(([^)]*)\)\s*{{", text):
        depth = 1
        index = match.end()
        while depth:
            depth += {"{": 1, "}": -1}.get(text[index], 0)
            index += 1
        found.append((match.group(1).strip().strip('"'), text[match.end():index - 1]))
    return found


def attribute(body, name):
    match = re.search(rf"\b{name}\s*:\s*\"?([^\";]*)\"?\s*;", body)
    return match.group(1).strip() if match else None


def numbers(text):
    return [float(value) for value in re.findall(r"-?\d+\.?\d*(?:e-?\d+)?", text)]


def table_value(body, slew, load):
    """A scalar, 7x1 or 7x7 table at one input slew and one output load, interpolated linearly."""
    slews = re.search(r"index_1\s*\(\s*\"([^\"]*)\"", body)
    loads = re.search(r"index_2\s*\(\s*\"([^\"]*)\"", body)
    rows = [numbers(row) for row in re.findall(r"\"([^\"]*)\"", re.search(r"values\s*\((.*?)\)\s*;", body, re.S).group(1))]
    if slews is None:
        return rows[0][0]

    def along(axis, point, values):
        for index in range(len(axis) - 1):
            if point <= axis[index + 1] or index == len(axis) - 2:
                share = (point - axis[index]) / (axis[index + 1] - axis[index])
                return values[index] + share * (values[index + 1] - values[index])

    slews = numbers(slews.group(1))
    if loads is None:
        return along(slews, slew, rows[0])
    loads = numbers(loads.group(1))
    return along(slews, slew, [along(loads, load, row) for row in rows])


def holds(when, state):
    """Whether a Liberty when condition holds for pin values such as {"ENA": 1}."""
    if when is None:
        return True
    expression = re.sub(r"[A-Za-z_]\w*", lambda match: str(state[match.group(0)]), when)
    for operator, word in [("!", " not "), ("*", " and "), ("&", " and "), ("+", " or "), ("|", " or ")]:
        expression = expression.replace(operator, word)
    return bool(eval(expression, {"__builtins__": {}}))


def cycle_energy(cell, pins, state, slew, load):
    """Internal energy of one rise and one fall at each named pin, both supply rails, in fJ."""
    total = 0.0
    for pin in pins:
        body = dict(groups(cell, "pin"))[pin]
        for _, power in groups(body, "internal_power"):
            if not holds(attribute(power, "when"), state):
                continue
            for kind in ("rise_power", "fall_power"):
                for _, table in groups(power, kind):
                    total += table_value(table, slew, load)
    return total


liberty_cells = {}


def liberty_cell(name):
    """Body of a standard cell, from a TT library of its threshold voltage in the Liberty folder."""
    if name in liberty_cells:
        return liberty_cells[name]
    threshold = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}.get(name.rsplit("_", 1)[-1])
    for path in sorted(os.listdir(arguments.liberty_dir)):
        if f"_{threshold}_TT_" not in path or not re.search(r"\.lib(\.gz)?$", path):
            continue
        text = read_text(os.path.join(arguments.liberty_dir, path))
        if re.search(rf"\bcell\s*\(\s*\"?{re.escape(name)}\"?\s*\)", text):
            liberty_cells[name] = group_of(text, "cell", name)
            return liberty_cells[name]
    fail(f"no TT Liberty in {arguments.liberty_dir} has the cell {name}")


# Read the access counts
header = {}
banks = []
with open(arguments.counts) as handle:
    for line in handle:
        if line.startswith("#"):
            key, _, value = line[1:].strip().partition("\t")
            header[key] = value
        elif line.startswith("instance"):
            continue
        elif line.strip():
            instance, reads, writes = line.rstrip("\n").split("\t")
            banks.append((instance, int(reads), int(writes)))
if len(banks) != 22:
    fail(f"{arguments.counts} lists {len(banks)} banks, expected 22")
run_ns = float(header["simulated_ns"])
cycles = int(header["clock_cycles"])
blocks = int(header["blocks"])
print(f"power budget: {arguments.counts}: {cycles} cycles, {blocks} blocks, {run_ns:.3f} ns")

# Read the macro's clock and input pin energies
sram_text = read_text(arguments.sram_liberty)
sram_cell = group_of(sram_text, "cell", "fakeram_256x64")
clock_energies = transition_energies(group_of(sram_cell, "pin", "clk"))
if max(clock_energies) != min(clock_energies):
    fail("the clock pin energy depends on slew, which this budget does not model")
clock_pj = clock_energies[0]
input_pj = {}
for keyword, name in [("pin", "ce_in"), ("pin", "we_in"), ("bus", "addr_in"), ("bus", "wd_in")]:
    input_pj[name] = max(transition_energies(group_of(sram_cell, keyword, name)))
clock_pin_pf = float(re.search(r"capacitance\s*:\s*([\d.]+)", group_of(sram_cell, "pin", "clk")).group(1))
voltage = float(re.search(r"nom_voltage\s*:\s*([\d.]+)", sram_text).group(1))
print(f"power budget: clock pin {clock_pj} pJ a transition, {clock_pin_pf} pF, at {voltage} V")

# Take the cell of each SRAM clock gate from the C0 layout netlist, or else the cell that the floorplan sets
gate_name = {instance: instance.replace("/u_macro", "/u_clock_gate/u_icg") for instance, _, _ in banks}
if arguments.netlist:
    placed = {}
    for match in re.finditer(r"^\s*(\S+)\s+\\?(\S+\.u_sram/u_clock_gate/u_icg)\s*\(", read_text(arguments.netlist), re.M):
        placed[match.group(2)] = match.group(1)
    missing = [name for name in gate_name.values() if name not in placed]
    if missing or len(placed) != len(banks):
        fail(f"{arguments.netlist} has {len(placed)} SRAM clock gates, and lacks {', '.join(missing) or 'none'}")
    gate_cells = {instance: placed[name] for instance, name in gate_name.items()}
    kept_buffers = re.findall(r"^\s*(\S+)\s+\\?(sram_clock\d+)\s*\(", read_text(arguments.netlist), re.M)
    if kept_buffers and not len(banks) <= len(kept_buffers) <= 2 * len(banks):
        fail(f"{arguments.netlist} has {len(kept_buffers)} SRAM clock buffers, neither none nor one or two a gate")
    names = sorted(set(gate_cells.values()))
    gate_source = (f"The SRAM clock gates are costed as {' and '.join(names)}, "
                   f"the cell of the 22 gates in the C0 layout netlist.")
else:
    kept_buffers = []
    match = re.search(r"set gate_master \[\[ord::get_db\] findMaster (\S+)\]", open(arguments.floorplan).read())
    if match is None:
        fail(f"{arguments.floorplan} sets no cell on the SRAM clock gates")
    gate_cells = {instance: match.group(1) for instance in gate_name}
    gate_source = (f"No C0 layout netlist was given, so the SRAM clock gates are costed as {match.group(1)}, "
                   f"the cell that the C0 floorplan sets on all 22 gates and that placement and repair keep.")
print(f"power budget: {gate_source}")

# Read the A0 sign-off power
report = json.load(open(os.path.join(arguments.report, "report.json")))
figures = report["figures"]
instances = list(csv.DictReader(open(os.path.join(arguments.report, "power", "instances.tsv")), delimiter="\t"))
by_name = {row["instance"]: row for row in instances}
fixed_mw = float(re.search(r"macro_mw\.fakeram_256x64\s*=\s*([\d.]+)", open(arguments.limits).read()).group(1))


def mw(row, column="total_w"):
    return float(row[column]) * 1e3


# Clock pin power of each bank, every edge against accessed edges
# Each clocked cycle costs a rise and a fall at the pin.
cycle_pj = 2 * clock_pj
bank_rows = []
for instance, reads, writes in banks:
    if instance not in by_name:
        fail(f"{instance} is not in the A0 power report")
    accessed = reads + writes
    before = cycle_pj * cycles / run_ns
    after = cycle_pj * accessed / run_ns
    input_part = mw(by_name[instance], "internal_w") - before
    bank_rows.append((instance, reads, writes, accessed / blocks, before, after, input_part))
before_total = sum(row[4] for row in bank_rows)
after_total = sum(row[5] for row in bank_rows)
input_total = sum(row[6] for row in bank_rows)

# Mean power of A0's valid-vector gates, which are mostly off, for the further candidates below
valid_gates = [row for row in instances if re.fullmatch(r"u_write_band/bank\[\d+\]\.u_valid_vector/u_clock_gate/u_icg", row["instance"])]
if len(valid_gates) != 18:
    fail(f"found {len(valid_gates)} valid vector clock gates in the A0 report, expected 18")
gate_mw = sum(mw(row) for row in valid_gates) / len(valid_gates)

# A0's SRAM clock buffers, which C0 removes or keeps in front of its gates
# Each drove one macro clock net on every edge, so its switching power gives that net's capacitance.
# Where the C0 netlist keeps them, each drives its gate's clock pin in place of that net, and the tree
# still drives the buffer's input.
clock_hz = cycles / (run_ns * 1e-9)
buffers = [row for row in instances if re.fullmatch(r"sram_clock\d+", row["instance"])]
if len(buffers) != len(banks):
    fail(f"found {len(buffers)} sram_clock buffers in the A0 report, expected {len(banks)}")
buffer_names = sorted({row["cell"] for row in buffers})
buffers_total = sum(mw(row) for row in buffers)
net_ff = sum(float(row["switching_w"]) for row in buffers) / len(buffers) / (voltage ** 2 * clock_hz) * 1e15
buffer_input_ff = sum(float(attribute(dict(groups(liberty_cell(row["cell"]), "pin"))["A"], "capacitance"))
                      for row in buffers) / len(buffers)


# Cost of each gate at A0's clock slew
# An accessed cycle takes the clock pin's energy with the gate open and the output's rise and fall into
# the macro clock net. A gated cycle takes the clock pin's energy with the gate closed. The enable pin
# is charged two transitions an access, which bounds it from above.
slew_ps = figures["clock_slew_ps"]
gate_rows = []
for instance, reads, writes in banks:
    cell = liberty_cell(gate_cells[instance])
    pins = dict(groups(cell, "pin"))
    share = (reads + writes) / cycles
    open_fj = cycle_energy(cell, ["CLK", "GCLK"], {"CLK": 0, "ENA": 1, "SE": 0, "GCLK": 0}, slew_ps, net_ff)
    closed_fj = cycle_energy(cell, ["CLK"], {"CLK": 0, "ENA": 0, "SE": 0, "GCLK": 0}, slew_ps, net_ff)
    enable_fj = max(cycle_energy(cell, ["ENA"], {"CLK": clock, "ENA": 0, "SE": 0, "GCLK": 0}, slew_ps, net_ff)
                    for clock in (0, 1)) / 2
    leakage_pw = sum(float(attribute(body, "value")) for _, body in groups(cell, "leakage_power")
                     if attribute(body, "when") is None)
    gate_rows.append({
        "internal": (share * open_fj + (1 - share) * closed_fj) * 1e-15 * clock_hz * 1e3 + leakage_pw * 1e-9,
        "enable": 2 * share * enable_fj * 1e-15 * clock_hz * 1e3,
        "net": share * net_ff * 1e-15 * voltage ** 2 * clock_hz * 1e3,
        "tree": 0.0 if kept_buffers else
        (float(attribute(pins["CLK"], "capacitance")) - buffer_input_ff) * 1e-15 * voltage ** 2 * clock_hz * 1e3,
        "clock_ff": float(attribute(pins["CLK"], "capacitance")),
    })
gates_total = sum(row["internal"] for row in gate_rows)
enables_total = sum(row["enable"] for row in gate_rows)
nets_total = sum(row["net"] for row in gate_rows)
tree_total = sum(row["tree"] for row in gate_rows)
gate_names = " and ".join(sorted(set(gate_cells.values())))
gate_clock_ff = sum(row["clock_ff"] for row in gate_rows) / len(gate_rows)

# Cost a delay buffer ahead of a kept one like an A0 buffer that drives one buffer input
# The tree stage adds one where a macro would be clocked before the register mean.
delay_buffers = len(kept_buffers) - len(banks) if kept_buffers else 0
buffer_own_mw = sum(float(row["internal_w"]) + float(row["leakage_w"]) for row in buffers) / len(buffers) * 1e3
delay_mw = delay_buffers * (buffer_own_mw + buffer_input_ff * 1e-15 * voltage ** 2 * clock_hz * 1e3)

if kept_buffers:
    buffer_label = (f"22 SRAM clock buffers kept ({', '.join(sorted({cell for cell, _ in kept_buffers}))}), "
                    f"load {gate_clock_ff:.2f} fF for {net_ff:.1f} fF")
    if delay_buffers:
        buffer_label += f", and {delay_buffers} delay buffers ahead of them"
    buffers_change = -len(banks) * (net_ff - gate_clock_ff) * 1e-15 * voltage ** 2 * clock_hz * 1e3 + delay_mw
else:
    buffer_label = f"22 SRAM clock buffers of A0 ({', '.join(buffer_names)})"
    buffers_change = -buffers_total
clock_change = buffers_change + gates_total + enables_total + nets_total + tree_total
saving = before_total - after_total - clock_change
expected = figures["power_mw"] - saving

# Register files with write enables, as further candidates for gating
# Every block writes one entry of each at most, so an entry is written in at most blocks / entries cycles.
gated_flops = [row for row in instances if ".u_valid_vector/valid[" in row["instance"] and not row["cell"].startswith("ICG")]
gated_flop_mw = sum(mw(row) for row in gated_flops) / len(gated_flops)
candidates = [
    ("landing queue store", r"u_landing_queue/store\[(\d+)\]\[\d+\]\$_DFFE_PP_", blocks),
    ("vector output entries", r"u_vector_output/entry\[(\d+)\]\[\d+\]\$_DFFE_PP_", blocks),
    ("candidate skid entries", r"u_candidate_input/(entry[01])\[\d+\]\$_DFFE_PP_", blocks),
]
register_rows = []
for label, pattern, writes in candidates:
    members = [(re.fullmatch(pattern, row["instance"]), row) for row in instances]
    members = [(match, row) for match, row in members if match]
    if not members:
        fail(f"no {label} in the A0 report")
    entries = len({match.group(1) for match, _ in members})
    present = sum(mw(row) for _, row in members)
    duty = writes / entries / cycles
    after = present * duty + len(members) * gated_flop_mw * (1 - duty)
    register_rows.append((label, len(members), entries, present, duty, after, entries * gate_mw))


def table(title, columns, rows):
    widths = [max(len(str(item)) for item in column) for column in zip(columns, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [f".. table:: {title}", ""]
    lines.append("   " + rule)
    lines.append(("   " + "  ".join(str(item).ljust(width) for item, width in zip(columns, widths))).rstrip())
    lines.append("   " + rule)
    for row in rows:
        lines.append(("   " + "  ".join(str(item).ljust(width) for item, width in zip(row, widths))).rstrip())
    lines.append("   " + rule)
    return "\n".join(lines) + "\n"


# Write the tables
text = [
    ".. Generated by c0/power_budget.py from c0/access_counts.tsv, the SRAM and cell Liberty, the A0 sign-off",
    ".. power report of the workload run and, where one is given, the C0 layout netlist. Do not edit.",
    "",
]
text.append(table(
    f"SRAM accesses on the workload run ({blocks} blocks, {cycles} cycles, {run_ns:.1f} ns)",
    ["bank", "reads", "writes", "accesses a block", "clock pin, every edge (mW)", "clock pin, accessed edges (mW)"],
    [(f"``{row[0]}``", row[1], row[2], f"{row[3]:.3f}", f"{row[4]:.3f}", f"{row[5]:.3f}") for row in bank_rows]
    + [("all 22", sum(row[1] for row in bank_rows), sum(row[2] for row in bank_rows),
        f"{sum(row[3] for row in bank_rows):.3f}", f"{before_total:.2f}", f"{after_total:.2f}")]))
text.append("")
text.append(f"{gate_source} Their internal energy is read from the TT Liberty at A0's clock slew of {slew_ps:.1f} ps. "
            f"Each macro clock net is taken at {net_ff:.1f} fF, the load that gives the switching power of A0's "
            f"SRAM clock buffers.")
text.append("")
text.append(table(
    "Expected change with the SRAM clock gates",
    ["item", "change (mW)"],
    [("macro clock pins, every edge", f"{-before_total:.2f}"),
     ("macro clock pins, accessed edges only", f"{after_total:+.2f}"),
     (buffer_label, f"{buffers_change:+.3f}"),
     (f"22 clock gates ({gate_names}), internal and leakage", f"{gates_total:+.3f}"),
     ("gate enable pins, two transitions an access at most", f"{enables_total:+.3f}"),
     ("macro clock nets, accessed edges only", f"{nets_total:+.3f}"),
     (("tree load, as in A0" if kept_buffers else
       f"tree load, gate clock pin ({gate_clock_ff:.2f} fF) for buffer input ({buffer_input_ff:.2f} fF)"),
      f"{tree_total:+.3f}"),
     ("saving", f"{saving:.2f}"),
     ("A0 on the workload run", f"{figures['power_mw']:.1f}"),
     ("C0 expected", f"{expected:.1f}")]))
text.append("")
text.append(table(
    "Power by group, A0 reported and C0 expected (mW)",
    ["group", "A0", "C0"],
    [("SRAMs", f"{figures['macro_power_mw']:.1f}", f"{figures['macro_power_mw'] - before_total + after_total:.1f}"),
     (f"of which fixed ({fixed_mw:g} mW a macro)", f"{fixed_mw * len(banks):.1f}", f"{fixed_mw * len(banks):.1f}"),
     ("registers", f"{figures['sequential_power_mw']:.1f}", f"{figures['sequential_power_mw']:.1f}"),
     ("clock tree and gates", f"{figures['clock_power_mw']:.1f}", f"{figures['clock_power_mw'] + clock_change:.1f}"),
     ("combinational", f"{figures['combinational_power_mw']:.1f}", f"{figures['combinational_power_mw']:.1f}"),
     ("total", f"{figures['power_mw']:.1f}", f"{expected:.1f}")]))
text.append("")
text.append(table(
    "Further candidates (A0 report, not built in C0)",
    ["candidate", "flip-flops", "A0 (mW)", "write share, at most", "gated (mW)", "gates (mW)"],
    [(row[0], row[1], f"{row[3]:.2f}", f"{row[4] * 100:.1f} %", f"{row[5]:.2f}", f"{row[6]:.3f}") for row in register_rows]
    + [("SRAM input pins held while idle", "", f"{input_total:.3f}", "", "", "")]))
text = "\n".join(text)
print(f"power budget: clock pins {before_total:.2f} mW -> {after_total:.2f} mW, saving {saving:.2f} mW, "
      f"C0 expected {expected:.1f} mW")

if arguments.check:
    if not os.path.exists(arguments.output) or open(arguments.output).read() != text:
        fail(f"{arguments.output} differs from what the inputs give")
    print(f"power budget: {arguments.output} matches")
else:
    open(arguments.output, "w").write(text)
    print(f"power budget: wrote {arguments.output}")
