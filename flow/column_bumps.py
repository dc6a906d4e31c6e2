import re
import sys

PAD = 16.0                               # um, square
PITCH = 42.0                             # um between bumps of one rail, seven M9 periods
VDD_ORIGIN = (11.5, 6.78)                # um, on a VDD strap; both arrays centred on the column
ORIGIN = {"VDD": VDD_ORIGIN, "VSS": tuple(value + PITCH / 2 for value in VDD_ORIGIN)}
PER_LINE = 6


def read_grid(def_file):
    """The die size and the M9 straps (centre x, width, low y, high y) of each supply net."""
    straps = {net: [] for net in ORIGIN}
    die, net, units = None, None, 1000
    for line in open(def_file):
        if match := re.match(r"UNITS DISTANCE MICRONS (\d+)", line):
            units = int(match[1])
        elif match := re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line):
            die = [int(value) / units for value in match.groups()]
        elif match := re.match(r"\s*- (\S+)", line):
            net = match[1]
        elif net in straps and (match := re.search(r"M9 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( \S+ (-?\d+) \)", line)):
            width, x, low, high = (int(value) / units for value in match.groups())
            straps[net].append((x, width, low, high))
    if die is None or not all(straps.values()):
        sys.exit(f"{def_file}: no die area or no M9 straps of {' and '.join(ORIGIN)}")
    return die, {net: sorted(set(found)) for net, found in straps.items()}


def centres(start, size):
    """Bump centres of one axis whose pad reaches into the column."""
    first = start - PITCH * ((start + PAD / 2) // PITCH)
    count = int((size + PAD / 2 - first) // PITCH) + 1
    return [round(first + k * PITCH, 3) for k in range(count)]


def feed_points(die, straps, net):
    """Points every strap width along each strap of the rail that lies wholly under a pad."""
    points = []
    x0, y0 = ORIGIN[net]
    for bump_y in centres(y0, die[3]):
        for bump_x in centres(x0, die[2]):
            for x, width, low, high in straps[net]:
                if abs(x - bump_x) > (PAD - width) / 2 + 1e-6:
                    continue
                steps = round((PAD - width) / width)
                for k in range(steps + 1):
                    y = round(bump_y - (PAD - width) / 2 + k * width, 3)
                    if max(low, die[1]) <= y <= min(high, die[3]):
                        points.append((x, y))
    return points


def toml_lines(die, straps):
    lines = [
        "# Written by flow/column_bumps.py (make column-bumps) from the grid.",
        f"# Bumps of {PAD:g} um stand {PITCH:g} um apart for each rail, with the VSS array",
        "# offset by half a pitch in x and y. Each bump feeds every M9 strap of its",
        "# rail that lies under the pad, at points one strap width apart.",
    ]
    for net in ORIGIN:
        points = [f'["M9", {x:g}, {y:g}]' for x, y in feed_points(die, straps, net)]
        lines.append(f"sources.{net} = [")
        for at in range(0, len(points), PER_LINE):
            lines.append("  " + ", ".join(points[at:at + PER_LINE]) + ",")
        lines.append("]")
    return lines


def main(def_file, toml_file):
    die, straps = read_grid(def_file)
    text = open(toml_file).read().split("\n")
    start = next(at for at, line in enumerate(text) if line.startswith("sources.VDD"))
    while text[start - 1].startswith("#"):
        start -= 1
    vss = next(at for at, line in enumerate(text) if line.startswith("sources.VSS"))
    end = next(at for at in range(vss, len(text)) if text[at] == "]")
    text[start:end + 1] = toml_lines(die, straps)
    open(toml_file, "w").write("\n".join(text))


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: column_bumps.py COLUMN.def CONFIG.toml")
    main(*sys.argv[1:])
