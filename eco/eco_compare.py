#!/usr/bin/env python3
"""Compare ECO layouts with their start, endpoint by endpoint and cell by cell.

Timing comes from sign-off's endpoint lists (timing/MODE/CORNER/sta.tsv of a run folder). Each
endpoint takes its least slack over its paths; output ports are left out of the endpoint count,
as their budgets are judged apart. Cells and nets come from the DEFs: new buffers, the nets they
hang on, and every start pin that changed net.
"""
import argparse
import json
import pathlib
import re
import sys

SIDES = (("max", "setup"), ("min", "hold"))
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
BUFFER = re.compile(r"^(BUF|HB)")
PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def endpoint_slacks(path):
    """Least slack in ps of each endpoint by side, the worst slack by side, from an sta.tsv."""
    slacks = {"max": {}, "min": {}}
    worst = {}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "worst":
            if len(fields) != 3 or fields[1] not in slacks:
                raise ValueError(f"{path}: unparsed worst line: {line}")
            worst[fields[1]] = 1000.0 * float(fields[2])
            continue
        if fields[0] != "slack":
            continue
        if len(fields) != 7 or fields[1] not in slacks:
            raise ValueError(f"{path}: unparsed slack line: {line}")
        if fields[2].startswith("output"):
            continue
        value = 1000.0 * float(fields[4])
        side = slacks[fields[1]]
        side[fields[5]] = min(value, side.get(fields[5], value))
    if set(worst) != set(slacks) or not slacks["max"] or not slacks["min"]:
        raise ValueError(f"{path}: no endpoints or no worst slack")
    return slacks, worst


def read_def(path):
    """Cells (name: master, location) and nets (name: pins, wiring) of a DEF."""
    cells = {}
    nets = {}
    section = None
    ended = set()
    statement = []
    for line in path.read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] in ("COMPONENTS", "NETS") and section is None:
            section = words[0]
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            ended.add(section)
            section = None
            continue
        if section is None:
            continue
        statement.append(line.strip())
        if not line.rstrip().endswith(";"):
            continue
        text = " ".join(statement)
        statement = []
        if not text.startswith("- "):
            raise ValueError(f"{path}: unparsed {section} statement: {text[:80]}")
        name = text.split()[1]
        if section == "COMPONENTS":
            found = re.search(r"\+ (?:PLACED|FIXED|FIRM)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", text)
            cells[name] = (text.split()[2], found.groups() if found else None)
        else:
            head, _, wiring = text.partition(" + ")
            pins = [pin for pin in PIN.findall(head) if pin[0] != "PIN"]
            nets[name] = (pins, wiring)
    if ended != {"COMPONENTS", "NETS"} or not cells or not nets:
        raise ValueError(f"{path}: the COMPONENTS or NETS section is missing or cut off")
    return cells, nets


def pin_nets(nets):
    return {pin: name for name, (pins, _) in nets.items() for pin in pins}


def layout_figures(start, layout):
    start_cells, start_nets = start
    cells, nets = layout
    logic = lambda table: {name for name, (master, _) in table.items() if not PHYSICAL.match(master)}
    start_logic, logic_now = logic(start_cells), logic(cells)
    kept = start_logic & logic_now
    figures = {
        "cells added": len(logic_now - start_logic),
        "cells removed": len(start_logic - logic_now),
        "cells resized": sum(start_cells[name][0] != cells[name][0] for name in kept),
        "cells moved": sum(start_cells[name][1] != cells[name][1] for name in kept),
        "nets new or with new wires": sum(name not in start_nets or start_nets[name][1] != nets[name][1]
                                          for name in nets if nets[name][1]),
    }

    # New buffers, and the start pins behind them
    start_pins = pin_nets(start_nets)
    pins_now = pin_nets(nets)
    buffers = sorted(name for name in logic_now - start_logic if BUFFER.match(cells[name][0]))
    driven = {pins_now[(name, "Y")]: name for name in buffers if (name, "Y") in pins_now}
    on_start_nets = [name for name in buffers if pins_now.get((name, "A")) in start_nets]
    changed = [pin for pin in start_pins if pin[0] in kept and pins_now.get(pin) != start_pins[pin]]
    behind = [pin for pin in changed if pins_now.get(pin) in driven]
    figures["buffers inserted"] = len(buffers)
    figures["buffers on start nets"] = len(on_start_nets)
    figures["start pins on another net"] = len(changed)
    figures["start pins behind a new buffer"] = len(behind)
    details = {
        "buffers on start nets": [f"{name} ({cells[name][0]}) on {pins_now[(name, 'A')]}" for name in on_start_nets],
        "start pins behind a new buffer": [f"{inst}/{pin}: {start_pins[(inst, pin)]} -> {driven[pins_now[(inst, pin)]]}"
                                           for inst, pin in behind],
    }
    return figures, details


