#!/usr/bin/env python3
"""Fan-in cones of the registers that a functional change alters, as a patch for a routed database.

The resynthesized netlist and the database's netlist are simulated side by side on the same random
values at every register output, input port and macro output. A register, macro input or output
port whose next value differs, that the solver can't prove equal, or that only the new netlist
has, is changed. The new netlist's cone of each changed register is written out down to
registers, ports and macros, and the layout script builds it into the database.
"""

import argparse
import fnmatch
import gzip
import hashlib
import random
import re
import subprocess
import sys
import tempfile
from pathlib import Path

WIDTH = 32768


def fail(message):
    sys.exit(f"cone patch: {message}")


# LIBRARIES
def read_lef_directions(paths):
    directions = {}
    for path in paths:
        macro = None
        pin = None
        for line in Path(path).read_text().splitlines():
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "MACRO":
                macro = fields[1]
                directions.setdefault(macro, {})
            elif fields[0] == "PIN" and macro:
                pin = fields[1]
            elif fields[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = fields[1].lower()
            elif fields[0] == "END" and len(fields) > 1 and fields[1] == macro:
                macro = None
    return directions


def read_liberty_functions(paths):
    functions = {}
    sequential = set()
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for chunk in re.split(r"\n\s*cell\s*\(", text)[1:]:
            name = chunk.split(")", 1)[0].strip().strip('"')
            if re.search(r"\b(ff|latch|statetable|clock_gating_integrated_cell)\b\s*[(:]", chunk):
                sequential.add(name)
                continue
            cell = {}
            for pin_chunk in re.split(r"\n\s*pin\s*\(", chunk)[1:]:
                pin = pin_chunk.split(")", 1)[0].strip().strip('"')
                match = re.search(r'\n\s*function\s*:\s*"([^"]*)"', pin_chunk)
                if match:
                    cell[pin] = match.group(1)
            if cell:
                functions[name] = cell
    return functions, sequential


def compile_function(expression):
    text = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    names = sorted(set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", text)))
    for constant, value in (("1", "MASK"), ("0", "0")):
        if text.strip() == constant:
            text = value
    code = compile(text, expression, "eval")
    return names, code


# NETLISTS
class Netlist:
    def __init__(self, path, top):
        text = Path(path).read_text()
        start = re.search(r"\bmodule\s+" + re.escape(top) + r"\b", text)
        if not start:
            fail(f"no module {top} in {path}")
        body = text[start.end():text.index("endmodule", start.end())]
        self.inputs = []
        self.outputs = []
        self.cells = {}
        for statement in body.split(";"):
            statement = statement.strip()
            declaration = re.match(r"(input|output|inout)\s+(\[(\d+):(\d+)\]\s*)?(.+)$", statement, re.S)
            if declaration:
                kind, _, high, low, names = declaration.groups()
                for name in names.split(","):
                    name = name.strip()
                    bits = [name] if high is None else [f"{name}[{i}]" for i in range(min(int(high), int(low)), max(int(high), int(low)) + 1)]
                    (self.inputs if kind == "input" else self.outputs).extend(bits)
                continue
            instance = re.match(r"([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)\)$", statement, re.S)
            if instance and instance.group(1) not in ("wire", "module", "assign"):
                master, name, pins = instance.groups()
                self.cells[name.lstrip("\\")] = (master, parse_connections(pins + " "))
            elif statement.startswith("assign"):
                fail(f"assign statements are not handled: {statement[:80]}")


def parse_connections(text):
    connections = {}
    for pin, value in re.findall(r"\.([A-Za-z0-9_\[\]]+)\s*\(\s*(\{[^{}]*\}|\\\S+\s|[^()\s]*)\s*\)", text):
        if value.startswith("{"):
            bits = [bit.strip() for bit in value[1:-1].split(",")]
            for index, bit in enumerate(bits):
                connections[f"{pin}[{len(bits) - 1 - index}]"] = bit.lstrip("\\")
        elif value:
            connections[pin] = value.strip().lstrip("\\")
    return connections


def boundary_value(key):
    seed = int.from_bytes(hashlib.sha256(key.encode()).digest()[:8], "little")
    return random.Random(seed).getrandbits(WIDTH)


class Design:
    def __init__(self, netlist, directions, functions, sequential):
        self.netlist = netlist
        self.functions = functions
        self.sequential = sequential
        self.driver = {}
        self.loads = {}
        self.registers = {}
        self.endpoints = {}
        self.boundary = {}
        for port in netlist.inputs:
            self.boundary[port] = f"port:{port}"
        for name, (master, connections) in netlist.cells.items():
            pins = directions.get(master)
            if pins is None:
                fail(f"no LEF for {master}")
            for pin, net in connections.items():
                direction = pins.get(pin)
                if direction is None:
                    fail(f"{master} has no pin {pin}")
                if direction == "output":
                    if net in self.driver:
                        fail(f"net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
            kind = self.kind(master)
            if kind == "register":
                self.registers[name] = (master, connections)
                for pin, net in connections.items():
                    if pins[pin] == "output":
                        self.boundary[net] = f"reg:{name}:{pin}"
                if "D" in connections:
                    self.endpoints[f"reg:{name}:D"] = connections["D"]
            elif kind in ("macro", "gate"):
                for pin, net in connections.items():
                    if pins[pin] == "output":
                        self.boundary[net] = f"{kind}:{name}:{pin}"
                    elif not pin.startswith(("clk", "CLK")):
                        self.endpoints[f"{kind}:{name}:{pin}"] = net
        for port in netlist.outputs:
            self.endpoints[f"port:{port}"] = port
        self.values = {}

    def kind(self, master):
        if master in self.functions:
            return "logic"
        if master in self.sequential:
            return "gate" if master.startswith("ICG") else "register"
        return "macro"

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current in self.boundary:
                self.values[current] = boundary_value(self.boundary[current])
                stack.pop()
                continue
            if current not in self.driver:
                self.values[current] = boundary_value(f"undriven:{current}")
                stack.pop()
                continue
            name, pin = self.driver[current]
            master, connections = self.netlist.cells[name]
            names, code = self.compiled(master, pin)
            unconnected = [n for n in names if n not in connections]
            if unconnected:
                fail(f"{master} {name} has no net on {', '.join(unconnected)}")
            missing = [connections[n] for n in names if connections[n] not in self.values]
            if missing:
                stack.extend(missing)
                continue
            scope = {n: self.values[connections[n]] for n in names}
            scope["MASK"] = (1 << WIDTH) - 1
            self.values[current] = eval(code, {}, scope) & ((1 << WIDTH) - 1)
            stack.pop()
        return self.values[net]

    def compiled(self, master, pin):
        cache = self.__dict__.setdefault("_compiled", {})
        key = (master, pin)
        if key not in cache:
            cache[key] = compile_function(self.functions[master][pin])
        return cache[key]


# PROOF
def smt_expression(expression, operand):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[()!*+01]", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return f"(not {primary()})"
        if token == "(":
            inner = disjunction()
            if take() != ")":
                fail(f"unbalanced function {expression}")
            return inner
        if token in ("0", "1"):
            return "true" if token == "1" else "false"
        return operand(token)

    def conjunction():
        terms = [primary()]
        while peek() == "*":
            take()
            terms.append(primary())
        return terms[0] if len(terms) == 1 else f"(and {' '.join(terms)})"

    def disjunction():
        terms = [conjunction()]
        while peek() == "+":
            take()
            terms.append(conjunction())
        return terms[0] if len(terms) == 1 else f"(or {' '.join(terms)})"

    result = disjunction()
    if position != len(tokens):
        fail(f"unparsed function {expression}")
    return result


def prove_equal(new, old, keys, solver, seconds):
    """Endpoint keys whose next values the solver proves equal in both netlists."""
    lines = [f"(set-option :timeout {int(seconds * 1000)})"]
    symbols = {}

    def symbol(design, prefix, net):
        if design.boundary.get(net):
            key = ("boundary", design.boundary[net])
        else:
            key = (prefix, net)
        if key in symbols:
            return symbols[key]
        stack = [net]
        while stack:
            current = stack[-1]
            current_key = ("boundary", design.boundary[current]) if current in design.boundary else (prefix, current)
            if current_key in symbols:
                stack.pop()
                continue
            name = f"s{len(symbols)}"
            if current in design.boundary or current not in design.driver:
                lines.append(f"(declare-const {name} Bool)")
                symbols[current_key] = name
                stack.pop()
                continue
            cell, pin = design.driver[current]
            master, connections = design.netlist.cells[cell]
            inputs = [connections[n] for n in design.compiled(master, pin)[0]]
            pending = [n for n in inputs
                       if (("boundary", design.boundary[n]) if n in design.boundary else (prefix, n)) not in symbols]
            if pending:
                stack.extend(pending)
                continue

            def operand(token):
                net_name = connections[token]
                return symbols[("boundary", design.boundary[net_name]) if net_name in design.boundary else (prefix, net_name)]

            lines.append(f"(define-fun {name} () Bool {smt_expression(design.functions[master][pin], operand)})")
            symbols[current_key] = name
            stack.pop()
        return symbols[key]

    for key in keys:
        left = symbol(new, "new", new.endpoints[key])
        right = symbol(old, "old", old.endpoints[key])
        lines += ["(push 1)", f"(assert (not (= {left} {right})))", "(check-sat)", "(pop 1)"]
    with tempfile.NamedTemporaryFile("w", suffix=".smt2", delete=False) as handle:
        handle.write("\n".join(lines) + "\n")
        path = handle.name
    result = subprocess.run([solver, "-smt2", path], capture_output=True, text=True)
    Path(path).unlink()
    answers = result.stdout.split()
    if len(answers) != len(keys) or any(answer not in ("sat", "unsat", "unknown") for answer in answers):
        fail(f"the solver gave {len(answers)} answers for {len(keys)} endpoints: {result.stderr[:200]}")
    return {key for key, answer in zip(keys, answers) if answer == "unsat"}


# CONES
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--new", required=True, help="resynthesized netlist")
    parser.add_argument("--old", required=True, help="netlist of the start database")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--ignore", action="append", default=[],
                        help="endpoint pattern that scan insertion changes, such as macro:*:scan_in*")
    parser.add_argument("--solver", default="z3", help="SMT-LIB 2 solver")
    parser.add_argument("--seconds", type=float, default=20.0, help="time limit of each proof")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    directions = read_lef_directions(args.lef)
    functions, sequential = read_liberty_functions(args.liberty)
    new = Design(Netlist(args.new, args.top), directions, functions, sequential)
    old = Design(Netlist(args.old, args.top), directions, functions, sequential)

    # CHANGED ENDPOINTS
    changed = []
    added = []
    alike = []
    for key, net in sorted(new.endpoints.items()):
        if any(fnmatch.fnmatchcase(key, pattern) for pattern in args.ignore):
            continue
        if key not in old.endpoints:
            added.append(key)
        elif new.value(net) != old.value(old.endpoints[key]):
            changed.append(key)
        else:
            alike.append(key)
    # Random values rarely meet a wide decode, such as a register address, so an endpoint is
    # unchanged only where the solver proves it. An undecided one is taken as changed, which
    # costs cells but never function.
    proved = prove_equal(new, old, alike, args.solver, args.seconds)
    changed += [key for key in alike if key not in proved]
    gone = [key for key in old.endpoints if key not in new.endpoints
            and not any(fnmatch.fnmatchcase(key, pattern) for pattern in args.ignore)]
    new_registers = sorted({key.split(":")[1] for key in added if key.startswith("reg:")})
    other = [key for key in changed + added if not key.startswith("reg:")]
    if gone:
        fail(f"{len(gone)} endpoints of the database are gone, such as {gone[:5]}; removing registers is not handled")
    if other:
        fail(f"changed endpoints other than registers are not handled: {other[:5]}")
    changed_registers = sorted({key.split(":")[1] for key in changed})

    # CONE OF EACH CHANGED OR NEW REGISTER
    cells = {}
    nets = set()
    pins = []

    def reference(net):
        if net in new.boundary:
            kind, *rest = new.boundary[net].split(":")
            if kind == "reg" and rest[0] in new_registers:
                nets.add(net)
                return ["new", net]
            return [kind] + rest
        nets.add(net)
        return ["new", net]

    def take_cone(net):
        stack = [net]
        while stack:
            current = stack.pop()
            ref = reference(current)
            if ref[0] != "new" or current not in new.driver or current in new.boundary:
                continue
            name, _ = new.driver[current]
            if name in cells:
                continue
            master, connections = new.netlist.cells[name]
            cells[name] = master
            for pin, pin_net in connections.items():
                pins.append([name, pin, reference(pin_net)])
                if directions[master][pin] != "output":
                    stack.append(pin_net)

    endpoints = []
    for register in changed_registers + new_registers:
        d_net = new.registers[register][1]["D"]
        ref = reference(d_net)
        if ref[0] == "new":
            take_cone(d_net)
        endpoints.append([register, ref])

    # NEW REGISTERS
    registers = []
    for register in new_registers:
        master, connections = new.registers[register]
        clock = connections.get("CLK")
        peers = sorted(name for name, (_, other_connections) in new.registers.items()
                       if other_connections.get("CLK") == clock and name in old.registers)
        if not peers:
            fail(f"no register of the database shares the clock of {register}")
        output = {pin: net for pin, net in connections.items() if directions[master][pin] == "output"}
        for pin, net in output.items():
            nets.add(net)
            for load, load_pin in new.loads.get(net, []):
                if load in cells or load in new_registers:
                    continue
                fail(f"new register {register} drives {load}/{load_pin} outside the taken cones")
        registers.append([register, master, output, peers])

    # PATCH
    def tcl(item):
        if isinstance(item, (list, tuple)):
            return "{" + " ".join(tcl(part) for part in item) + "}"
        if isinstance(item, dict):
            return "{" + " ".join(f"{tcl(k)} {tcl(v)}" for k, v in item.items()) + "}"
        text = str(item)
        return "{" + text + "}" if re.search(r"[\s\[\]$\\{}\"]", text) or not text else text

    lines = [f"# Generated by eco/cone_patch.py from {args.new} and {args.old}; not edited by hand"]
    lines.append("set eco_patch_cells {")
    lines += [f"    {tcl([name, master])}" for name, master in sorted(cells.items())]
    lines.append("}")
    lines.append("set eco_patch_nets {")
    lines += [f"    {tcl(net)}" for net in sorted(nets)]
    lines.append("}")
    lines.append("set eco_patch_pins {")
    lines += [f"    {tcl(pin)}" for pin in pins]
    lines.append("}")
    lines.append("set eco_patch_registers {")
    lines += [f"    {tcl(register)}" for register in registers]
    lines.append("}")
    lines.append("set eco_patch_endpoints {")
    lines += [f"    {tcl(endpoint)}" for endpoint in endpoints]
    lines.append("}")
    Path(args.out).write_text("\n".join(lines) + "\n")

    report = [
        f"endpoints compared   {len(new.endpoints)} of the new netlist, {len(old.endpoints)} of the database",
        f"changed registers    {len(changed_registers)}",
        f"new registers        {len(new_registers)}",
        f"cone cells           {len(cells)}",
        f"cone nets            {len(nets)}",
    ]
    report += [f"changed  {name}" for name in changed_registers]
    report += [f"new      {name}" for name in new_registers]
    Path(args.report).write_text("\n".join(report) + "\n")
    print("\n".join(report[:5]))


if __name__ == "__main__":
    main()
