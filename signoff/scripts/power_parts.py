#!/usr/bin/env python3
"""Sign-off's power of one level, by part.

Reads the per-instance table of a sign-off run (power/instances.tsv: internal, switching and
leakage power of every instance at the power corner, in W) and the run's power_mw figure
(report.json), and prints milliwatts by part: clock (the tree's buffers, named clkbuf*, clk_*
or clkload* by the flow and the tree builder, and the clock gates), sequential (flops and
latches), combinational (every other standard cell), macro (SRAMs and hardened blocks, from
their Liberty), and the rest of power_mw, which is what the sign-off command adds beyond the
instances' Liberty power: the specification's allowance a macro and, at the top, each hardened
partition at the power_mw of its own run. A missing file, an unparsed row or an empty table fails.

    power_parts.py build/signoff/codebook_partition
"""
import csv
import json
import pathlib
import sys

PARTS = ["clock", "sequential", "combinational", "macro"]


def part_of(instance, cell):
    if cell.startswith("fakeram") or cell in ("codebook_partition",):
        return "macro"
    if cell.startswith("ICG") or instance.startswith(("clkbuf", "clk_", "clkload")):
        return "clock"
    if cell.startswith(("SDF", "DFF", "DHL", "DLL", "ASYNC")):
        return "sequential"
    return "combinational"


def main():
    if len(sys.argv) != 2:
        raise SystemExit(__doc__)
    run = pathlib.Path(sys.argv[1])
    figures = json.loads((run / "report.json").read_text())["figures"]
    power_mw = float(figures["power_mw"])
    totals = {part: [0.0, 0.0, 0.0] for part in PARTS}
    count = 0
    with open(run / "power" / "instances.tsv") as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            try:
                values = [float(row[key]) * 1e3 for key in ("internal_w", "switching_w", "leakage_w")]
            except (KeyError, TypeError, ValueError):
                raise SystemExit(f"power parts: unparsed row {row}")
            part = part_of(row["instance"], row["cell"])
            totals[part] = [a + b for a, b in zip(totals[part], values)]
            count += 1
    if count == 0:
        raise SystemExit("power parts: no instance in the table")
    instances = sum(sum(v) for v in totals.values())
    rows = [[part] + [f"{x:.2f}" for x in totals[part]] + [f"{sum(totals[part]):.2f}"] for part in PARTS]
    rows.append(["all instances"] + [f"{sum(totals[p][i] for p in PARTS):.2f}" for i in range(3)] + [f"{instances:.2f}"])
    rows.append(["beyond the instances (allowance, partitions)", "", "", "", f"{power_mw - instances:.2f}"])
    rows.append(["power_mw", "", "", "", f"{power_mw:.2f}"])
    header = ["part", "internal", "switching", "leakage", "total"]
    widths = [max(len(r[i]) for r in rows + [header]) for i in range(5)]
    rule = "  ".join("=" * w for w in widths)
    print(f"Power of {run.name} by part, mW ({count} instances, sign-off's power corner and workload)")
    print()
    print(rule)
    print("  ".join(h.ljust(w) for h, w in zip(header, widths)))
    print(rule)
    for row in rows:
        print("  ".join(c.ljust(w) for c, w in zip(row, widths)))
    print(rule)


if __name__ == "__main__":
    main()
