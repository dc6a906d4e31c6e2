import argparse
import re
import sys
from collections import defaultdict
from fnmatch import fnmatchcase

TOKEN = re.compile(r"//[^\n]*|/\*.*?\*/|\\\S+|[A-Za-z_][\w$]*|\d+'[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|\S", re.S)
DECLARATIONS = {"module", "input", "output", "inout", "wire", "tri", "reg", "supply0", "supply1", "assign"}
TIE_OUTPUT = {"TIEHI": "H", "TIELO": "L"}
OTHER_LEVEL = {"TIEHI": "TIELO", "TIELO": "TIEHI"}


class Netlist:
    """Instances, pin connections and text positions of one flat module."""

    def __init__(self, path):
        self.path = path
        self.text = open(path).read()
        self.instances = {}
        self.net_pins = defaultdict(list)
        self.first_wire = None
        self.end = None
        self.assigned = set()
        tokens = [(match.group(), match.start(), match.end()) for match in TOKEN.finditer(self.text)
                  if not match.group().startswith(("//", "/*"))]
        statement = []
        for token in tokens:
            if token[0] == "endmodule":
                self.end = token[1]
                statement = []
            elif token[0] == ";":
                self.read_statement(statement)
                statement = []
            else:
                statement.append(token)
        if self.end is None:
            raise ValueError(f"{path}: no endmodule")

    def read_statement(self, statement):
        if not statement:
            return
        word = statement[0][0]
        if word in DECLARATIONS:
            if word == "wire" and self.first_wire is None:
                self.first_wire = statement[0][1]
            if word == "assign":
                self.assigned.update(nets_of(statement[1:]))
            return
        master, name = statement[0], statement[1]
        if name[0] == "#":
            raise ValueError(f"{self.path}: parameters on instance of {master[0]} are not read")
        instance = {"master": master[0], "master_span": master[1:], "name": plain(name[0]),
                    "pins": {}, "close": statement[-1][1]}
        position = 3
        while position < len(statement):
            if statement[position][0] != ".":
                position += 1
                continue
            pin = statement[position + 1][0]
            depth = 0
            start = position + 2
            for position in range(start, len(statement)):
                depth += {"(": 1, ")": -1}.get(statement[position][0], 0)
                if depth == 0:
                    break
            inner = statement[start + 1:position]
            span = (statement[start][2], statement[position][1])
            instance["pins"][pin] = {"nets": nets_of(inner), "span": span, "pin_span": statement[start - 1][1:]}
            for net in nets_of(inner):
                self.net_pins[net].append((instance["name"], pin))
            position += 1
        self.instances[instance["name"]] = instance


def plain(token):
    return token[1:] if token.startswith("\\") else token


def nets_of(tokens):
    nets = []
    position = 0
    while position < len(tokens):
        word = tokens[position][0]
        if word.startswith("\\") or re.match(r"[A-Za-z_]", word):
            name = plain(word)
            if position + 1 < len(tokens) and tokens[position + 1][0] == "[":
                close = next(index for index in range(position, len(tokens)) if tokens[index][0] == "]")
                name += "".join(token[0] for token in tokens[position + 1:close + 1])
                position = close
            nets.append(name)
        position += 1
    return nets


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else f"\\{name} "


def tie_level(master):
    for level in TIE_OUTPUT:
        if master.startswith(level):
            return level
    return None


def output_pins(cell_files):
    outputs = defaultdict(set)
    for path in cell_files:
        module = None
        for line in open(path):
            words = re.findall(r"[A-Za-z_][\w$]*", line.split("//")[0])
            if words[:1] == ["module"] and len(words) > 1:
                module = words[1]
            elif words[:1] == ["output"] and module:
                outputs[module].update(word for word in words[1:] if word not in ("wire", "reg", "logic"))
    return outputs


def revision_ties(netlist, pattern):
    ties = {}
    for name, instance in netlist.instances.items():
        if fnmatchcase(name, pattern) and tie_level(instance["master"]):
            bit = int(re.search(r"\[(\d+)\]", name).group(1))
            ties[bit] = instance
    return ties


def tie_net(instance):
    level = tie_level(instance["master"])
    nets = instance["pins"].get(TIE_OUTPUT[level], {}).get("nets", [])
    return nets[0] if nets else None


def drivers(netlist, net, outputs):
    found = []
    for name, pin in netlist.net_pins.get(net, []):
        master = netlist.instances[name]["master"]
        if pin in outputs.get(master, ()):
            found.append((name, pin))
    return found


def loads(netlist, net, outputs):
    return {(name, pin) for name, pin in netlist.net_pins.get(net, [])
            if pin not in outputs.get(netlist.instances[name]["master"], ())}


def pin_net(netlist, name, pin):
    nets = netlist.instances.get(name, {}).get("pins", {}).get(pin, {}).get("nets", [])
    return nets[0] if len(nets) == 1 else None


