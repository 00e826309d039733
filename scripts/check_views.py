#!/usr/bin/env python3

import argparse
import csv
import re
import sys
from pathlib import Path

MODES = ["func", "shift"]
PIN_COLUMNS = ["pin", "edge", "order", "layer", "x_um", "y_um"]
EDGES = ["north", "east", "south", "west"]

# Signals route on M1 to M7 and the grid's mesh fills M8, so the parent must not cross the block below
# M9. M9 holds nothing but the supply pins, which the parent's straps land on.
BLOCKED_LAYERS = [f"M{number}" for number in range(1, 9)]
SUPPLY_LAYER = "M9"

# The kit's constraints are written in ps, the unit of its Liberty files.
SDC_TIME_NS = 1e-3
TOLERANCE_UM = 0.0005


class Unreadable(Exception):
    pass


def read_text(path):
    try:
        return Path(path).read_text()
    except (OSError, UnicodeDecodeError) as error:
        raise Unreadable(f"cannot read {path}: {error}")


def expand(name, msb, lsb):
    step = 1 if lsb >= msb else -1
    return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]


# layout

def read_def(path):
    die = None
    units = None
    pins = {}
    statement = None
    in_pins = False
    try:
        handle = open(path)
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error}")
    with handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not in_pins:
                if words[:1] == ["UNITS"]:
                    units = int(words[3])
                elif words[:1] == ["DIEAREA"]:
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    if len(numbers) != 4:
                        raise Unreadable(f"{path}:{number}: DIEAREA is not a rectangle")
                    die = numbers
                elif words[:1] == ["PINS"]:
                    in_pins = True
                continue
            if words[:2] == ["END", "PINS"]:
                break
            if words[:1] == ["-"]:
                statement = []
            if statement is None:
                raise Unreadable(f"{path}:{number}: cannot parse '{line.strip()}'")
            statement.extend(words)
            if words and words[-1] == ";":
                name, pin = parse_def_pin(statement, units, path, number)
                pins[name] = pin
                statement = None
    if die is None or units is None or not pins:
        raise Unreadable(f"{path}: no units, die area or pins")
    width = (die[2] - die[0]) / units
    height = (die[3] - die[1]) / units
    return {"die": (width, height), "pins": pins}


def parse_def_pin(words, units, path, number):
    name = words[1]
    pin = {"direction": None, "use": "SIGNAL", "shapes": []}
    rects = []
    origin = None
    orient = None
    for index, word in enumerate(words):
        if word == "DIRECTION":
            pin["direction"] = words[index + 1]
        elif word == "USE":
            pin["use"] = words[index + 1]
        elif word == "LAYER":
            layer = words[index + 1]
            numbers = [int(value) for value in words[index + 2:index + 10] if re.fullmatch(r"-?\d+", value)]
            if len(numbers) != 4:
                raise Unreadable(f"{path}:{number}: cannot parse a shape of pin {name}")
            rects.append((layer, tuple(numbers)))
        elif word in ("FIXED", "PLACED", "COVER"):
            origin = (int(words[index + 2]), int(words[index + 3]))
            orient = words[index + 5]
    if pin["direction"] is None or origin is None or not rects:
        raise Unreadable(f"{path}:{number}: pin {name} lacks a direction, shape or placement")
    if orient != "N":
        raise Unreadable(f"{path}:{number}: pin {name} is placed {orient}, and only N is read")
    for layer, (x1, y1, x2, y2) in rects:
        box = (x1 + origin[0], y1 + origin[1], x2 + origin[0], y2 + origin[1])
        pin["shapes"].append((layer, tuple(value / units for value in box)))
    return name, pin


# abstract

def read_lef(path, design):
    text = read_text(path)
    macro = re.search(rf"^MACRO {design}\n(.*?)^END {design}\s*$", text, re.S | re.M)
    if not macro:
        raise Unreadable(f"{path}: no MACRO {design}")
    body = macro.group(1)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    if not size:
        raise Unreadable(f"{path}: no SIZE")
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", body, re.S | re.M):
        name, pin_text = match.groups()
        direction = re.search(r"DIRECTION (\w+) ;", pin_text)
        use = re.search(r"USE (\w+) ;", pin_text)
        if not direction:
            raise Unreadable(f"{path}: pin {name} has no direction")
        pins[name] = {
            "direction": direction.group(1),
            "use": use.group(1) if use else "SIGNAL",
            "shapes": read_lef_shapes(pin_text, f"{path}: pin {name}"),
        }
    declared = len(re.findall(r"^  PIN ", body, re.M))
    if declared != len(pins):
        raise Unreadable(f"{path}: {declared - len(pins)} PIN groups cannot be parsed")
    obstructions = re.search(r"^  OBS\n(.*?)^  END\n", body, re.S | re.M)
    blocked = read_lef_shapes(obstructions.group(1), f"{path}: OBS") if obstructions else []
    return {"size": (float(size.group(1)), float(size.group(2))), "pins": pins, "obstructions": blocked}


