#!/usr/bin/env python3

import argparse
import gzip
import re
import subprocess
import sys
import time
import tomllib
from fnmatch import fnmatchcase
from pathlib import Path

failures = []


def stop(message):
    print(f"GLITCH FAIL: {message}")
    sys.exit(1)


# LIBERTY
ATTRIBUTE = re.compile(r'\s*([A-Za-z_][A-Za-z0-9_]*)\s*:\s*("(?:[^"\\]|\\.)*"|[^;{}]*?)\s*(?:;|$)')
HEADER = re.compile(r'\s*([A-Za-z_][A-Za-z0-9_]*)\s*\(([^{};]*?)\)\s*\{')
COMPLEX = re.compile(r'\s*([A-Za-z_][A-Za-z0-9_]*)\s*\((?:[^()"]|"[^"]*")*\)\s*;')
KEPT_GROUPS = {"cell", "pin", "bus", "ff", "latch", "statetable", "test_cell"}


def liberty_lines(handle):
    pending = ""
    comment = False
    for line in handle:
        kept = ""
        while line:
            if comment:
                end = line.find("*/")
                if end < 0:
                    line = ""
                else:
                    comment = False
                    line = line[end + 2:]
            else:
                start = line.find("/*")
                if start < 0:
                    kept += line
                    line = ""
                else:
                    kept += line[:start] + " "
                    comment = True
                    line = line[start + 2:]
        kept = kept.rstrip()
        if kept.endswith("\\"):
            pending += kept[:-1] + " "
            continue
        yield pending + kept
        pending = ""
    if pending:
        yield pending


def read_liberty(paths):
    cells = {}
    for path in paths:
        path = Path(path)
        if not path.is_file():
            stop(f"no Liberty file {path}")
        opener = gzip.open if path.suffix == ".gz" else open
        stack = []
        cell = None
        with opener(path, "rt") as handle:
            for number, line in enumerate(liberty_lines(handle), 1):
                text = line
                kept = not stack or stack[-1][0] in KEPT_GROUPS or stack[-1][0] == "library"
                if not kept and "{" not in text and "}" not in text:
                    continue
                while text.strip():
                    header = HEADER.match(text)
                    if header:
                        group, name = header.group(1), header.group(2).strip()
                        record = {}
                        if group == "cell" and len(stack) == 1:
                            cell = {"pins": {}, "groups": [], "attributes": {}}
                            name = name.strip('"')
                            if name not in cells:
                                cells[name] = cell
                            record = cell["attributes"]
                        elif cell is not None and group in ("pin", "bus") and stack[-1][0] == "cell":
                            name = name.strip('"')
                            record = cell["pins"].setdefault(name, {})
                        elif cell is not None and group == "pin" and stack[-1][0] == "bus":
                            name = name.strip('"')
                            record = cell["pins"].setdefault(name, dict(stack[-1][2]))
                        elif cell is not None and group in ("ff", "latch", "statetable") and stack[-1][0] == "cell":
                            record = {"group": group, "names": [part.strip().strip('"') for part in name.split(",")]}
                            cell["groups"].append(record)
                        stack.append((group, name, record))
                        text = text[header.end():]
                        continue
                    attribute = ATTRIBUTE.match(text)
                    if attribute:
                        if stack and stack[-1][0] in KEPT_GROUPS:
                            stack[-1][2][attribute.group(1)] = attribute.group(2).strip().strip('"')
                        text = text[attribute.end():]
                        continue
                    close = re.match(r"\s*\}", text)
                    if close:
                        if not stack:
                            stop(f"{path}:{number}: unbalanced brace")
                        group, _, _ = stack.pop()
                        if group == "cell" and len(stack) == 1:
                            cell = None
                        text = text[close.end():]
                        continue
                    complex_attribute = COMPLEX.match(text)
                    if complex_attribute:
                        text = text[complex_attribute.end():]
                        continue
                    if kept:
                        stop(f"{path}:{number}: unparsed Liberty line: {line.strip()[:100]}")
                    break
        if stack:
            stop(f"{path}: {len(stack)} groups left open")
    return cells


