#!/usr/bin/env python3
"""Trace the scan chains of a routed netlist and write the chain report."""

import argparse
import re
import sys
from collections import defaultdict

PASS_THROUGH = re.compile(r"^(BUF|INV|HB)")


def fail(message):
    print(f"CHAINS FAIL: {message}")
    sys.exit(1)


def read_netlist(path, top):
    text = open(path).read()
    start = re.search(r"\bmodule\s+" + re.escape(top) + r"\b", text)
    if not start:
        fail(f"no module {top} in {path}")
    body = text[start.start():text.index("endmodule", start.start())]
    cells = {}
    loads = defaultdict(list)
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.S | re.M):
        master, name, connections = match.groups()
        if master in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        name = name.lstrip("\\")
        pins = {}
        for pin, nets in re.findall(r"\.(\w+)\(([^()]*)\)", connections):
            nets = [net.strip().lstrip("\\") for net in nets.strip().strip("{}").split(",") if net.strip()]
            if len(nets) == 1:
                pins[pin] = nets[0]
            else:
                for index, net in enumerate(reversed(nets)):
                    pins[f"{pin}[{index}]"] = net
        cells[name] = (master, pins)
        for pin, net in pins.items():
            loads[net].append((name, pin))
    outputs = {}
    for match in re.finditer(r"assign\s+(\S+)\s*=\s*(\S+);", body):
        outputs[match.group(2).lstrip("\\")] = match.group(1).lstrip("\\")
    return cells, loads, outputs


def next_stop(net, cells, loads, outputs):
    """The scan input or chain end that a net reaches through buffers and inverters."""
    found = []
    seen = set()
    queue = [(net, 0)]
    while queue:
        net, inversions = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        if net.startswith("scan_out["):
            found.append(("port", net, inversions))
        if net in outputs and outputs[net].startswith("scan_out["):
            found.append(("port", outputs[net], inversions))
        for name, pin in loads.get(net, []):
            master, pins = cells[name]
            if master.startswith("SDF") and pin == "SI":
                found.append(("flop", name, inversions))
            elif master == "codebook_partition" and pin.startswith("scan_in"):
                found.append(("block", f"{name}/{pin}", inversions))
            elif PASS_THROUGH.match(master) and pin == "A":
                queue.append((pins["Y"], inversions + master.startswith("INV")))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--start", required=True, help="chain report of the start, for each chain's clock and end")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    cells, loads, outputs = read_netlist(arguments.netlist, arguments.top)
    chains = []
    for line in open(arguments.start).read().splitlines()[1:]:
        fields = line.split()
        if len(fields) < 6 or not fields[0].isdigit():
            fail(f"unparsed line in {arguments.start}: {line}")
        chains.append((int(fields[0]), fields[1], fields[5]))
    if not chains:
        fail(f"no chains in {arguments.start}")

    rows = []
    for chain, clock, end in chains:
        flops = []
        net = f"scan_in[{chain}]"
        while True:
            stops = next_stop(net, cells, loads, outputs)
            if len(stops) != 1:
                fail(f"chain {chain}: {net} reaches {len(stops)} scan inputs or ends: {stops}")
            kind, name, _ = stops[0]
            if kind != "flop":
                if name != end:
                    fail(f"chain {chain} ends at {name}, the start's ends at {end}")
                break
            if name in flops:
                fail(f"chain {chain} loops at {name}")
            flops.append(name)
            net = cells[name][1]["QN"]
        rows.append((chain, clock, flops, end))

    with open(arguments.out, "w") as report:
        report.write(f"{'chain':<6} {'clock':<8} {'flops':>7}  {'first':<40} {'last':<40} continues into\n")
        for chain, clock, flops, end in rows:
            report.write(f"{chain:<6} {clock:<8} {len(flops):>7}  {flops[0]:<40} {flops[-1]:<40} {end}\n")
    print(f"chains: {len(rows)} traced, {sum(len(row[2]) for row in rows)} flops, see {arguments.out}")


if __name__ == "__main__":
    main()
