#!/usr/bin/env python3
import argparse
import fnmatch
import pathlib
import re
import sys
import tomllib

ORIENTS = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}
LAYER_ORDER = [f"M{n}" for n in range(1, 10)]
SCAN_FLOP = re.compile(r"^SDFHx\d_ASAP7_75t_")
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL)")


class CheckError(Exception):
    pass


# TCL SETTINGS
# The settings are plain 'set NAME VALUE' lines, read here without a Tcl interpreter.
def tcl_words(text):
    words = []
    index = 0
    while index < len(text):
        char = text[index]
        if char.isspace():
            index += 1
        elif char == "{":
            depth = 1
            end = index + 1
            while depth:
                if end >= len(text):
                    raise CheckError("unbalanced braces in settings")
                depth += {"{": 1, "}": -1}.get(text[end], 0)
                end += 1
            words.append(text[index + 1:end - 1])
            index = end
        else:
            end = index
            while end < len(text) and not text[end].isspace():
                end += 1
            words.append(text[index:end])
            index = end
    return words


def read_settings(path):
    text = pathlib.Path(path).read_text()
    settings = {}
    statement = ""
    for line in text.splitlines():
        if not statement and (not line.strip() or line.strip().startswith("#")):
            continue
        statement += line.split(";#")[0] + "\n"
        if statement.count("{") != statement.count("}"):
            continue
        words = tcl_words(statement)
        statement = ""
        if len(words) != 3 or words[0] != "set":
            raise CheckError(f"settings: cannot read statement {' '.join(words)}")
        settings[words[1]] = words[2]
    return settings


def tcl_dict(text):
    words = tcl_words(text)
    return dict(zip(words[0::2], words[1::2]))


