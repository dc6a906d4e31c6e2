import csv
import sys

import klayout.db as db
import klayout.lay as lay

if len(sys.argv) != 5:
    print("usage: congestion_map.py GRID_FOLDER MAP.png SUMMARY.txt SOURCE")
    sys.exit(1)
folder, picture, summary, source = sys.argv[1:]

# Bins of the worst direction's usage, with their colours. A gcell with
# overflow on any layer gets the last bin.
bins = [
    (0.0, "under 50%", 0x2c7bb6), (0.5, "50 to 60%", 0x64a5cd), (0.6, "60 to 70%", 0xabd9e9),
    (0.7, "70 to 80%", 0xffffbf), (0.8, "80 to 90%", 0xfdae61), (0.9, "90 to 100%", 0xf46d43),
    (1.0, "full", 0xd7191c), (None, "overflow", 0x67000d),
]
ranked = 15


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_table(name, fields):
    try:
        with open(f"{folder}/{name}") as handle:
            table = list(csv.DictReader(handle))
    except OSError as error:
        fail(f"cannot read {folder}/{name}: {error}")
    if not table or any(field not in table[0] for field in fields):
        fail(f"{folder}/{name} is empty or lacks one of {', '.join(fields)}")
    return table


def ratio(usage, capacity):
    return usage / capacity if capacity > 0 else 0.0


layers = read_table("layers.csv", ["layer", "direction", "capacity", "usage", "overflow", "gcells_over"])
outlines = read_table("macros.csv", ["instance", "master", "x0_um", "y0_um", "x1_um", "y1_um"])
numbers = ["h_capacity", "h_usage", "h_overflow", "v_capacity", "v_usage", "v_overflow",
           "x0_um", "y0_um", "x1_um", "y1_um"]
gcells = read_table("gcells.csv", ["column", "row"] + numbers)
for gcell in gcells:
    for field in numbers:
        gcell[field] = float(gcell[field])
    gcell["h"] = ratio(gcell["h_usage"], gcell["h_capacity"])
    gcell["v"] = ratio(gcell["v_usage"], gcell["v_capacity"])
    gcell["worst"] = max(gcell["h"], gcell["v"])
    gcell["overflow"] = gcell["h_overflow"] + gcell["v_overflow"]
die = next((entry for entry in outlines if entry["instance"] == "die"), None)
if die is None:
    fail(f"{folder}/macros.csv has no die row")
macros = [entry for entry in outlines if entry["instance"] != "die"]

# GCELLS OVER MACROS
# The SRAMs block the lower layers, so the usage of a gcell that they cover
# even in part is mostly blocked tracks. These gcells are drawn but left out
# of the ranking.
for gcell in gcells:
    gcell["macro"] = any(float(macro["x0_um"]) < gcell["x1_um"] and gcell["x0_um"] < float(macro["x1_um"])
                         and float(macro["y0_um"]) < gcell["y1_um"] and gcell["y0_um"] < float(macro["y1_um"])
                         for macro in macros)
free = [gcell for gcell in gcells if not gcell["macro"]]

# SUMMARY
lines = [f"gcell grid of {source}: {len(gcells)} gcells, {len(free)} clear of the {len(macros)} macros",
         "usage counts wires and the tracks taken by blockages and layer adjustments", "",
         f"{'layer':<8}{'direction':<12}{'capacity':>10}{'usage':>10}{'usage %':>9}{'overflow':>10}{'gcells over':>13}"]
directions = {}
for layer in layers:
    capacity, usage, overflow, over = (float(layer[field]) for field in ("capacity", "usage", "overflow", "gcells_over"))
    if capacity == 0:
        continue
    lines.append(f"{layer['layer']:<8}{layer['direction']:<12}{capacity:>10.0f}{usage:>10.0f}"
                 f"{100 * usage / capacity:>9.1f}{overflow:>10.0f}{over:>13.0f}")
    total = directions.setdefault(layer["direction"], [0.0, 0.0, 0.0])
    for index, value in enumerate((capacity, usage, overflow)):
        total[index] += value
if not directions:
    fail(f"{folder}/layers.csv has no layer with capacity")
lines += ["", f"{'direction':<12}{'capacity':>10}{'usage':>10}{'usage %':>9}{'overflow':>10}"
              f"{'clear >= 90%':>14}{'clear >= 100%':>15}"]
