import glob
import os
import re
import sys

import odb
from openroad import Design, Tech

PLATFORM = os.path.expandvars("$FLOW_HOME/platforms/asap7")
COPY_MASTER = "txpc"
BAND_UM = 0.54                              # depth read at each edge, one row pair
BIN = 1000                                  # DEF units a bucket along x


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_column(path):
    text = open(path).read().replace("\\", "")
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    components = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    copies = []
    for name, master, x, y, orient in re.findall(
            r"^\s*- (\S+) (\S+)[^;]*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", components, re.M):
        if master == COPY_MASTER:
            copies.append((name, int(x), int(y), orient))
    nets = {}
    for section, end in (("\nSPECIALNETS", "\nEND SPECIALNETS"), ("\nNETS", "\nEND NETS")):
        body = text[text.index(section):text.index(end)]
        for statement in body.split(";"):
            match = re.match(r"\s*- (\S+)((?:\s*\( \S+ \S+ \))*)", statement)
            if not match:
                continue
            for component, pin in re.findall(r"\( (\S+) (\S+) \)", match.group(2)):
                nets[(component, pin)] = match.group(1)
    return units, copies, nets


def read_block(path):
    tech = Tech()
    tech.readLef(f"{PLATFORM}/lef/asap7_tech_1x_201209.lef")
    for lef in sorted(glob.glob(f"{PLATFORM}/lef/asap7sc7p5t_28_*_1x_220121a.lef")):
        tech.readLef(lef)
    for lef in ("fakeram_256x64", "fakeram7_128x64"):
        tech.readLef(f"{PLATFORM}/lef/{lef}.lef")
    design = Design(tech)
    design.readDef(path)
    return tech, design


def edge_shapes(block, band):
    """Shapes of every net within band of the south and north edges, as (layer, box, net, port)."""
    die = block.getDieArea()
    low, high = die.yMin() + band, die.yMax() - band
    shapes = {"south": set(), "north": set()}

    def add(layer, box, net, port, dx=0, dy=0):
        x1, y1, x2, y2 = box.xMin() + dx, box.yMin() + dy, box.xMax() + dx, box.yMax() + dy
        if y1 <= low:
            shapes["south"].add((layer.getName(), (x1, y1, x2, y2), net, port))
        if y2 >= high:
            shapes["north"].add((layer.getName(), (x1, y1, x2, y2), net, port))

    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                add(box.getTechLayer(), box, bterm.getNet().getName(), bterm.getName())
    for net in block.getNets():
        name = net.getName()
        port = net.getBTerms()[0].getName() if net.getBTerms() else None
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    via = box.getTechVia() or box.getBlockVia()
                    x, y = box.getViaXY()
                    for via_box in via.getBoxes():
                        add(via_box.getTechLayer(), via_box, name, port, x, y)
                else:
                    add(box.getTechLayer(), box, name, port)
        wire = net.getWire()
        if wire is None:
            continue
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        piece = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(piece):
                shape = piece.shape
                if shape.isVia():
                    via = shape.getTechVia() or shape.getVia()
                    for via_box in via.getBoxes():
                        add(via_box.getTechLayer(), via_box, name, port, piece.point.x(), piece.point.y())
                else:
                    add(shape.getTechLayer(), shape.getBox(), name, port)
    return shapes


def meets(a, b):
    """Boxes that overlap or share a stretch of edge."""
    dx = min(a[2], b[2]) - max(a[0], b[0])
    dy = min(a[3], b[3]) - max(a[1], b[1])
    return dx >= 0 and dy >= 0 and (dx > 0 or dy > 0)