def read_lef_shapes(text, where):
    shapes = []
    layer = None
    for line in text.splitlines():
        words = line.replace(";", " ").split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            if layer is None or len(words) != 5:
                raise Unreadable(f"{where}: cannot parse '{line.strip()}'")
            shapes.append((layer, tuple(float(value) for value in words[1:])))
    return shapes


# netlist

def read_verilog(path, design):
    ports = {}
    header = []
    try:
        handle = open(path)
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error}")
    with handle:
        text = ""
        for line in handle:
            text += line
            if ");" in line:
                break
        module = re.match(rf"\s*module\s+{design}\s*\((.*?)\);", text, re.S)
        if not module:
            raise Unreadable(f"{path}: no module {design} header")
        header = [name.strip() for name in module.group(1).split(",")]
        for line in handle:
            declaration = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([\w$]+)\s*;", line)
            if not declaration:
                if re.match(r"\s*(input|output|inout)\b", line):
                    raise Unreadable(f"{path}: cannot parse '{line.strip()}'")
                if line.strip():
                    break
                continue
            direction, msb, lsb, name = declaration.groups()
            if name not in header:
                raise Unreadable(f"{path}: {name} is declared but not in the module header")
            bits = expand(name, int(msb), int(lsb)) if msb is not None else [name]
            for bit in bits:
                ports[bit] = direction.upper()
    declared = {re.sub(r"\[\d+\]$", "", name) for name in ports}
    missing = [name for name in header if name not in declared]
    if missing:
        raise Unreadable(f"{path}: header ports without a declaration: {', '.join(missing[:5])}")
    return ports


# Liberty

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


