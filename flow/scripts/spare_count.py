#!/usr/bin/env python3
"""Counts the spare groups of final layouts and checks their connections and reach."""
import argparse
import fnmatch
import math
import re
import sys
import tomllib
from collections import Counter, defaultdict

problems = []


def problem(message):
    problems.append(message)


def read_plan(path):
    text = open(path).read()
    cells = {}
    for group in re.finditer(r"\{(\d+) (\S+) \{\n(.*?)\n    \}\}", text, re.S):
        for line in group.group(3).splitlines():
            words = line.strip().strip("{}").split()
            if len(words) != 7:
                sys.exit(f"spare_count: unparsed plan line in {path}: {line.strip()}")
            name, master, kind, x, y, orient, tie = words
            cells[name] = {"group": int(group.group(1)), "region": group.group(2), "master": master,
                           "kind": kind, "tie": tie}
    if not cells:
        sys.exit(f"spare_count: {path} holds no spare")
    return cells


def read_pins(paths, masters):
    pins = defaultdict(dict)
    for path in paths:
        master = pin = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                master = words[1] if words[1] in masters else None
            elif master and words[:1] == ["PIN"]:
                pin = words[1]
            elif master and pin and words[:1] == ["DIRECTION"]:
                pins[master][pin] = words[1]
            elif master and pin and words[:1] == ["USE"] and words[1] in ("POWER", "GROUND"):
                pins[master].pop(pin, None)
                pin = None
    for master in masters:
        if master not in pins:
            sys.exit(f"spare_count: no LEF pins for {master}")
    return pins


def read_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                master = words[1]
            elif master and words[:1] == ["SIZE"]:
                sizes[master] = float(words[1]) * float(words[3])
    return sizes


def read_netlist(path):
    """Instances as name -> (master, {pin: net or ''}), and the loads of each net."""
    text = open(path).read()
    body = re.search(r"\bmodule\s+\S+.*?;(.*)\bendmodule", text, re.S)
    if not body:
        sys.exit(f"spare_count: no module in {path}")
    instances = {}
    nets = defaultdict(list)
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body.group(1), re.S | re.M):
        master, name, connections = match.groups()
        if master in ("input", "output", "wire", "inout", "assign"):
            continue
        name = name.lstrip("\\")
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", connections):
            net = net.lstrip("\\").strip()
            pins[pin] = net
            if net:
                nets[net].append((name, pin))
        instances[name] = (master, pins)
    return instances, nets


def read_def(path):
    places = {}
    masters = {}
    pending = ""
    with open(path) as handle:
        inside = False
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                pending += line
                if not pending.rstrip().endswith(";"):
                    continue
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", pending)
                if not match:
                    sys.exit(f"spare_count: unparsed component in {path}: {pending.strip()[:80]}")
                name = match.group(1).replace("\\", "")
                masters[name] = match.group(2)
                place = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", pending)
                if place:
                    places[name] = (int(place.group(2)) / 1000, int(place.group(3)) / 1000, place.group(1))
                pending = ""
    if not masters:
        sys.exit(f"spare_count: no components in {path}")
    return places, masters


def read_used(path):
    """Spare cells that a metal-only ECO's pin list puts to use."""
    used = set()
    for row in re.findall(r"^\s*\{(\S+)\s+(\S+)\s+(\S+)\}\s*$", open(path).read(), re.M):
        if row[0].startswith("spare_"):
            used.add(row[0])
    if not used:
        sys.exit(f"spare_count: {path} uses no spare")
    return used


