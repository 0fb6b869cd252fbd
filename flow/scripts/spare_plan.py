#!/usr/bin/env python3
"""Places spare groups in the free sites of a routed level and writes them as a Tcl plan."""
import argparse
import fnmatch
import math
import re
import sys
import tomllib
from bisect import bisect_left

FILL_MASTER = re.compile(r"^(FILLER|FILLERxp5|DECAP|TAPCELL)")
FILL_ONLY = re.compile(r"^(FILLER|FILLERxp5|DECAP)")
ODB_ORIENT = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX"}


def fail(message):
    sys.exit(f"spare_plan: {message}")


# LEF AND DEF
def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                master = words[1]
            elif master and words[:1] == ["SIZE"]:
                sizes[master] = (float(words[1]), float(words[3]))
            elif words[:1] == ["END"] and len(words) > 1 and words[1] == master:
                master = None
    return sizes


def route_boxes(text):
    """Boxes of a routed net's wire segments on the lower layers, where new pins crowd them."""
    boxes = []
    for statement in re.findall(r"(?:ROUTED|NEW)\s+(M\d)\s+([^\n]*)", text):
        layer, rest = statement
        if layer not in ("M1", "M2"):
            continue
        points = []
        last = None
        for x, y in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", rest):
            x = last[0] if x == "*" else int(x)
            y = last[1] if y == "*" else int(y)
            last = (x, y)
            points.append(last)
        if len(points) == 1:
            points.append(points[0])
        for first, second in zip(points, points[1:]):
            boxes.append((min(first[0], second[0]), min(first[1], second[1]),
                          max(first[0], second[0]), max(first[1], second[1])))
    return boxes


def read_def(path):
    design = {"rows": [], "components": [], "blockages": [], "clock_wires": []}
    section = None
    pending = ""
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                design["dbu"] = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                design["die"] = numbers
            elif line.startswith("ROW "):
                words = line.split()
                design["rows"].append({"name": words[1], "x": int(words[3]), "y": int(words[4]),
                                       "orient": words[5], "count": int(words[7]), "step": int(words[11])})
            elif line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("NETS "):
                section = "nets"
                pending = ""
            elif line.startswith("END NETS"):
                section = None
            elif section == "nets":
                pending += line
                if pending.rstrip().endswith(";"):
                    if "+ USE CLOCK" in pending:
                        design["clock_wires"] += route_boxes(pending)
                    pending = ""
            elif line.startswith("BLOCKAGES"):
                section = "blockages"
            elif line.startswith("END COMPONENTS") or line.startswith("END BLOCKAGES"):
                section = None
            elif section == "components":
                pending += line
                if pending.rstrip().endswith(";"):
                    match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", pending, re.S)
                    if not match:
                        fail(f"unparsed component: {pending.strip()[:80]}")
                    place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", match.group(3))
                    if not place:
                        fail(f"unplaced component {match.group(1)}")
                    design["components"].append((match.group(1).replace("\\", ""), match.group(2),
                                                 int(place.group(2)), int(place.group(3)), place.group(4)))
                    pending = ""
            elif section == "blockages" and "PLACEMENT" in line:
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                if len(numbers) != 4:
                    fail(f"unparsed blockage: {line.strip()}")
                design["blockages"].append(numbers)
    if "dbu" not in design or not design["rows"] or not design["components"]:
        fail(f"{path} lacks units, rows or components")
    return design