def tokenize_liberty(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\\\r?\n", " ", text)
    return LIBERTY_TOKEN.findall(text)


def parse_liberty(path, design):
    tokens = tokenize_liberty(read_text(path))
    position = 0

    def fail(message):
        context = " ".join(tokens[max(0, position - 4):position + 4])
        raise Unreadable(f"{path}: {message} near '{context}'")

    def group_body():
        nonlocal position
        attributes = {}
        groups = []
        while position < len(tokens) and tokens[position] != "}":
            name = tokens[position]
            position += 1
            if position >= len(tokens):
                fail("file ends inside a statement")
            if tokens[position] == ":":
                position += 1
                value = []
                while position < len(tokens) and tokens[position] != ";":
                    if tokens[position] in "{}":
                        fail("a simple attribute is not closed by ';'")
                    value.append(tokens[position])
                    position += 1
                position += 1
                attributes[name] = " ".join(value).strip('"')
            elif tokens[position] == "(":
                position += 1
                arguments = []
                while position < len(tokens) and tokens[position] != ")":
                    if tokens[position] != ",":
                        arguments.append(tokens[position].strip('"'))
                    position += 1
                position += 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    child = group_body()
                    if position >= len(tokens) or tokens[position] != "}":
                        fail(f"group {name} is not closed")
                    position += 1
                    groups.append((name, arguments, child))
                elif position < len(tokens) and tokens[position] == ";":
                    position += 1
                    attributes.setdefault(name, arguments)
                else:
                    fail(f"'{name} (...)' is neither a group nor a complex attribute")
            else:
                fail(f"cannot parse '{name}'")
        return {"attributes": attributes, "groups": groups}

    top = group_body()
    if position != len(tokens):
        fail("unbalanced braces")
    libraries = [group for group in top["groups"] if group[0] == "library"]
    if len(libraries) != 1:
        raise Unreadable(f"{path}: expected one library group, found {len(libraries)}")
    return read_model(libraries[0][2], path, design)


def read_model(library, path, design):
    unit = library["attributes"].get("time_unit", "")
    scale = re.fullmatch(r"(\d+(?:\.\d+)?)\s*(ps|ns|us)", unit)
    if not scale:
        raise Unreadable(f"{path}: time_unit '{unit}' is not understood")
    unit_ns = float(scale.group(1)) * {"ps": 1e-3, "ns": 1.0, "us": 1e3}[scale.group(2)]
    types = {}
    for name, arguments, body in library["groups"]:
        if name == "type":
            attributes = body["attributes"]
            types[arguments[0]] = (int(attributes["bit_from"]), int(attributes["bit_to"]))
    cells = [body for name, arguments, body in library["groups"] if name == "cell" and arguments == [design]]
    if len(cells) != 1:
        raise Unreadable(f"{path}: no cell {design}")
    model = {"unit_ns": unit_ns, "pins": {}, "supplies": set(), "related": set()}
    for name, arguments, body in cells[0]["groups"]:
        if name == "pg_pin":
            model["supplies"].add(arguments[0])
        elif name == "pin":
            add_liberty_pin(model, arguments[0], body, None, path)
        elif name == "bus":
            direction = body["attributes"].get("direction")
            bus_type = body["attributes"].get("bus_type")
            if bus_type not in types:
                raise Unreadable(f"{path}: bus {arguments[0]} has no known bus_type")
            inner = [(arguments_, child) for name_, arguments_, child in body["groups"] if name_ == "pin"]
            if inner:
                for pin_arguments, child in inner:
                    add_liberty_pin(model, pin_arguments[0], child, direction, path)
            else:
                for bit in expand(arguments[0], *types[bus_type]):
                    add_liberty_pin(model, bit, {"attributes": {}, "groups": []}, direction, path)
    return model


def add_liberty_pin(model, name, body, bus_direction, path):
    direction = body["attributes"].get("direction", bus_direction)
    if direction is None:
        raise Unreadable(f"{path}: pin {name} has no direction")
    timings = [child for group, _, child in body["groups"] if group == "timing"]
    period = None
    for timing in timings:
        related = timing["attributes"].get("related_pin", "")
        model["related"].update(related.split())
        if timing["attributes"].get("timing_type") == "minimum_period":
            values = [float(value) for _, arguments, child in timing["groups"]
                      for value in child["attributes"].get("values", [""])[0].split(",") if value]
            if not values:
                raise Unreadable(f"{path}: minimum_period of {name} has no value")
            period = max(values)
    model["pins"][name] = {
        "direction": direction.upper(),
        "clock": body["attributes"].get("clock") == "true",
        "timed": bool(timings),
        "period": period,
    }


# constraints

def sdc_commands(text):
    text = re.sub(r"\\\n", " ", text)
    for line in text.splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            yield line


def sdc_ports(command):
    ports = []
    for match in re.finditer(r"\[get_ports\s+(?:\{([^}]*)\}|(\S+?))\]", command):
        ports.extend((match.group(1) or match.group(2)).split())
    return ports


def sdc_clocks(text, path):
    clocks = {}
    for command in sdc_commands(text):
        if command.startswith("create_clock"):
            match = re.search(r"-name\s+\{?(\w+)\}?\s+-period\s+([\d.]+)", command)
            ports = sdc_ports(command)
            if not match or len(ports) != 1:
                raise Unreadable(f"{path}: cannot parse '{command}'")
            clocks[match.group(1)] = (ports[0], float(match.group(2)))
    if not clocks:
        raise Unreadable(f"{path}: no create_clock")
    return clocks


FILE_NAME = re.compile(r"(?:^|[\s{\[\"])(/[^\s}\]\"]+|[\w.-]+\.(?:tcl|sdc|lib|gz|lef|def|v|sv|spef|odb|json|toml|py|rpt|txt|csv))(?=[\s}\]\"]|$)")
READING_COMMANDS = {"source", "read_sdc", "read_liberty", "read_verilog", "read_lef", "read_def", "read_spef",
                    "include", "open", "exec", "load", "package", "glob"}


class Check:
    def __init__(self, views, layout_def, constraints, design):
        self.views = Path(views)
        self.design = design
        self.lef = f"{design}.lef"
        self.pins = f"{design}_pins.csv"
        self.models = [f"{design}_ss.lib", f"{design}_ff.lib"]
        self.view_files = [
            f"{design}.gds", self.lef, *self.models, f"{design}.v", f"{design}.spef",
            *(f"{design}_{mode}.sdc" for mode in MODES), self.pins, "slices.tcl", "slices.rpt", f"{design}_chains.csv",
        ]
        self.layout_def = layout_def
        self.constraints = Path(constraints)
        self.loaded = {}
        self.passed = 0
        self.failed = 0

    def load(self, key, reader, *arguments):
        if key not in self.loaded:
            try:
                self.loaded[key] = reader(*arguments)
            except Unreadable as error:
                self.loaded[key] = error
            except (ValueError, KeyError, IndexError) as error:
                self.loaded[key] = Unreadable(f"cannot parse {arguments[0]}: {error!r}")
        result = self.loaded[key]
        if isinstance(result, Unreadable):
            raise result
        return result

    def layout(self):
        return self.load("def", read_def, self.layout_def)

    def abstract(self):
        return self.load("lef", read_lef, self.views / self.lef, self.design)

    def model(self, name):
        return self.load(name, parse_liberty, self.views / name, self.design)

    def timed_ports(self):
        path = self.views / f"{self.design}_func.sdc"
        text = self.load("func_sdc", read_text, path)
        clocks = sdc_clocks(text, path)
        clock_ports = {port for port, _ in clocks.values()}
        timed = set()
        for command in sdc_commands(text):
            if command.startswith(("set_input_delay", "set_output_delay")):
                ports = sdc_ports(command)
                if not ports:
                    raise Unreadable(f"{path}: no port in '{command[:80]}'")
                timed.update(ports)
        return sorted(timed - clock_ports)

    def item(self, label, function, *arguments):
        try:
            ok, text = function(*arguments)
        except Unreadable as error:
            ok, text = False, f"{label}: {error}"
        except (ValueError, KeyError, IndexError) as error:
            ok, text = False, f"{label}: cannot parse: {error!r}"
        if ok:
            self.passed += 1
            print(f"pass: {text}")
        else:
            self.failed += 1
            print(f"FAIL: {text}")

    def run(self):
        self.item("views folder", self.files)
        for mode in MODES:
            name = f"{self.design}_{mode}.sdc"
            self.item(name, self.sdc_standalone, name, mode)
        self.item(f"{self.lef} ports", self.ports, self.lef)
        self.item(f"{self.lef} SIZE", self.lef_size)
        self.item(f"{self.lef} pin shapes", self.lef_pin_shapes)
        self.item(f"{self.lef} obstructions", self.lef_obstructions)
        self.item(f"{self.design}.v ports", self.ports, f"{self.design}.v")
        for name in self.models:
            self.item(f"{name} ports", self.ports, name)
            self.item(f"{name} arcs", self.arcs, name)
            self.item(f"{name} clocks", self.model_clocks, name)
        self.item(self.pins, self.pin_order)
        print(f"views: {self.passed} passed, {self.failed} failed")
        return self.failed == 0

    def files(self):
        missing = [name for name in self.view_files
                   if not (self.views / name).is_file() or (self.views / name).stat().st_size == 0]
        if missing:
            return False, f"{self.views} lacks {', '.join(missing)}"
        return True, f"{self.views} holds the {len(self.view_files)} hand-off files"

    def sdc_standalone(self, name, mode):
        path = self.views / name
        text = read_text(path)
        outside = []
        commands = 0
        for command in sdc_commands(text):
            commands += 1
            word = command.split()[0]
            if word in READING_COMMANDS or "$::env" in command or "[file " in command:
                outside.append(command[:80])
            else:
                outside.extend(match.group(1) for match in FILE_NAME.finditer(command))
        written = sdc_clocks(text, path)
        source = self.constraints / f"bfc_{mode}.sdc"
        wanted = sdc_clocks(read_text(source), source)
        if outside:
            return False, f"{name} reads or names a file: {outside[0]}"
        if written != wanted:
            return False, f"{name} clocks {describe_clocks(written)} differ from {source}: {describe_clocks(wanted)}"
        return True, f"{name}: {commands} commands, none reads or names a file, clocks {describe_clocks(written)} as in {source}"

    def ports(self, name):
        pins = self.layout()["pins"]
        wanted = {pin: data["direction"] for pin, data in pins.items() if data["use"] == "SIGNAL"}
        supplies = {pin: data["use"] for pin, data in pins.items() if data["use"] != "SIGNAL"}
        if name.endswith(".lef"):
            lef = self.abstract()["pins"]
            found = {pin: data["direction"] for pin, data in lef.items() if data["use"] == "SIGNAL"}
            found_supplies = {pin: data["use"] for pin, data in lef.items() if data["use"] != "SIGNAL"}
        elif name.endswith(".v"):
            found = self.load("netlist", read_verilog, self.views / name, self.design)
            found_supplies = supplies
        else:
            model = self.model(name)
            found = {pin: data["direction"] for pin, data in model["pins"].items()}
            found_supplies = {pin: supplies.get(pin, "?") for pin in model["supplies"]}
        faults = compare(wanted, found) + compare(supplies, found_supplies, "supply ")
        supply_text = f", {len(found_supplies)} supply" if name.endswith((".lef", ".lib")) else ""
        if faults:
            return False, f"{name} ports differ from the layout's: {'; '.join(faults)}"
        return True, f"{name} ports equal the layout's ({len(found)} signal{supply_text}, names and directions)"

    def lef_size(self):
        size = self.abstract()["size"]
        die = self.layout()["die"]
        text = f"{self.lef} SIZE {size[0]:.3f} x {size[1]:.3f} um against the die {die[0]:.3f} x {die[1]:.3f} um"
        return all(abs(a - b) < TOLERANCE_UM for a, b in zip(size, die)), text

    def lef_pin_shapes(self):
        lef = self.abstract()["pins"]
        pins = self.layout()["pins"]
        differ = []
        layers = {"SIGNAL": set(), "supply": set()}
        for name in sorted(set(lef) & set(pins)):
            wanted = sorted(pins[name]["shapes"])
            found = sorted(lef[name]["shapes"])
            same = len(wanted) == len(found) and all(
                a[0] == b[0] and all(abs(p - q) < TOLERANCE_UM for p, q in zip(a[1], b[1]))
                for a, b in zip(wanted, found))
            if not same:
                differ.append(name)
            kind = "SIGNAL" if pins[name]["use"] == "SIGNAL" else "supply"
            layers[kind].update(layer for layer, _ in found)
        if layers["supply"] - {SUPPLY_LAYER}:
            return False, f"{self.lef} supply pins on {', '.join(sorted(layers['supply']))}, not on {SUPPLY_LAYER} alone"
        if differ:
            return False, f"{self.lef} pin shapes differ from the layout's on {count(len(differ), 'pin')} ({', '.join(differ[:5])})"
        return True, (f"{self.lef} pin shapes equal the layout's, signal pins on {', '.join(sorted(layers['SIGNAL']))}, "
                      f"supply pins on {SUPPLY_LAYER}")

    def lef_obstructions(self):
        lef = self.abstract()
        width, height = self.layout()["die"]
        covered = {layer for layer, (x1, y1, x2, y2) in lef["obstructions"]
                   if x1 <= TOLERANCE_UM and y1 <= TOLERANCE_UM
                   and x2 >= width - TOLERANCE_UM and y2 >= height - TOLERANCE_UM}
        open_layers = [layer for layer in BLOCKED_LAYERS if layer not in covered]
        on_supply_layer = [shape for shape in lef["obstructions"] if shape[0] == SUPPLY_LAYER]
        text = f"{self.lef} obstructions cover the die on {BLOCKED_LAYERS[0]} to {BLOCKED_LAYERS[-1]}"
        if open_layers:
            return False, f"{text}: not on {', '.join(open_layers)}"
        if on_supply_layer:
            return False, f"{text}, but {SUPPLY_LAYER} holds {count(len(on_supply_layer), 'obstruction')} over the supply pins"
        return True, f"{text} and leave {SUPPLY_LAYER} to the supply pins"

    def arcs(self, name):
        model = self.model(name)
        timed = self.timed_ports()
        covered = {pin for pin, data in model["pins"].items() if data["timed"]} | model["related"]
        bare = [pin for pin in timed if pin not in covered]
        if bare:
            return False, f"{name} has no timing arc or check on {count(len(bare), 'port')} timed in func ({', '.join(bare[:5])})"
        return True, f"{name} has a timing arc or check on each of the {len(timed)} ports timed in func"

    def model_clocks(self, name):
        model = self.model(name)
        source = self.constraints / "bfc_func.sdc"
        clocks = sdc_clocks(read_text(source), source)
        wanted = {port: period * SDC_TIME_NS for port, period in clocks.values()}
        found = {pin: data for pin, data in model["pins"].items() if data["clock"]}
        if set(found) != set(wanted):
            return False, f"{name} clock pins {', '.join(sorted(found))} are not the func clocks {', '.join(sorted(wanted))}"
        figures = []
        for port in sorted(wanted):
            period = found[port]["period"]
            if period is None:
                return False, f"{name} gives {port} no minimum period"
            period *= model["unit_ns"]
            if period > wanted[port]:
                return False, f"{name} {port} minimum period {period:.3f} ns exceeds the func period {wanted[port]:.3f} ns"
            figures.append(f"{port} {period:.3f} ns within {wanted[port]:.3f} ns")
        return True, f"{name} clocks are the func clocks, minimum periods {', '.join(figures)}"

    def pin_order(self):
        path = self.views / self.pins
        rows = list(csv.reader(read_text(path).splitlines()))
        if not rows or rows[0] != PIN_COLUMNS:
            return False, f"{self.pins} header is not {','.join(PIN_COLUMNS)}"
        listed = {}
        for number, row in enumerate(rows[1:], 2):
            if len(row) != len(PIN_COLUMNS):
                raise Unreadable(f"{path}:{number}: cannot parse '{','.join(row)}'")
            name, edge, order, layer, x, y = row
            if name in listed:
                return False, f"{self.pins} lists {name} twice"
            listed[name] = (edge, int(order), layer, float(x), float(y))
        wanted = layout_pin_order(self.layout())
        missing = sorted(set(wanted) - set(listed))
        extra = sorted(set(listed) - set(wanted))
        if missing or extra:
            return False, f"{self.pins} pins differ from the layout's: {len(missing)} missing, {len(extra)} extra"
        differ = [name for name in sorted(wanted)
                  if listed[name][:3] != wanted[name][:3]
                  or any(abs(a - b) > TOLERANCE_UM for a, b in zip(listed[name][3:], wanted[name][3:]))]
        if differ:
            return False, f"{self.pins} edge, order, layer or centre differ from the layout's on {count(len(differ), 'pin')} ({', '.join(differ[:5])})"
        counts = ", ".join(f"{sum(1 for entry in wanted.values() if entry[0] == edge)} {edge}" for edge in EDGES)
        return True, f"{self.pins} gives each signal pin's edge, order, layer and centre as in the layout ({counts})"


def layout_pin_order(layout):
    width, height = layout["die"]
    entries = {}
    for name, pin in layout["pins"].items():
        if pin["use"] != "SIGNAL":
            continue
        if len(pin["shapes"]) != 1:
            raise Unreadable(f"pin {name} has {len(pin['shapes'])} shapes")
        layer, (x1, y1, x2, y2) = pin["shapes"][0]
        touches = {"west": x1 <= TOLERANCE_UM, "east": x2 >= width - TOLERANCE_UM,
                   "south": y1 <= TOLERANCE_UM, "north": y2 >= height - TOLERANCE_UM}
        edges = [edge for edge, touch in touches.items() if touch]
        if len(edges) != 1:
            raise Unreadable(f"pin {name} lies on {len(edges)} edges")
        entries[name] = [edges[0], 0, layer, (x1 + x2) / 2, (y1 + y2) / 2]
    for edge in EDGES:
        axis = 3 if edge in ("north", "south") else 4
        ranked = sorted((entry[axis], name) for name, entry in entries.items() if entry[0] == edge)
        for order, (_, name) in enumerate(ranked, 1):
            entries[name][1] = order
    return {name: tuple(entry) for name, entry in entries.items()}


def compare(wanted, found, kind=""):
    faults = []
    missing = sorted(set(wanted) - set(found))
    extra = sorted(set(found) - set(wanted))
    turned = sorted(name for name in set(wanted) & set(found) if wanted[name] != found[name])
    for label, names in (("missing", missing), ("extra", extra), ("other direction", turned)):
        if names:
            faults.append(f"{len(names)} {kind}{label} ({', '.join(names[:5])})")
    return faults


def count(number, noun):
    return f"{number} {noun}" if number == 1 else f"{number} {noun}s"


def describe_clocks(clocks):
    return ", ".join(f"{name} {period:g}" for name, (_, period) in sorted(clocks.items()))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("views", help="folder of the hand-off views")
    parser.add_argument("layout", help="DEF of the final layout")
    parser.add_argument("--constraints", default="constraints", help="folder of the mode SDC files")
    parser.add_argument("--design", default="bfc", help="level, the top module and the views' file names")
    arguments = parser.parse_args()
    print(f"read {arguments.views} against {arguments.layout}")
    check = Check(arguments.views, arguments.layout, arguments.constraints, arguments.design)
    return 0 if check.run() else 1


if __name__ == "__main__":
    sys.exit(main())