def check_level(level, plan_path, netlist_path, def_path, chains_path, config, lefs, used_path=None):
    plan = read_plan(plan_path)
    used = read_used(used_path) if used_path else set()
    for name in sorted(used - set(plan)):
        problem(f"{level}: used cell {name} is not a spare of the plan")
    group_masters = {entry["master"] for entry in config["group"]["cell"]} | {config["group"]["tie"]["master"]}
    pins = read_pins(lefs, group_masters)
    instances, nets = read_netlist(netlist_path)
    places, def_masters = read_def(def_path)
    chains = open(chains_path).read()
    tie_pin = config["group"]["tie"]["output"]

    # names, masters and groups
    spares = {name: value for name, value in instances.items() if name.startswith("spare_")}
    for name in sorted(set(plan) - set(spares)):
        problem(f"{level}: {name} of the plan is not in the netlist")
    for name in sorted(set(spares) - set(plan)):
        problem(f"{level}: {name} is in the netlist but not in the plan")
    for name, (master, connections) in sorted(spares.items()):
        if name not in plan:
            continue
        if master != plan[name]["master"]:
            problem(f"{level}: {name} is {master}, the plan says {plan[name]['master']}")
        if name not in places:
            problem(f"{level}: {name} is not placed in the DEF")
        if name in chains and name not in used:
            problem(f"{level}: {name} is on a scan chain")
    added = [name for name in def_masters if name.startswith("spare_")]
    if len(added) != len(spares):
        problem(f"{level}: the DEF holds {len(added)} spare cells, the netlist {len(spares)}")

    # connections: inputs on the group's tie net, outputs open, tie nets on spares alone
    # a used cell: no input left on a tie net, every input and the output connected
    for name in sorted(used & set(spares)):
        master, connections = spares[name]
        for pin, direction in pins.get(master, {}).items():
            net = connections.get(pin, "")
            if not net:
                problem(f"{level}: used {name}/{pin} is open")
            elif direction == "INPUT" and net.startswith("spare_") and "_low" in net:
                problem(f"{level}: used {name}/{pin} is still on tie net {net}")
            elif direction == "OUTPUT" and len(nets.get(net, [])) < 2:
                problem(f"{level}: used {name}/{pin} drives nothing")
    for name, (master, connections) in sorted(spares.items()):
        if name not in plan or master not in pins or name in used:
            continue
        for pin, direction in pins[master].items():
            net = connections.get(pin, "")
            if plan[name]["kind"] == "tie":
                if pin == tie_pin and net != plan[name]["tie"]:
                    problem(f"{level}: tie {name} drives '{net}', not {plan[name]['tie']}")
                continue
            if direction == "INPUT":
                if net != plan[name]["tie"]:
                    problem(f"{level}: {name}/{pin} is on '{net}', not on its tie net {plan[name]['tie']}")
            elif net and len(nets[net]) > 1:
                problem(f"{level}: output {name}/{pin} drives {net}")
    for name, value in plan.items():
        if value["kind"] != "tie":
            continue
        if not nets.get(value["tie"]):
            problem(f"{level}: tie net {value['tie']} is not in the netlist")
        for instance, pin in nets.get(value["tie"], []):
            if not instance.startswith("spare_") or instance in used:
                problem(f"{level}: tie net {value['tie']} reaches {instance}/{pin}")

    # counts by region and master
    groups = defaultdict(Counter)
    regions = {}
    for name, value in plan.items():
        if name in spares:
            groups[value["group"]][value["master"]] += 1
            regions[value["group"]] = value["region"]
    expected = Counter({entry["master"]: entry["count"] for entry in config["group"]["cell"]})
    expected[config["group"]["tie"]["master"]] += config["group"]["tie"]["count"]
    for group, counts in sorted(groups.items()):
        if counts != expected:
            problem(f"{level}: group {group} holds {dict(counts)}")
    table = defaultdict(Counter)
    for group, counts in groups.items():
        for master, count in counts.items():
            table[regions[group]][master] += count
    region_groups = Counter(regions.values())
    print(f"{level}: {len(groups)} groups, {len(spares)} spare cells, {len(used)} in use")
    if used:
        by_group = defaultdict(list)
        for name in sorted(used):
            by_group[plan[name]["group"]].append(re.sub(r"_ASAP7_75t_.*", "", plan[name]["master"]))
        for group in sorted(by_group):
            print(f"  used in group {group} ({regions[group]}): {', '.join(sorted(by_group[group]))}")
    masters = sorted(expected)
    print(f"  {'region':16} {'groups':>6} " + " ".join(f"{re.sub(r'_ASAP7_75t_.*', '', master):>8}" for master in masters))
    for region in sorted(table):
        print(f"  {region:16} {region_groups[region]:6d} " + " ".join(f"{table[region][master]:8d}" for master in masters))

    # area against the other standard cells, fill, taps and macros aside
    sizes = read_sizes(lefs)
    unknown = sorted({master for master in def_masters.values() if master not in sizes})
    if unknown:
        problem(f"{level}: no LEF size for {', '.join(unknown[:5])}")
    spare_area = sum(sizes.get(master, 0) for name, master in def_masters.items() if name.startswith("spare_"))
    other_area = sum(sizes.get(master, 0) for name, master in def_masters.items()
                     if not name.startswith("spare_") and not re.match(r"(FILLER|DECAP|TAPCELL)", master)
                     and sizes.get(master, 0) < 5)
    print(f"  spare area {spare_area:.2f} um2, {100 * spare_area / other_area:.2f}% of the other {other_area:.2f} um2 of standard cells")

    # reach from the control units' registers to the nearest spare flop
    flops = [places[name][:2] for name, value in plan.items()
             if value["kind"] == "flop" and name in places and name not in used]
    for unit in config["level"][level]["unit"]:
        registers = [places[name][:2] for name, master in def_masters.items() if master.startswith("SDFH")
                     and not name.startswith("spare_") and name in places
                     and any(fnmatch.fnmatchcase(name, pattern) for pattern in unit["registers"])]
        if not registers or not flops:
            problem(f"{level}: unit {unit['name']} has no register or the level no spare flop")
            continue
        worst = max(min(math.hypot(x - fx, y - fy) for fx, fy in flops) for x, y in registers)
        print(f"  unit {unit['name']}: {len(registers)} registers, largest distance to a spare flop {worst:.1f} um")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--level", action="append", required=True,
                        help="NAME:PLAN:NETLIST:DEF:CHAINS[:USED], USED a metal-only ECO's pin list")
    args = parser.parse_args()
    config = tomllib.load(open(args.config, "rb"))
    for entry in args.level:
        parts = entry.split(":")
        if len(parts) not in (5, 6):
            sys.exit(f"spare_count: --level {entry}")
        check_level(*parts[:5], config, args.lef, parts[5] if len(parts) == 6 else None)
    for message in problems:
        print(f"FAIL {message}")
    if problems:
        sys.exit(f"spare_count: {len(problems)} problems")
    print("spare_count: every group whole, idle spares tied and open and on no chain, used spares fully connected")


if __name__ == "__main__":
    main()