def bit_source(netlist, tie, net, pins, outputs):
    """Returns the tie that drives the bit's load pins, and its net."""
    found = {pin_net(netlist, name, pin) for name, pin in pins} - {None}
    if net in found or len(found) != 1:
        return tie, net
    other = found.pop()
    driving = drivers(netlist, other, outputs)
    if len(driving) != 1 or not tie_level(netlist.instances[driving[0][0]]["master"]):
        return tie, net
    return netlist.instances[driving[0][0]], other


def write_edits(text, edits, path, origin):
    for start, end, replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]
    with open(path, "w") as handle:
        handle.write(f"// Generated by {origin}, do not edit.\n")
        handle.write(text)


def move_bits(netlist, ties, nets, partner_prefix, path, returns=None):
    """Writes the copy with every bit on the other tie, and returns the way it was moved."""
    returns = returns or {}
    swapped = {bit: tie for bit, tie in ties.items() if bit not in returns}
    partners = {bit: netlist.instances.get(f"{partner_prefix}{bit}") for bit in swapped}
    usable = {bit: partner for bit, partner in partners.items()
              if partner and tie_level(partner["master"]) == OTHER_LEVEL[tie_level(ties[bit]["master"])]
              and not any(connection["nets"] for connection in partner["pins"].values())}
    edits = []
    if usable and len(usable) != len(swapped):
        missing = sorted(set(swapped) - set(usable))
        raise ValueError(f"tie partners found for {len(usable)} bits, none usable for bits {missing}")

    # LOADS BACK ON THE REVISION TIE
    for bit, pins in returns.items():
        for name, pin in sorted(pins):
            start, end = netlist.instances[name]["pins"][pin]["span"]
            edits.append((start, end, escaped(nets[bit])))

    if not swapped:
        way = "return"
    elif usable:
        for bit, tie in swapped.items():
            partner = usable[bit]
            start, end = tie["pins"][TIE_OUTPUT[tie_level(tie["master"])]]["span"]
            edits.append((start, end, ""))
            pin = TIE_OUTPUT[tie_level(partner["master"])]
            if pin in partner["pins"]:
                start, end = partner["pins"][pin]["span"]
                edits.append((start, end, escaped(nets[bit])))
            else:
                separator = ", " if partner["pins"] else ""
                edits.append((partner["close"], partner["close"], f"{separator}.{pin}({escaped(nets[bit])})"))
        way = "partner"
    else:
        for bit, tie in swapped.items():
            level = tie_level(tie["master"])
            start, end = tie["master_span"]
            edits.append((start, end, OTHER_LEVEL[level] + tie["master"][len(level):]))
            start, end = tie["pins"][TIE_OUTPUT[level]]["pin_span"]
            edits.append((start, end, TIE_OUTPUT[OTHER_LEVEL[level]]))
        way = "master"
    write_edits(netlist.text, edits, path,
                f"scripts/revision_metal.py from {netlist.path} with every REVISION bit on the other tie")
    return way


def value_of(levels):
    return sum(1 << bit for bit, level in levels.items() if level == "TIEHI")