def main():
    block_def, column_def = sys.argv[1], sys.argv[2]
    for path in (block_def, column_def):
        if not os.path.exists(path):
            fail(f"{path} is missing")
    units, copies, column_nets = read_column(column_def)
    # The block lives as long as its design and technology objects.
    tech, design = read_block(block_def)
    block = design.getBlock()
    block_units = block.getDefUnits()
    if block_units != units:
        fail(f"the block's DEF has {block_units} units a micron and the column's {units}")
    die = block.getDieArea()
    width, height = die.dx(), die.dy()
    shapes = edge_shapes(block, int(round(BAND_UM * units)))
    print(f"block {width / units:.3f} x {height / units:.3f} um, {len(shapes['south'])} shapes at the south edge "
          f"and {len(shapes['north'])} at the north edge")
    if len(copies) < 2:
        fail(f"expected copies of {COPY_MASTER} in {column_def}, found {len(copies)}")
    copies.sort(key=lambda copy: copy[2])
    failures = []

    def column_net(copy, net, port):
        if port is None:
            return f"{copy}/{net}"
        for key in ((copy, port), ("*", port)):
            if key in column_nets:
                return column_nets[key]
        return f"{copy}/{port} (unconnected)"

    # PLACEMENT
    for lower, upper in zip(copies, copies[1:]):
        for name, _, _, orient in (lower, upper):
            if orient != "N":
                failures.append(f"{name} stands in {orient}, not N")
        if upper[1] != lower[1] or upper[2] != lower[2] + height:
            failures.append(f"{upper[0]} at ({upper[1] / units:.3f}, {upper[2] / units:.3f}) does not abut "
                            f"{lower[0]} at ({lower[1] / units:.3f}, {lower[2] / units:.3f}) on its north edge")

    # SHAPES THAT MEET AT EACH SEAM
    total = 0
    for lower, upper in zip(copies, copies[1:]):
        below = [(layer, (x1 + lower[1], y1 + lower[2], x2 + lower[1], y2 + lower[2]), column_net(lower[0], net, port))
                 for layer, (x1, y1, x2, y2), net, port in shapes["north"]]
        above = [(layer, (x1 + upper[1], y1 + upper[2], x2 + upper[1], y2 + upper[2]), column_net(upper[0], net, port))
                 for layer, (x1, y1, x2, y2), net, port in shapes["south"]]
        bins = {}
        for index, (layer, box, net) in enumerate(above):
            for step in range(box[0] // BIN, box[2] // BIN + 1):
                bins.setdefault((layer, step), []).append(index)
        pairs = {}
        conflicts = []
        for layer, box, net in below:
            candidates = set()
            for step in range(box[0] // BIN, box[2] // BIN + 1):
                candidates.update(bins.get((layer, step), []))
            for index in candidates:
                other_box, other_net = above[index][1], above[index][2]
                if not meets(box, other_box):
                    continue
                if net == other_net:
                    kind = net if net in ("VDD", "VSS") else "signal"
                    pairs[(layer, kind)] = pairs.get((layer, kind), 0) + 1
                else:
                    conflicts.append((layer, box, net, other_net))
        seam = f"{lower[0]} / {upper[0]}"
        summary = ", ".join(f"{layer} {kind} {count}" for (layer, kind), count in sorted(pairs.items()))
        print(f"seam {seam}: same net {summary or 'nothing'}")
        total += sum(pairs.values())
        if not pairs:
            failures.append(f"no shapes meet at the seam {seam}")
        conflicts = sorted(set(conflicts))
        for layer, box, net, other_net in conflicts[:10]:
            failures.append(f"seam {seam}: {layer} of {net} meets {other_net} at "
                            f"({box[0] / units:.3f}, {box[1] / units:.3f}) ({box[2] / units:.3f}, {box[3] / units:.3f})")
        if conflicts:
            failures.append(f"seam {seam}: {len(conflicts)} pairs of shapes meet on different nets")
    print(f"FIGURE abutment_pairs_same_net {total}")
    print(f"FIGURE abutment_faults {len(failures)}")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        fail(f"{len(failures)} abutment faults in {column_def}")
    print(f"PASS {len(copies)} copies abut in N, and the {total} pairs of shapes that meet at their seams share a net")


main()
