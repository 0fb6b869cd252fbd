#!/usr/bin/env python3

import argparse
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

CLOCK_GATE = "ICGx1_ASAP7_75t_R"
MACRO = "fakeram7_128x64"
STUBS = f"""(* blackbox *)
module {CLOCK_GATE} (input CLK, input ENA, input SE, output GCLK);
endmodule

(* blackbox *)
module {MACRO} (output [63:0] rd_out, input [6:0] addr_in, input we_in, input [63:0] wd_in, input clk, input ce_in);
endmodule
"""

# Registers start at zero in both copies, as in the sign-off's own mutant proofs. Values that the
# read leaves undefined are taken as 0 in both copies alike.
MITER = """read_json gold.json
rename {top} gold
design -stash gold
read_json gate.json
rename {top} gate
design -stash gate
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
miter -equiv -flatten gold gate miter
hierarchy -top miter
setundef -init -zero
setundef -zero
opt -fast
techmap
opt -fast
dffunmap
aigmap
setundef -zero
opt_clean
write_aiger -zinit -map miter.aim miter.aig
"""


def run(command, log, cwd):
    with open(log, "w") as handle:
        return subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd).returncode


# A register behind a clock gate takes D at the rising edge of CLK where ENA | SE was high before
# it, so it becomes an enable register on CLK. A macro becomes ports of the top: its read data an
# input that both copies share, its other pins outputs compared like every port, and a gated clock
# pin the enable of its gate.
def make_cell(kind, connections, directions, **widths):
    parameters = {name: format(value, "032b") for name, value in widths.items()}
    return {"hide_name": 1, "type": kind, "attributes": {}, "parameters": parameters,
            "port_directions": directions, "connections": connections}


def gate_of(kind, a, b, y):
    return make_cell(kind, {"A": a, "B": b, "Y": y}, {"A": "input", "B": "input", "Y": "output"},
                A_SIGNED=0, A_WIDTH=len(a), B_SIGNED=0, B_WIDTH=len(b), Y_WIDTH=len(y))