# FREE SITES
def overlaps(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


class Rows:
    def __init__(self, design, sizes, keep_out):
        self.dbu = design["dbu"]
        self.rows = sorted(design["rows"], key=lambda row: (row["y"], row["x"]))
        self.height = round(sizes["TAPCELL_ASAP7_75t_R"][1] * self.dbu)
        self.keep_out = keep_out
        self.clock_keep_out = {}
        self.bucket = 10 * self.dbu
        taken = {}
        by_y = {}
        for row in self.rows:
            by_y.setdefault(row["y"], []).append(row)
        row_ys = sorted(by_y)
        for name, master, x, y, orient in design["components"]:
            if FILL_ONLY.match(master):
                continue
            if master not in sizes:
                fail(f"no LEF size for {master}")
            width, height = (round(value * self.dbu) for value in sizes[master])
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            first = bisect_left(row_ys, y - self.height + 1)
            last = bisect_left(row_ys, y + height)
            for row_y in row_ys[first:last]:
                for row in by_y[row_y]:
                    if row["x"] < x + width and x < row["x"] + row["count"] * row["step"]:
                        taken.setdefault((row["y"], row["x"]), []).append((x, x + width))
        self.free = {}
        for row in self.rows:
            key = (row["y"], row["x"])
            start = row["x"]
            end = row["x"] + row["count"] * row["step"]
            gaps = []
            cursor = start
            for left, right in sorted(taken.get(key, [])) + [(end, end)]:
                if left > cursor:
                    gaps.append([cursor, min(left, end)])
                cursor = max(cursor, right)
            self.free[key] = [gap for gap in gaps if gap[1] > gap[0]]

    def allowed(self, box):
        if any(overlaps(box, other) for other in self.keep_out):
            return False
        for key in self.buckets_of(box):
            if any(overlaps(box, other) for other in self.clock_keep_out.get(key, ())):
                return False
        return True

    def buckets_of(self, box):
        size = self.bucket
        for bx in range(int(box[0] // size), int(box[2] // size) + 1):
            for by in range(int(box[1] // size), int(box[3] // size) + 1):
                yield bx, by

    def add_clock_keep_out(self, boxes, clearance):
        for box in boxes:
            grown = (box[0] - clearance, box[1] - clearance, box[2] + clearance, box[3] + clearance)
            for key in self.buckets_of(grown):
                self.clock_keep_out.setdefault(key, []).append(grown)

    def place(self, width, x, y, reach):
        """Nearest free spot for a cell of this width to (x, y), or None."""
        best = None
        for row in self.rows:
            if abs(row["y"] + self.height / 2 - y) > reach:
                continue
            step = row["step"]
            for gap in self.free[(row["y"], row["x"])]:
                if gap[1] - gap[0] < width:
                    continue
                left = min(max(x - width / 2, gap[0]), gap[1] - width)
                left = row["x"] + math.ceil((left - row["x"]) / step) * step
                if left + width > gap[1]:
                    left -= step
                if left < gap[0]:
                    continue
                box = (left, row["y"], left + width, row["y"] + self.height)
                if not self.allowed(box):
                    continue
                distance = math.hypot(left + width / 2 - x, row["y"] + self.height / 2 - y)
                if best is None or distance < best[0]:
                    best = (distance, row, gap, left)
        if best is None:
            return None
        distance, row, gap, left = best
        gaps = self.free[(row["y"], row["x"])]
        index = gaps.index(gap)
        pieces = [piece for piece in ([gap[0], left], [left + width, gap[1]]) if piece[1] > piece[0]]
        gaps[index:index + 1] = pieces
        return left, row["y"], ODB_ORIENT[row["orient"]]


# PLAN
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    config = tomllib.load(open(args.config, "rb"))
    if args.level not in config.get("level", {}):
        fail(f"{args.config} has no level {args.level}")
    level = config["level"][args.level]
    group_cells = config["group"]["cell"]
    tie = config["group"]["tie"]
    sizes = read_lef_sizes(args.lef)
    design = read_def(args.def_path)
    dbu = design["dbu"]
    for entry in group_cells + [tie]:
        if entry["master"] not in sizes:
            fail(f"no LEF size for {entry['master']}")

    # keep-out: macros with their halo, placement blockages, the pin strip
    halo = round(level["halo_um"] * dbu)
    keep_out = []
    macro_count = 0
    for name, master, x, y, orient in design["components"]:
        if master not in sizes:
            fail(f"no LEF size for {master}")
        width, height = (round(value * dbu) for value in sizes[master])
        if height > 4 * round(sizes["TAPCELL_ASAP7_75t_R"][1] * dbu):
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            keep_out.append((x - halo, y - halo, x + width + halo, y + height + halo))
            macro_count += 1
    keep_out += [tuple(box) for box in design["blockages"]]
    die = design["die"]
    strip = level.get("pin_strip")
    if strip:
        width = round(strip["width_um"] * dbu)
        core_x0 = min(row["x"] for row in design["rows"])
        core_x1 = max(row["x"] + row["count"] * row["step"] for row in design["rows"])
        boxes = {"east": (core_x1 - width, die[1], die[2], die[3]),
                 "west": (die[0], die[1], core_x0 + width, die[3])}
        if strip["side"] not in boxes:
            fail(f"pin strip side {strip['side']}")
        keep_out.append(boxes[strip["side"]])
    rows = Rows(design, sizes, keep_out)
    # Spares stay clear of the clock nets' lower-layer wires, so that routing their ties leaves
    # the clock tree's wires as they are.
    clearance = round(level.get("clock_clearance_um", 0.0) * dbu)
    if clearance:
        rows.add_clock_keep_out(design["clock_wires"], clearance)

    # control registers of each unit
    registers = [(name, x, y) for name, master, x, y, _ in design["components"] if master.startswith("SDFH")]
    units = []
    for unit in level["unit"]:
        members = [(name, x, y) for name, x, y in registers
                   if any(fnmatch.fnmatchcase(name, pattern) for pattern in unit["registers"])]
        if not members:
            fail(f"unit {unit['name']} matches no register")
        units.append((unit["name"], members))

    cover = level["cover_um"] * dbu
    pitch = level["pitch_um"] * dbu
    reach = 8 * rows.height
    groups = []

    def build(region, x, y):
        index = len(groups)
        cells = []
        ordered = sorted(((entry["kind"], entry["master"], number) for entry in group_cells
                          for number in range(entry["count"])), key=lambda item: -sizes[item[1]][0])
        ties = [("tie", tie["master"], number) for number in range(tie["count"])]
        for kind, master, number in ordered + ties:
            width = round(sizes[master][0] * dbu)
            spot = rows.place(width, x, y, reach)
            if spot is None:
                fail(f"no free site for {master} of group {index} near ({x / dbu:.1f}, {y / dbu:.1f})")
            name = f"spare_{index}_{kind}{number}"
            cells.append({"name": name, "master": master, "kind": kind, "x": spot[0], "y": spot[1],
                          "orient": spot[2], "width": width})
        flop = next(cell for cell in cells if cell["kind"] == "flop")
        logic_cells = [cell for cell in cells if cell["kind"] != "tie"]
        for position, cell in enumerate(logic_cells):
            cell["tie"] = f"spare_{index}_low{position % tie['count']}"
        for cell in cells:
            if cell["kind"] == "tie":
                cell["tie"] = f"spare_{index}_low{cell['name'][-1]}"
        groups.append({"index": index, "region": region, "cells": cells,
                       "flop": (flop["x"] + flop["width"] / 2, flop["y"] + rows.height / 2)})

    def nearest_flop(x, y):
        return min((math.hypot(x - group["flop"][0], y - group["flop"][1]) for group in groups), default=math.inf)

    # groups by the control units: the register furthest from any group's flop, until each is covered
    for name, members in units:
        while True:
            far = max(members, key=lambda member: nearest_flop(member[1], member[2]))
            if nearest_flop(far[1], far[2]) <= cover:
                break
            near = [member for member in members if math.hypot(member[1] - far[1], member[2] - far[2]) <= cover
                    and nearest_flop(member[1], member[2]) > cover]
            x = sum(member[1] for member in near) / len(near)
            y = sum(member[2] for member in near) / len(near)
            build(name, x, y)

    # a grid over the rest of the logic area
    logic = [(x, y) for name, master, x, y, _ in design["components"]
             if not FILL_MASTER.match(master) and master in sizes and sizes[master][1] * dbu <= rows.height * 2]
    logic.sort()
    xs = [point[0] for point in logic]
    x0, y0 = min(xs), min(point[1] for point in logic)
    x1, y1 = max(xs), max(point[1] for point in logic)
    steps_x = max(1, round((x1 - x0) / pitch))
    steps_y = max(1, round((y1 - y0) / pitch))
    for row_index in range(steps_y):
        for column_index in range(steps_x):
            x = x0 + (column_index + 0.5) * (x1 - x0) / steps_x
            y = y0 + (row_index + 0.5) * (y1 - y0) / steps_y
            lo, hi = bisect_left(xs, x - pitch / 4), bisect_left(xs, x + pitch / 4)
            nearby = sum(1 for px, py in logic[lo:hi] if abs(py - y) <= pitch / 4)
            if nearby < 40 or nearest_flop(x, y) < 0.7 * pitch:
                continue
            if not rows.allowed((x - 1, y - 1, x + 1, y + 1)):
                continue
            build("spread", x, y)

    # figures
    cell_area = sum(sizes[master][0] * sizes[master][1] for name, master, *_ in design["components"]
                    if not FILL_MASTER.match(master) and sizes[master][1] * dbu <= rows.height * 2)
    group_area = sum(sizes[entry["master"]][0] * sizes[entry["master"]][1] * entry["count"] for entry in group_cells)
    group_area += sizes[tie["master"]][0] * sizes[tie["master"]][1] * tie["count"]
    spare_area = group_area * len(groups)
    spread = max(max(math.hypot(cell["x"] - group["flop"][0], cell["y"] - group["flop"][1]) for cell in group["cells"])
                 for group in groups) / dbu
    with open(args.report, "w") as report:
        report.write(f"level {args.level}: {len(groups)} groups of {sum(entry['count'] for entry in group_cells)} spares and {tie['count']} tie cells, "
                     f"{group_area:.4f} um2 a group\n")
        report.write(f"spare area {spare_area:.2f} um2, {100 * spare_area / cell_area:.2f}% of {cell_area:.2f} um2 of standard cells in the start\n")
        report.write(f"keep-out: {macro_count} macros with a {level['halo_um']} um halo, {len(design['blockages'])} placement blockages"
                     f"{', the ' + strip['side'] + ' pin strip' if strip else ''}\n")
        report.write(f"clock wires kept clear: {len(design['clock_wires'])} segments on M1 and M2, "
                     f"{level.get('clock_clearance_um', 0.0)} um\n")
        report.write(f"largest distance from a group's flop to another of its cells: {spread:.1f} um\n")
        regions = {}
        for group in groups:
            regions[group["region"]] = regions.get(group["region"], 0) + 1
        for region, count in regions.items():
            report.write(f"region {region}: {count} groups\n")
        for name, members in units:
            worst = max(nearest_flop(member[1], member[2]) for member in members) / dbu
            report.write(f"unit {name}: {len(members)} registers, largest distance to a spare flop {worst:.1f} um\n")
    with open(args.tcl, "w") as plan:
        plan.write(f"# Generated by flow/scripts/spare_plan.py from {args.def_path} and {args.config}; not edited by hand\n")
        plan.write(f"set spare_tie_pin {tie['output']}\n")
        plan.write("set spare_groups {\n")
        for group in groups:
            plan.write(f"    {{{group['index']} {group['region']} {{\n")
            for cell in group["cells"]:
                plan.write(f"        {{{cell['name']} {cell['master']} {cell['kind']} {cell['x']} {cell['y']} {cell['orient']} {cell.get('tie', '-')}}}\n")
            plan.write("    }}\n")
        plan.write("}\n")
    print(open(args.report).read(), end="")


if __name__ == "__main__":
    main()
