#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter, defaultdict

import klayout.db as db

from mask_diff import cell_signature, child_layers, layer_names


def fail(message):
    print(f"INSTANCES FAIL: {message}")
    sys.exit(1)


def top_instances(path, top_name):
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(top_name)
    if top is None:
        fail(f"no cell {top_name} in {path}")
    signatures = {}
    layers = {}
    instances = Counter()
    drawn = {}
    for instance in top.each_inst():
        child = layout.cell(instance.cell_index)
        key = (child.name, cell_signature(child, signatures), str(instance.cplx_trans))
        instances[key] += 1
        drawn[key] = child_layers(child, layers)
    return layout.dbu, instances, drawn


def def_units(path):
    with open(path) as def_file:
        for line in def_file:
            found = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
            if found:
                return int(found.group(1))
    fail(f"no UNITS line in {path}")


# ROUTED VIAS
# A via name that follows a point of a routing statement places that via at the point.
def routed_vias(path):
    vias = defaultdict(Counter)
    net = None
    inside = False
    with open(path) as def_file:
        for line in def_file:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            tokens = re.findall(r"[()]|[^\s()]+", line)
            if tokens[:1] == ["-"]:
                net = tokens[1]
            layer = None
            x = y = None
            after_point = False
            index = 0
            while index < len(tokens):
                token = tokens[index]
                if token in ("ROUTED", "FIXED", "COVER", "NEW"):
                    layer = tokens[index + 1]
                    after_point = False
                    index += 2
                elif token == "(":
                    close = tokens.index(")", index)
                    point = tokens[index + 1:close]
                    if layer is not None and len(point) >= 2:
                        x = x if point[0] == "*" else int(point[0])
                        y = y if point[1] == "*" else int(point[1])
                        after_point = True
                    index = close + 1
                elif token == "RECT":
                    after_point = False
                    index = tokens.index(")", index) + 1
                elif token in ("MASK", "TAPERRULE", "STYLE"):
                    index += 2
                elif token == "+":
                    layer = None
                    index += 1
                else:
                    if after_point and layer is not None and re.match(r"[A-Za-z]", token):
                        vias[net][(token, x, y)] += 1
                        after_point = False
                    index += 1
    return vias


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before-gds", required=True)
    parser.add_argument("--after-gds", required=True)
    parser.add_argument("--before-def", required=True)
    parser.add_argument("--after-def", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--technology", required=True, help="KLayout technology with the GDS layer map")
    arguments = parser.parse_args()

    names = layer_names(arguments.technology)
    before_dbu, before_instances, before_drawn = top_instances(arguments.before_gds, arguments.top)
    after_dbu, after_instances, after_drawn = top_instances(arguments.after_gds, arguments.top)
    removed = before_instances - after_instances
    added = after_instances - before_instances

    # INSTANCES BY CELL
    kinds = defaultdict(lambda: [0, 0])
    for side, difference, drawn in ((0, removed, before_drawn), (1, added, after_drawn)):
        for key, count in difference.items():
            layers = " ".join(names.get(layer, f"{layer[0]}/{layer[1]}") for layer in sorted(drawn[key]))
            kinds[(key[0], layers)][side] += count
    print(f"instances: {sum(removed.values())} only before, {sum(added.values())} only after, "
          f"{sum(removed.values()) + sum(added.values())} in all")
    print(f"{'cell':<24} {'layers drawn':<24} {'before':>7} {'after':>7}")
    for (cell, layers), (old, new) in sorted(kinds.items()):
        print(f"{cell:<24} {layers:<24} {old:>7} {new:>7}")

    # VIAS BY NET
    units = def_units(arguments.after_def)
    before_vias = routed_vias(arguments.before_def)
    after_vias = routed_vias(arguments.after_def)
    nets = sorted(net for net in set(before_vias) | set(after_vias)
                  if before_vias.get(net, Counter()) != after_vias.get(net, Counter()))
    print(f"nets: {len(nets)} with other routed vias")
    print(f"{'net':<24} {'before':>7} {'after':>7} {'removed':>8} {'added':>7}")
    via_removed = Counter()
    via_added = Counter()
    for net in nets:
        old = before_vias.get(net, Counter())
        new = after_vias.get(net, Counter())
        via_removed += old - new
        via_added += new - old
        print(f"{net:<24} {sum(old.values()):>7} {sum(new.values()):>7} {sum((old - new).values()):>8} "
              f"{sum((new - old).values()):>7}")
    in_place = via_removed & via_added
    print(f"nets: {sum(in_place.values())} vias stay in place on another net")

    # INSTANCES AGAINST VIAS
    # The stream names a via's cell VIA_ and the DEF via's name.
    def placed(difference, dbu):
        found = Counter()
        for (cell, _, transformation), count in difference.items():
            offset = re.search(r"(-?\d+),(-?\d+)$", transformation)
            point = tuple(round(int(offset.group(n)) * dbu * units) for n in (1, 2))
            name = cell[len("VIA_"):] if cell.startswith("VIA_") else f"cell {cell}"
            found[(name, *point)] += count
        return found

    gds_removed = placed(removed, before_dbu)
    gds_added = placed(added, after_dbu)
    if gds_removed != via_removed - in_place or gds_added != via_added - in_place:
        stray = (gds_removed - (via_removed - in_place)) + (gds_added - (via_added - in_place))
        missing = ((via_removed - in_place) - gds_removed) + ((via_added - in_place) - gds_added)
        fail(f"{sum(stray.values())} differing instances are no changed via of a net "
             f"({', '.join(f'{k[0]} at {k[1]},{k[2]}' for k in list(stray)[:5])}), "
             f"{sum(missing.values())} changed vias are not in the layouts' difference")
    print("instances: every differing instance is a via that a net's routing removed or added")


if __name__ == "__main__":
    main()