for direction, (capacity, usage, overflow) in sorted(directions.items()):
    key = direction[0]
    high = sum(1 for gcell in free if gcell[key] >= 0.9)
    full = sum(1 for gcell in free if gcell[key] >= 1.0)
    lines.append(f"{direction:<12}{capacity:>10.0f}{usage:>10.0f}{100 * usage / capacity:>9.1f}{overflow:>10.0f}"
                 f"{high:>14}{full:>15}")
over_macros = [gcell["worst"] for gcell in gcells if gcell["macro"]]
if over_macros:
    lines += ["", f"covering macros: mean worst direction {100 * sum(over_macros) / len(over_macros):.1f}%, "
                  f"{sum(1 for value in over_macros if value >= 1.0)} of {len(over_macros)} gcells full"]

lines += ["", f"most congested gcells clear of macros (worst direction, then overflow)",
          f"{'column':>7}{'row':>5}{'box um':>32}{'H use/cap':>12}{'V use/cap':>12}{'worst %':>9}{'overflow':>10}"]
free.sort(key=lambda gcell: (gcell["worst"], gcell["overflow"], gcell["h_usage"] + gcell["v_usage"]), reverse=True)
for gcell in free[:ranked]:
    box = f"({gcell['x0_um']:.2f}, {gcell['y0_um']:.2f}) ({gcell['x1_um']:.2f}, {gcell['y1_um']:.2f})"
    lines.append(f"{gcell['column']:>7}{gcell['row']:>5}{box:>32}"
                 f"{gcell['h_usage']:>6.0f}/{gcell['h_capacity']:<5.0f}{gcell['v_usage']:>6.0f}/{gcell['v_capacity']:<5.0f}"
                 f"{100 * gcell['worst']:>9.1f}{gcell['overflow']:>10.0f}")
with open(summary, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines))

# DRAWING
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("congestion")
shapes = [top.shapes(layout.layer(index + 1, 0)) for index in range(len(bins))]
for gcell in gcells:
    if gcell["overflow"] > 0:
        index = len(bins) - 1
    else:
        index = max(index for index, (low, _, _) in enumerate(bins[:-1]) if gcell["worst"] >= low)
    shapes[index].insert(db.DBox(gcell["x0_um"], gcell["y0_um"], gcell["x1_um"], gcell["y1_um"]))
outline = top.shapes(layout.layer(100, 0))
left, bottom, right, upper = (float(die[field]) for field in ("x0_um", "y0_um", "x1_um", "y1_um"))
outline.insert(db.DBox(left, bottom, right, upper))
for macro in macros:
    outline.insert(db.DBox(*(float(macro[field]) for field in ("x0_um", "y0_um", "x1_um", "y1_um"))))

# Legend to the east of the die
key_size = (upper - bottom) / (len(bins) + 2)
labels = top.shapes(layout.layer(101, 0))
for index, (_, label, _) in enumerate(bins):
    y = upper - (index + 1) * key_size
    shapes[index].insert(db.DBox(right + 4, y, right + 4 + key_size * 0.8, y + key_size * 0.8))
    text = db.DText(label, right + 6 + key_size, y + key_size * 0.2)
    text.size = key_size * 0.5
    labels.insert(text)
for line, text in enumerate(("worst direction per gcell", source)):
    labels.insert(db.DText(text, right + 4, upper - (len(bins) + 1.2 + 0.5 * line) * key_size))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-color", "#000000")
view.set_config("text-font", "0")
view.set_config("apply-text-trans", "true")
index = view.create_layout(False)
view.cellview(index).layout().assign(layout)
view.select_cell(view.cellview(index).layout().cell("congestion").cell_index(), index)
for number, (_, _, colour) in enumerate(bins):
    props = lay.LayerPropertiesNode()
    props.source = f"{number + 1}/0@{index + 1}"
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = 0
    view.insert_layer(view.end_layers(), props)
for number, colour in ((100, 0x000000), (101, 0x000000)):
    props = lay.LayerPropertiesNode()
    props.source = f"{number}/0@{index + 1}"
    props.frame_color = colour
    props.dither_pattern = 1
    props.width = 2
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_box(db.DBox(left - 2, bottom - 2, right + 52, upper + 2))
view.save_image(picture, 1500, 600)
print("wrote", picture)