def evert(path, top, held, masks, reads):
    design = json.loads(path.read_text())
    module = design["modules"][top]
    cells = module["cells"]
    ports = module["ports"]
    netnames = module["netnames"]

    # HELD INPUTS
    for name, value in held.items():
        if name not in ports or ports[name]["direction"] != "input":
            sys.exit(f"mutant-miter: {top} has no input {name}")
        constant = {bit: str((value >> index) & 1) for index, bit in enumerate(ports.pop(name)["bits"])}
        for cell in cells.values():
            for pin, bits in cell["connections"].items():
                cell["connections"][pin] = [constant.get(bit, bit) for bit in bits]
    used = [bit for net in netnames.values() for bit in net["bits"] if isinstance(bit, int)]
    used += [bit for cell in cells.values() for bits in cell["connections"].values() for bit in bits if isinstance(bit, int)]
    next_bit = max(used) + 1

    def fresh(width):
        nonlocal next_bit
        bits = list(range(next_bit, next_bit + width))
        next_bit += width
        return bits

    # MASKED OUTPUTS
    for name, condition in masks.items():
        if ports.get(name, {}).get("direction") != "output" or len(ports.get(condition, {}).get("bits", [])) != 1:
            sys.exit(f"mutant-miter: {top} has no output {name} or no one-bit output {condition}")
        bits = ports[name]["bits"]
        masked = fresh(len(bits))
        cells[f"$mask${name}"] = gate_of("$and", bits, ports[condition]["bits"] * len(bits), masked)
        ports[name]["bits"] = masked
        netnames[f"{name}_unmasked"] = netnames[name]
        netnames[name] = {"hide_name": 0, "bits": masked, "attributes": {}}

    # CLOCK GATES
    gates = {}
    for name, cell in list(cells.items()):
        if cell["type"] == CLOCK_GATE:
            pins = cell["connections"]
            enable = fresh(1)
            cells[f"$gate_enable${name}"] = gate_of("$or", pins["ENA"], pins["SE"], enable)
            gates[pins["GCLK"][0]] = (pins["CLK"][0], enable[0])
            del cells[name]
    for name, cell in list(cells.items()):
        clock = cell["connections"].get("CLK")
        if not clock or clock[0] not in gates:
            continue
        if cell["type"] != "$dff" or cell["parameters"].get("CLK_POLARITY", "1")[-1] != "1":
            sys.exit(f"mutant-miter: {name} ({cell['type']}) behind a clock gate is no plain rising-edge register")
        base, enable = gates[clock[0]]
        cell["type"] = "$dffe"
        cell["parameters"]["EN_POLARITY"] = "1"
        cell["port_directions"]["EN"] = "input"
        cell["connections"]["CLK"] = [base]
        cell["connections"]["EN"] = [enable]
    for cell in cells.values():
        if cell["type"] == MACRO:
            continue
        for pin, bits in cell["connections"].items():
            if cell["port_directions"].get(pin) == "input" and any(bit in gates for bit in bits) and pin != "CLK":
                sys.exit(f"mutant-miter: a gated clock reaches pin {pin} of a {cell['type']}")

    # MACROS
    macros = 0
    for name, cell in list(cells.items()):
        if cell["type"] != MACRO:
            continue
        pins = dict(cell["connections"])
        clock = pins.pop("clk")[0]
        if clock in gates:
            base, enable = gates[clock]
        elif clock in ports.get("clk", {}).get("bits", []):
            base, enable = clock, "1"
        else:
            sys.exit(f"mutant-miter: the clock of {name} is neither clk nor a gated clk")
        stem = re.sub(r"[^A-Za-z0-9_]", "_", name)
        shown = {}
        if reads:
            # The read register of the macro loads a word that both copies share, at every edge with
            # ce_in high. The word is the memory's at the read address as long as both copies wrote
            # alike, so writes are compared, and so are the read addresses of cycles in which either
            # copy reads.
            read = fresh(1)
            cells[f"$read${stem}"] = gate_of("$and", [enable], pins["ce_in"], read)
            write = fresh(1)
            cells[f"$write${stem}"] = gate_of("$and", read, pins["we_in"], write)
            word = fresh(len(pins["rd_out"]))
            ports[f"{stem}__word"] = {"direction": "input", "bits": word}
            netnames[f"{stem}__word"] = {"hide_name": 0, "bits": word, "attributes": {}}
            cells[f"$rd_out${stem}"] = make_cell("$dffe", {"CLK": [base], "EN": read, "D": word, "Q": pins["rd_out"]},
                                                 {"CLK": "input", "EN": "input", "D": "input", "Q": "output"},
                                                 CLK_POLARITY=1, EN_POLARITY=1, WIDTH=len(word))
            for label, bits, strobe in (("read_address", pins["addr_in"], read), ("write", write, None),
                                        ("write_address", pins["addr_in"], write), ("write_data", pins["wd_in"], write)):
                if strobe:
                    masked = fresh(len(bits))
                    cells[f"${label}${stem}"] = gate_of("$and", bits, strobe * len(bits), masked)
                    bits = masked
                shown[label] = bits
        else:
            pins["clock_enable"] = [enable]
            ports[f"{stem}__rd_out"] = {"direction": "input", "bits": pins.pop("rd_out")}
            shown = pins
        for label, bits in shown.items():
            # A constant pin needs a net of its own to become an output.
            own = []
            for bit in bits:
                if isinstance(bit, int):
                    own.append(bit)
                else:
                    own += fresh(1)
                    cells[f"$pin_tie${stem}__{label}${len(own)}"] = make_cell(
                        "$pos", {"A": [bit], "Y": [own[-1]]}, {"A": "input", "Y": "output"}, A_SIGNED=0, A_WIDTH=1, Y_WIDTH=1)
            ports[f"{stem}__{label}"] = {"direction": "output", "bits": own}
            netnames[f"{stem}__{label}"] = {"hide_name": 0, "bits": own, "attributes": {}}
        del cells[name]
        macros += 1
    path.write_text(json.dumps(design))
    return len(gates), macros, sorted(ports)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("name")
    parser.add_argument("--patch", action="append", required=True, help="patch of the mutated copy, applied in order")
    parser.add_argument("--reference-patch", action="append", default=[],
                        help="patch of both copies, applied before the mutated copy's own")
    parser.add_argument("--top", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--limit", type=int, default=3600, help="seconds for the reachability search")
    parser.add_argument("--hold", action="append", default=[], help="NAME=VALUE of an input held in both copies")
    parser.add_argument("--parameter", action="append", default=[], help="NAME=VALUE of the mutated copy's top")
    parser.add_argument("--mask", action="append", default=[], help="OUTPUT=CONDITION: OUTPUT is compared where CONDITION is 1")
    parser.add_argument("--macro-reads", action="store_true",
                        help="model each macro's read register on a word shared by both copies, and compare writes and read addresses")
    parser.add_argument("sources", nargs="+")
    args = parser.parse_args()
    root = Path.cwd()

    # MUTATED COPY
    # A reference patch changes the original copy as well, for a proof in steps through a copy that
    # is shown equal to the original on its own.
    work = Path(args.work).resolve()
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    reference = work / "reference" if args.reference_patch else root
    copies = [(work, args.reference_patch + args.patch)]
    if args.reference_patch:
        copies.append((reference, args.reference_patch))
    for folder, patches in copies:
        shutil.copytree(root / "rtl", folder / "rtl")
        for patch in patches:
            if run(["patch", "-p1", "--batch", "--forward", "-d", str(folder), "-i", str((root / patch).resolve())],
                   folder / "patch.log", work):
                sys.exit(f"mutant-miter: {args.name}: {patch} does not apply, see {folder / 'patch.log'}")
    if all((reference / source).read_bytes() == (work / source).read_bytes() for source in args.sources):
        sys.exit(f"mutant-miter: {args.name}: {' '.join(args.patch)} changes none of the sources")
    (work / "stubs.v").write_text(STUBS)
    held = {name: int(value, 0) for name, value in (item.split("=", 1) for item in args.hold)}
    masks = dict(item.split("=", 1) for item in args.mask)

    # BOTH COPIES, FLAT
    shapes = {}
    for side, base in (("gold", reference), ("gate", work)):
        sources = " ".join(str(base / source) for source in args.sources)
        parameters = " ".join(f"-G {item}" for item in args.parameter) if side == "gate" else ""
        script = (f"read_slang --top {args.top} {parameters} {sources} {work / 'stubs.v'}; hierarchy -top {args.top}; proc; flatten; "
                  f"memory -nomap; memory_map; opt_clean; write_json {side}.json")
        if run(["yosys", "-q", "-p", script], work / f"{side}.log", work):
            sys.exit(f"mutant-miter: {args.name}: Yosys could not read the {side} copy, see {work / (side + '.log')}")
        shapes[side] = evert(work / f"{side}.json", args.top, held, masks, args.macro_reads)
    if shapes["gold"] != shapes["gate"]:
        sys.exit(f"mutant-miter: {args.name}: the copies differ in clock gates, macros or ports")
    gates, macros, _ = shapes["gold"]

    # MITER AND SEARCH
    (work / "miter.ys").write_text(MITER.format(top=args.top))
    if run(["yosys", "-q", "miter.ys"], work / "miter.log", work):
        sys.exit(f"mutant-miter: {args.name}: the miter could not be built, see {work / 'miter.log'}")
    commands = f"read_aiger miter.aig; print_stats; strash; scorr; print_stats; pdr -T {args.limit}; write_cex -n cex.txt"
    try:
        status = run(["yosys-abc", "-c", commands], work / "search.log", work)
    except OSError as error:
        sys.exit(f"mutant-miter: {args.name}: the search could not run: {error}")
    log = (work / "search.log").read_text()
    stats = re.findall(r"lat\s*=\s*(\d+)", log)
    result = [line.strip() for line in log.splitlines()
              if "Property proved" in line or "was asserted in frame" in line or "Property UNDECIDED" in line]

    # Where signal correspondence leaves no register, the search has nothing to do and reports the
    # miter undecided, so the combinational remainder goes to a SAT check instead.
    if not status and len(stats) > 1 and stats[1] == "0" and not any("asserted" in line for line in result):
        status = run(["yosys-abc", "-c", "read_aiger miter.aig; strash; scorr; print_stats; sat"], work / "remainder.log", work)
        remainder = (work / "remainder.log").read_text()
        if re.search(r"lat\s*=\s*0\b", remainder) and re.search(r"^UNSATISFIABLE", remainder, re.M):
            result.append("Property proved by signal correspondence (remainder UNSATISFIABLE)")
        else:
            result.append("remainder not shown UNSATISFIABLE, see remainder.log")
    summary = f"{result[-1] if result else 'no result'} ({stats[0] if stats else '?'} registers, "
    summary += f"{stats[1] if len(stats) > 1 else '?'} after signal correspondence; {gates} clock gates, {macros} macros)"
    print(f"mutant-miter: {args.name}: {summary}")
    if status or not result or "Property proved" not in result[-1]:
        sys.exit(f"mutant-miter: {args.name} FAILED: the mutant is not shown equal at the ports of {args.top}, see {work}")
    masked = "".join(f", {name} where {condition} is 1" for name, condition in masks.items())
    pins = (", macro writes and read addresses included" if args.macro_reads else ", macro pins included") if macros else ""
    print(f"mutant-miter: {args.name} equals the original at the ports of {args.top}{masked}{pins}")


if __name__ == "__main__":
    main()
