import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
width, height = (float(v) / units for v in re.search(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \)", text).groups())
section = text[text.index("\nPINS"):text.index("END PINS")]

# SIGNAL PINS BY EDGE
pins = []
pattern = re.compile(r"- (\S+) \+ NET \S+ \+ DIRECTION (\w+) \+ USE SIGNAL.*?\+ LAYER (\w+).*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", re.S)
for match in pattern.finditer(section):
    name, direction, layer, x, y = match.groups()
    x = float(x) / units
    y = float(y) / units
    distances = {"west": x, "east": width - x, "south": y, "north": height - y}
    edge = min(distances, key=distances.get)
    position = y if edge in ("west", "east") else x
    pins.append((edge, position, name, direction.lower(), layer))

order = {"west": 0, "south": 1, "north": 2, "east": 3}
pins.sort(key=lambda pin: (order[pin[0]], pin[1]))

# The north pins of one copy must land on the south pins of the next; the
# scan outputs face the next copy's scan inputs.
south = {name[2:]: position for edge, position, name, _, _ in pins if edge == "south" and name.startswith("s_")}
north = {name[2:].replace("scan_out", "scan_in"): position
         for edge, position, name, _, _ in pins if edge == "north" and name.startswith("n_")}
mismatched = sorted(name for name in south if abs(north.get(name, -1.0) - south[name]) > 1e-6)
mismatched += sorted(name for name in north if name not in south)
if mismatched:
    sys.exit("north and south pins differ: " + ", ".join(mismatched[:8]))

with open(target, "w") as handle:
    handle.write("# edge, order along the edge, pin, direction, layer, position along the edge in um\n")
    for edge in order:
        for index, (pin_edge, position, name, direction, layer) in enumerate(p for p in pins if p[0] == edge):
            handle.write(f"{edge},{index},{name},{direction},{layer},{position:.3f}\n")
print(f"wrote {target}: {len(pins)} signal pins, {len(south)} south and north pairs at equal positions")
