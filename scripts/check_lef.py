import os
import re
import sys

import klayout.db as db

PLATFORM = os.path.expandvars("$FLOW_HOME/platforms/asap7")
TECH_LEF = f"{PLATFORM}/lef/asap7_tech_1x_201209.lef"
LAYER_MAP = f"{PLATFORM}/KLayout/asap7.lyt"


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def layer_types():
    text = open(TECH_LEF).read()
    return dict(re.findall(r"^LAYER (\S+)\s*\n\s*TYPE (\w+)", text, re.M))


def gds_layers():
    text = open(LAYER_MAP).read()
    found = {}
    for name, layer, datatype in re.findall(r"'(\S+) : (\d+)/(\d+)'", text):
        base, _, purpose = name.partition(".")
        if purpose in ("", "PIN"):
            found.setdefault(base, []).append((int(layer), int(datatype)))
    return found


def layer_names():
    text = open(LAYER_MAP).read()
    return {(int(layer), int(datatype)): name for name, layer, datatype in re.findall(r"'(\S+) : (\d+)/(\d+)'", text)}


def read_lef(path):
    lines = open(path).read().splitlines()
    size = None
    pins = {}
    obstructions = {}
    section = None
    name = None
    layer = None
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        keyword = words[0]
        if keyword == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif keyword == "ORIGIN" and (float(words[1]), float(words[2])) != (0.0, 0.0):
            fail(f"{path}:{number}: the origin is not at 0 0")
        elif keyword == "PIN":
            section, name = "pin", words[1]
            pins[name] = []
        elif keyword == "OBS":
            section = "obs"
        elif keyword == "END" and section == "pin" and len(words) > 1 and words[1] == name:
            section = None
        elif keyword == "END" and section == "obs" and len(words) == 1:
            section = None
        elif keyword == "LAYER" and section:
            layer = words[1]
        elif keyword == "RECT" and section:
            values = [float(word) for word in words[1:5]]
            if len(words) != 6 or words[5] != ";":
                fail(f"{path}:{number}: unread shape: {line.strip()}")
            shape = (layer, db.DBox(*values), number)
            if section == "pin":
                pins[name].append(shape)
            else:
                obstructions.setdefault(layer, []).append(shape)
        elif keyword in ("POLYGON", "PATH", "VIA") and section:
            fail(f"{path}:{number}: unread shape: {line.strip()}")
    if size is None:
        fail(f"{path} has no SIZE")
    if not pins:
        fail(f"{path} has no pins")
    return size, pins, obstructions


