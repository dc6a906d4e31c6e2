#!/usr/bin/env python3
import argparse
import csv
import gzip
import json
import math
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path


class Failure(Exception):
    pass


# UNITS
UNITS = ["FIR", "input buffer", "interpolator", "timing control", "coefficient store", "NCO", "rotator",
         "skid buffer", "APB and control", "spares and ties", "clock tree (shared)"]
UNIT_PREFIXES = {
    "u_fir": "FIR",
    "u_input_buffer": "input buffer",
    "u_input_port": "input buffer",
    "u_interpolator": "interpolator",
    "u_timing_control": "timing control",
    "u_coef_store": "coefficient store",
    "u_nco": "NCO",
    "u_rotator": "rotator",
    "u_output_buffer": "skid buffer",
}
SPARE_PREFIXES = ("spare_", "revision_tie_partner_")


def unit_of_name(name):
    first = name.split(".", 1)[0]
    if first.startswith(SPARE_PREFIXES):
        return "spares and ties"
    if first in UNIT_PREFIXES:
        return UNIT_PREFIXES[first]
    if first.startswith("u_gate_"):
        return None
    if first.startswith("u_") or "." in name:
        return "APB and control"
    return None


# Logic cells by the step that made them, from their names
ORIGINS = [
    ("spares and ties", re.compile(r"^(spare_|revision_tie_partner_)")),
    ("hold buffers", re.compile(r"^hold\d+$")),
    ("repair buffers", re.compile(r"^(rebuffer|load_slew|split|wire|max_length)\d+$")),
    ("port buffers", re.compile(r"^(input|output)\d+$")),
    ("scan enable and scan out buffers", re.compile(r"^scan_(enable|out)_")),
]


def origin_of(name, cell):
    if cell.startswith("TIE"):
        return "spares and ties"
    for origin, pattern in ORIGINS:
        if pattern.match(name):
            return origin
    return "synthesized logic"


# LIBERTY
GROUP_OPEN = re.compile(r'^(\w+)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{')
ATTRIBUTE = re.compile(r'^(\w+)\s*:\s*"?([^";]*?)"?\s*;?$')
QUOTED = re.compile(r'"([^"]*)"')


class LibertyCell:
    def __init__(self, name):
        self.name = name
        self.area = None
        self.directions = {}
        self.functions = {}
        self.capacitance = {}
        self.clock_pins = set()
        self.gating = False
        self.storage = False
        self.macro = False
        self.pin_power = defaultdict(list)  # clock pin: [(when, rise table, fall table)]


def numbers(text):
    return [float(item) for item in re.split(r"[,\s]+", text.strip()) if item]


def read_table(text):
    index = re.search(r'index_1\s*\(\s*"([^"]*)"', text)
    values = [value for chunk in QUOTED.findall(text[text.find("values"):]) for value in numbers(chunk)]
    if index is None:
        if len(values) != 1:
            raise Failure(f"a Liberty power table without index has {len(values)} values")
        return ([0.0], values)
    axis = numbers(index.group(1))
    if len(axis) != len(values):
        raise Failure("a Liberty power table of a clock pin is not one-dimensional")
    return (axis, values)


def read_liberty(paths):
    cells = {}
    voltages = set()
    for path in paths:
        if not Path(path).is_file():
            raise Failure(f"{path} is missing")
        opener = gzip.open if path.endswith(".gz") else open
        stack = []
        cell = None
        power = None
        table_text = None
        with opener(path, "rt") as handle:
            for line in handle:
                line = line.strip()
                if table_text is not None:
                    table_text.append(line)
                opened = GROUP_OPEN.match(line)
                if opened:
                    kind, name = opened.group(1), opened.group(2).strip()
                    stack.append((kind, name))
                    if kind == "cell":
                        cell = cells.setdefault(name, LibertyCell(name))
                    elif kind in ("ff", "latch") and cell:
                        cell.storage = True
                    elif kind == "memory" and cell:
                        cell.macro = True
                    elif kind == "internal_power" and cell and stack[-2][0] == "pin" and stack[-2][1] in cell.clock_pins:
                        power = {"when": "1", "rise_power": None, "fall_power": None, "pin": stack[-2][1]}
                    elif kind in ("rise_power", "fall_power") and power:
                        table_text = [line]
                    if line.endswith("}"):
                        stack.pop()
                    continue
                if line.startswith("}"):
                    if not stack:
                        raise Failure(f"{path}: unbalanced braces")
                    kind, name = stack.pop()
                    if kind in ("rise_power", "fall_power") and power and table_text:
                        power[kind] = read_table(" ".join(table_text))
                        table_text = None
                    elif kind == "internal_power" and power:
                        if power["rise_power"] and power["fall_power"]:
                            cell.pin_power[power["pin"]].append((power["when"], power["rise_power"], power["fall_power"]))
                        power = None
                    elif kind == "cell":
                        cell = None
                    continue
                attribute = ATTRIBUTE.match(line)
                if not attribute or not stack:
                    continue
                key, value = attribute.group(1), attribute.group(2).strip()
                kind, name = stack[-1]
                if kind == "library" and key == "nom_voltage":
                    voltages.add(float(value))
                if cell is None:
                    continue
                if kind == "cell" and key == "area":
                    cell.area = float(value)
                elif kind == "cell" and key == "clock_gating_integrated_cell":
                    cell.gating = True
                elif kind == "cell" and key == "is_macro_cell" and value == "true":
                    cell.macro = True
                elif kind in ("pin", "bus") and stack[-2][0] == "cell":
                    if key == "direction":
                        cell.directions[name] = value
                    elif key == "function":
                        cell.functions[name] = value.replace(" ", "")
                    elif key == "capacitance":
                        cell.capacitance[name] = float(value)
                    elif key == "clock" and value == "true":
                        cell.clock_pins.add(name)
                elif kind == "internal_power" and key == "when" and power:
                    power["when"] = value
        if stack:
            raise Failure(f"{path}: {len(stack)} groups left open")
    if len(voltages) != 1:
        raise Failure(f"the Liberty files give the voltages {sorted(voltages)}, the breakdown needs one")
    return cells, voltages.pop()


