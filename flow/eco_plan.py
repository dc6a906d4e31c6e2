#!/usr/bin/env python3
"""Plan of the metal-only change on the routed block of release 1.1."""

import argparse
import csv
import gzip
import re
import sys

# SOURCES
# Registers by their RTL names and ports by name. Every net of the change is
# found by the function it computes from these, never by its generated name.
REGISTERS = {
    "start": "u_cmd_handshake.cmd_start",
    "kind0": "u_cmd_handshake.cmd_kind[0]",
    "kind1": "u_cmd_handshake.cmd_kind[1]",
    "wdata36": "u_cmd_handshake.cmd_wdata[36]",
    "valid": "u_output_buffer.out_valid",
    "reset": "u_core_reset.stage_second",
    "core_early": "u_core_reset.stage_first",
    "apb_early": "u_apb_reset.stage_first",
}
REGISTERS.update({f"address{bit}": f"u_cmd_handshake.cmd_address[{bit}]" for bit in range(8)})
PORTS = {"ready": "out_ready"}
READ_REGISTER = "u_core_regs.cmd_rdata[4]"
STATUS_ADDRESS = 0x04
REVISION_PATTERN = re.compile(r"^u_apb_regs\.g_revision\[(\d+)\]\.")


def status_address(v):
    match = v["ONE"]
    for bit in range(8):
        literal = v[f"address{bit}"]
        match &= literal if (STATUS_ADDRESS >> bit) & 1 else ~literal
    return match


# Functions of the existing nets that the change reads
WANTED = {
    "start_n": (["start"], lambda v: ~v["start"]),
    "kind1": (["kind1"], lambda v: v["kind1"]),
    "not_status_address": ([f"address{bit}" for bit in range(8)], lambda v: ~status_address(v)),
    "not_status_clear": (["start", "kind0", "kind1"] + [f"address{bit}" for bit in range(8)],
                         lambda v: ~(v["start"] & ~v["kind1"] & v["kind0"] & status_address(v))),
    "wdata36_n": (["wdata36"], lambda v: ~v["wdata36"]),
    "valid_n": (["valid"], lambda v: ~v["valid"]),
    "ready": (["ready"], lambda v: v["ready"]),  # behind the port buffer, so the pin keeps its load
    "core_reset_n": (["reset"], lambda v: v["reset"]),
    "core_early_n": (["core_early"], lambda v: ~v["core_early"]),
    "apb_early_n": (["apb_early"], lambda v: ~v["apb_early"]),
}

# Ready registers whose next value is ANDed with the first reset stage of
# their domain. Each entry names the existing net that now feeds the new
# gates and the new net that takes over the register's D pin.
HELD_REGISTERS = [
    ("ready_next", "u_input_port.in_ready", "READY_HELD"),
    ("pready_next", "u_apb_regs.s_apb_pready", "PREADY_HELD"),
]

# NEW LOGIC
# Each gate: role, spare kind, input pins with the net they take, output pin
# and net. Nets in capitals are new, others name an entry of WANTED, and
# "read_next_n" is the inverted next value of the read-data bit. out_ready
# reaches the register from the port buffer through one gate, which missed
# hold at FF by 2.1 ps in the first trial, so it passes two spare buffers.
GATES = [
    ("stall_register", "DFFASRHQNx1", {"D": "STALL_NEXT", "RESETN": "core_reset_n"}, "QN", "STALL_N"),
    ("stall_next", "OAI22x1", {"A1": "STALL_N", "A2": "STALL_CLEAR", "B1": "valid_n", "B2": "READY_DELAYED"},
     "Y", "STALL_NEXT"),
    ("ready_delay_1", "BUFx2", {"A": "ready"}, "Y", "READY_DELAYED_1"),
    ("ready_delay_2", "BUFx2", {"A": "READY_DELAYED_1"}, "Y", "READY_DELAYED"),
    ("stall_clear", "NOR2x1", {"A": "not_status_clear", "B": "wdata36_n"}, "Y", "STALL_CLEAR"),
    ("register_access", "NOR2x1", {"A": "start_n", "B": "kind1"}, "Y", "REGISTER_ACCESS"),
    ("status_stalled", "NOR2x1", {"A": "not_status_address", "B": "STALL_N"}, "Y", "STATUS_STALLED"),
    ("stall_read_n", "NAND2x1", {"A": "REGISTER_ACCESS", "B": "STATUS_STALLED"}, "Y", "STALL_READ_N"),
    ("read_next", "NAND2x1", {"A": "read_next_n", "B": "STALL_READ_N"}, "Y", "READ_NEXT"),
    ("ready_next_n", "INVx1", {"A": "ready_next"}, "Y", "READY_NEXT_N"),
    ("ready_held", "NOR2x1", {"A": "READY_NEXT_N", "B": "core_early_n"}, "Y", "READY_HELD"),
    ("pready_next_n", "INVx1", {"A": "pready_next"}, "Y", "PREADY_NEXT_N"),
    ("pready_held", "NOR2x1", {"A": "PREADY_NEXT_N", "B": "apb_early_n"}, "Y", "PREADY_HELD"),
]
READ_NET = "READ_NEXT"
NET_PREFIX = "eco_"
SPARE_SUFFIX = "_ASAP7_75t_R"
MAX_LAYER = 6                               # existing nets routed above M6 are not taken
SEARCH_DEPTH = 8
EXISTING_WEIGHT = 3.0
PLAN_PASSES = 6


