import argparse
import collections
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--reference", required=True, help="pin-order file whose names, order, edges, layers and directions are kept")
parser.add_argument("--pins", required=True, help="pin-order file of the block")
parser.add_argument("--lef", required=True, help="abstract of the block")
arguments = parser.parse_args()

# Positions are written to 1 nm.
TOLERANCE = 0.0005
SHOWN = 5
failures = collections.defaultdict(list)


def fail(kind, message):
    failures[kind].append(message)


def read_pins(path):
    pins = {}
    for number, line in enumerate(open(path), 1):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.strip().split(",")
        if len(fields) != 6:
            print(f"FAIL {path}:{number}: unread line: {line.strip()}")
            sys.exit(1)
        edge, order, name, direction, layer, position = fields
        pins[name] = {"edge": edge, "order": int(order), "direction": direction, "layer": layer,
                      "position": float(position)}
    if not pins:
        print(f"FAIL {path} holds no pins")
        sys.exit(1)
    return pins


def read_lef(path):
    size = None
    pins = {}
    name = None
    layer = None
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            name = words[1]
            pins[name] = {"use": "SIGNAL", "shapes": []}
        elif words[0] == "END" and len(words) > 1 and words[1] == name:
            name = None
        elif name and words[0] == "USE":
            pins[name]["use"] = words[1]
        elif name and words[0] == "DIRECTION":
            pins[name]["direction"] = words[1].lower()
        elif name and words[0] == "LAYER":
            layer = words[1]
        elif name and words[0] == "RECT":
            if len(words) != 6 or words[5] != ";":
                print(f"FAIL {path}:{number}: unread shape: {line.strip()}")
                sys.exit(1)
            pins[name]["shapes"].append((layer, *map(float, words[1:5])))
        elif name and words[0] in ("POLYGON", "PATH", "VIA"):
            print(f"FAIL {path}:{number}: unread shape: {line.strip()}")
            sys.exit(1)
    if size is None:
        print(f"FAIL {path} has no SIZE")
        sys.exit(1)
    return size, {pin: entry for pin, entry in pins.items() if entry["use"] == "SIGNAL"}


reference = read_pins(arguments.reference)
pins = read_pins(arguments.pins)
(width, height), abstract = read_lef(arguments.lef)
edge_length = {"west": height, "east": height, "south": width, "north": width}

# NAMES, EDGES, ORDER, LAYERS AND DIRECTIONS
for name in sorted(set(reference) - set(pins)):
    fail("missing", f"pin {name} of {arguments.reference} is not in {arguments.pins}")
for name in sorted(set(pins) - set(reference)):
    fail("extra", f"pin {name} is not in {arguments.reference}")
for name in sorted(set(reference) & set(pins)):
    for field in ("edge", "order", "layer", "direction"):
        if pins[name][field] != reference[name][field]:
            fail(field, f"pin {name} has {field} {pins[name][field]}, {arguments.reference} has {reference[name][field]}")

# POSITIONS ALONG EACH EDGE
for edge, length in edge_length.items():
    placed = sorted((pin["order"], pin["position"], name) for name, pin in pins.items() if pin["edge"] == edge)
    if [order for order, _, _ in placed] != list(range(len(placed))):
        fail("order", f"the {edge} edge is not numbered 0 to {len(placed) - 1}")
    for (_, before, before_name), (_, after, name) in zip(placed, placed[1:]):
        if after <= before:
            fail("order", f"{name} at {after:.3f} um is not past {before_name} at {before:.3f} um on the {edge} edge")
    for _, position, name in placed:
        if not 0.0 <= position <= length:
            fail("outline", f"pin {name} at {position:.3f} um lies off the {edge} edge of {length:.3f} um")
    print(f"FIGURE pins_{edge} {len(placed)}")

# TWINS
# The north pins of one copy land on the south pins of the copy above.
south = {name: pin for name, pin in pins.items() if pin["edge"] == "south"}
worst_offset = 0.0
for name, pin in sorted(south.items()):
    twin = "n_" + name[2:].replace("scan_in", "scan_out")
    if twin not in pins or pins[twin]["edge"] != "north":
        fail("twin", f"south pin {name} has no north twin {twin}")
        continue
    offset = abs(pins[twin]["position"] - pin["position"])
    worst_offset = max(worst_offset, offset)
    if offset > TOLERANCE:
        fail("twin", f"south pin {name} is at x {pin['position']:.3f} um, its twin {twin} at {pins[twin]['position']:.3f} um")
print(f"FIGURE twin_offset_um {worst_offset:.3f}")

# ABSTRACT
# Every shape of a pin lies inside the outline, on the pin's layer and edge,
# and the abstract places the pin where the pin-order file does.
for name in sorted(set(abstract) ^ set(pins)):
    fail("abstract", f"pin {name} is in only one of {arguments.lef} and {arguments.pins}")
outside = 0
for name in sorted(set(abstract) & set(pins)):
    pin = pins[name]
    shapes = abstract[name]["shapes"]
    if not shapes:
        fail("abstract", f"pin {name} has no shape in {arguments.lef}")
        continue
    if abstract[name].get("direction") != pin["direction"]:
        fail("abstract", f"pin {name} is {abstract[name].get('direction')} in {arguments.lef}, {pin['direction']} in {arguments.pins}")
    for layer, x0, y0, x1, y1 in shapes:
        if x0 < 0 or y0 < 0 or x1 > width or y1 > height:
            outside += 1
            fail("outline", f"pin {name} has a shape ({x0} {y0} {x1} {y1}) outside the {width} x {height} um outline")
        if layer != pin["layer"]:
            fail("abstract", f"pin {name} has a shape on {layer} in {arguments.lef}, {pin['layer']} in {arguments.pins}")
        touches = {"west": x0 == 0, "east": x1 == width, "south": y0 == 0, "north": y1 == height}[pin["edge"]]
        centre = (x0 + x1) / 2 if pin["edge"] in ("south", "north") else (y0 + y1) / 2
        if not touches or abs(centre - pin["position"]) > TOLERANCE:
            fail("abstract", f"pin {name} is not on the {pin['edge']} edge at {pin['position']:.3f} um in {arguments.lef}")
print(f"FIGURE pin_shapes_outside {outside}")
print(f"FIGURE outline_um {width} x {height}")

for kind, messages in failures.items():
    for message in messages[:SHOWN]:
        print(f"FAIL {message}")
    if len(messages) > SHOWN:
        print(f"FAIL ... and {len(messages) - SHOWN} more of kind {kind}")
if failures:
    count = sum(map(len, failures.values()))
    print(f"FAIL pin order: {count} {'fault' if count == 1 else 'faults'} against {arguments.reference}")
    sys.exit(1)
print(f"PASS pin order: {len(pins)} pins with the names, edges, order, layers and directions of {arguments.reference}, "
      f"{len(south)} south pins at the x of their north twins, every shape inside the {width} x {height} um outline")
