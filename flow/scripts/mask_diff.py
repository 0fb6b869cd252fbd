#!/usr/bin/env python3
"""List the GDS layers whose shapes differ between two layouts of one top cell."""

import argparse
import re
import sys
from collections import Counter

import klayout.db as db


def fail(message):
    print(f"MASKS FAIL: {message}")
    sys.exit(1)


def layer_names(technology):
    names = {}
    for entry in re.findall(r"'([^';]+?)\s*:\s*(\d+)/(\d+)'", open(technology).read()):
        names[(int(entry[1]), int(entry[2]))] = entry[0]
    return names


def cell_signature(cell, cache):
    """A digest of a cell's shapes and instances, child cells by their own digests."""
    if cell.cell_index() in cache:
        return cache[cell.cell_index()]
    layout = cell.layout()
    parts = []
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        shapes = sorted(str(shape) for shape in cell.shapes(layer_index).each())
        if shapes:
            parts.append((info.layer, info.datatype, tuple(shapes)))
    for instance in cell.each_inst():
        child = layout.cell(instance.cell_index)
        parts.append(("inst", cell_signature(child, cache), str(instance.cplx_trans)))
    cache[cell.cell_index()] = hash(tuple(sorted(parts, key=str)))
    return cache[cell.cell_index()]


def child_layers(cell, cache):
    """Every layer that a cell draws on, its children included."""
    if cell.cell_index() in cache:
        return cache[cell.cell_index()]
    layout = cell.layout()
    layers = set()
    for layer_index in layout.layer_indexes():
        if not cell.shapes(layer_index).is_empty():
            info = layout.get_info(layer_index)
            layers.add((info.layer, info.datatype))
    for child_index in cell.each_child_cell():
        layers |= child_layers(layout.cell(child_index), cache)
    cache[cell.cell_index()] = layers
    return layers


def top_content(path, top_name):
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(top_name)
    if top is None:
        fail(f"no cell {top_name} in {path}")
    shapes = {}
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        counted = Counter(str(shape) for shape in top.shapes(layer_index).each())
        if counted:
            shapes[(info.layer, info.datatype)] = counted
    signatures = {}
    layers_cache = {}
    instances = Counter()
    drawn = {}
    for instance in top.each_inst():
        child = layout.cell(instance.cell_index)
        key = (child.name, cell_signature(child, signatures), str(instance.cplx_trans))
        instances[key] += 1
        drawn[key] = child_layers(child, layers_cache)
    return shapes, instances, drawn


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--technology", required=True, help="KLayout technology with the GDS layer map")
    parser.add_argument("--metal", required=True, help="comma-separated layers that a metal-only change may touch")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    names = layer_names(arguments.technology)
    before_shapes, before_instances, before_drawn = top_content(arguments.before, arguments.top)
    after_shapes, after_instances, after_drawn = top_content(arguments.after, arguments.top)

    changed = Counter()
    for layer in set(before_shapes) | set(after_shapes):
        old = before_shapes.get(layer, Counter())
        new = after_shapes.get(layer, Counter())
        difference = sum(((old - new) + (new - old)).values())
        if difference:
            changed[layer] += difference
    instance_changes = (before_instances - after_instances) + (after_instances - before_instances)
    for key, count in instance_changes.items():
        for layer in before_drawn.get(key, set()) | after_drawn.get(key, set()):
            changed[layer] += count

    def name(layer):
        return names.get(layer, f"{layer[0]}/{layer[1]}")

    rows = sorted(changed.items())
    with open(arguments.out, "w") as report:
        report.write(f"{'layer':<10} {'gds':<8} {'shapes and instances differing':>30}\n")
        for layer, count in rows:
            report.write(f"{name(layer):<10} {layer[0]}/{layer[1]:<6} {count:>30}\n")
    print(f"masks: {len(rows)} layers differ: {', '.join(name(layer) for layer, _ in rows) or 'none'}")
    print(f"masks: {sum(instance_changes.values())} cell instances differ in the top cell")
    metal = [layer for layer in arguments.metal.split(",") if layer]
    broken = [name(layer) for layer, _ in rows if name(layer) not in metal]
    if broken:
        fail(f"base layers changed: {', '.join(broken)}")


if __name__ == "__main__":
    main()