def fail(message):
    print("FAIL " + message)
    sys.exit(1)


# LIBERTY
def block_end(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index
    return len(text)


def parse_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            body = text[match.end() - 1:block_end(text, match.end() - 1)]
            pins = {}
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                pin_body = body[pin.end() - 1:block_end(body, pin.end() - 1)]
                outer = re.sub(r"\{[^{}]*\}", "", pin_body[1:])
                while re.search(r"\{[^{}]*\}", outer):
                    outer = re.sub(r"\{[^{}]*\}", "", outer)
                direction = re.search(r"direction\s*:\s*(\w+)", outer)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", outer)
                pins[pin.group(1)] = (direction.group(1) if direction else "",
                                      function.group(1) if function else None)
            sequential = bool(re.search(r"\n\s*(ff|latch|statetable)\s*\(", body))
            cells[match.group(1)] = {"pins": pins, "sequential": sequential}
    return cells


def evaluate(expression, values, ones):
    tokens = re.findall(r"[A-Za-z_]\w*|[!()*+^&|']", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def factor():
        token = take()
        if token == "!":
            result = ones & ~factor()
        elif token == "(":
            result = disjunction()
            take()
        else:
            result = values[token]
        while peek() == "'":
            take()
            result = ones & ~result
        return result

    def conjunction():
        result = factor()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            result &= factor()
        return result

    def exclusive():
        result = conjunction()
        while peek() == "^":
            take()
            result ^= conjunction()
        return result

    def disjunction():
        result = exclusive()
        while peek() in ("+", "|"):
            take()
            result |= exclusive()
        return result

    return disjunction()


# NETLIST
def parse_netlist(path):
    with open(path) as handle:
        text = handle.read()
    module = text.split("endmodule")[0]
    ports = {}
    for direction, names in re.findall(r"^\s*(input|output)\s+(?:\[[^\]]*\]\s*)?([^;]+);", module, re.M):
        for name in names.split(","):
            ports[name.strip()] = direction
    instances = {}
    for master, name, connections in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", module, re.M | re.S):
        if master in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        pins = {pin: net.strip().lstrip("\\") for pin, net in re.findall(r"\.(\w+)\(\s*(\\\S+\s|[\w\[\]]+)\s*\)", connections)}
        instances[name.lstrip("\\").strip()] = {"master": master, "pins": pins}
    return ports, instances


def parse_def(path):
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    places = {}
    components = text.split("\nCOMPONENTS")[1].split("END COMPONENTS")[0]
    for name, x, y in re.findall(r"-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED|LOCKED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                 components):
        places[name.replace("\\", "")] = (int(x) / units, int(y) / units)
    pins = text.split("\nPINS")[1].split("END PINS")[0]
    for block in pins.split(";"):
        name = re.search(r"-\s+(\S+)", block)
        place = re.search(r"(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", block)
        if name and place:
            places["port:" + name.group(1)] = (int(place.group(1)) / units, int(place.group(2)) / units)
    layers = {}
    nets = text.split("\nNETS")[1].split("END NETS")[0]
    for block in re.split(r"\n\s*-\s+", nets)[1:]:
        name = block.split()[0].replace("\\", "")
        used = [int(layer) for layer in re.findall(r"(?:ROUTED|NEW)\s+M(\d+)", block)]
        layers[name] = max(used) if used else 0
    return places, layers


def main():
    parser = argparse.ArgumentParser(description="Plan the release 1.2 change on the routed block")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spares", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--revision-rtl", required=True, help="patched txpc_apb_regs.sv")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--record", required=True)
    arguments = parser.parse_args()

    cells = parse_liberty(arguments.liberty)
    ports, instances = parse_netlist(arguments.netlist)
    places, net_layers = parse_def(arguments.def_file)

    drivers = {}
    loads = {}
    for name, instance in instances.items():
        cell = cells.get(instance["master"])
        if cell is None:
            if instance["master"].startswith("fakeram"):
                cell = {"pins": {}, "sequential": True}
            else:
                fail(f"no Liberty cell {instance['master']} for {name}")
        for pin, net in instance["pins"].items():
            direction = cell["pins"].get(pin, ("input", None))[0]
            if direction == "output":
                drivers[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))
    for port, direction in ports.items():
        if direction == "input":
            drivers[port] = ("port:" + port, None)

    # VARIABLES
    variables = {}
    register_of = {}
    for role, register in REGISTERS.items():
        found = [name for name in instances if name.split("$")[0] == register]
        if len(found) != 1:
            fail(f"register {register} matches {len(found)} instances")
        register_of[role] = found[0]
        instance = instances[found[0]]
        if "QN" in instance["pins"]:
            variables[instance["pins"]["QN"]] = (role, True)
        elif "Q" in instance["pins"]:
            variables[instance["pins"]["Q"]] = (role, False)
        else:
            fail(f"register {found[0]} has no Q or QN")
    for role, port in PORTS.items():
        if port not in ports:
            fail(f"no port {port}")
        variables[port] = (role, False)

    support_memo = {}

    def support(net, depth=0):
        if net in support_memo:
            return support_memo[net]
        if net in variables:
            result = frozenset([variables[net][0]])
        elif net not in drivers or depth > 40:
            result = frozenset(["?"])
        else:
            instance_name, pin = drivers[net]
            if instance_name.startswith("port:"):
                result = frozenset(["?"])
            else:
                instance = instances[instance_name]
                cell = cells[instance["master"]]
                if cell["sequential"]:
                    result = frozenset(["?"])
                else:
                    result = frozenset()
                    for input_pin, input_net in instance["pins"].items():
                        if cell["pins"].get(input_pin, ("",))[0] == "input":
                            result |= support(input_net, depth + 1)
        support_memo[net] = result
        return result

    def simulate(net, values, ones, memo):
        if net in memo:
            return memo[net]
        if net in variables:
            role, inverted = variables[net]
            result = ones & ~values[role] if inverted else values[role]
        else:
            instance = instances[drivers[net][0]]
            cell = cells[instance["master"]]
            pin_values = {}
            for input_pin, input_net in instance["pins"].items():
                if cell["pins"].get(input_pin, ("",))[0] == "input":
                    pin_values[input_pin] = simulate(input_net, values, ones, memo)
            result = evaluate(cell["pins"][drivers[net][1]][1], pin_values, ones) & ones
        memo[net] = result
        return result

    def truth_values(roles):
        count = len(roles)
        ones = (1 << (1 << count)) - 1
        values = {"ONE": ones}
        for index, role in enumerate(roles):
            pattern = 0
            for row in range(1 << count):
                if (row >> index) & 1:
                    pattern |= 1 << row
            values[role] = pattern
        return values, ones

    # CANDIDATE NETS
    # Forward from the sources through gates, then each net whose support is
    # within the wanted roles is compared over every input combination.
    frontier = list(variables)
    reached = set(frontier)
    for _ in range(SEARCH_DEPTH):
        following = []
        for net in frontier:
            for instance_name, _pin in loads.get(net, []):
                instance = instances[instance_name]
                cell = cells.get(instance["master"])
                if cell is None or cell["sequential"]:
                    continue
                for output_pin, output_net in instance["pins"].items():
                    if cell["pins"].get(output_pin, ("",))[0] == "output" and output_net not in reached:
                        reached.add(output_net)
                        following.append(output_net)
        frontier = following

    matches = {}
    for role, (roles, function) in WANTED.items():
        values, ones = truth_values(roles)
        wanted = function(values) & ones
        found = []
        for net in sorted(reached):
            if not support(net) <= set(roles):
                continue
            if simulate(net, values, ones, {}) == wanted:
                found.append(net)
        usable = [net for net in found if net_layers.get(net, 0) <= MAX_LAYER and net not in ports]
        if not usable:
            fail(f"no net computes {role} within M{MAX_LAYER} ({len(found)} above it)")
        matches[role] = usable

    # READ-DATA BIT
    register = [name for name in instances if name.split("$")[0] == READ_REGISTER]
    if len(register) != 1:
        fail(f"register {READ_REGISTER} matches {len(register)} instances")
    read_register = register[0]
    read_net = instances[read_register]["pins"]["D"]
    read_driver = instances[drivers[read_net][0]]
    if not read_driver["master"].startswith("INV"):
        fail(f"the D pin of {read_register} is not driven by an inverter")
    matches["read_next_n"] = [read_driver["pins"]["A"]]
    register_nets = {READ_NET: read_register}

    # READY REGISTERS
    for role, name, held_net in HELD_REGISTERS:
        register = [instance for instance in instances if instance.split("$")[0] == name]
        if len(register) != 1:
            fail(f"register {name} matches {len(register)} instances")
        next_net = instances[register[0]]["pins"].get("D")
        if not next_net or net_layers.get(next_net, 0) > MAX_LAYER:
            fail(f"the D net of {register[0]} is missing or routed above M{MAX_LAYER}")
        matches[role] = [next_net]
        register_nets[held_net] = register[0]

    def net_pins(net):
        points = []
        if net in drivers:
            name = drivers[net][0]
            points.append(places[name] if name in places else places.get(name, None))
        for name, _pin in loads.get(net, []):
            points.append(places.get(name))
        if net in ports:
            points.append(places.get("port:" + net))
        return [point for point in points if point is not None]

    def distance(first, second):
        return abs(first[0] - second[0]) + abs(first[1] - second[1])

    # SPARES
    spares = {}
    spare_groups = {}
    with open(arguments.spares) as handle:
        rows = [row for row in csv.reader(line for line in handle if not line.startswith("#"))]
    header = rows[0]
    for row in rows[1:]:
        entry = dict(zip(header, row))
        if entry["group"] == "revision":
            continue
        if entry["instance"].endswith("_pclk"):
            continue
        kind = re.sub(r"_ASAP7.*$", "", entry["master"])
        spares.setdefault(kind, []).append((entry["instance"], float(entry["x_um"]), float(entry["y_um"])))
        spare_groups[entry["instance"]] = entry["group"]

    # PLACEMENT OF THE NEW GATES
    # Each gate starts at the free spare of its kind nearest to the centre of
    # the pins it connects to. Single moves to other free spares follow while
    # they shorten the change's wire: the half perimeter of each new net, and
    # the distance from each spare pin to the nearest pin of the existing net.
    # Wire added to an existing net counts three times, because it slows the
    # paths of release 1.1 and the whole net is routed again.
    def attachment(net, place):
        points = [(distance(point, place), point, name)
                  for name in matches[net] for point in net_pins(name)]
        return min(points)

    def wire_length(place_of):
        total = 0.0
        nets = {}
        for role, _kind, inputs, _pin, output_net in GATES:
            for net in list(inputs.values()) + [output_net]:
                if net.isupper():
                    nets.setdefault(net, []).append(place_of[role])
                else:
                    total += EXISTING_WEIGHT * attachment(net, place_of[role])[0]
        for net, register in register_nets.items():
            nets[net].append(places[register])
        for points in nets.values():
            total += (max(point[0] for point in points) - min(point[0] for point in points) +
                      max(point[1] for point in points) - min(point[1] for point in points))
        return total

    every_pin = [point for net in matches for name in matches[net] for point in net_pins(name)]
    centre = (sum(point[0] for point in every_pin) / len(every_pin),
              sum(point[1] for point in every_pin) / len(every_pin))
    place_of = {role: centre for role, *_ in GATES}
    chosen = {}
    for _ in range(PLAN_PASSES):
        taken = set()
        previous = dict(chosen)
        for role, kind, inputs, _output_pin, output_net in GATES:
            points = []
            for net in list(inputs.values()) + [output_net]:
                if net.isupper():
                    for other_role, _kind, other_inputs, _pin, other_output in GATES:
                        if other_role != role and (other_output == net or net in other_inputs.values()):
                            points.append(place_of[other_role])
                    if net in register_nets:
                        points.append(places[register_nets[net]])
                else:
                    points.append(attachment(net, place_of[role])[1])
            target = (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))
            free = [spare for spare in spares.get(kind, []) if spare[0] not in taken]
            if not free:
                fail(f"no free spare {kind}")
            spare = min(free, key=lambda spare: (distance(spare[1:], target), spare[1], spare[2]))
            taken.add(spare[0])
            chosen[role] = spare
            place_of[role] = spare[1:]
        if chosen == previous:
            break
    start_length = wire_length(place_of)

    improved = True
    while improved:
        improved = False
        for role, kind, *_ in GATES:
            taken = {spare[0] for other, spare in chosen.items() if other != role}
            best = (wire_length(place_of), chosen[role])
            for spare in spares[kind]:
                if spare[0] in taken or spare == chosen[role]:
                    continue
                trial = dict(place_of)
                trial[role] = spare[1:]
                length = wire_length(trial)
                if length < best[0] - 1e-6:
                    best = (length, spare)
            if best[1] != chosen[role]:
                chosen[role] = best[1]
                place_of[role] = best[1][1:]
                improved = True
    end_length = wire_length(place_of)

    # CONNECTIONS
    connections = []
    new_nets = []
    used_nets = []
    for role, kind, inputs, output_pin, output_net in GATES:
        spare = chosen[role]
        for pin, net in inputs.items():
            if net.isupper():
                name = NET_PREFIX + net.lower()
            else:
                reach, _point, name = attachment(net, spare[1:])
                used_nets.append((net, name, role, pin, reach))
            connections.append((spare[0], pin, name))
        name = NET_PREFIX + output_net.lower()
        new_nets.append(name)
        connections.append((spare[0], output_pin, name))
    for net, register in register_nets.items():
        connections.append((register, "D", NET_PREFIX + net.lower()))

    # CHECK OF THE PLAN
    # The new gates must give the register and the read-data bit the next
    # values of the patched RTL for every input combination.
    values, ones = truth_values(["start", "kind0", "kind1", "wdata36", "valid", "ready", "stall", "read_old",
                                 "address_match", "reset", "ready_next", "pready_next", "core_early",
                                 "apb_early"])
    net_values = {
        "start_n": ones & ~values["start"], "kind1": values["kind1"],
        "not_status_address": ones & ~values["address_match"],
        "not_status_clear": ones & ~(values["start"] & ~values["kind1"] & values["kind0"] & values["address_match"]),
        "wdata36_n": ones & ~values["wdata36"], "valid_n": ones & ~values["valid"], "ready": values["ready"],
        "core_reset_n": values["reset"], "read_next_n": ones & ~values["read_old"],
        "STALL_N": ones & ~values["stall"],
        "ready_next": values["ready_next"], "pready_next": values["pready_next"],
        "core_early_n": ones & ~values["core_early"], "apb_early_n": ones & ~values["apb_early"],
    }
    pending = [gate for gate in GATES if not gate[1].startswith("DFF")]
    while pending:
        ready = [gate for gate in pending if all(net in net_values for net in gate[2].values())]
        if not ready:
            fail("the new gates form a loop or miss an input")
        for role, kind, inputs, output_pin, output_net in ready:
            cell = cells[kind + SPARE_SUFFIX]
            net_values[output_net] = evaluate(cell["pins"][output_pin][1],
                                              {pin: net_values[net] for pin, net in inputs.items()}, ones) & ones
            pending.remove((role, kind, inputs, output_pin, output_net))
    register_access = values["start"] & ~values["kind1"]
    stall_clear = register_access & values["kind0"] & values["address_match"] & values["wdata36"]
    stall_next = (values["stall"] & ~stall_clear) | (values["valid"] & ~values["ready"])
    stall_read = register_access & values["address_match"] & values["stall"]
    register_inputs = [gate[2] for gate in GATES if gate[1].startswith("DFF")][0]
    if net_values[register_inputs["D"]] != stall_next & ones:
        fail("the planned gates do not give the next OUTPUT_STALL")
    if net_values[READ_NET] != (values["read_old"] | stall_read) & ones:
        fail("the planned gates do not give the next read-data bit 4")
    if net_values[register_inputs["RESETN"]] != values["reset"]:
        fail("the register's reset is not the core reset")
    if net_values["READY_HELD"] != values["ready_next"] & values["core_early"]:
        fail("the planned gates do not hold in_ready low from the first core reset stage")
    if net_values["PREADY_HELD"] != values["pready_next"] & values["apb_early"]:
        fail("the planned gates do not hold s_apb_pready low from the first APB reset stage")

    # REVISION
    # A changed bit's loads move to the nearest spare tie of the other
    # polarity, and the REVISION tie keeps its own net. The partner ties of
    # 1.1 have no connection at all, and sign-off counts a cell that gains
    # its first connection as added, so they stay as they are.
    with open(arguments.revision_rtl) as handle:
        revision = re.search(r"RevisionValue\s*=\s*16'h([0-9A-Fa-f_]+)", handle.read())
    if not revision:
        fail(f"no RevisionValue in {arguments.revision_rtl}")
    revision = int(revision.group(1).replace("_", ""), 16)
    ties = {}
    for name, instance in instances.items():
        match = REVISION_PATTERN.match(name)
        if match and instance["master"].startswith("TIE"):
            ties[int(match.group(1))] = name
    if sorted(ties) != list(range(16)):
        fail(f"found {len(ties)} REVISION ties, 16 expected")
    swaps = []
    taken = set()
    for bit in range(16):
        tie = instances[ties[bit]]
        level = 1 if tie["master"].startswith("TIEHI") else 0
        wanted_level = (revision >> bit) & 1
        if level == wanted_level:
            continue
        net = tie["pins"]["H" if level else "L"]
        bit_loads = [load for load in loads.get(net, []) if load[0] != ties[bit]]
        if not bit_loads:
            fail(f"REVISION bit {bit} has no load")
        points = [places[name] for name, _pin in bit_loads]
        centre = (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))
        kind = "TIEHIx1" if wanted_level else "TIELOx1"
        free = [spare for spare in spares.get(kind, []) if spare[0] not in taken]
        if not free:
            fail(f"no free spare {kind}")
        spare = min(free, key=lambda spare: (distance(spare[1:], centre), spare[1], spare[2]))
        taken.add(spare[0])
        spare_net = instances[spare[0]]["pins"].get("H" if wanted_level else "L")
        if not spare_net:
            fail(f"spare tie {spare[0]} drives no net")
        swaps.append((bit, net, spare, spare_net, bit_loads, distance(spare[1:], centre)))

    # PLAN
    def braced(text):
        return "{" + text + "}"

    with open(arguments.plan, "w") as handle:
        handle.write(f"# Generated by flow/eco_plan.py from {arguments.netlist}, do not edit.\n")
        handle.write(f"set eco_new_nets [list {' '.join(braced(name) for name in new_nets)}]\n")
        handle.write("set eco_spares [list " + " ".join(braced(chosen[role][0]) for role, *_ in GATES) + "]\n")
        handle.write("set eco_connections {\n")
        for instance, pin, net in connections:
            handle.write(f"  {{{braced(instance)} {pin} {braced(net)}}}\n")
        handle.write("}\n")
        handle.write("set eco_revision_swaps {\n")
        for bit, net, spare, spare_net, bit_loads, _reach in swaps:
            pins = " ".join("{" + braced(name) + " " + pin + "}" for name, pin in bit_loads)
            handle.write(f"  {{{bit} {braced(net)} {braced(spare[0])} {braced(spare_net)} {{{pins}}}}}\n")
        handle.write("}\n")

    with open(arguments.record, "w") as handle:
        handle.write(f"# Generated by flow/eco_plan.py from {arguments.netlist}, do not edit.\n")
        handle.write("existing nets (function, net, highest layer in 1.1, nets found with it, spare pin, "
                     "its distance um)\n")
        for role, name, gate, pin, reach in used_nets:
            handle.write(f"  {role:20s} {name:14s} M{net_layers.get(name, 0)}  {len(matches[role]):3d}  "
                         f"{gate}.{pin:7s} {reach:6.2f}\n")
        handle.write("spares (gate, instance, x um, y um, distance to the nearest existing pin it connects to um)\n")
        for role, kind, inputs, *_ in GATES:
            spare = chosen[role]
            reaches = [attachment(net, spare[1:])[0] for net in inputs.values() if not net.isupper()]
            reach = f"{min(reaches):6.2f}" if reaches else "     -"
            handle.write(f"  {role:16s} {spare[0]:26s} {spare[1]:8.3f} {spare[2]:7.3f} {reach}\n")
        handle.write(f"estimated wire of the change {end_length:.1f} um (nearest spares first {start_length:.1f} um)\n")
        handle.write(f"REVISION 0x{revision:04x}, bits moved to a spare tie (bit, loads, tie, x um, y um, distance um)\n")
        for bit, net, spare, spare_net, bit_loads, reach in swaps:
            handle.write(f"  {bit:2d} {len(bit_loads)} {spare[0]:26s} {spare[1]:8.3f} {spare[2]:7.3f} {reach:6.2f}\n")
    with open(arguments.record) as handle:
        sys.stdout.write(handle.read())
    print("PASS plan: the new gates give the patched RTL's next values")


if __name__ == "__main__":
    main()
