#!/usr/bin/env python3
"""Check the metal-only ECO's frozen exceptions and the new flop's connections."""

import argparse
import re
import sys
import tomllib


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", required=True)
    parser.add_argument("--netlist", required=True)
    arguments = parser.parse_args()

    problems = []
    frozen = tomllib.load(open(arguments.config, "rb")).get("frozen", {})
    excepted = frozen.get("except", [])
    for name in excepted:
        if any(character in name for character in "*?["):
            problems.append(f"except names a pattern, {name}")

    text = open(arguments.netlist).read()
    clocked = []
    for match in re.finditer(r"^\s*(SDFH\w+)\s+(spare_\S+)\s*\((.*?)\);", text, re.S | re.M):
        pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", match.group(3)))
        clock = pins.get("CLK", "").strip()
        if not re.match(r"spare_\d+_low\d+$", clock):
            clocked.append(match.group(2))
            if not clock.startswith("clknet_leaf_") or not clock.endswith("_clk"):
                problems.append(f"{match.group(2)} is clocked by {clock}, not a leaf of clk")
            if re.match(r"spare_\d+_low\d+$", pins.get("SE", "").strip()) or re.match(r"spare_\d+_low\d+$", pins.get("SI", "").strip()):
                problems.append(f"{match.group(2)} is clocked but off the scan chain")
    for name in sorted(set(clocked) - set(excepted)):
        problems.append(f"{name} is a new clock sink that [frozen] except does not name")
    for name in sorted(set(excepted) - set(clocked)):
        problems.append(f"[frozen] except names {name}, which is not a clocked spare flop")
    if not frozen.get("reason"):
        problems.append("[frozen] gives no reason")

    for problem in problems:
        print(f"MECO FAIL: {problem}")
    if problems:
        sys.exit(1)
    print(f"meco: {len(clocked)} spare flops clocked, each named in [frozen] except: {', '.join(clocked)}")


if __name__ == "__main__":
    main()