def main():
    parser = argparse.ArgumentParser(description="Move every REVISION bit to the other tie and check its loads")
    parser.add_argument("--netlist", required=True, help="routed netlist")
    parser.add_argument("--reference", required=True, help="netlist whose revision loads every later one must keep")
    parser.add_argument("--cells", nargs="+", required=True, help="simulation models, for the output pins")
    parser.add_argument("--value", required=True, help="REVISION value of the netlist, hexadecimal")
    parser.add_argument("--pattern", required=True, help="instance names of the revision ties")
    parser.add_argument("--bits", type=int, default=16)
    parser.add_argument("--partner-prefix", required=True, help="name of a bit's spare tie, less its bit number")
    parser.add_argument("--out", required=True, help="moved copy")
    arguments = parser.parse_args()

    outputs = output_pins(arguments.cells)
    netlist = Netlist(arguments.netlist)
    reference = Netlist(arguments.reference)
    ties = revision_ties(netlist, arguments.pattern)
    reference_ties = revision_ties(reference, arguments.pattern)
    failures = []
    print(f"FIGURE revision_ties {len(ties)}")
    if sorted(ties) != list(range(arguments.bits)) or sorted(reference_ties) != list(range(arguments.bits)):
        print(f"FAIL revision ties for bits {sorted(ties)} in {arguments.netlist}, "
              f"{sorted(reference_ties)} in {arguments.reference}, 0 to {arguments.bits - 1} expected")
        return 1
    nets = {bit: tie_net(tie) for bit, tie in ties.items()}
    if None in nets.values() or len(set(nets.values())) != len(nets):
        print(f"FAIL revision ties without a net of their own: {nets}")
        return 1

    # LOADS OF THE REFERENCE
    reference_loads = {bit: loads(reference, tie_net(tie), outputs) for bit, tie in reference_ties.items()}

    # DRIVING TIES
    # A metal change can hand a bit's loads to a spare tie and leave the bit's
    # own tie on a net without loads. Such a bit is moved back to its own tie.
    sources = {bit: bit_source(netlist, tie, nets[bit], reference_loads[bit], outputs) for bit, tie in ties.items()}
    returns = {bit: {(name, pin) for name, pin in reference_loads[bit] if pin_net(netlist, name, pin) == net}
               for bit, (source, net) in sources.items() if source is not ties[bit]}

    levels = {bit: tie_level(source["master"]) for bit, (source, _) in sources.items()}
    value = value_of(levels)
    expected = int(arguments.value, 16)
    moved_value = expected ^ ((1 << arguments.bits) - 1)
    print(f"FIGURE revision_value 0x{value:04X}")
    if value != expected:
        failures.append(f"the ties give 0x{value:04X}, 0x{expected:04X} expected")

    for bit in reference_ties:
        if not reference_loads[bit]:
            failures.append(f"bit {bit} has no load in {arguments.reference}")
    print(f"FIGURE revision_reference_loads {sum(len(pins) for pins in reference_loads.values())}")
    load_names = {name for pins in reference_loads.values() for name, _ in pins}
    if load_names and not load_names & set(netlist.instances):
        print(f"NOTE none of the {len(load_names)} load instances of {arguments.reference} is in {arguments.netlist}, "
              f"so the reference is not the synthesis of this layout")

    # OWN TIE OF A MOVED-BACK BIT
    unmovable = []
    for bit in sorted(returns):
        spare, tie = sources[bit][0], ties[bit]
        if tie_level(tie["master"]) != OTHER_LEVEL[levels[bit]]:
            unmovable.append(f"bit {bit}: loads on {spare['master']} {spare['name']}, "
                             f"and its own tie {tie['master']} {tie['name']} is of the same level")
        held = loads(netlist, nets[bit], outputs)
        if held:
            unmovable.append(f"bit {bit}: loads on {spare['master']} {spare['name']}, "
                             f"and its own tie {tie['name']} still drives {sorted(held)}")
    if unmovable:
        for failure in unmovable:
            print(f"FAIL {failure}")
        return 1

    # MOVED COPY
    try:
        way = move_bits(netlist, ties, nets, arguments.partner_prefix, arguments.out, returns)
    except ValueError as error:
        print(f"FAIL {error}")
        return 1
    each = "each other" if returns else "each"
    if way == "partner":
        print(f"NOTE {each} bit's net moved to its spare tie {arguments.partner_prefix}N")
    elif way == "master":
        print(f"NOTE no spare tie {arguments.partner_prefix}N in the netlist, so {each} tie's master is swapped")
    for bit in sorted(returns):
        spare, net = sources[bit]
        print(f"NOTE bit {bit}: {len(returns[bit])} loads moved from {net} of {spare['master']} {spare['name']} "
              f"back to {nets[bit]} of its own tie")
    copy = Netlist(arguments.out)
    moved_levels = {}
    kept = 0
    followed = 0
    for bit in sorted(ties):
        net = nets[bit]
        if net in copy.assigned:
            failures.append(f"bit {bit}: net {net} is assigned, which the check does not follow")
        driving = drivers(copy, net, outputs)
        masters = [copy.instances[name]["master"] for name, _ in driving]
        if len(driving) != 1 or not tie_level(masters[0]):
            failures.append(f"bit {bit}: net {net} driven by {driving or 'nothing'}, one tie expected")
            continue
        moved_levels[bit] = tie_level(masters[0])
        if moved_levels[bit] == levels[bit]:
            failures.append(f"bit {bit}: net {net} still driven by {masters[0]}")
        on_net = loads(copy, net, outputs)
        for name, pin in sorted(reference_loads[bit] - on_net):
            kept += 1
            if name not in copy.instances:
                failures.append(f"bit {bit}: load {name}/{pin} is missing")
                continue
            elsewhere = copy.instances[name]["pins"].get(pin, {}).get("nets", [])
            source = [f"{copy.instances[driver]['master']} {driver}"
                      for other in elsewhere for driver, _ in drivers(copy, other, outputs)]
            failures.append(f"bit {bit}: load {name}/{pin} is on {' '.join(elsewhere) or 'no net'}, "
                            f"driven by {', '.join(source) or 'nothing'}, and keeps the old value")
        followed += len(reference_loads[bit] & on_net)
        extra = on_net - reference_loads[bit]
        if extra:
            print(f"NOTE bit {bit}: {len(extra)} loads not in the reference follow the move: {sorted(extra)}")

    print(f"FIGURE revision_loads_followed {followed}")
    print(f"FIGURE revision_loads_kept {kept}")
    if len(moved_levels) == len(ties):
        print(f"FIGURE revision_moved_value 0x{value_of(moved_levels):04X}")
        if value_of(moved_levels) != moved_value:
            failures.append(f"the moved ties give 0x{value_of(moved_levels):04X}, 0x{moved_value:04X} expected")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1
    how = [] if way == "return" else [f"{way} swap"]
    if returns:
        how.append(f"bits {' '.join(str(bit) for bit in sorted(returns))} back on their own ties")
    print(f"PASS every load of the {len(ties)} revision nets follows the move to 0x{moved_value:04X} ({', '.join(how)})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
