# Base-layer XOR of two layouts
# Run from the project root: python3 scripts/xor_base.py A.gds B.gds --report FILE
#                        or: python3 scripts/xor_base.py --bad-copy moved|swapped|renamed A.gds OUT.gds
# Exit 0: every layer below M1 is equal; 1: a layer differs; 2: the comparison could not run.

import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as tree

import klayout.db as db

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
TECHNOLOGY = os.path.join(PLATFORM, "KLayout", "asap7.lyt")
PROPERTIES = os.path.join(PLATFORM, "KLayout", "asap7.lyp")
TILE_UM = 20.0
LISTED_DIFFERENCES = 5


def stop(message):
    print(f"xor: FAIL  {message}")
    sys.exit(2)


def read_layout(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        stop(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        stop(f"{path} has {len(tops)} top cells, where one is expected")
    return layout, tops[0]


def metal_layers():
    """GDS layer numbers of M1 and above, from the platform's layer map."""
    text = open(TECHNOLOGY).read()
    numbers = set()
    for name, layer in re.findall(r"'([A-Z0-9.]+) : (\d+)/\d+'", text):
        if re.match(r"^(M[1-9]|V[1-9])(\.|$)", name):
            numbers.add(int(layer))
    if not numbers:
        stop(f"no metal layers in the layer map of {TECHNOLOGY}")
    return numbers


def layer_names():
    """Names of the layers by (layer, datatype), from the platform's layer properties and layer map."""
    names = {(int(layer), int(datatype)): name for name, layer, datatype in
             re.findall(r"'([A-Z0-9.]+) : (\d+)/(\d+)'", open(TECHNOLOGY).read())}
    for entry in tree.parse(PROPERTIES).getroot().iter("properties"):
        source = entry.findtext("source") or ""
        match = re.match(r"^(\d+)/(\d+)", source)
        if match:
            label = re.sub(r"^\d+\s*/\s*\d+\s*", "", entry.findtext("name") or "")
            if label:
                names[(int(match.group(1)), int(match.group(2)))] = label
    return names


def texts(layout, top, index):
    return sorted((text.string, text.x, text.y) for text in db.Texts(top.begin_shapes_rec(index)).each())


def compare(args):
    started = time.time()
    metals = metal_layers()
    names = layer_names()
    print(f"xor: reading {args.first} and {args.second}")
    first, first_top = read_layout(args.first)
    second, second_top = read_layout(args.second)
    if abs(first.dbu - second.dbu) > 1e-12:
        stop(f"database units differ: {first.dbu} and {second.dbu}")
    print(f"xor: read in {time.time() - started:.1f} s, top cells {first_top.name} and {second_top.name}")

    # Take every layer below M1 that either file or the layer properties hold
    found = {(info.layer, info.datatype) for layout in (first, second) for info in
             (layout.get_info(index) for index in layout.layer_indexes())}
    found |= set(names)
    base = sorted(key for key in found if key[0] not in metals)
    skipped = sorted(key for key in found if key[0] in metals)
    if not base:
        stop("neither file has a layer below M1")

    rows = []
    differing = 0
    for layer, datatype in base:
        info = db.LayerInfo(layer, datatype)
        first_index = first.layer(info)
        second_index = second.layer(info)
        layer_started = time.time()
        first_count = db.Region(first_top.begin_shapes_rec(first_index)).count()
        second_count = db.Region(second_top.begin_shapes_rec(second_index)).count()

        # XOR the flattened shapes tile by tile
        difference = db.Region()
        if first_count or second_count:
            processor = db.TilingProcessor()
            processor.input("a", first, first_top.cell_index(), first_index)
            processor.input("b", second, second_top.cell_index(), second_index)
            processor.dbu = first.dbu
            processor.tile_size(TILE_UM, TILE_UM)
            processor.threads = args.threads
            processor.output("x", difference)
            processor.queue("_output(x, a ^ b)")
            processor.execute(f"XOR {layer}/{datatype}")
            difference.merge()
        first_texts = texts(first, first_top, first_index)
        second_texts = texts(second, second_top, second_index)
        text_difference = len(set(first_texts) ^ set(second_texts))
        equal = difference.is_empty() and text_difference == 0
        differing += not equal
        places = [f"({box.center().x * first.dbu:.3f}, {box.center().y * first.dbu:.3f})"
                  for box in (polygon.bbox() for polygon in list(difference.each())[:LISTED_DIFFERENCES])]
        rows.append((layer, datatype, names.get((layer, datatype), ""), first_count, second_count,
                     len(first_texts), len(second_texts), difference.count(),
                     difference.area() * first.dbu ** 2, text_difference, equal, places))
        print(f"xor: {layer}/{datatype} {names.get((layer, datatype), '')}: {first_count} and {second_count} shapes, "
              f"{difference.count()} differences, {text_difference} text differences "
              f"({time.time() - layer_started:.1f} s)")

    elapsed = time.time() - started
    verdict = "EQUAL" if not differing else f"DIFFERENT on {differing} layers"
    lines = [
        "Base-layer XOR",
        "",
        f"first:  {os.path.abspath(args.first)} (top cell {first_top.name})",
        f"second: {os.path.abspath(args.second)} (top cell {second_top.name})",
        f"Both layouts are flattened and compared on every layer below M1, in tiles of {TILE_UM:g} um "
        f"on {args.threads} threads. Layer names are those of {os.path.basename(PROPERTIES)}.",
        "",
        f"{'layer':<8} {'name':<18} {'shapes first':>13} {'shapes second':>14} {'texts':>11} "
        f"{'XOR shapes':>11} {'XOR um2':>10} {'result':>8}",
    ]
    for layer, datatype, name, first_count, second_count, first_text, second_text, count, area, text_difference, equal, places in rows:
        lines.append(f"{f'{layer}/{datatype}':<8} {name:<18} {first_count:>13} {second_count:>14} "
                     f"{f'{first_text}/{second_text}':>11} {count:>11} {area:>10.4f} {'equal' if equal else 'DIFFERS':>8}")
        if places:
            lines.append(f"{'':<8} first differences at {', '.join(places)} um")
        if text_difference:
            lines.append(f"{'':<8} {text_difference} texts stand in one layout only")
    lines += [
        "",
        "Not compared (M1 and above): " + ", ".join(f"{layer}/{datatype}" for layer, datatype in skipped),
        "",
        f"Run time: {elapsed:.1f} s",
        f"Result: {verdict}",
        "",
    ]
    os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
    open(args.report, "w").write("\n".join(lines))
    print(f"xor: report in {args.report}")
    print(f"xor: {'PASS' if not differing else 'FAIL'}  base layers {verdict} ({elapsed:.1f} s)")
    return 0 if not differing else 1


# Write a copy of a layout with one cell moved or swapped, or every cell renamed
def bad_copy(args):
    layout, top = read_layout(args.first)
    physical = re.compile(r"^(FILLER|TAPCELL|VIA_|fakeram)")
    cells = {}
    for instance in top.each_inst():
        name = instance.cell.name
        if not physical.match(name):
            cells.setdefault(name, []).append(instance)
    if not cells:
        stop(f"no standard cells in {args.first}")

    if args.bad_copy == "moved":
        # Move the flip-flop nearest the origin by one placement site
        name = min((name for name in cells if name.startswith("SDFH")), default=None)
        if name is None:
            stop(f"no scan flip-flop in {args.first}")
        instance = min(cells[name], key=lambda item: (item.trans.disp.y, item.trans.disp.x))
        site = round(0.054 / layout.dbu)
        instance.transform(db.Trans(site, 0))
        print(f"xor: moved one {name} by 0.054 um to {instance.dcplx_trans.disp}")
    elif args.bad_copy == "swapped":
        # Swap one cell for another of the same outline
        by_outline = {}
        for name in sorted(cells):
            by_outline.setdefault(str(layout.cell(layout.cell_by_name(name)).bbox()), []).append(name)
        pair = next((names[:2] for names in by_outline.values() if len(names) > 1), None)
        if pair is None:
            stop(f"no two cells of one outline in {args.first}")
        instance = min(cells[pair[0]], key=lambda item: (item.trans.disp.y, item.trans.disp.x))
        instance.cell_index = layout.cell_by_name(pair[1])
        print(f"xor: swapped one {pair[0]} for a {pair[1]} at {instance.dcplx_trans.disp}")
    else:
        # Rename every library cell, which leaves the flattened layout as it was
        for index in top.each_child_cell():
            layout.cell(index).name = "copy_" + layout.cell(index).name
        print(f"xor: renamed the {len(list(top.each_child_cell()))} cells below {top.name}")

    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.gds2_write_timestamps = False
    layout.write(args.second, options)
    print(f"xor: wrote {args.second}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Base-layer XOR of two layouts")
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--report")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--bad-copy", choices=("moved", "swapped", "renamed"))
    args = parser.parse_args()
    if args.bad_copy:
        return bad_copy(args)
    if not args.report:
        stop("name the report with --report")
    for path in (args.first, args.second):
        if not os.path.isfile(path):
            stop(f"no file {path}")
    return compare(args)


if __name__ == "__main__":
    sys.exit(main())
