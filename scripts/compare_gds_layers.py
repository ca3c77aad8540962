#!/usr/bin/env python3
"""Layer-by-layer comparison of two GDS files of one block."""

import argparse
import collections
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# Metal mask set of a metal-only change, every other layer is a base layer
METAL_SET = (
    "Metal1", "Metal2", "Metal3", "Metal4", "Metal5",
    "Via1", "Via2", "Via3", "Via4",
    "TopVia1", "TopVia2", "TopMetal1", "TopMetal2",
)
CONT_NOTE = ("Cont is a base layer: the metal mask set of a metal-only change is Metal1 "
             "to TopMetal2 with the vias between them, and the contact mask lies below Metal1")
THREADS = 4
TEXT_PROPERTY = "text"
LAYER_PROPERTIES = "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"


class CompareError(Exception):
    pass


def say(message):
    print(f"GDS layers: {message}", flush=True)


# Read the kit's layer names

def read_layer_names(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise CompareError(f"cannot read layer properties {path}: {error}")
    names = {}
    for entry in root.iter("properties"):
        name = (entry.findtext("name") or "").strip()
        source = (entry.findtext("source") or "").strip()
        match = re.fullmatch(r"(\d+)/(\d+)(@\d+)?", source)
        if name and match:
            names.setdefault((int(match.group(1)), int(match.group(2))), name)
    if not names:
        raise CompareError(f"no named layer in {path}")
    return names


def layer_name(names, key):
    if key in names:
        return names[key], False

    # Name an unlisted datatype after its layer number when the kit gives that number one name
    bases = {name.split(".")[0] for (number, _), name in names.items() if number == key[0]}
    if len(bases) == 1:
        return f"{bases.pop()}.{key[1]}", True
    return "unnamed", True


def is_metal(name):
    return name.split(".")[0] in METAL_SET


def layer_label(name, key):
    return f"{name} ({key[0]}/{key[1]})"


# Load both files

def load(path, top_name):
    if not os.path.isfile(path):
        raise CompareError(f"no file {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CompareError(f"cannot read {path}: {error}")
    if not layout.has_cell(top_name):
        raise CompareError(f"no cell {top_name} in {path}")
    return layout


def layer_indexes(layout):
    return {(layout.get_info(index).layer, layout.get_info(index).datatype): index
            for index in layout.layer_indexes()}


# Compare the cell set

def routing_cells(layout, names):
    """Cells that hold metal-set layers alone (the router's via cells)."""
    keys = {index: key for key, index in layer_indexes(layout).items()}
    routing = set()
    for cell in layout.each_cell():
        used = [keys[index] for index in keys if not cell.bbox(index).empty()]
        if used and all(is_metal(layer_name(names, key)[0]) for key in used):
            routing.add(cell.name)
    return routing


def compare_cells(old, new, top_name, names):
    routing = {"old": routing_cells(old, names), "new": routing_cells(new, names)}
    differing = collections.defaultdict(set)
    only = {"old": [], "new": []}
    top_changes = collections.Counter()
    state = {"cell": None, "layer": None}

    def begin_cell(cell_old, cell_new):
        state["cell"] = cell_old.name

    def begin_layer(info, index_old, index_new):
        state["layer"] = (info.layer, info.datatype)

    def end_layer():
        state["layer"] = None

    def cell_difference(what):
        def record(*_):
            if state["cell"] != top_name:
                differing[state["cell"]].add(what)
        return record

    def shape_difference(side):
        def record(*_):
            if state["cell"] == top_name:
                top_changes[(side, "shape", state["layer"])] += 1
            else:
                differing[state["cell"]].add(f"shapes on {state['layer'][0]}/{state['layer'][1]}")
        return record

    def instance_difference(side, layout):
        def record(instance, _):
            if state["cell"] != top_name:
                differing[state["cell"]].add("instances")
                return
            child = layout.cell(instance.cell_index).name
            kind = "via" if child in routing[side] else "placed"
            top_changes[(side, kind, child)] += 1
        return record

    def cell_only(side):
        def record(cell):
            only[side].append(cell.name)
        return record

    diff = db.LayoutDiff()
    diff.on_begin_cell = begin_cell
    diff.on_begin_layer = begin_layer
    diff.on_end_layer = end_layer
    diff.on_cell_in_a_only = cell_only("old")
    diff.on_cell_in_b_only = cell_only("new")
    diff.on_bbox_differs = cell_difference("bounding box")
    diff.on_per_layer_bbox_differs = cell_difference("bounding box of a layer")
    diff.on_layer_in_a_only = lambda *_: None
    diff.on_layer_in_b_only = lambda *_: None
    diff.on_instance_in_a_only = instance_difference("old", old)
    diff.on_instance_in_b_only = instance_difference("new", new)
    for shape in ("polygon", "path", "box", "edge", "edge_pair", "text"):
        setattr(diff, f"on_{shape}_in_a_only", shape_difference("old"))
        setattr(diff, f"on_{shape}_in_b_only", shape_difference("new"))
    diff.compare(old, new, db.LayoutDiff.Verbose | db.LayoutDiff.FlattenArrayInsts | db.LayoutDiff.NoLayerNames)

    return routing, differing, only, top_changes


def top_instance_counts(layout, top_name, routing):
    counts = collections.Counter()
    for instance in layout.cell(top_name).each_inst():
        kind = "via" if instance.cell.name in routing else "placed"
        counts[kind] += instance.size()
    return counts


# Compare flattened geometry per layer

def compare_layer(store, old, new, top_name, key, old_layers, new_layers):
    regions, texts = [], []
    for layout, layers in ((old, old_layers), (new, new_layers)):
        if key in layers:
            shapes = layout.begin_shapes(layout.cell(top_name), layers[key])
            regions.append(db.Region(shapes, store))
            texts.append(db.Texts(shapes, store).polygons(1, TEXT_PROPERTY))
        else:
            regions.append(db.Region())
            texts.append(db.Region())
    xor = regions[0] ^ regions[1]
    area = xor.area() * old.dbu * old.dbu

    # Check texts as one-unit boxes that carry their string, so a moved or renamed label differs
    same = db.PropertyConstraint.SamePropertiesConstraint
    text_changes = texts[0].not_(texts[1], same).count() + texts[1].not_(texts[0], same).count()
    return not xor.is_empty(), area, text_changes


# Write the table

def write_report(path, rows, header, note):
    if path.endswith(".rst"):
        lines = [note, "", ".. list-table::", "   :header-rows: 1", ""]
        for row in [header] + rows:
            lines.append(f"   * - {row[0]}")
            lines.extend(f"     - {cell}" for cell in row[1:])
        text = "\n".join(lines) + "\n"
    else:
        text = "".join("\t".join(row) + "\n" for row in [header] + rows)
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(path, "w") as report:
        report.write(text)


def run(args):
    started = time.time()
    names = read_layer_names(args.layer_properties)
    say(f"layer names from {args.layer_properties} ({len(names)} layer/datatype pairs)")

    say(f"reading {args.old}")
    old = load(args.old, args.top)
    say(f"reading {args.new}")
    new = load(args.new, args.top)
    if abs(old.dbu - new.dbu) > 1e-12:
        raise CompareError(f"database units differ: {old.dbu} and {new.dbu}")
    say(f"read in {time.time() - started:.1f} s")

    # Compare cells and the top's instances
    cells_started = time.time()
    routing, differing, only, top_changes = compare_cells(old, new, args.top, names)
    failures = []
    old_cells = {cell.name for cell in old.each_cell()} - {args.top}
    new_cells = {cell.name for cell in new.each_cell()} - {args.top}
    common = old_cells & new_cells
    say(f"cells other than {args.top}: {len(old_cells)} old, {len(new_cells)} new, "
        f"{len(common) - len(differing)} of {len(common)} common cells equal")
    for name in sorted(differing):
        say(f"  cell {name} differs: {', '.join(sorted(differing[name]))}")
        failures.append(f"cell {name} differs")
    for side in ("old", "new"):
        for name in sorted(only[side]):
            if name in routing[side]:
                say(f"  via cell {name} in the {side} file only (metal-set layers only)")
            else:
                say(f"  cell {name} in the {side} file only")
                failures.append(f"cell {name} in the {side} file only")

    old_counts = top_instance_counts(old, args.top, routing["old"])
    new_counts = top_instance_counts(new, args.top, routing["new"])
    placed_only = {side: sum(count for (change_side, kind, _), count in top_changes.items()
                       if change_side == side and kind == "placed") for side in ("old", "new")}
    vias = {side: sum(count for (change_side, kind, _), count in top_changes.items()
                      if change_side == side and kind == "via") for side in ("old", "new")}
    say(f"{args.top} placed-cell instances: {old_counts['placed']} old, {new_counts['placed']} new, "
        f"{old_counts['placed'] - placed_only['old']} equal, {placed_only['old']} old only, {placed_only['new']} new only")
    say(f"{args.top} via instances: {old_counts['via']} old, {new_counts['via']} new, "
        f"{vias['old']} removed, {vias['new']} added")
    placed_changes = sorted((side, child, count) for (side, kind, child), count in top_changes.items()
                            if kind == "placed")
    for side, child, count in placed_changes[:20]:
        say(f"  {count} instance(s) of {child} in the {side} file only")
    if placed_only["old"] or placed_only["new"]:
        failures.append(f"{args.top} placed-cell instances differ ({placed_only['old']} old only, {placed_only['new']} new only)")
    shape_changes = collections.Counter()
    for (side, kind, key), count in top_changes.items():
        if kind == "shape":
            shape_changes[key] += count
    # Fail on any base-layer shape of the top even where the merged layer is unchanged
    for key in sorted(shape_changes):
        name = layer_name(names, key)[0]
        say(f"  {args.top} own shapes on {layer_label(name, key)}: {shape_changes[key]} differ")
        if not is_metal(name):
            failures.append(f"{args.top} own shapes on {layer_label(name, key)} differ")
    say(f"cell comparison in {time.time() - cells_started:.1f} s")

    # XOR every layer
    store = db.DeepShapeStore()
    store.threads = THREADS
    old_layers = layer_indexes(old)
    new_layers = layer_indexes(new)
    rows = []
    changed = {"metal": [], "base": []}
    say(CONT_NOTE)
    for key in sorted(set(old_layers) | set(new_layers)):
        layer_started = time.time()
        name, inferred = layer_name(names, key)
        group = "metal" if is_metal(name) else "base"
        differs, area, text_changes = compare_layer(store, old, new, args.top, key, old_layers, new_layers)
        result = "changed" if differs or text_changes else "equal"
        presence = "" if key in old_layers and key in new_layers else (
            " (old file only)" if key in old_layers else " (new file only)")
        seconds = time.time() - layer_started
        say(f"  {layer_label(name, key)}{' [name inferred]' if inferred else ''} {group} {result}{presence}"
            f" XOR {area:.3f} um2, texts differing {text_changes} ({seconds:.1f} s)")
        if result == "changed":
            changed[group].append(layer_label(name, key))
        rows.append([name + (" (inferred)" if inferred else ""), f"{key[0]}/{key[1]}",
                     "metal or via" if group == "metal" else "base", result + presence,
                     f"{area:.3f}", str(text_changes), f"{seconds:.1f}"])

    header = ["Layer", "GDS", "Class", "Result", "XOR area (um2)", "Texts differing", "Time (s)"]
    for path in args.report:
        write_report(path, rows, header, f"Layers of {args.new} against {args.old}. {CONT_NOTE}.")
        say(f"table written to {path}")

    say(f"run time {time.time() - started:.1f} s")
    if changed["base"]:
        failures.insert(0, "base layers changed: " + ", ".join(changed["base"]))
    if failures:
        say("FAIL " + "; ".join(failures))
        return 1
    say("PASS base layers equal; changed: " + (", ".join(changed["metal"]) or "none"))
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("old", help="GDS of the earlier release")
    parser.add_argument("new", help="GDS of the later release")
    parser.add_argument("--top", required=True, help="top cell name")
    parser.add_argument("--layer-properties",
                        default=os.path.join(os.environ.get("PDK_ROOT", ""), LAYER_PROPERTIES),
                        help="the kit's KLayout layer properties file")
    parser.add_argument("--report", action="append", default=[],
                        help="table to write (.rst for a list-table, else TSV), may be repeated")
    args = parser.parse_args()
    try:
        status = run(args)
    except CompareError as error:
        say(f"FAIL {error}")
        status = 2
    except Exception as error:
        say(f"FAIL crash: {type(error).__name__}: {error}")
        raise
    sys.exit(status)


if __name__ == "__main__":
    main()