# BOOLEAN FUNCTIONS
def parse_function(expression):
    """Liberty function as a tree: ('var', name), ('const', bit), ('not', e), ('and'|'or'|'xor', [e])."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[()!*+^&|'01]|\S", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take() if peek() else None
        if token == "!":
            return ("not", primary())
        if token == "(":
            inner = disjunction()
            if take() != ")":
                raise ValueError(expression)
            node = inner
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token and re.match(r"[A-Za-z_]", token):
            node = ("var", token)
        else:
            raise ValueError(expression)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def exclusive():
        terms = [primary()]
        while peek() == "^":
            take()
            terms.append(primary())
        return terms[0] if len(terms) == 1 else ("xor", terms)

    def conjunction():
        terms = [exclusive()]
        while peek() in ("*", "&"):
            take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else ("and", terms)

    def disjunction():
        terms = [conjunction()]
        while peek() in ("+", "|"):
            take()
            terms.append(conjunction())
        return terms[0] if len(terms) == 1 else ("or", terms)

    tree = disjunction()
    if position != len(tokens):
        raise ValueError(expression)
    return tree


def variables(tree):
    if tree[0] == "var":
        return {tree[1]}
    if tree[0] == "const":
        return set()
    if tree[0] == "not":
        return variables(tree[1])
    return set().union(*(variables(term) for term in tree[1]))


def ternary(tree, value):
    """Structural ternary value of a function (0, 1 or None for X); value maps a name to its value."""
    kind = tree[0]
    if kind == "var":
        return value(tree[1])
    if kind == "const":
        return tree[1]
    if kind == "not":
        inner = ternary(tree[1], value)
        return None if inner is None else 1 - inner
    values = [ternary(term, value) for term in tree[1]]
    if kind == "and":
        return 0 if 0 in values else (None if None in values else 1)
    if kind == "or":
        return 1 if 1 in values else (None if None in values else 0)
    if None in values:
        return None
    return sum(values) % 2


def dual_rail(tree, rail):
    """SMT-LIB terms (may be 1, may be 0) of a function; rail maps a name to its pair."""
    kind = tree[0]
    if kind == "var":
        return rail(tree[1])
    if kind == "const":
        return ("true", "false") if tree[1] else ("false", "true")
    if kind == "not":
        high, low = dual_rail(tree[1], rail)
        return low, high
    pairs = [dual_rail(term, rail) for term in tree[1]]
    highs = " ".join(pair[0] for pair in pairs)
    lows = " ".join(pair[1] for pair in pairs)
    if kind == "and":
        return f"(and {highs})", f"(or {lows})"
    if kind == "or":
        return f"(or {highs})", f"(and {lows})"
    high, low = pairs[0]
    for other_high, other_low in pairs[1:]:
        high, low = (f"(or (and {high} {other_low}) (and {low} {other_high}))",
                     f"(or (and {high} {other_high}) (and {low} {other_low}))")
    return high, low


# CELL MODELS
class ModelError(Exception):
    pass


class Model:

    def __init__(self, name, cell):
        self.problem = None
        try:
            self.read(name, cell)
        except ModelError as error:
            self.kind = "unknown"
            self.problem = str(error)

    def read(self, name, cell):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.clock_pins = []
        self.kind = None
        self.next_state = None
        self.state = None
        self.enable_pins = []
        for pin, attributes in cell["pins"].items():
            direction = attributes.get("direction")
            if direction:
                self.directions[pin] = direction
            if attributes.get("clock") == "true":
                self.clock_pins.append(pin)
        attributes = cell["attributes"]
        groups = cell["groups"]
        outputs = [pin for pin, direction in self.directions.items() if direction == "output"]
        try:
            for pin in outputs:
                if "function" in cell["pins"][pin]:
                    self.functions[pin] = parse_function(cell["pins"][pin]["function"])
        except ValueError as error:
            raise ModelError(f"{name}: unparsed function {error}")
        if "clock_gating_integrated_cell" in attributes:
            self.clock_gate(cell, attributes["clock_gating_integrated_cell"])
        elif any(group["group"] == "ff" for group in groups):
            self.flop(cell, groups)
        elif groups:
            self.kind = "unknown"
        elif outputs and all(pin in self.functions for pin in outputs):
            self.kind = "logic"
        elif self.clock_pins:
            self.kind = "macro"
        else:
            self.kind = "unknown"

    def clock_gate(self, cell, style):
        if style != "latch_posedge_precontrol":
            raise ModelError(f"{self.name}: clock gate style {style} is not handled")
        pins = cell["pins"]
        self.clock_pins = [pin for pin, a in pins.items() if a.get("clock_gate_clock_pin") == "true"]
        self.enable_pins = [pin for pin, a in pins.items() if a.get("clock_gate_enable_pin") == "true"]
        self.enable_pins += [pin for pin, a in pins.items() if a.get("clock_gate_test_pin") == "true"]
        outputs = [pin for pin, a in pins.items() if a.get("clock_gate_out_pin") == "true"]
        if len(self.clock_pins) != 1 or not self.enable_pins or len(outputs) != 1:
            raise ModelError(f"{self.name}: clock gate pins not found")
        # Precontrol: the latch is open while the clock is low and passes the OR of enable and test.
        table = next((g for g in cell["groups"] if g["group"] == "statetable"), None)
        if table is None or "table" not in table:
            raise ModelError(f"{self.name}: clock gate without a state table")
        inputs = table["names"][0].split()
        for row in table["table"].split(","):
            fields = row.split(":")
            if len(fields) != 3:
                raise ModelError(f"{self.name}: unparsed state table row {row}")
            levels = dict(zip(inputs, fields[0].split()))
            result = fields[2].strip()
            if levels[self.clock_pins[0]] == "H":
                if result != "N":
                    raise ModelError(f"{self.name}: latch not closed while the clock is high")
                continue
            wanted = "H" if any(levels[pin] == "H" for pin in self.enable_pins) else "L"
            if result != wanted:
                raise ModelError(f"{self.name}: state table row {row.strip()} is not enable OR test")
        self.kind = "gate"
        self.next_state = ("or", [("var", pin) for pin in self.enable_pins])

    def flop(self, cell, groups):
        if len(groups) != 1:
            raise ModelError(f"{self.name}: more than one state group")
        group = groups[0]
        if any(key in group for key in ("clear", "preset")):
            raise ModelError(f"{self.name}: asynchronous set or reset is not handled")
        clocked_on = group.get("clocked_on", "")
        if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", clocked_on):
            raise ModelError(f"{self.name}: clock {clocked_on!r} is not handled")
        self.clock_pins = [clocked_on]
        try:
            self.next_state = parse_function(group["next_state"])
        except (KeyError, ValueError):
            raise ModelError(f"{self.name}: unparsed next state")
        self.state = group["names"]
        self.kind = "register"

    def register_outputs(self, stored):
        """Output values of a register that holds stored at its data pin's value, scan enable 0."""
        values = {}
        for bit in (0, 1):
            states = set()
            for scan_in in (0, 1):
                scope = {"D": bit, "SE": 0, "SI": scan_in}
                state = ternary(self.next_state, lambda name: scope.get(name))
                if state is None:
                    raise ModelError(f"{self.name}: next state with D={bit} and SE=0 is not defined")
                states.add(state)
            if len(states) != 1:
                raise ModelError(f"{self.name}: next state depends on SI with SE=0")
            state = states.pop()
            scope = {self.state[0]: state, self.state[1]: 1 - state}
            values[bit] = {pin: ternary(tree, lambda name: scope.get(name)) for pin, tree in self.functions.items()}
        return values[stored]


