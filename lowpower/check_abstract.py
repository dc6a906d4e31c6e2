import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--reference", required=True, help="abstract that the block must match")
parser.add_argument("--lef", required=True, help="abstract of the block")
parser.add_argument("--routing-layers", nargs="+", required=True, help="layers whose obstructions must match")
arguments = parser.parse_args()

SHOWN = 5
failures = 0


def fail(text):
    global failures
    failures += 1
    print(f"FAIL {text}")


def statement(line):
    """One LEF statement with its numbers written alike."""
    words = []
    for word in line.replace(";", " ").split():
        try:
            words.append(f"{round(float(word), 4):g}")
        except ValueError:
            words.append(word)
    return " ".join(words)


def read_pin(text):
    """Attributes in order, and each port as a sorted list of (layer, shape)."""
    attributes, ports, port, layer = [], [], None, None
    for line in text.splitlines():
        line = statement(line)
        if not line:
            continue
        if line == "PORT":
            port, layer = [], None
        elif line == "END" and port is not None:
            ports.append(tuple(sorted(port)))
            port = None
        elif port is not None:
            if line.startswith("LAYER "):
                layer = line.split()[1]
            else:
                port.append((layer, line))
        else:
            attributes.append(line)
    return attributes, sorted(ports)


def read_abstract(path):
    text = open(path).read()
    macro = re.search(r"^MACRO (\S+)\n(.*?)^END \1\s*$", text, re.M | re.S)
    if not macro:
        print(f"FAIL {path} holds no MACRO")
        sys.exit(1)
    body = macro[2]
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", body, re.M)
    pins = {match[1]: read_pin(match[2])
            for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", body, re.M | re.S)}
    obstructions = {}
    block = re.search(r"^  OBS\n(.*?)^  END\n", body, re.M | re.S)
    layer = None
    for line in (block[1] if block else "").splitlines():
        line = statement(line)
        if line.startswith("LAYER "):
            layer = line.split()[1]
            obstructions.setdefault(layer, [])
        elif line:
            obstructions.setdefault(layer, []).append(line)
    return {
        "name": macro[1],
        "size": tuple(float(value) for value in size.groups()) if size else None,
        "pins": pins,
        "obstructions": {name: sorted(shapes) for name, shapes in obstructions.items()},
    }


def shown(items):
    items = list(items)
    more = f" and {len(items) - SHOWN} more" if len(items) > SHOWN else ""
    return "; ".join(items[:SHOWN]) + more


reference = read_abstract(arguments.reference)
block = read_abstract(arguments.lef)
print(f"FIGURE pins {len(block['pins'])}")
print(f"FIGURE size_um {block['size'][0]:g} x {block['size'][1]:g}" if block["size"] else "FIGURE size_um none")

# MACRO AND SIZE
if block["name"] != reference["name"]:
    fail(f"MACRO {block['name']} is not {reference['name']}")
if block["size"] != reference["size"]:
    written = f"{block['size'][0]:g} x {block['size'][1]:g} um" if block["size"] else "missing"
    fail(f"SIZE {written}, the reference has {reference['size'][0]:g} x {reference['size'][1]:g} um")

# PINS
for name in sorted(set(reference["pins"]) - set(block["pins"])):
    fail(f"PIN {name} is missing")
for name in sorted(set(block["pins"]) - set(reference["pins"])):
    fail(f"PIN {name} is not in the reference")
for name in sorted(set(block["pins"]) & set(reference["pins"])):
    attributes, ports = block["pins"][name]
    reference_attributes, reference_ports = reference["pins"][name]
    if attributes != reference_attributes:
        fail(f"PIN {name} has {shown(attributes)}, the reference {shown(reference_attributes)}")
    if ports != reference_ports:
        added = sorted({f"{layer} {shape}" for port in ports for layer, shape in port}
                       - {f"{layer} {shape}" for port in reference_ports for layer, shape in port})
        lost = sorted({f"{layer} {shape}" for port in reference_ports for layer, shape in port}
                      - {f"{layer} {shape}" for port in ports for layer, shape in port})
        fail(f"PIN {name} ports differ: {len(ports)} ports against {len(reference_ports)}, "
             f"new shapes {shown(added) or 'none'}, lost shapes {shown(lost) or 'none'}")

# OBSTRUCTIONS
routing = set(arguments.routing_layers)
for layer in sorted(set(block["obstructions"]) | set(reference["obstructions"])):
    shapes = block["obstructions"].get(layer, [])
    reference_shapes = reference["obstructions"].get(layer, [])
    if shapes == reference_shapes:
        continue
    added = sorted(set(shapes) - set(reference_shapes))
    lost = sorted(set(reference_shapes) - set(shapes))
    text = f"{len(shapes)} shapes against {len(reference_shapes)}, new {shown(added) or 'none'}, lost {shown(lost) or 'none'}"
    if layer in routing:
        fail(f"OBS {layer} {text}")
    else:
        print(f"NOTE OBS {layer} differs outside the routing layers: {text}")

layers = f"{arguments.routing_layers[0]} to {arguments.routing_layers[-1]}"
if failures:
    print(f"FAIL {arguments.lef} does not match {arguments.reference} ({failures} failed)")
    sys.exit(1)
print(f"PASS {arguments.lef} equals {arguments.reference} in size, {len(block['pins'])} pins and the obstructions of {layers}")
