#!/usr/bin/env python3
"""Count the distinct rule-deck windows over several sign-off output folders of one level."""
import argparse
import json
import re
import sys
from pathlib import Path

import klayout.db as db

SAMPLE = re.compile(r"the deck ran on (\d+) of the die's (\d+) windows")


def window_boxes(folder):
    files = sorted((folder / "drc").glob("window*.gds"))
    if not files:
        sys.exit(f"drc windows: no window GDS in {folder}/drc")
    boxes = set()
    for path in files:
        layout = db.Layout()
        layout.read(str(path))
        tops = layout.top_cells()
        if len(tops) != 1:
            sys.exit(f"drc windows: {path} has {len(tops)} top cells")
        # A window file also holds the long supply straps that cross it, so the window is
        # told by the median centre of its shapes, not by their bounding box.
        xs = []
        ys = []
        for index in layout.layer_indexes():
            for shape in tops[0].shapes(index).each():
                centre = shape.bbox().center()
                xs.append(centre.x)
                ys.append(centre.y)
        if not xs:
            sys.exit(f"drc windows: {path} is empty")
        xs.sort()
        ys.sort()
        boxes.add((xs[len(xs) // 2], ys[len(ys) // 2]))
    return files, boxes


def drc_result(folder):
    report = json.loads((folder / "report.json").read_text())
    check = report["checks"].get("drc")
    if not check:
        sys.exit(f"drc windows: {folder}/report.json has no drc check")
    total = None
    for note in check.get("notes", []):
        found = SAMPLE.search(note)
        if found:
            total = int(found.group(2))
    if total is None:
        sys.exit(f"drc windows: {folder}/report.json gives no window count")
    violations = check.get("figures", {}).get("drc_violations", {}).get("value")
    return check["status"], violations, total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folders", nargs="+", type=Path)
    args = parser.parse_args()
    union = set()
    totals = set()
    for folder in args.folders:
        files, boxes = window_boxes(folder)
        status, violations, total = drc_result(folder)
        totals.add(total)
        new = len(boxes - union)
        union |= boxes
        print(f"{folder}: {len(files)} windows, {new} not drawn before, drc {status}, {violations} violations")
    if len(totals) != 1:
        sys.exit(f"drc windows: the folders give different window totals {sorted(totals)}")
    total = totals.pop()
    print(f"distinct windows checked: {len(union)} of {total} ({100.0 * len(union) / total:.1f}%)")


if __name__ == "__main__":
    main()