# NETLIST
TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|(\\\S+)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+)|([()\[\]{},;.:])|(.)", re.S)


class Netlist:
    def __init__(self, path, top):
        path = Path(path)
        if not path.is_file():
            stop(f"no netlist {path}")
        tokens = []
        for match in TOKEN.finditer(path.read_text()):
            escaped, constant, name, number, mark, other = match.groups()
            if other is not None:
                line = match.string.count("\n", 0, match.start()) + 1
                stop(f"{path}:{line}: unparsed character {other!r}")
            if escaped:
                tokens.append(("name", escaped[1:]))
            elif constant:
                tokens.append(("const", constant))
            elif name:
                tokens.append(("name", name))
            elif number:
                tokens.append(("number", number))
            elif mark:
                tokens.append(("mark", mark))
        self.path = path
        self.tokens = tokens
        self.position = 0
        self.ports = {}
        self.widths = {}
        self.cells = {}
        self.parse(top)

    def take(self, kind=None, text=None):
        if self.position >= len(self.tokens):
            stop(f"{self.path}: unexpected end")
        token = self.tokens[self.position]
        if (kind and token[0] != kind) or (text and token[1] != text):
            context = " ".join(t[1] for t in self.tokens[max(0, self.position - 6):self.position + 6])
            stop(f"{self.path}: unparsed statement near '{context}'")
        self.position += 1
        return token[1]

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else (None, None)

    def parse(self, top):
        found = False
        while self.position < len(self.tokens):
            self.take("name", "module")
            name = self.take("name")
            if name != top:
                stop(f"{self.path}: module {name} beside {top} is not handled")
            found = True
            self.take("mark", "(")
            while self.peek()[1] != ")":
                self.take("name")
                if self.peek()[1] == ",":
                    self.take()
            self.take("mark", ")")
            self.take("mark", ";")
            while self.peek()[1] != "endmodule":
                self.statement()
            self.take("name", "endmodule")
        if not found:
            stop(f"{self.path}: no module {top}")

    def statement(self):
        keyword = self.take("name")
        if keyword in ("input", "output", "inout", "wire"):
            high = low = None
            if self.peek()[1] == "[":
                self.take()
                high = int(self.take("number"))
                self.take("mark", ":")
                low = int(self.take("number"))
                self.take("mark", "]")
            while True:
                name = self.take("name")
                self.widths[name] = (high, low)
                if keyword != "wire":
                    for bit in self.bits(name):
                        self.ports[bit] = keyword
                if self.take("mark") == ";":
                    break
            return
        if keyword in ("assign", "reg", "supply0", "supply1", "tri"):
            stop(f"{self.path}: '{keyword}' statements are not handled")
        instance = self.take("name")
        self.take("mark", "(")
        connections = {}
        while self.peek()[1] != ")":
            self.take("mark", ".")
            pin = self.take("name")
            self.take("mark", "(")
            nets = []
            if self.peek()[1] == "{":
                self.take()
                while True:
                    nets.extend(self.reference())
                    if self.take("mark") == "}":
                        break
            elif self.peek()[1] != ")":
                nets = self.reference()
            self.take("mark", ")")
            if len(nets) == 1:
                connections[pin] = nets[0]
            else:
                for index, net in enumerate(nets):
                    connections[f"{pin}[{len(nets) - 1 - index}]"] = net
            if self.peek()[1] == ",":
                self.take()
        self.take("mark", ")")
        self.take("mark", ";")
        if instance in self.cells:
            stop(f"{self.path}: instance {instance} twice")
        self.cells[instance] = (keyword, connections)

    def bits(self, name):
        high, low = self.widths.get(name, (None, None))
        if high is None:
            return [name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def reference(self):
        kind, text = self.peek()
        if kind == "const":
            self.take()
            width, value = text.split("'")
            base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
            number = int(value[1:].replace("_", ""), base)
            return [f"1'b{(number >> index) & 1}" for index in reversed(range(int(width)))]
        name = self.take("name")
        if self.peek()[1] == "[":
            self.take()
            index = self.take("number")
            self.take("mark", "]")
            return [f"{name}[{index}]"]
        return self.bits(name)


# DESIGN
def base_name(instance):
    """RTL register name of a flop instance: the bit index and the synthesis suffix dropped."""
    name = instance.split("$")[0]
    return re.sub(r"\[\d+\]$", "", name)


class Design:
    def __init__(self, netlist, models):
        self.netlist = netlist
        self.models = models
        self.driver = {}
        self.kinds = {}
        unknown = sorted({master for master, _ in netlist.cells.values()
                          if master not in models or models[master].kind == "unknown"})
        if unknown:
            reasons = [models[m].problem or f"{m} is not a cell the check can model" if m in models else f"no Liberty cell {m}"
                       for m in unknown[:10]]
            stop(f"cells without a usable Liberty model: {'; '.join(reasons)}")
        for port, direction in netlist.ports.items():
            if direction == "input":
                self.driver[port] = ("port", port)
            elif direction == "inout":
                stop(f"inout port {port} is not handled")
        for instance, (master, connections) in netlist.cells.items():
            model = models[master]
            self.kinds[instance] = model.kind
            for pin, net in connections.items():
                direction = model.directions.get(pin) or model.directions.get(pin.split("[")[0])
                if direction is None:
                    stop(f"{master} has no pin {pin} ({instance})")
                if direction == "output":
                    if net in self.driver:
                        stop(f"net {net} has two drivers")
                    if net.startswith("1'b"):
                        stop(f"{instance}.{pin} drives a constant")
                    self.driver[net] = (instance, pin)
                elif direction != "input":
                    stop(f"{master} pin {pin} is {direction}")
            if model.kind == "logic":
                for pin, tree in model.functions.items():
                    if pin in connections:
                        missing = [name for name in variables(tree) if name not in connections]
                        if missing:
                            stop(f"{instance} ({master}) has no net on {', '.join(missing)}")

    def master(self, instance):
        return self.models[self.netlist.cells[instance][0]]

    def pins(self, instance):
        return self.netlist.cells[instance][1]

    # CLOCKS
    def clock_root(self, instance, pin):
        """Clock port and inversion behind a clock pin, through buffers, inverters and clock gates."""
        net = self.pins(instance).get(pin)
        inverted = False
        path = []
        for _ in range(1000):
            if net is None or net not in self.driver:
                stop(f"clock of {instance}.{pin} is undriven at {net}")
            source, source_pin = self.driver[net]
            if source == "port":
                return source_pin, inverted, path
            model = self.master(source)
            path.append(source)
            if model.kind == "gate":
                net = self.pins(source)[model.clock_pins[0]]
                continue
            tree = model.functions.get(source_pin) if model.kind == "logic" else None
            # A clock tied to a constant, as on a spare flop, never samples: a domain of its own.
            if tree is not None and not variables(tree):
                return "tied", inverted, path
            if tree is not None and len(variables(tree)) == 1:
                name = variables(tree).pop()
                low, high = ternary(tree, lambda _: 0), ternary(tree, lambda _: 1)
                if low != high:
                    inverted ^= low == 1
                    net = self.pins(source)[name]
                    continue
            stop(f"clock of {instance}.{pin} passes {source} ({model.name}), which is not a buffer, inverter or clock gate")
        stop(f"clock of {instance}.{pin} loops")

    def domains(self):
        self.domain = {}
        self.inverted = {}
        for instance in self.netlist.cells:
            kind = self.kinds[instance]
            if kind == "logic":
                continue
            model = self.master(instance)
            clocks = [pin for pin in model.clock_pins if pin in self.pins(instance)]
            if len(clocks) != 1:
                stop(f"{instance} ({model.name}) has {len(clocks)} connected clock pins")
            root, inverted, _ = self.clock_root(instance, clocks[0])
            self.domain[instance] = root
            self.inverted[instance] = inverted
        return sorted(set(self.domain.values()))

    # ENDPOINTS
    def endpoint_pins(self, instance):
        """Pins that a register, clock gate or macro samples, with the function that combines them."""
        model = self.master(instance)
        if model.kind in ("register", "gate"):
            return model.next_state, sorted(variables(model.next_state))
        pins = [pin for pin, net in self.pins(instance).items()
                if (model.directions.get(pin) or model.directions.get(pin.split("[")[0])) == "input"
                and pin not in model.clock_pins]
        return None, pins

    def source_nets(self, net):
        if net.startswith("1'b"):
            return ("const", int(net[-1]))
        if net not in self.driver:
            return ("undriven", net)
        source, pin = self.driver[net]
        if source == "port":
            return ("port", pin)
        if self.kinds[source] == "logic":
            return None
        return ("state", source, pin)

    def fanin_cells(self, net):
        instance, pin = self.driver[net]
        model = self.master(instance)
        tree = model.functions[pin]
        return instance, tree, {name: self.pins(instance)[name] for name in variables(tree)}

    def constants(self, fixed):
        """Ternary value of every net with the fixed ports set and everything else X."""
        values = {}

        def value(net):
            stack = [net]
            while stack:
                current = stack[-1]
                if current in values:
                    stack.pop()
                    continue
                source = self.source_nets(current)
                if source is not None:
                    if source[0] == "const":
                        values[current] = source[1]
                    elif source[0] == "port":
                        values[current] = fixed.get(source[1])
                    else:
                        values[current] = None
                    stack.pop()
                    continue
                _, tree, inputs = self.fanin_cells(current)
                pending = [n for n in inputs.values() if n not in values]
                if pending:
                    stack.extend(pending)
                    continue
                values[current] = ternary(tree, lambda name: values[inputs[name]])
                stack.pop()
            return values[net]

        return value

    def domain_masks(self, bits):
        """Bit mask of the source domains in the combinational fan-in of every net."""
        masks = {}

        def mask(net):
            stack = [net]
            while stack:
                current = stack[-1]
                if current in masks:
                    stack.pop()
                    continue
                source = self.source_nets(current)
                if source is not None:
                    masks[current] = bits[self.domain[source[1]]] if source[0] == "state" else 0
                    stack.pop()
                    continue
                _, _, inputs = self.fanin_cells(current)
                pending = [n for n in inputs.values() if n not in masks]
                if pending:
                    stack.extend(pending)
                    continue
                result = 0
                for n in inputs.values():
                    result |= masks[n]
                masks[current] = result
                stack.pop()
            return masks[net]

        return mask

    def cone(self, nets):
        cells = set()
        sources = set()
        seen = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            source = self.source_nets(net)
            if source is not None:
                sources.add(net)
                continue
            instance, _, inputs = self.fanin_cells(net)
            cells.add(instance)
            stack.extend(inputs.values())
        return seen, sources


# SOLVER
class Solver:
    def __init__(self, command, seconds, folder):
        self.command = command
        self.seconds = seconds
        self.folder = folder
        self.runs = 0

    def run(self, script, expected, name):
        path = self.folder / f"{name}.smt2"
        path.write_text(script)
        self.runs += 1
        try:
            result = subprocess.run([self.command, "-smt2", str(path)], capture_output=True, text=True,
                                    timeout=self.seconds * max(expected, 1) + 60)
        except FileNotFoundError:
            stop(f"no solver {self.command}")
        except subprocess.TimeoutExpired:
            stop(f"the solver ran out of time on {path}")
        return result.stdout, result.stderr


# CHECK
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--config", required=True, help="sign-off configuration with the [[crossing]] entries")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--qualifier", action="append", default=[],
                        help="DOMAIN:REGISTER=VALUE,...: the values at which the domain's qualifier is active")
    parser.add_argument("--constant", action="append", default=[], help="PORT=VALUE held in function mode")
    parser.add_argument("--solver", default="z3")
    parser.add_argument("--seconds", type=float, default=60.0, help="time limit of each query")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    started = time.time()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for stale in out.glob("*.smt2"):
        stale.unlink()
    lines = []

    def say(text=""):
        lines.append(text)
        print(text)

    # INPUTS
    config_path = Path(args.config)
    if not config_path.is_file():
        stop(f"no configuration {config_path}")
    crossings = tomllib.loads(config_path.read_text()).get("crossing", [])
    constants = {}
    for item in args.constant:
        port, _, value = item.partition("=")
        if value not in ("0", "1"):
            stop(f"constant {item} is not PORT=0 or PORT=1")
        constants[port] = int(value)
    qualifiers = {}
    for item in args.qualifier:
        domain, _, terms = item.partition(":")
        qualifiers[domain] = []
        for term in terms.split(","):
            register, _, value = term.partition("=")
            if value not in ("0", "1"):
                stop(f"qualifier term {term} is not REGISTER=0 or REGISTER=1")
            qualifiers[domain].append((register.strip(), int(value)))

    models = {name: Model(name, cell) for name, cell in read_liberty(args.liberty).items()}
    netlist = Netlist(args.netlist, args.top)
    design = Design(netlist, models)
    for port in constants:
        if netlist.ports.get(port) != "input":
            stop(f"constant {port} is not an input port")
    say(f"netlist {args.netlist}: {len(netlist.cells)} cells, Liberty {len(args.liberty)} files, "
        f"{time.time() - started:.1f} s to read")

    # DOMAINS
    domains = design.domains()
    bits = {domain: 1 << index for index, domain in enumerate(domains)}
    say()
    say("Clock domains (clock pins traced through buffers, inverters and clock gates to a port):")
    for domain in domains:
        members = [i for i, d in design.domain.items() if d == domain]
        counts = {kind: sum(1 for i in members if design.kinds[i] == kind) for kind in ("register", "gate", "macro")}
        inverted = sum(1 for i in members if design.inverted[i])
        say(f"  {domain}: {counts['register']} registers, {counts['gate']} clock gates, {counts['macro']} macros"
            + (f", {inverted} on the inverted clock" if inverted else ""))

    # CROSSINGS
    scan_value = design.constants(constants)
    mask = design.domain_masks(bits)
    endpoints = {}
    crossing_sources = {}
    for instance, domain in design.domain.items():
        tree, pins = design.endpoint_pins(instance)
        connections = design.pins(instance)
        functional = []
        for pin in pins:
            if pin not in connections:
                stop(f"{instance}.{pin} is unconnected")
            if tree is not None and pin == "SI" and "SE" in connections and scan_value(connections["SE"]) == 0:
                continue
            functional.append(pin)
        endpoints[instance] = (tree, pins)
        foreign = [pin for pin in functional if mask(connections[pin]) & ~bits[domain]]
        if not foreign:
            continue
        _, sources = design.cone([connections[pin] for pin in foreign])
        for net in sources:
            source = design.source_nets(net)
            if source[0] == "state" and design.domain[source[1]] != domain:
                crossing_sources.setdefault(base_name(source[1]), set()).add((source[1], instance))

    def declared(register):
        for entry in crossings:
            if any(fnmatchcase(register, pattern) for pattern in entry.get("from", [])):
                return entry
        return None

    say()
    if not crossing_sources:
        say("No register, clock gate or macro takes data in function mode (scan enable 0) from another domain,")
        say("so this level has no crossing to check.")
    else:
        say("Crossings found (source register, its domain, receiving domain and count, scheme in the configuration):")
    undeclared = []
    for register, pairs in sorted(crossing_sources.items()):
        entry = declared(register)
        source_domain = sorted({design.domain[source] for source, _ in pairs})
        receivers = sorted({design.domain[receiver] for _, receiver in pairs})
        scheme = entry["scheme"] if entry else "NOT LISTED"
        say(f"  {register} ({', '.join(source_domain)}) -> {', '.join(receivers)}: "
            f"{len({r for _, r in pairs})} receivers, {scheme}")
        if not entry:
            undeclared.append(register)
    if undeclared:
        failures.append(f"crossings not in the configuration: {', '.join(undeclared)}")
    qualified = [entry for entry in crossings if entry.get("scheme") == "qualified"]
    registers_by_name = {}
    for instance, kind in design.kinds.items():
        if kind == "register":
            registers_by_name.setdefault(base_name(instance), []).append(instance)
    say(f"The configuration lists {len(crossings)} crossings, {len(qualified)} of them qualified.")
    if not qualified:
        if len(domains) > 1 and crossing_sources:
            failures.append("crossings between domains but none listed as qualified")
        finish(say, lines, out, started, 0)
        return

    # HELD BITS
    held = {}
    say()
    say("Held bits of the qualified crossings, as registers of the netlist:")
    for entry in qualified:
        for pattern in entry["from"]:
            matched = sorted(i for name, members in registers_by_name.items() if fnmatchcase(name, pattern) for i in members)
            if not matched:
                stop(f"qualified crossing {pattern} matches no register of the netlist")
            for instance in matched:
                held[instance] = entry
            say(f"  {compact(matched)} ({design.domain[matched[0]]})")
    held_domain = {instance: design.domain[instance] for instance in held}
    say(f"  {len(held)} bits in all")

    # RECEIVING ENDPOINTS
    held_nets = {}
    for instance in held:
        for pin, net in design.pins(instance).items():
            if design.master(instance).directions.get(pin) == "output":
                held_nets[net] = instance
    receiving = {}
    for instance, domain in sorted(design.domain.items()):
        tree, pins = endpoints[instance]
        connections = design.pins(instance)
        reached = {}
        for pin in pins:
            _, sources = design.cone([connections[pin]])
            bits_here = sorted(held_nets[n] for n in sources
                               if n in held_nets and held_domain[held_nets[n]] != domain)
            if bits_here:
                reached[pin] = bits_here
        if reached:
            receiving[instance] = reached
            # The other cone inputs are taken as stable, which a register of another domain is not.
            _, sources = design.cone([connections[pin] for pin in pins])
            for net in sources:
                source = design.source_nets(net)
                if source[0] == "state" and source[1] not in held and design.domain[source[1]] != domain:
                    failures.append(f"{instance.split('$')[0]} also takes {source[1].split('$')[0]} "
                                    f"({design.domain[source[1]]}), which is not a held bit")
    for instance, reached in receiving.items():
        for pin, sources in reached.items():
            for source in sources:
                target = held[source].get("to")
                if target and design.kinds[instance] == "register" and not any(fnmatchcase(base_name(instance), t) for t in target):
                    say(f"  note: {source} reaches {instance}.{pin}, outside the crossing's 'to' list")

    # QUALIFIERS
    receiving_domains = sorted({design.domain[i] for i in receiving})
    qualifier_values = {}
    say()
    say("Qualifier of each receiving domain. It is active when every listed register holds the value")
    say("given; inactive is every other combination, and the check covers all of them:")
    for domain in receiving_domains:
        if domain not in qualifiers:
            stop(f"no qualifier given for the receiving domain {domain}")
        terms = []
        for register, value in qualifiers[domain]:
            matched = [i for i in design.kinds if design.kinds[i] == "register" and i.split("$")[0] == register]
            if len(matched) != 1:
                stop(f"qualifier register {register} matches {len(matched)} registers")
            if design.domain[matched[0]] != domain:
                stop(f"qualifier register {register} is clocked by {design.domain[matched[0]]}, not {domain}")
            if matched[0] in held:
                stop(f"qualifier register {register} is a held bit")
            terms.append((matched[0], value))
            qualifier_values[matched[0]] = domain
        qualifiers[domain] = terms
        active = " and ".join(f"{r.split('$')[0]} = {v}" for r, v in terms)
        say(f"  {domain}: active when {active}")
    say(f"  Ports held in function mode: {', '.join(f'{p} = {v}' for p, v in constants.items()) or 'none'}.")
    say("  Every other register, macro output and input port is a free binary value.")

    # FORMULA
    # Each net is a pair (may be 1, may be 0); X is both. A held bit is X when its selector is set,
    # so one formula serves the query with every held bit X and the queries with one bit alone.
    formula = [f"(set-option :timeout {int(args.seconds * 1000)})"]
    names = {}
    qualifier_symbols = {}
    selectors = {}
    free_sources = {}
    for register in sorted(qualifier_values):
        qualifier_symbols[register] = f"q{len(qualifier_symbols)}"
        formula.append(f"(declare-const {qualifier_symbols[register]} Bool)")

    def source_pair(net, source, index):
        kind = source[0]
        if kind == "const":
            return ("true", "false") if source[1] else ("false", "true")
        if kind == "undriven":
            stop(f"undriven net {net} in a receiving cone")
        if kind == "port" and source[1] in constants:
            return ("true", "false") if constants[source[1]] else ("false", "true")
        if kind == "state" and source[1] in qualifier_values:
            register = source[1]
            q = qualifier_symbols[register]
            one = design.master(register).register_outputs(1).get(source[2])
            zero = design.master(register).register_outputs(0).get(source[2])
            if one is None or one == zero:
                stop(f"output {source[2]} of {register} does not follow its state")
            value = q if one == 1 else f"(not {q})"
            free_sources[net] = (value, source)
            return value, f"(not {value})"
        variable = f"v{index}"
        formula.append(f"(declare-const {variable} Bool)")
        free_sources[net] = (variable, source)
        if kind == "state" and source[1] in held:
            selector = f"x{index}"
            formula.append(f"(declare-const {selector} Bool)")
            selectors[net] = (selector, source[1])
            return f"(or {variable} {selector})", f"(or (not {variable}) {selector})"
        return variable, f"(not {variable})"

    def symbol(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in names:
                stack.pop()
                continue
            index = len(names)
            source = design.source_nets(current)
            if source is not None:
                pair = source_pair(current, source, index)
            else:
                _, tree, inputs = design.fanin_cells(current)
                pending = [n for n in inputs.values() if n not in names]
                if pending:
                    stack.extend(pending)
                    continue
                pair = dual_rail(tree, lambda name: names[inputs[name]])
            high, low = f"h{index}", f"l{index}"
            formula.append(f"(define-fun {high} () Bool {pair[0]})")
            formula.append(f"(define-fun {low} () Bool {pair[1]})")
            names[current] = (high, low)
            stack.pop()
        return names[net]

    checks = []
    for instance, reached in sorted(receiving.items()):
        tree, pins = endpoints[instance]
        connections = design.pins(instance)
        pairs = {pin: symbol(connections[pin]) for pin in pins}
        _, cone_sources = design.cone([connections[pin] for pin in pins])
        if tree is None:
            for pin in reached:
                checks.append((instance, [pin], pairs[pin], reached[pin], cone_sources))
        else:
            pair = dual_rail(tree, lambda name: pairs[name])
            checks.append((instance, sorted(reached), pair, sorted({b for p in reached for b in reached[p]}), cone_sources))

    def inactive(domain):
        terms = [qualifier_symbols[r] if v else f"(not {qualifier_symbols[r]})" for r, v in qualifiers[domain]]
        return f"(not (and {' '.join(terms)}))"

    def query(check, x_bits):
        instance, _, (high, low), _, _ = check
        body = ["(push 1)", f"(assert {inactive(design.domain[instance])})"]
        for selector, register in selectors.values():
            body.append(f"(assert {selector})" if register in x_bits else f"(assert (not {selector}))")
        return body + [f"(assert (and {high} {low}))", "(check-sat)"]

    solver = Solver(args.solver, args.seconds, out)

    def answers(name, queries):
        script = list(formula)
        for body in queries:
            script += body + ["(pop 1)"]
        stdout, stderr = solver.run("\n".join(script) + "\n", len(queries), name)
        results = stdout.split()
        if len(results) != len(queries) or any(a not in ("sat", "unsat", "unknown") for a in results):
            stop(f"the solver gave {len(results)} answers for {len(queries)} queries: {(stderr or stdout)[:300]}")
        return results

    # EVERY HELD BIT X AT ONCE
    results = answers("all_held", [query(check, set(check[3])) for check in checks])
    proved = [c for c, a in zip(checks, results) if a == "unsat"]
    found = [c for c, a in zip(checks, results) if a == "sat"]
    unknown = [c for c, a in zip(checks, results) if a == "unknown"]

    # EACH HELD BIT ALONE, WHERE A PATH WAS FOUND
    alone = {check[0] + ":" + ",".join(check[1]): [] for check in found}
    single = [(check, bit) for check in found for bit in check[3]]
    for (check, bit), answer in zip(single, answers("one_held", [query(c, {b}) for c, b in single]) if single else []):
        if answer == "unknown":
            unknown.append(check)
        if answer == "sat":
            alone[check[0] + ":" + ",".join(check[1])].append(bit)

    # ASSIGNMENTS
    reports = []
    for number, check in enumerate(found):
        instance, pins, _, bit_sources, cone_sources = check
        bits = alone[instance + ":" + ",".join(pins)]
        x_bits = {bits[0]} if bits else set(bit_sources)
        watched = sorted((net, free_sources[net]) for net in cone_sources if net in free_sources)
        terms = " ".join(term for _, (term, _) in watched)
        script = list(formula) + query(check, x_bits) + ([f"(get-value ({terms}))"] if terms else [])
        stdout, _ = solver.run("\n".join(script) + "\n", 1, f"path_{number}")
        if not stdout.startswith("sat"):
            stop(f"the solver no longer finds the path into {instance}")
        values = dict(re.findall(r"\(\s*(\(not [^()]+\)|[^\s()]+)\s+(true|false)\s*\)", stdout))
        assignment = {net: int(values[term] == "true") for net, (term, _) in watched if term in values}
        if len(assignment) != len(watched):
            stop(f"the solver's assignment for {instance} is incomplete")
        reports.append((check, bits, x_bits, assignment))

    # RESULTS
    say()
    for domain in receiving_domains:
        domain_checks = [c for c in checks if design.domain[c[0]] == domain]
        registers = {c[0] for c in domain_checks}
        bits_in = {b for c in domain_checks for b in c[3]}
        say(f"Into {domain}: {len(bits_in)} held bits reach {len(registers)} receiving registers, clock gates "
            f"and macros, {len(domain_checks)} endpoints:")
        groups = {}
        for c in domain_checks:
            groups.setdefault(base_name(c[0]), []).append(c)
        for group, members in sorted(groups.items()):
            pins = sorted({p for c in members for p in c[1]})
            sources = sorted({base_name(b) for c in members for b in c[3]})
            say(f"  {group}: {len({c[0] for c in members})} {'/'.join(sorted({design.kinds[c[0]] for c in members}))}, "
                f"pins {', '.join(pins)}, from {', '.join(sources)}")
    say()
    say(f"Endpoints proved glitch-free: {len(proved)} of {len(checks)}; paths found: {len(found)}; "
        f"undecided: {len(unknown)}.")
    for check in unknown:
        failures.append(f"undecided: {check[0]} pins {', '.join(check[1])}")
    for check, bits, x_bits, assignment in reports:
        report_path(say, design, check, bits, x_bits, assignment, selectors, constants, qualifiers, qualifier_values, endpoints)
    finish(say, lines, out, started, len(checks))


def report_path(say, design, check, bits, x_bits, assignment, selectors, constants, qualifiers, qualifier_values, endpoints):
    instance, pins, _, _, _ = check
    connections = design.pins(instance)
    x_nets = {net for net, (_, register) in selectors.items() if register in x_bits}
    values = {}

    def value(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            source = design.source_nets(current)
            if source is not None:
                if current in x_nets:
                    values[current] = None
                elif source[0] == "const":
                    values[current] = source[1]
                elif source[0] == "port" and source[1] in constants:
                    values[current] = constants[source[1]]
                else:
                    values[current] = assignment[current]
                stack.pop()
                continue
            _, tree, inputs = design.fanin_cells(current)
            pending = [n for n in inputs.values() if n not in values]
            if pending:
                stack.extend(pending)
                continue
            values[current] = ternary(tree, lambda name: values[inputs[name]])
            stack.pop()
        return values[net]

    x_pins = [p for p in endpoints[instance][1] if value(connections[p]) is None]
    domain = design.domain[instance]
    say()
    say(f"PATH into {instance.split('$')[0]} ({design.master(instance).name}, {domain}): pin {', '.join(x_pins)} is X")
    if bits:
        say(f"  held bits that reach it alone: {compact(bits)}")
    else:
        say(f"  no held bit reaches it alone; shown with {compact(x_bits)} together")
    net = connections[x_pins[0]] if x_pins else None
    steps = [f"{instance.split('$')[0]}.{x_pins[0] if x_pins else '?'}"]
    side = []
    while net is not None and design.source_nets(net) is None:
        cell, tree, inputs = design.fanin_cells(net)
        steps.append(f"{cell} ({design.master(cell).name})")
        next_net = None
        for pin, pin_net in sorted(inputs.items()):
            if value(pin_net) is None and next_net is None:
                next_net = pin_net
            elif value(pin_net) is not None:
                side.append(f"{cell}.{pin}={value(pin_net)}")
        net = next_net
    if net is not None:
        source = design.source_nets(net)
        steps.append(f"{source[1].split('$')[0]}.{source[2]}" if source[0] == "state" else net)
    say("  path: " + " <- ".join(steps))
    say("  side inputs on the path: " + (", ".join(side) or "none"))
    state = []
    for register, _ in qualifiers[domain]:
        stored = "free"
        for net, stored_value in assignment.items():
            source = design.source_nets(net)
            if source[0] == "state" and source[1] == register:
                model = design.master(register)
                stored = next(s for s in (0, 1) if model.register_outputs(s)[source[2]] == stored_value)
        state.append(f"{register.split('$')[0]} = {stored}")
    say(f"  qualifier (inactive): {', '.join(state)}")
    others = [f"{describe(design, n)}={v}" for n, v in sorted(assignment.items())
              if n not in x_nets and design.source_nets(n)[1] not in qualifier_values]
    say(f"  other cone inputs, stable ({len(others)}): {', '.join(others)}")
    failures.append(f"{instance.split('$')[0]}.{','.join(x_pins)} sees {compact(bits or x_bits)} with the qualifier inactive")


def compact(registers):
    """Register bits by name, such as u_config_port.address[0-3,7]."""
    groups = {}
    for register in registers:
        name = register.split("$")[0]
        match = re.fullmatch(r"(.*)\[(\d+)\]", name)
        if match:
            groups.setdefault(match.group(1), []).append(int(match.group(2)))
        else:
            groups.setdefault(name, [])
    parts = []
    for name, indices in sorted(groups.items()):
        if not indices:
            parts.append(name)
            continue
        indices.sort()
        runs = []
        for index in indices:
            if runs and index == runs[-1][1] + 1:
                runs[-1][1] = index
            else:
                runs.append([index, index])
        parts.append(name + "[" + ",".join(f"{a}" if a == b else f"{a}-{b}" for a, b in runs) + "]")
    return ", ".join(parts)


def describe(design, net):
    source = design.source_nets(net)
    if source[0] == "port":
        return source[1]
    if source[0] == "state":
        return f"{source[1].split('$')[0]}.{source[2]}"
    return net


def finish(say, lines, out, started, checks):
    say()
    say(f"{checks} endpoints in {time.time() - started:.1f} s")
    for failure in failures:
        say(f"GLITCH FAIL: {failure}")
    if not failures:
        say("GLITCH PASS")
    (out / "report.txt").write_text("\n".join(lines) + "\n")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