def timing_figures(base, run, mode, corner):
    base_slacks, _ = endpoint_slacks(base / "timing" / mode / corner / "sta.tsv")
    slacks, worst = endpoint_slacks(run / "timing" / mode / corner / "sta.tsv")
    figures = {}
    for side, name in SIDES:
        both = set(base_slacks[side]) & set(slacks[side])
        losers = [end for end in both if slacks[side][end] < base_slacks[side][end] - 2.0]
        figures[f"{name} worst, ps"] = round(worst[side], 1)
        figures[f"{name} endpoints in both"] = len(both)
        figures[f"{name} endpoints losing > 2 ps"] = len(losers)
        figures[f"{name} least slack of those, ps"] = round(min(slacks[side][end] for end in losers), 1) if losers else None
        figures[f"{name} endpoints losing > 25 ps"] = sum(slacks[side][end] < base_slacks[side][end] - 25.0 for end in both)
        figures[f"{name} new endpoints"] = len(set(slacks[side]) - set(base_slacks[side]))
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--start", required=True, type=pathlib.Path, help="start DEF")
    parser.add_argument("--base-run", required=True, type=pathlib.Path, help="sign-off folder of the start")
    parser.add_argument("--layout", action="append", required=True, metavar="NAME=DEF=RUN",
                        help="a layout's name, DEF and sign-off folder")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--corners", default="SS,FF")
    parser.add_argument("--details", action="store_true", help="list the buffers on start nets and the pins behind them")
    parser.add_argument("--json", type=pathlib.Path)
    arguments = parser.parse_args()

    try:
        start = read_def(arguments.start)
        table = {}
        for entry in arguments.layout:
            name, def_path, run = entry.split("=")
            figures, details = layout_figures(start, read_def(pathlib.Path(def_path)))
            report = json.loads((pathlib.Path(run) / "report.json").read_text())
            frozen = report["checks"]["frozen"]["figures"]
            for key in ("cells_added", "cells_removed", "cells_resized", "cells_moved", "nets_rerouted"):
                figures[f"sign-off {key}"] = frozen[key]["value"]
            for corner in arguments.corners.split(","):
                for key, value in timing_figures(arguments.base_run, pathlib.Path(run), arguments.mode, corner).items():
                    figures[f"{arguments.mode} {corner} {key}"] = value
            table[name] = figures
            if arguments.details:
                for key, lines in details.items():
                    print(f"{name}: {key}")
                    for line in lines:
                        print(f"   {line}")
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"eco_compare: {error}")

    names = list(table)
    rows = list(table[names[0]])
    width = max(len(row) for row in rows)
    print(f"{'':{width}}  " + "  ".join(f"{name:>12}" for name in names))
    for row in rows:
        print(f"{row:{width}}  " + "  ".join(f"{str(table[name].get(row)):>12}" for name in names))
    if arguments.json:
        arguments.json.write_text(json.dumps(table, indent=1) + "\n")


if __name__ == "__main__":
    main()