# LEF
def read_lefs(paths):
    masters = {}
    name = None
    for path in paths:
        for line in pathlib.Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
            elif name is None:
                continue
            elif words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "CLASS" and not masters[name]["class"]:
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION":
                masters[name]["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return masters


# DEF
def def_statements(text, section):
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        return []
    return [statement.split() for statement in match.group(1).split(";") if statement.strip()]


def read_def(path):
    text = pathlib.Path(path).read_text()
    design = {}
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    design["die"] = die

    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY (\d+) STEP (\S+) (\S+)", text, re.M):
        x, y, count_x, count_y, step_x, _ = (float(value) for value in match.groups())
        rows.append((x / units, y / units, (x + count_x * step_x) / units))
    if not rows:
        raise CheckError("the DEF has no rows")
    row_height = min(b[1] - a[1] for a, b in zip(sorted(rows, key=lambda r: r[1]), sorted(rows, key=lambda r: r[1])[1:]) if b[1] > a[1])
    design["core"] = [min(r[0] for r in rows), min(r[1] for r in rows),
                      max(r[2] for r in rows), max(r[1] for r in rows) + row_height]

    components = {}
    for words in def_statements(text, "COMPONENTS"):
        component = {"master": words[2], "placed": None, "orient": None, "halo": None}
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                component["placed"] = (float(words[index + 2]) / units, float(words[index + 3]) / units)
                component["orient"] = ORIENTS[words[index + 5]]
            elif word == "HALO":
                offset = 2 if words[index + 1] == "SOFT" else 1
                component["halo"] = [float(value) / units for value in words[index + offset:index + offset + 4]]
        components[words[1]] = component
    design["components"] = components

    pins = {}
    for words in def_statements(text, "PINS"):
        pin = {"net": words[words.index("NET") + 1], "layers": set(), "placed": None,
               "direction": words[words.index("DIRECTION") + 1] if "DIRECTION" in words else ""}
        for index, word in enumerate(words):
            if word == "LAYER":
                pin["layers"].add(words[index + 1])
            elif word in ("PLACED", "FIXED", "COVER"):
                pin["placed"] = (float(words[index + 2]) / units, float(words[index + 3]) / units)
        pins[words[1]] = pin
    design["pins"] = pins

    design["blockages"] = [words for words in def_statements(text, "BLOCKAGES") if "PLACEMENT" in words]

    nets = {}
    wire_layers = set()
    for words in def_statements(text, "NETS"):
        connections = []
        index = 2
        while index < len(words) and words[index] == "(":
            connections.append((words[index + 1], words[index + 2]))
            index += 4
        nets[words[1]] = connections
        for marker in ("ROUTED", "NEW", "FIXED"):
            for position, word in enumerate(words):
                if word == marker and position + 1 < len(words):
                    wire_layers.add(words[position + 1])
    design["nets"] = nets
    design["wire_layers"] = wire_layers & set(LAYER_ORDER)

    special_layers = set()
    for words in def_statements(text, "SPECIALNETS"):
        for position, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD") and position + 1 < len(words):
                special_layers.add(words[position + 1])
    design["special_layers"] = special_layers & set(LAYER_ORDER)
    return design


# NETLIST WALKS
class Netlist:
    def __init__(self, design, masters):
        self.design = design
        self.masters = masters
        self.net_of = {}
        for net, connections in design["nets"].items():
            for instance, pin in connections:
                self.net_of[(instance, pin)] = net

    def master(self, instance):
        return self.masters.get(self.design["components"][instance]["master"])

    def direction(self, instance, pin):
        if instance == "PIN":
            return "OUTPUT" if self.design["pins"][pin]["direction"] == "INPUT" else "INPUT"
        master = self.master(instance)
        return master["pins"].get(pin, "") if master else ""

    def pass_through(self, instance):
        master_name = self.design["components"][instance]["master"]
        master = self.masters.get(master_name)
        if master is None or master["class"].startswith("BLOCK"):
            return None
        if master_name.startswith("ICG"):
            return "CLK"
        inputs = [p for p, d in master["pins"].items() if d == "INPUT" and p not in ("VDD", "VSS")]
        outputs = [p for p, d in master["pins"].items() if d == "OUTPUT"]
        if len(inputs) == 1 and len(outputs) == 1:
            return inputs[0]
        return None

    def clock_root(self, instance, pin):
        for _ in range(64):
            net = self.net_of.get((instance, pin))
            if net is None:
                return None
            drivers = [(i, p) for i, p in self.design["nets"][net] if self.direction(i, p) == "OUTPUT"]
            if len(drivers) != 1:
                return None
            instance, pin = drivers[0]
            if instance == "PIN":
                return pin
            pin = self.pass_through(instance)
            if pin is None:
                return None
        return None

    def loads(self, net):
        # Loads of a net, seen through buffers and inverters
        found = []
        pending = [net]
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in self.design["nets"].get(net, []):
                if self.direction(instance, pin) != "INPUT":
                    continue
                if instance == "PIN":
                    found.append(("PIN", pin))
                    continue
                through = self.pass_through(instance)
                master = self.design["components"][instance]["master"]
                if through == pin and not master.startswith("ICG"):
                    for out_pin, direction in self.master(instance)["pins"].items():
                        if direction == "OUTPUT" and (instance, out_pin) in self.net_of:
                            pending.append(self.net_of[(instance, out_pin)])
                else:
                    found.append((instance, pin))
        return found


# CHECKS
def first_stage(netlist, flop, patterns):
    match = re.match(r"^(.*)[./][^./]+$", flop.replace("\\", ""))
    if not match or not any(fnmatch.fnmatchcase(match.group(1), pattern) for pattern in patterns):
        return False
    wrapper = match.group(1)
    # A first stage reaches the D pin of another stage of its wrapper through at most three gates.
    nets = [netlist.net_of.get((flop, "QN"))]
    for _ in range(4):
        following = []
        for net in nets:
            for instance, pin in netlist.design["nets"].get(net, []):
                if instance == "PIN" or netlist.direction(instance, pin) != "INPUT":
                    continue
                master_name = netlist.design["components"][instance]["master"]
                if REGISTER.match(master_name):
                    if pin == "D" and instance.replace("\\", "").startswith(wrapper + "."):
                        return True
                elif (master_name in netlist.masters and not master_name.startswith("ICG")
                      and not netlist.masters[master_name]["class"].startswith("BLOCK")):
                    for out_pin, direction in netlist.masters[master_name]["pins"].items():
                        if direction == "OUTPUT" and (instance, out_pin) in netlist.net_of:
                            following.append(netlist.net_of[(instance, out_pin)])
        nets = following
    return False


def side_of(point, die, tolerance=0.5):
    x, y = point
    sides = {"west": abs(x - die[0]), "south": abs(y - die[1]), "east": abs(x - die[2]), "north": abs(y - die[3])}
    side = min(sides, key=sides.get)
    return side if sides[side] <= tolerance else "inside"


def utilisation(settings, design, masters, failures, notes, stage):
    components = design["components"]
    die = design["die"]
    core = design["core"]

    def area(instance):
        master = masters.get(components[instance]["master"])
        if master is None:
            raise CheckError(f"no LEF for {components[instance]['master']}")
        return master["size"][0] * master["size"][1], master["class"]

    blocks = {name for name, c in components.items() if area(name)[1].startswith("BLOCK")}
    partitions = {name for name in blocks if not components[name]["master"].startswith("fakeram")}
    cells = sum(area(name)[0] for name in components if name not in blocks and area(name)[1] != "CORE SPACER")
    macros = sum(area(name)[0] for name in blocks - partitions)
    if partitions:
        middle = (die[0] + die[2]) / 2
        west = max(components[name]["placed"][0] + masters[components[name]["master"]]["size"][0]
                   for name in partitions if components[name]["placed"][0] < middle)
        east = min(components[name]["placed"][0] for name in partitions if components[name]["placed"][0] > middle)
        region, label = [west, core[1], east, core[3]], "column"
    else:
        region, label = core, "core"
    share = (cells + macros) / ((region[2] - region[0]) * (region[3] - region[1]))
    target = float(settings["target_utilisation"])
    tolerance = float(settings["utilisation_tolerance"])
    notes.append(f"utilisation of the {label} at {stage}: {100 * share:.1f}% (target {100 * target:.0f}% +- {100 * tolerance:.0f})")
    if abs(share - target) > tolerance:
        failures.append(f"utilisation of the {label} at {stage} {100 * share:.1f}% is off the target {100 * target:.0f}% by over {100 * tolerance:.0f} points")


def check(settings, design, masters, limits, failures, notes):
    components = design["components"]
    die = design["die"]

    blocks = {name for name, c in components.items() if masters.get(c["master"], {}).get("class", "").startswith("BLOCK")}
    partitions = {name for name in blocks if not components[name]["master"].startswith("fakeram")}

    # Macros: orientation as planned, halo, placement
    plan = {wrapper: tcl_words(entry) for wrapper, entry in tcl_dict(settings["macro_plan"]).items()}
    planned_blocks = {}
    for name in blocks - partitions:
        match = re.match(r"^(.*)[./]u_macro$", name.replace("\\", ""))
        wrapper = match.group(1) if match else name
        if wrapper not in plan:
            failures.append(f"macro {name} is not in the plan")
            continue
        planned_blocks[wrapper] = name
        expected = plan[wrapper][-1]
        if components[name]["orient"] != expected:
            failures.append(f"macro {name} is {components[name]['orient']}, planned {expected}")
    for wrapper in plan:
        if wrapper not in planned_blocks:
            failures.append(f"planned macro {wrapper} is not in the layout")
    for name, entry in tcl_dict(settings.get("partition_plan", "")).items():
        words = tcl_words(entry)
        if name not in components:
            failures.append(f"planned partition {name} is not in the layout")
            continue
        if components[name]["orient"] != words[-1]:
            failures.append(f"partition {name} is {components[name]['orient']}, planned {words[-1]}")
        x, y = components[name]["placed"]
        width, height = masters[components[name]["master"]]["size"]
        centre = (x + width / 2, y + height / 2)
        actual = ("north" if centre[1] > (die[1] + die[3]) / 2 else "south",
                  "east" if centre[0] > (die[0] + die[2]) / 2 else "west")
        if tuple(words[:2]) != actual:
            failures.append(f"partition {name} sits {' '.join(actual)}, planned {' '.join(words[:2])}")
    halo = float(settings["macro_halo"])
    for name in blocks:
        if components[name]["placed"] is None:
            failures.append(f"macro {name} is not placed")
        elif components[name]["halo"] is None or min(components[name]["halo"]) < halo - 1e-6:
            failures.append(f"macro {name} has no halo of {halo} um")
    expected_blockages = int(settings.get("placement_blockages", "0"))
    if len(design["blockages"]) < expected_blockages:
        failures.append(f"{len(design['blockages'])} placement blockages, {expected_blockages} expected over the pin channels")

    # Pins on their sides and layers
    max_layer = settings["max_routing_layer"]
    if max_layer != limits["top_layer"]:
        failures.append(f"routing stops at {max_layer}, the specification's top layer is {limits['top_layer']}")
    pin_sides = tcl_words(settings["pin_sides"])
    pin_rules = list(zip(pin_sides[0::2], pin_sides[1::2]))
    allowed_layers = set(tcl_words(settings["pin_layers"]))
    for name, pin in design["pins"].items():
        if name in ("VDD", "VSS"):
            continue
        if pin["placed"] is None:
            failures.append(f"pin {name} is not placed")
            continue
        side = side_of(pin["placed"], die)
        expected = next((s for pattern, s in pin_rules if fnmatch.fnmatchcase(name, pattern)), None)
        if expected is None:
            failures.append(f"pin {name} has no side in the settings")
        elif side != expected:
            failures.append(f"pin {name} is on the {side} side, planned {expected}")
        if not pin["layers"] <= allowed_layers:
            failures.append(f"pin {name} is on {sorted(pin['layers'])}, not on {sorted(allowed_layers)}")
    top_index = LAYER_ORDER.index(limits["top_layer"])
    high = [layer for layer in design["wire_layers"] if LAYER_ORDER.index(layer) > top_index]
    if high:
        failures.append(f"signal wires on {sorted(high)}, above {limits['top_layer']}")
    supply_index = LAYER_ORDER.index(limits["top_supply_layer"])
    high = [layer for layer in design["special_layers"] if LAYER_ORDER.index(layer) > supply_index]
    if high:
        failures.append(f"supply wires on {sorted(high)}, above {limits['top_supply_layer']}")

    # Scan chains
    netlist = Netlist(design, masters)
    chains = tcl_dict(settings["scan_chains"])
    on_chain = set()
    lengths = {}
    for chain, entry in chains.items():
        clock, next_pin = (tcl_words(entry) + ["", ""])[:2]
        port = f"scan_in[{chain}]"
        if port not in design["pins"]:
            failures.append(f"chain {chain}: no port {port}")
            continue
        net = design["pins"][port]["net"]
        flops = []
        end = None
        for _ in range(100000):
            loads = [load for load in netlist.loads(net)
                     if load[1] == "SI" or (load[0] == "PIN" and load[1].startswith("scan_out"))
                     or (load[0] in partitions and load[1].startswith("scan_in"))]
            if len(loads) != 1:
                failures.append(f"chain {chain}: {len(loads)} scan loads after {len(flops)} flops")
                break
            instance, pin = loads[0]
            if instance == "PIN" or instance in partitions:
                end = f"{instance}/{pin}".replace("PIN/", "").replace("\\", "")
                break
            if instance in on_chain:
                failures.append(f"chain {chain}: {instance} is on two chains or in a loop")
                break
            flops.append(instance)
            on_chain.add(instance)
            net = netlist.net_of.get((instance, "QN"))
            if net is None:
                failures.append(f"chain {chain}: {instance} drives nothing")
                break
        if flops and first_stage(netlist, flops[-1], tcl_words(settings.get("sync_instances", ""))):
            failures.append(f"chain {chain} ends on the synchronizer's first stage {flops[-1]}")
        expected_end = next_pin if next_pin else f"scan_out[{chain}]"
        if end is not None and end != expected_end:
            failures.append(f"chain {chain} ends at {end}, planned {expected_end}")
        clocks = {netlist.clock_root(flop, "CLK") for flop in flops}
        if clocks != {clock}:
            failures.append(f"chain {chain} is clocked by {sorted(str(c) for c in clocks)}, planned {clock}")
        if not flops:
            failures.append(f"chain {chain} holds no flop")
        lengths[chain] = len(flops)
        notes.append(f"chain {chain}: {len(flops)} flops on {clock}, into {end}")
    registers = {name for name, c in components.items() if REGISTER.match(c["master"])}
    plain = {name for name in registers if not SCAN_FLOP.match(components[name]["master"])}
    if plain:
        failures.append(f"{len(plain)} registers without scan, such as {sorted(plain)[0]}")
    missing = registers - plain - on_chain
    if missing:
        failures.append(f"{len(missing)} scan flops on no chain, such as {sorted(missing)[0]}")
    by_clock = {}
    for chain, entry in chains.items():
        by_clock.setdefault(tcl_words(entry)[0], []).append(lengths.get(chain, 0))
    for clock, counts in by_clock.items():
        if counts and max(counts) - min(counts) > max(2, 0.02 * max(counts)):
            failures.append(f"chains on {clock} are unbalanced: {counts}")


def read_limits(path):
    with open(path, "rb") as toml_file:
        limits = tomllib.load(toml_file)
    includes = limits.pop("include", [])
    for included in [includes] if isinstance(includes, str) else includes:
        for key, value in read_limits(included).items():
            if isinstance(value, dict):
                limits.setdefault(key, {}).update(value)
            else:
                limits.setdefault(key, value)
    return limits


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="the placed design")
    parser.add_argument("--floorplan-def", help="the floorplan, for the starting utilisation")
    parser.add_argument("--limits", required=True, help="the level's sign-off configuration")
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    failures = []
    notes = []
    try:
        settings = read_settings(args.settings)
        limits = read_limits(args.limits)
        if "routing" not in limits:
            raise CheckError(f"{args.limits} has no [routing] table")
        masters = read_lefs(args.lef)
        design = read_def(args.def_file)
        if args.floorplan_def:
            utilisation(settings, read_def(args.floorplan_def), masters, failures, notes, "the floorplan")
        utilisation(settings, design, masters, [], notes, "placement")
        check(settings, design, masters, limits["routing"], failures, notes)
    except (CheckError, OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"floorplan check: cannot run: {error!r}")
        sys.exit(2)

    for note in notes:
        print(note)
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"floorplan check: {'FAIL' if failures else 'PASS'} ({len(failures)} faults)")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
