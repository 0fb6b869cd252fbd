#!/usr/bin/env python3
"""Share of SLVT cells among the standard cells of a netlist, against the specification's 28%."""
import argparse
import re
import sys

CELL = re.compile(r"^\s*([A-Za-z0-9_]+_ASAP7_75t_(R|L|SL|SRAM))\s+\S+\s*\(", re.M)
FILLERS = ("FILLER", "DECAP", "TAPCELL")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", nargs="+")
    parser.add_argument("--limit", type=float, default=28.0, help="largest SLVT share in percent")
    args = parser.parse_args()

    counts = {"R": 0, "L": 0, "SL": 0, "SRAM": 0}
    for path in args.netlist:
        try:
            text = open(path).read()
        except OSError as error:
            sys.exit(f"vt share: cannot run: {error}")
        for match in CELL.finditer(text):
            if match.group(1).startswith(FILLERS):
                continue
            counts[match.group(2)] += 1

    total = sum(counts.values())
    if total == 0:
        sys.exit("vt share: cannot run: no kit cells found")
    share = 100.0 * counts["SL"] / total
    print(f"cells {total}: RVT {counts['R']}, LVT {counts['L']}, SLVT {counts['SL']} ({share:.1f}%), limit {args.limit:.0f}%")
    if share > args.limit:
        print("vt share: FAIL")
        sys.exit(1)


if __name__ == "__main__":
    main()