def interpolate(table, slew):
    axis, values = table
    if len(axis) == 1:
        return values[0]
    lower = 0
    while lower < len(axis) - 2 and axis[lower + 1] <= slew:
        lower += 1
    return values[lower] + (values[lower + 1] - values[lower]) * (slew - axis[lower]) / (axis[lower + 1] - axis[lower])


# BOOLEAN DUTY
# Inputs are taken as independent, as the timer does when it weighs a
# table by its condition.
def duty_of(expression, duties):
    tokens = re.findall(r"[A-Za-z_]\w*|[()!*&|+^']", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "(":
            value = alternative()
            if take() != ")":
                raise Failure(f"cannot read condition {expression}")
        elif token == "!":
            value = 1.0 - primary()
        elif token in duties:
            value = duties[token]
        else:
            raise Failure(f"condition {expression} names {token}, which has no activity")
        while peek() == "'":
            take()
            value = 1.0 - value
        return value

    def product():
        value = primary()
        while peek() not in (None, ")", "+", "|", "^"):
            if peek() in ("*", "&"):
                take()
            value *= primary()
        return value

    def alternative():
        value = product()
        while peek() in ("+", "|", "^"):
            operator = take()
            other = product()
            value = value + other - 2 * value * other if operator == "^" else value + other - value * other
        return value

    if expression.strip() in ("", "1"):
        return 1.0
    result = alternative()
    if position != len(tokens):
        raise Failure(f"cannot read condition {expression}")
    return result


# The timer averages the rise and fall energy of a table, weighs it by its
# condition and the pin's transitions, and adds the VDD and VSS tables.
def clock_pin_terms(cell, pin, transitions, duties):
    return [(duty_of(when, duties) * transitions, rise, fall) for when, rise, fall in cell.pin_power[pin]]


def clock_pin_power(terms, slew):
    return sum(weight * (interpolate(rise, slew) + interpolate(fall, slew)) / 2 for weight, rise, fall in terms) * 1e-15


# SIGN-OFF FOLDER
ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
FIGURES = ["power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]


def need(path):
    if not path.is_file():
        raise Failure(f"{path} is missing")
    return path


def read_instances(path):
    rows = {}
    with open(need(path)) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise Failure(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6 or not fields[0] or not fields[1]:
                    raise ValueError
                values = [float(field) for field in fields[2:]]
                if not all(math.isfinite(value) for value in values):
                    raise ValueError
            except ValueError:
                raise Failure(f"{path}:{number}: cannot parse '{line.rstrip()}'")
            if abs(sum(values[:3]) - values[3]) > 1e-6 * abs(values[3]) + 1e-15:
                raise Failure(f"{path}:{number}: the total of {fields[0]} is not the sum of its parts")
            if fields[0] in rows:
                raise Failure(f"{path}:{number}: {fields[0]} appears twice")
            rows[fields[0]] = (fields[1], *values)
    if not rows:
        raise Failure(f"{path} has no rows")
    return rows


def read_activity(path):
    activity = {}
    trailer = []
    with open(need(path)) as handle:
        for number, line in enumerate(handle, start=1):
            line = line.rstrip("\n")
            match = None if trailer else ACTIVITY_LINE.match(line)
            if match:
                try:
                    activity[re.sub(r"\\(.)", r"\1", match.group(1))] = (float(match.group(2)), float(match.group(3)))
                except ValueError:
                    raise Failure(f"{path}:{number}: cannot parse '{line}'")
            elif line.startswith("foreach ") or trailer:
                trailer.append(line)
            elif line.strip():
                raise Failure(f"{path}:{number}: cannot parse '{line}'")
    # Only the loop that applies the table may follow it.
    if not any("set_power_pin_activity" in line for line in trailer):
        raise Failure(f"{path}: the table is not followed by the loop that applies it")
    if not activity:
        raise Failure(f"{path} has no activity")
    return activity


def read_figures(path):
    try:
        report = json.loads(need(path).read_text())
        figures = {name: float(report["figures"][name]) for name in FIGURES}
        figures["name"] = str(report["name"])
    except (ValueError, KeyError, TypeError) as error:
        raise Failure(f"{path}: no figure {error}")
    return figures


# Wire capacitance of each net, keyed by its driving pin. The file holds
# wires alone (PIN_CAP NONE), and coupling counts as ground.
def read_wires(path):
    names = {}
    wires = {}
    units = {"PF": 1e-12, "FF": 1e-15}
    scale = None
    section = None
    net_cap = 0.0
    net_driver = None
    with open(need(path)) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                _, value, unit = line.split()
                scale = float(value) * units[unit.upper()]
            elif line.startswith("*NAME_MAP"):
                section = "names"
            elif section == "names" and line.startswith("*") and line[1:2].isdigit():
                key, name = line.split(None, 1)
                names[key] = name.strip().replace("\\", "")
            elif line.startswith("*D_NET"):
                _, _, cap = line.split()[:3]
                net_cap, net_driver, section = float(cap), None, "net"
            elif line.startswith("*CONN"):
                section = "connections"
            elif section == "connections" and line.startswith(("*P ", "*I ")):
                kind, pin, direction = line.split()[:3]
                if ":" in pin:
                    instance, pin_name = pin.rsplit(":", 1)
                    instance = names.get(instance, instance).replace("\\", "")
                    key = (instance, pin_name)
                else:
                    key = ("port", names.get(pin, pin).replace("\\", ""))
                if (kind == "*I" and direction == "O") or (kind == "*P" and direction == "I"):
                    net_driver = key
            elif line.startswith(("*CAP", "*RES")):
                section = "net"
            elif line.startswith("*END"):
                if net_driver:
                    wires[net_driver] = wires.get(net_driver, 0.0) + net_cap
                section = None
    if scale is None or not wires:
        raise Failure(f"{path} holds no nets")
    return {key: cap * scale for key, cap in wires.items()}


# NETLIST
def net_name(item):
    item = item.strip()
    if not item or re.match(r"^\d*'[bhdoBHDO]", item) or item.isdigit():
        return None
    if item.startswith("\\"):
        return item[1:].split()[0]
    return re.sub(r"\s+", "", item)


def split_expression(expression):
    expression = expression.strip()
    if not (expression.startswith("{") and expression.endswith("}")):
        name = net_name(expression)
        return [name] if name else []
    items, current, index, body = [], "", 0, expression[1:-1]
    while index < len(body):
        if body[index] == "\\":
            end = index
            while end < len(body) and not body[end].isspace():
                end += 1
            current += body[index:end] + " "
            index = end
            continue
        if body[index] == ",":
            items.append(current)
            current = ""
        else:
            current += body[index]
        index += 1
    items.append(current)
    return [name for name in map(net_name, items) if name]


def read_connections(text):
    pins = {}
    index = text.find(".")
    while index >= 0:
        opening = text.find("(", index)
        pin = text[index + 1:opening].strip()
        depth, position = 1, opening + 1
        while depth:
            if position >= len(text):
                raise Failure(f"unbalanced connection of pin {pin}")
            if text[position] == "\\":
                while position < len(text) and not text[position].isspace():
                    position += 1
                continue
            depth += {"(": 1, ")": -1}.get(text[position], 0)
            position += 1
        pins[pin] = split_expression(text[opening + 1:position - 1])
        index = text.find(".", position)
    return pins


def read_netlist(path):
    text = need(path).read_text()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    if len(re.findall(r"\bmodule\s", text)) != 1:
        raise Failure(f"{path} is not a flat netlist of one module")
    body = text[text.index(";") + 1:text.rindex("endmodule")]
    ports = {}
    instances = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        declaration = re.match(r"^(input|output|inout|wire)\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", statement, re.S)
        if declaration:
            kind, high, low, names = declaration.groups()
            if kind == "wire":
                continue
            for name in map(net_name, names.split(",")):
                if high is None:
                    ports[name] = kind
                    continue
                step = 1 if int(low) <= int(high) else -1
                for bit in range(int(low), int(high) + step, step):
                    ports[f"{name}[{bit}]"] = kind
            continue
        instance = re.match(r"^([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", statement, re.S)
        if not instance:
            raise Failure(f"{path}: cannot parse '{statement[:80]}'")
        cell, name, connections = instance.groups()
        instances[name.lstrip("\\")] = (cell, read_connections(connections))
    return ports, instances


# DESIGN
class Design:
    def __init__(self, ports, instances, libraries):
        self.ports = ports
        self.instances = instances
        self.libraries = libraries
        self.drivers = {}
        self.loads = defaultdict(list)
        self.outputs = defaultdict(list)
        for name, direction in ports.items():
            if direction == "input":
                self.drivers[name] = ("port", name)
            else:
                self.loads[name].append(("port", name))
        for name, (cell, pins) in instances.items():
            library = libraries[cell]
            for pin, nets in pins.items():
                direction = library.directions.get(pin)
                if direction is None:
                    raise Failure(f"{name}: {cell} has no pin {pin}")
                for net in nets:
                    if direction == "output":
                        self.drivers[net] = (name, pin)
                        self.outputs[name].append((pin, net))
                    else:
                        self.loads[net].append((name, pin))
        self.kinds = {name: self.kind(name) for name in instances}

    def library(self, name):
        return self.libraries[self.instances[name][0]]

    def kind(self, name):
        library = self.library(name)
        if library.gating:
            return "gate"
        if library.storage:
            return "register"
        if library.macro:
            return "macro"
        return "logic"

    def area(self, names):
        return sum(self.library(name).area or 0.0 for name in names if name in self.instances)

    def fanout(self, name):
        for _, net in self.outputs[name]:
            for load, _ in self.loads.get(net, []):
                yield load

    def fanin(self, name):
        library = self.library(name)
        for pin, nets in self.instances[name][1].items():
            if library.directions.get(pin) != "output":
                for net in nets:
                    if net in self.drivers:
                        yield self.drivers[net][0]


# CLOCK NETWORK
# Each clock pin of a register, gate or macro is followed back through
# buffers, inverters and gates to its port.
def clock_network(design):
    cells = set()
    roots = {}
    below = defaultdict(set)
    stops = Counter()
    for name, (cell, pins) in design.instances.items():
        if design.kinds[name] == "logic":
            continue
        for pin in design.library(name).clock_pins:
            if not pins.get(pin):
                continue
            net, path, root = pins[pin][0], [], None
            while net in design.drivers and len(path) < 100:
                driver, driver_pin = design.drivers[net]
                if driver == "port":
                    root = driver_pin
                    break
                library = design.library(driver)
                inputs = [nets for input_pin, nets in design.instances[driver][1].items()
                          if library.directions.get(input_pin) == "input" and nets]
                if library.gating:
                    net = design.instances[driver][1]["CLK"][0]
                elif library.functions.get(driver_pin) in ("A", "!A", "(!A)") and len(inputs) == 1:
                    net = inputs[0][0]
                else:
                    stops[design.instances[driver][0]] += 1
                    break
                path.append(driver)
            cells.update(path)
            if design.kinds[name] != "gate":
                roots[name] = root
                for cell_above in path:
                    below[cell_above].add(name)
    cells.update(name for name in design.instances if design.kinds[name] == "gate")
    return cells, roots, below, stops


# REGISTER CLOCK PINS
def register_activity(design, activity, roots):
    def pin_activity(name, pin):
        if f"{name}.{pin}" not in activity:
            raise Failure(f"{name}.{pin} has no activity")
        return activity[f"{name}.{pin}"]

    info = {}
    for name, kind in design.kinds.items():
        if kind != "register":
            continue
        cell, pins = design.instances[name]
        library = design.library(name)
        clock_pin = next(iter(library.clock_pins))
        duties = {pin: pin_activity(name, pin)[1] for pin, nets in pins.items() if nets}
        output_pin = next(pin for pin, direction in library.directions.items() if direction == "output")
        # An open output (a spare flop) holds what its data pin holds.
        if output_pin not in duties and "D" in duties:
            duties[output_pin] = 1.0 - duties["D"] if output_pin.endswith("N") else duties["D"]
        transitions = pin_activity(name, clock_pin)[0] if pins.get(clock_pin) else 0.0
        full = activity.get(roots.get(name), (None,))[0]
        if not library.pin_power.get(clock_pin):
            raise Failure(f"{cell} has no internal power table on its clock pin {clock_pin}")
        info[name] = {
            "cell": cell,
            "terms": clock_pin_terms(library, clock_pin, transitions, duties),
            "transitions": transitions,
            "output": pin_activity(name, output_pin)[0] if pins.get(output_pin) else 0.0,
            "full": full,
            "full_rate": bool(full) and transitions >= 0.99 * full,
            "clock_alone": transitions > 0 and all(pin_activity(name, pin)[0] == 0
                                                    for pin, nets in pins.items() if nets and pin != clock_pin),
        }
    return info


# The folder holds no slews, so every clock pin is read at the one slew at
# which the tables give the measured power of the registers whose only
# toggling pin is the clock.
def clock_slew(info, rows):
    alone = [name for name in info if info[name]["clock_alone"] and rows[name][1] > 0]
    if len(alone) < 10:
        raise Failure(f"only {len(alone)} registers toggle their clock pin alone, too few to find the clock slew")

    def error(slew):
        return sum((clock_pin_power(info[name]["terms"], slew) - rows[name][1]) ** 2 for name in alone)

    coarse = min(range(5, 321, 5), key=error)
    slew = float(min(range(max(coarse - 5, 5), min(coarse + 5, 320) + 1), key=error))
    ratios = [clock_pin_power(info[name]["terms"], slew) / rows[name][1] - 1 for name in alone]
    return slew, alone, ratios


# Second method: a straight line, per cell, of internal power against output
# transitions per cycle over the registers on the full clock.
def clock_fits(info, rows):
    points = defaultdict(list)
    for name, entry in info.items():
        if entry["full_rate"]:
            points[entry["cell"]].append((2.0 * entry["output"] / entry["full"], rows[name][1]))
    fits = {}
    for cell, cell_points in points.items():
        count = len(cell_points)
        if count < 30:
            continue
        mean_x = sum(x for x, _ in cell_points) / count
        mean_y = sum(y for _, y in cell_points) / count
        spread = sum((x - mean_x) ** 2 for x, _ in cell_points)
        if spread == 0:
            continue
        slope = sum((x - mean_x) * (y - mean_y) for x, y in cell_points) / spread
        intercept = mean_y - slope * mean_x
        variance = sum((y - intercept - slope * x) ** 2 for x, y in cell_points) / (count - 2)
        fits[cell] = (intercept, slope, math.sqrt(variance * (1.0 / count + mean_x ** 2 / spread)), count)
    return fits


# UNITS OF THE CELLS
def cones(design, logic, ends, neighbours):
    masks = {}
    for start in logic:
        stack = [(start, False)]
        while stack:
            name, expanded = stack.pop()
            if name in masks:
                continue
            if not expanded:
                stack.append((name, True))
                stack.extend((other, False) for other in neighbours(name) if other in logic and other not in masks)
                continue
            mask = 0
            for other in neighbours(name):
                mask |= masks.get(other, 0) if other in logic else ends.get(other, 0)
            masks[name] = mask
    return masks


def assign_units(design, clock_cells, below):
    units = {}
    for name, kind in design.kinds.items():
        if kind in ("register", "macro"):
            units[name] = unit_of_name(name) or "APB and control"
    for name in clock_cells:
        counts = Counter(units[member] for member in below.get(name, ()))
        unit, count = counts.most_common(1)[0] if counts else (None, 0)
        units[name] = unit if count > sum(counts.values()) / 2 else "clock tree (shared)"

    # Each logic cell takes the unit that holds most of the registers, gates
    # and macros that its output reaches through logic. A tie goes to the
    # unit that drives most of its input cone, and so does a cell that
    # reaches only ports.
    logic = {name for name, kind in design.kinds.items() if kind == "logic" and name not in clock_cells}
    for name in logic:
        if unit_of_name(name):
            units[name] = unit_of_name(name)
        elif design.instances[name][0].startswith("TIE"):
            units[name] = "spares and ties"
    traced = sorted(name for name in logic if name not in units)
    ends = {name: 1 << index for index, name in enumerate(sorted(n for n, k in design.kinds.items() if k != "logic"))}
    unit_masks = defaultdict(int)
    for name, bit in ends.items():
        unit_masks[units[name]] |= bit
    forward = cones(design, logic, ends, design.fanout)
    backward = cones(design, logic, ends, design.fanin)

    def counts(mask):
        return {unit: (mask & unit_mask).bit_count() for unit, unit_mask in unit_masks.items() if mask & unit_mask}

    stats = Counter()
    for name in traced:
        ahead, behind = counts(forward[name]), counts(backward[name])
        if ahead:
            best = max(ahead.values())
            leaders = sorted(unit for unit, count in ahead.items() if count == best)
            if len(leaders) == 1:
                units[name] = leaders[0]
                stats["forward"] += 1
                continue
            ranked = sorted(leaders, key=lambda unit: -behind.get(unit, 0))
            if behind.get(ranked[0], 0) > behind.get(ranked[1], 0):
                units[name] = ranked[0]
                stats["tie broken"] += 1
                continue
        elif behind:
            best = max(behind.values())
            leaders = sorted(unit for unit, count in behind.items() if count == best)
            if len(leaders) == 1:
                units[name] = leaders[0]
                stats["drivers"] += 1
                continue
        units[name] = "APB and control"
        stats["ambiguous"] += 1
    stats["named"] = len(logic) - len(traced)
    return units, stats


# REPORT
def drive_of(cell):
    match = re.search(r"x(p?\d+[a-z]*)(DC)?_ASAP7", cell)
    return "x" + match.group(1) if match else cell.split("_")[0]


def threshold_of(cell):
    match = re.search(r"_ASAP7_75t_(SL|L|R)$", cell)
    return match.group(1) if match else "macro"


def register_word(name):
    return re.sub(r"(\[\d+\])+$", "", re.sub(r"\$_[A-Z0-9_]+_$", "", name))


def mix(counter):
    total = sum(counter.values())
    parts = [f"{key} {100.0 * count / total:.0f}%" for key, count in counter.most_common() if count / total >= 0.005]
    return ", ".join(parts) if parts else "-"


def mw(value):
    return f"{1e3 * value:.3f}"


def table(headers, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()

    return [rule, line(headers), rule] + [line(row) for row in rows] + [rule, ""]


class Tally:
    def __init__(self):
        self.names = []
        self.internal = self.switching = self.leakage = self.wire = 0.0

    def add(self, name, internal, switching, leakage, wire):
        self.names.append(name)
        self.internal += internal
        self.switching += switching
        self.leakage += leakage
        self.wire += wire

    @property
    def total(self):
        return self.internal + self.switching + self.leakage


def analyse(arguments):
    signoff = Path(arguments.signoff)
    rows = read_instances(signoff / "power" / "instances.tsv")
    activity = read_activity(signoff / "activity" / "activity.tcl")
    figures = read_figures(signoff / "report.json")
    wires = read_wires(signoff / "parasitics" / "TT.spef")
    libraries, voltage = read_liberty(arguments.liberty)
    ports, instances = read_netlist(Path(arguments.netlist))

    # INSTANCES AGAINST POWER ROWS
    problems = [f"{name} of the netlist has no power row" for name in instances if name not in rows]
    problems += [f"cell {cell} is in no Liberty file given" for cell in sorted({cell for cell, _ in instances.values()})
                 if cell not in libraries]
    problems += [f"{name} is {cell} in the netlist and {rows[name][0]} in the power rows"
                 for name, (cell, _) in instances.items() if name in rows and rows[name][0] != cell]
    if problems:
        raise Failure("\n".join(problems[:20] + ([f"and {len(problems) - 20} more"] if len(problems) > 20 else [])))
    physical = {name: row for name, row in rows.items() if name not in instances}

    design = Design(ports, instances, libraries)
    clock_cells, roots, below, stops = clock_network(design)
    for root in set(roots.values()):
        if root is None or activity.get(root, (0,))[0] <= 0:
            raise Failure(f"a clock pin traces back to {root or 'no port'}, which has no clock activity")

    # WIRE SWITCHING
    def wire_power(name):
        return sum(0.5 * wires.get((name, pin), 0.0) * voltage ** 2 * activity.get(f"{name}.{pin}", (0.0,))[0]
                   for pin, _ in design.outputs[name])

    wire_w = {name: wire_power(name) for name in instances}
    port_wire_w = sum(0.5 * cap * voltage ** 2 * activity.get(key[1], (0.0,))[0]
                      for key, cap in wires.items() if key[0] == "port")

    # Pin and wire capacitance together must give back the switching power
    # of the rows, or the wire figures cannot be trusted.
    def pin_load(net):
        return sum(design.library(load).capacitance.get(pin, 0.0) * 1e-15
                   for load, pin in design.loads.get(net, []) if load != "port")

    rebuilt_w = sum(wire_w[name] + sum(0.5 * pin_load(net) * voltage ** 2 * activity.get(f"{name}.{pin}", (0.0,))[0]
                                       for pin, net in design.outputs[name]) for name in instances)
    switching_w = sum(row[2] for row in rows.values())

    # REGISTER SPLIT
    info = register_activity(design, activity, roots)
    slew, alone, ratios = clock_slew(info, rows)
    clock_parts = {name: clock_pin_power(entry["terms"], slew) for name, entry in info.items()}
    above = [clock_parts[name] - rows[name][1] for name in info if clock_parts[name] > rows[name][1]]
    fits = clock_fits(info, rows)
    fitted = [name for name in info if info[name]["cell"] in fits and info[name]["full"]]
    fit_w = sum(fits[info[name]["cell"]][0] * info[name]["transitions"] / info[name]["full"] for name in fitted)
    table_w = sum(clock_parts[name] for name in fitted)

    # GROUPS
    macros = [name for name, kind in design.kinds.items() if kind == "macro"]
    registers = list(info)
    macro_fixed = arguments.macro_fixed_mw * 1e-3 * len(macros)
    groups = defaultdict(Tally)
    origins = defaultdict(Tally)
    clock_kinds = defaultdict(Tally)
    for name, kind in design.kinds.items():
        _, internal, switching, leakage, _ = rows[name]
        if name in clock_cells:
            groups["clock"].add(name, internal, switching, leakage, wire_w[name])
            label = ("root clock gates" if name.startswith("u_gate_") else "inferred clock gates") if kind == "gate" \
                else "clock buffers and inverters"
            clock_kinds[label].add(name, internal, switching, leakage, wire_w[name])
        elif kind == "register":
            groups["register clock pins"].add(name, clock_parts[name], 0.0, 0.0, 0.0)
            groups["register data"].add(name, internal - clock_parts[name], switching, leakage, wire_w[name])
        elif kind == "macro":
            groups["sram views"].add(name, internal, switching, leakage, wire_w[name])
        else:
            groups["logic"].add(name, internal, switching, leakage, wire_w[name])
            origins[origin_of(name, instances[name][0])].add(name, internal, switching, leakage, wire_w[name])
    for name, (_, internal, switching, leakage, _) in physical.items():
        groups["physical"].add(name, internal, switching, leakage, 0.0)
    group_total = sum(tally.total for tally in groups.values()) + macro_fixed
    views_w = groups["sram views"].total

    units, unit_stats = assign_units(design, clock_cells, below)
    unit_tallies = {unit: Tally() for unit in UNITS}
    unit_clock = Counter()
    for name in instances:
        _, internal, switching, leakage, total = rows[name]
        unit_tallies[units[name]].add(name, internal, switching, leakage, wire_w[name])
        if name in clock_cells:
            unit_clock[units[name]] += total

    # QUIET REGISTERS
    def toggles(name):
        return 2.0 * info[name]["output"] / info[name]["full"]

    full_rate = [name for name in registers if info[name]["full_rate"]]
    quiet = [name for name in full_rate if info[name]["output"] == 0]
    low = [name for name in full_rate if 0 < toggles(name) < 0.05]
    words = defaultdict(lambda: {"bits": 0, "quiet": 0, "toggles": 0.0, "power": 0.0})
    for name in quiet + low:
        word = words[register_word(name)]
        word["bits"] += 1
        word["quiet"] += name in quiet
        word["toggles"] += toggles(name)
        word["power"] += rows[name][4]

    # CHECKS
    deviation = abs(group_total - figures["power_mw"] * 1e-3) / (figures["power_mw"] * 1e-3)
    macro_deviation = abs(views_w + macro_fixed - figures["macro_power_mw"] * 1e-3) / (figures["macro_power_mw"] * 1e-3)
    rebuilt_deviation = abs(rebuilt_w - switching_w) / switching_w
    checks = [
        (deviation <= arguments.tolerance / 100,
         f"groups sum to {mw(group_total)} mW against sign-off's {figures['power_mw']:.3f} mW "
         f"({100 * deviation:.3f}%, limit {arguments.tolerance}%)"),
        (macro_deviation <= arguments.tolerance / 100,
         f"SRAM views {mw(views_w)} mW and fixed share {mw(macro_fixed)} mW give sign-off's macro figure "
         f"{figures['macro_power_mw']:.3f} mW within {100 * macro_deviation:.3f}%"),
        (rebuilt_deviation <= arguments.wire_tolerance / 100,
         f"pin and wire capacitance give {mw(rebuilt_w)} mW of switching against the rows' {mw(switching_w)} mW "
         f"({100 * rebuilt_deviation:.2f}%, limit {arguments.wire_tolerance}%)"),
        (True, f"each of the {len(instances)} netlist instances has a power row"),
    ]

    # REPORT
    lines = []
    csv_rows = []
    title = f"Power breakdown of {figures['name']}"
    lines += [title, "=" * len(title), ""]
    lines.append(f"Sign-off folder ``{signoff}`` measured {figures['power_mw']:.3f} mW at TT on its workload run. "
                 f"The cells are those of ``{arguments.netlist}``. Every figure below comes from that folder's power "
                 f"rows, activity and TT parasitics, with the Liberty tables at {voltage} V.")
    lines.append("")

    def tally_row(section, label, tally, cells=True, area=True):
        count = len(tally.names) if cells else ""
        area_text = f"{design.area(tally.names):.1f}" if area else "-"
        csv_rows.append([section, label, count, f"{design.area(tally.names):.3f}" if area else "", mw(tally.internal),
                         mw(tally.switching), mw(tally.wire), mw(tally.leakage), mw(tally.total)])
        return [label, count, area_text, mw(tally.internal), mw(tally.switching), mw(tally.wire), mw(tally.leakage),
                mw(tally.total)]

    power_headers = ["cells", "area um2", "internal mW", "switching mW", "of it wire mW", "leakage mW", "total mW"]
    labels = [("clock", "clock buffers and gates"), ("register clock pins", "register clock pins"),
              ("register data", "register data and scan"), ("logic", "logic"),
              ("physical", "fill, decap and tap cells"), ("sram views", "SRAM views")]
    group_rows = [tally_row("group", label, groups[key], area=key not in ("register clock pins", "physical"))
                  for key, label in labels]
    group_rows.append([f"SRAM fixed share ({len(macros)} x {arguments.macro_fixed_mw} mW)", len(macros), "-", "", "",
                       "", "", mw(macro_fixed)])
    csv_rows.append(["group", "SRAM fixed share", len(macros), "", "", "", "", "", mw(macro_fixed)])
    group_rows.append(["sum", "", "", "", "", "", "", mw(group_total)])
    lines += ["Groups", "------", ""]
    lines += table(["group"] + power_headers, group_rows)
    lines.append("Both register rows hold the same registers, spare flops included, and the data row holds their "
                 f"area. Wire switching is the part of each driver's switching that charges its net's wire. "
                 f"Nets driven by ports add {mw(port_wire_w)} mW of wire switching that sign-off counts under no "
                 "cell.")
    lines.append("")
    mix_rows = []
    for key, label in labels[:4]:
        names = [name for name in groups[key].names if name in instances]
        mix_rows.append([label, mix(Counter(drive_of(instances[name][0]) for name in names)),
                         mix(Counter(threshold_of(instances[name][0]) for name in names))])
    lines += table(["group", "drive strengths", "threshold (R, L, SL)"], mix_rows)
    lines += table(["clock cells"] + power_headers,
                   [tally_row("clock", label, clock_kinds[label]) for label in
                    ("clock buffers and inverters", "root clock gates", "inferred clock gates")])
    origin_labels = ["synthesized logic", "repair buffers", "hold buffers", "port buffers",
                     "scan enable and scan out buffers", "spares and ties"]
    lines += table(["logic"] + power_headers, [tally_row("logic", label, origins[label]) for label in origin_labels])
    for cell, count in stops.most_common():
        lines.append(f"Note that {count} clock pins are reached through {cell}, which is neither a buffer nor a "
                     "gate, and their trace ends there.")
        lines.append("")

    lines += ["Register clock pins", "-------------------", ""]
    lines.append("The clock-pin part of each register is read from its cell's Liberty internal-power tables on the "
                 "clock pin (power with no output change). Each table is weighed by its condition over the "
                 "register's own pin duties and by the clock pin's transitions, as the timer does, and the rest of "
                 "the register's power is the data side. The folder holds no slews, so every clock pin is read at "
                 f"{slew:.0f} ps, where the tables best give the power of the {len(alone)} registers whose only "
                 f"toggling pin is the clock. On those registers the tables are off by "
                 f"{100 * sum(ratios) / len(ratios):+.2f}% on average and by at most "
                 f"{100 * max(map(abs, ratios)):.2f}%. The tables give {len(above)} registers a clock part above their "
                 f"whole internal power, by {1e9 * max(above, default=0.0):.1f} nW at most.")
    lines.append("")
    lines += table(["clock slew ps", "register clock pins mW"],
                   [[f"{value}", mw(sum(clock_pin_power(entry["terms"], value) for entry in info.values()))]
                    for value in (10, 20, 40, 80)] + [[f"{slew:.0f} (used)", mw(sum(clock_parts.values()))]])
    if fits:
        lines.append("As a second method, internal power was fitted per cell as a straight line of output "
                     "transitions per cycle, over the registers on the full clock. The intercept is one register's "
                     "clock-pin part, which is scaled by each register's clock rate.")
        lines.append("")
        lines += table(["cell", "registers", "intercept uW", "standard error uW", "slope uW per toggle"],
                       [[cell, count, f"{1e6 * intercept:.3f}", f"{1e6 * error:.3f}", f"{1e6 * slope:.3f}"]
                        for cell, (intercept, slope, error, count) in sorted(fits.items(), key=lambda item: -item[1][3])])
        lines.append(f"Over the {len(fitted)} registers of the fitted cells the fit gives {mw(fit_w)} mW and the "
                     f"tables {mw(table_w)} mW ({100 * (fit_w - table_w) / table_w:+.1f}%). The intercept also takes "
                     "the data pins' and output's internal power that does not follow the output transitions, so "
                     "the tables are used.")
        lines.append("")

    lines += ["Sign-off groups", "---------------", ""]
    gate_w = clock_kinds["root clock gates"].total + clock_kinds["inferred clock gates"].total
    buffer_w = clock_kinds["clock buffers and inverters"].total
    register_w = sum(rows[name][4] for name in registers)
    logic_w = groups["logic"].total + groups["physical"].total

    mapping = []
    for figure, options in [("clock_power_mw", [("clock buffers and gates", buffer_w + gate_w),
                                                ("clock buffers alone", buffer_w)]),
                            ("sequential_power_mw", [("registers", register_w), ("registers and gates", register_w + gate_w)]),
                            ("combinational_power_mw", [("logic", logic_w)]),
                            ("macro_power_mw", [("SRAM views and fixed share", views_w + macro_fixed)]),
                            ("power_mw", [("sum of the groups", group_total)])]:
        for position, (label, value) in enumerate(options):
            mapping.append([figure if position == 0 else "", f"{figures[figure]:.3f}" if position == 0 else "", label,
                            mw(value), f"{1e3 * value - figures[figure]:+.3f}"])
    lines += table(["sign-off figure", "mW", "sum of", "mW", "difference mW"], mapping)
    gates_in_clock = abs(1e3 * (buffer_w + gate_w) - figures["clock_power_mw"]) < abs(1e3 * buffer_w - figures["clock_power_mw"])
    lines.append(f"The clock gates fall in sign-off's {'clock' if gates_in_clock else 'sequential'} group. Its "
                 "sequential figure holds both register rows, and its macro figure the SRAM views and the fixed share.")
    lines.append("")

    lines += ["Units", "-----", ""]
    unit_rows = [tally_row("unit", unit, unit_tallies[unit]) + [mw(unit_clock[unit])] for unit in UNITS]
    unit_rows.append(["SRAM fixed share", "", "", "", "", "", "", mw(macro_fixed), ""])
    lines += table(["unit"] + power_headers + ["of it clock cells mW"], unit_rows)
    lines.append(f"Registers and SRAMs take the unit in their names, and so do {unit_stats['named']} logic cells "
                 "(ties and spares included). Each other logic cell takes the unit that holds most of the "
                 f"registers, clock gates and SRAMs its output reaches through logic ({unit_stats['forward']} cells). "
                 f"A tie between units goes to the unit that drives most of the cell's input cone "
                 f"({unit_stats['tie broken']} cells), and so does a cell that reaches only ports "
                 f"({unit_stats['drivers']} cells). {unit_stats['ambiguous']} cells stayed ambiguous and are counted "
                 "under APB and control. A clock buffer or gate takes the unit of more than half of the registers "
                 "and SRAMs it clocks, and otherwise stands in the shared clock tree.")
    lines.append("")

    lines += ["Quiet registers", "---------------", ""]
    lines.append(f"Of {len(registers)} registers, {len(full_rate)} are clocked at their clock's full rate. Of those, "
                 f"{len(quiet)} never toggle their output in the window ({mw(sum(rows[name][4] for name in quiet))} mW) "
                 f"and {len(low)} more toggle it on fewer than 5% of the cycles "
                 f"({mw(sum(rows[name][4] for name in low))} mW). The words of these registers with the most power:")
    lines.append("")
    ranked_words = sorted(words.items(), key=lambda item: -item[1]["power"])
    lines += table(["register", "bits", "quiet bits", "toggles per cycle %", "mW"],
                   [[word, entry["bits"], entry["quiet"], f"{100 * entry['toggles'] / entry['bits']:.2f}",
                     mw(entry["power"])] for word, entry in ranked_words[:30]])
    csv_rows += [["quiet register", word, entry["bits"], "", "", "", "", "", mw(entry["power"])]
                 for word, entry in ranked_words]

    lines += ["Checks", "------", ""]
    lines += [f"- {'PASS' if passed else 'FAIL'} {text}" for passed, text in checks]
    lines.append("")
    Path(arguments.report).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.report).write_text("\n".join(lines))
    with open(arguments.csv, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["table", "name", "cells", "area_um2", "internal_mw", "switching_mw", "wire_switching_mw",
                         "leakage_mw", "total_mw"])
        writer.writerows(csv_rows)

    print(f"FIGURE clock_slew_ps {slew:.0f}")
    print(f"FIGURE register_clock_pins_mw {mw(sum(clock_parts.values()))}")
    print(f"FIGURE groups_mw {mw(group_total)}")
    for passed, text in sorted(checks, key=lambda check: check[0]):
        print(f"{'PASS' if passed else 'FAIL'} {text}")
    return all(passed for passed, _ in checks)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, help="output folder of the sign-off power check")
    parser.add_argument("--netlist", required=True, help="routed netlist that the folder measured")
    parser.add_argument("--liberty", nargs="+", required=True, help="TT Liberty files of every cell in the netlist")
    parser.add_argument("--macro-fixed-mw", type=float, default=1.8, help="power that sign-off adds for each SRAM")
    parser.add_argument("--tolerance", type=float, default=0.5, help="percent")
    parser.add_argument("--wire-tolerance", type=float, default=5.0, help="percent")
    parser.add_argument("--report", required=True)
    parser.add_argument("--csv", required=True)
    arguments = parser.parse_args()
    try:
        passed = analyse(arguments)
    except Failure as failure:
        for line in str(failure).splitlines():
            print(f"FAIL {line}")
        return 1
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