def main():
    lef_path, gds_path = sys.argv[1], sys.argv[2]
    for path in (lef_path, gds_path, TECH_LEF, LAYER_MAP):
        if not os.path.exists(path):
            fail(f"{path} is missing")
    (width, height), pins, obstructions = read_lef(lef_path)
    outline = db.DBox(0, 0, width, height)
    types = layer_types()
    mapping = gds_layers()
    failures = []

    # SHAPES INSIDE THE OUTLINE
    shapes = [(f"pin {name}", shape) for name, entries in pins.items() for shape in entries]
    shapes += [("obstruction", shape) for entries in obstructions.values() for shape in entries]
    outside = [(owner, shape) for owner, shape in shapes if not shape[1].inside(outline)]
    for owner, (layer, box, number) in outside[:10]:
        failures.append(f"line {number}: {owner} on {layer} leaves the outline: {box}")
    print(f"FIGURE lef_shapes_outside {len(outside)}")

    # PINS ON THE EDGE
    def on_edge(box):
        return box.left == 0 or box.bottom == 0 or box.right == width or box.top == height

    off_edge = sorted(name for name, entries in pins.items() if not entries or not all(on_edge(box) for _, box, _ in entries))
    for name in off_edge[:10]:
        failures.append(f"pin {name} has a shape off the edge")
    print(f"FIGURE lef_pins_off_edge {len(off_edge)}")

    # LAYOUT COVERED BY OBSTRUCTIONS AND PINS
    layout = db.Layout()
    layout.read(gds_path)
    top = layout.top_cell()
    dbu = layout.dbu
    die_layer = mapping.get("DIEAREA")
    die = None
    if die_layer:
        index = layout.find_layer(*die_layer[0])
        if index is not None:
            die = db.Region(top.begin_shapes_rec(index)).bbox().to_dtype(dbu)
    if die is None or die.empty():
        failures.append("the GDS has no die area")
    elif die != outline:
        failures.append(f"the GDS die area {die} differs from the abstract's SIZE {width} x {height}")

    cover = {}
    for layer, entries in obstructions.items():
        cover.setdefault(layer, []).extend(entries)
    for entries in pins.values():
        for shape in entries:
            cover.setdefault(shape[0], []).append(shape)

    clip = db.Region(outline.to_itype(dbu))
    uncovered_area = 0.0
    compared = []
    for layer, kind in sorted(types.items()):
        if kind not in ("ROUTING", "CUT"):
            if layer in obstructions:
                print(f"NOTE {layer} is obstructed but has no GDS layer in the kit's map, so it is not compared")
            continue
        region = db.Region()
        for layer_number, datatype in mapping.get(layer, []):
            index = layout.find_layer(layer_number, datatype)
            if index is not None:
                region.insert(top.begin_shapes_rec(index))
        if region.is_empty():
            continue
        region.merge()
        if kind == "CUT" and layer not in obstructions:
            continue
        compared.append(layer)
        covering = db.Region()
        for _, box, _ in cover.get(layer, []):
            covering.insert(box.to_itype(dbu))
        uncovered = (region & clip) - covering
        if not uncovered.is_empty():
            area = uncovered.area() * dbu * dbu
            uncovered_area += area
            failures.append(f"{layer}: {uncovered.count()} pieces of layout ({area:.4f} um2) are neither "
                            f"obstructed nor pins, first at {uncovered.bbox().to_dtype(dbu)}")
    if not compared:
        failures.append("no layer of the GDS was compared with the abstract")
    print(f"compared layers: {' '.join(compared)}")
    print(f"FIGURE lef_uncovered_layout_um2 {uncovered_area:.4f}")

    # LAYOUT PAST THE OUTLINE
    # Copies abut at the outline with nothing shared, so no layer of the GDS,
    # labels included, may reach past it.
    names = layer_names()
    edge_box = outline.to_itype(dbu)
    reach_all = top.bbox() + edge_box
    bands = [db.Box(reach_all.left, reach_all.bottom, reach_all.right, edge_box.bottom),
             db.Box(reach_all.left, edge_box.top, reach_all.right, reach_all.top),
             db.Box(reach_all.left, reach_all.bottom, edge_box.left, reach_all.top),
             db.Box(edge_box.right, reach_all.bottom, reach_all.right, reach_all.top)]
    outside_count = 0
    outside_reach = 0.0
    for index in sorted(layout.layer_indexes(), key=lambda index: (layout.get_info(index).layer, layout.get_info(index).datatype)):
        info = layout.get_info(index)
        found = {}
        for band in bands:
            if band.empty() or band.width() == 0 or band.height() == 0:
                continue
            shapes = top.begin_shapes_rec_touching(index, band)
            while not shapes.at_end():
                box = shapes.shape().bbox().transformed(shapes.trans())
                if not box.inside(edge_box):
                    found[(box.left, box.bottom, box.right, box.top)] = box
                shapes.next()
        beyond = list(found.values())
        if not beyond:
            continue
        reaches = {}
        for box in beyond:
            for edge, reach in (("south", -box.bottom), ("north", box.top - edge_box.top),
                                ("west", -box.left), ("east", box.right - edge_box.right)):
                if reach > 0:
                    reaches[edge] = max(reaches.get(edge, 0), reach * dbu * 1000)
        outside_count += len(beyond)
        outside_reach = max(outside_reach, *reaches.values())
        layer_name = names.get((info.layer, info.datatype), "unmapped")
        edges = ", ".join(f"{reach:.1f} nm past the {edge} edge" for edge, reach in sorted(reaches.items()))
        failures.append(f"GDS layer {info.layer}/{info.datatype} ({layer_name}): {len(beyond)} shapes reach past "
                        f"the outline, {edges}, first at {beyond[0].to_dtype(dbu)}")
    print(f"FIGURE gds_shapes_outside {outside_count}")
    print(f"FIGURE gds_overhang_nm {outside_reach:.1f}")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        fail(f"{len(failures)} faults in the abstract {lef_path} or the layout {gds_path}")
    print(f"PASS every shape of the abstract and of the GDS lies inside the {width} x {height} um outline, "
          f"every pin is on the edge and the layout of {len(compared)} layers is covered")


if __name__ == "__main__":
    main()
