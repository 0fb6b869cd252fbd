#!/usr/bin/env python3
"""Put the scratch session's wiring of the touched nets into the patched DEF."""

import argparse
import re
import sys


def fail(message):
    print(f"SPLICE FAIL: {message}")
    sys.exit(1)


def section(text, name):
    start = re.search(rf"^{name} \d+ ;\s*$", text, re.M)
    end = text.find(f"END {name}", start.end() if start else 0)
    if not start or end < 0:
        fail(f"no {name} section")
    return start.start(), end + len(f"END {name}")


def entries(body):
    return {match.group(1): match.group(0) for match in re.finditer(r"^\s*- (\S+) .*?;\s*$", body, re.S | re.M)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patched", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--touched", required=True)
    parser.add_argument("--start", required=True, help="the start's DEF, whose components must be unchanged")
    parser.add_argument("--clock-net", required=True, help="the clock net that keeps its wire")
    parser.add_argument("--branch", required=True, help="the net routed as that clock net's new branch")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    patched = open(arguments.patched).read()
    routed = open(arguments.routed).read()
    start = open(arguments.start).read()
    touched = [line.strip() for line in open(arguments.touched) if line.strip()]

    begin, end = section(start, "COMPONENTS")
    patched_begin, patched_end = section(patched, "COMPONENTS")
    if start[begin:end] != patched[patched_begin:patched_end]:
        fail("the components differ from the start's")

    begin, end = section(patched, "NETS")
    nets = patched[begin:end]
    routed_begin, routed_end = section(routed, "NETS")
    routed_nets = entries(routed[routed_begin:routed_end])
    patched_nets = entries(nets)
    for name in touched:
        if name == arguments.clock_net:
            continue
        escaped = name.replace("[", "\\[").replace("]", "\\]")
        key = name if name in routed_nets else escaped
        if key not in routed_nets or key not in patched_nets:
            fail(f"net {name} is missing from the routed or the patched DEF")
        old = patched_nets[key]
        new = routed_nets[key]
        if old.split("+")[0].split() != new.split("+")[0].split():
            fail(f"net {name} has other pins in the routed DEF")
        nets = nets.replace(old, new, 1)
    # The branch's wiring joins the clock net's own, whose pins already include the new sink.
    if arguments.branch not in routed_nets or arguments.clock_net not in patched_nets:
        fail(f"no branch {arguments.branch} or clock net {arguments.clock_net}")
    wiring = routed_nets[arguments.branch].split("+ ROUTED", 1)
    if len(wiring) != 2:
        fail(f"the branch {arguments.branch} is not routed")
    old = patched_nets[arguments.clock_net]
    if "+ ROUTED" not in old:
        fail(f"the clock net {arguments.clock_net} has no wire in the patched DEF")
    branch = "\n      NEW" + wiring[1].rstrip().rstrip(";").rstrip()
    body = old.rstrip().rstrip(";").rstrip()
    nets = nets.replace(old, old[:0] + body + branch + " ;", 1)
    with open(arguments.out, "w") as out:
        out.write(patched[:begin] + nets + patched[end:])
    print(f"splice: {len(touched)} nets taken from {arguments.routed}")


if __name__ == "__main__":
    main()
