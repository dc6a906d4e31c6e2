import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

source, nets_file, plan_file, target = sys.argv[1:5]

# COLOURS
macro_colour = 0x303030
spare_colour = 0xb0b0b0
used_colour = 0xd62728
wire_colour = 0x1f77b4
spare_margin = 1.0                 # um drawn round each spare cell, or it is lost at this scale

# MACRO SIZES FROM THEIR LEFS
sizes = {}
for name in ("fakeram_256x64", "fakeram7_128x64"):
    size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)", open(os.environ["FLOW_HOME"] + "/platforms/asap7/lef/" + name + ".lef").read())
    sizes[name] = (float(size.group(1)), float(size.group(2)))

text = open(source).read()
units_per_um = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(v) / units_per_um for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
plan = open(plan_file).read()
used = set(re.findall(r"\{\{?([^{}\s]+)\}? \w+ \{", plan)) | set(re.findall(r"revision_tie_partner_\d+", plan))
changed = {line.split()[0] for line in open(nets_file) if re.match(r"\S+ (pins|wires) ", line)}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("txpc")
layers = {name: layout.layer(index + 1, 0) for index, name in enumerate(("die", "macro", "spare", "wire", "used"))}

# CELLS
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
for instance, master, x, y, orient in re.findall(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (\S+) (\S+) \) (\S+)",
                                                components):
    left = float(x) / units_per_um
    bottom = float(y) / units_per_um
    if master in sizes:
        size = sizes[master][::-1] if orient in ("E", "W", "FE", "FW") else sizes[master]
        top.shapes(layers["macro"]).insert(db.DBox(left, bottom, left + size[0], bottom + size[1]))
    elif instance.startswith(("spare_", "revision_tie_partner_")):
        layer = "used" if instance in used else "spare"
        top.shapes(layers[layer]).insert(db.DBox(left, bottom, left + 0.5, bottom + 0.27).enlarged(spare_margin, spare_margin))

# WIRES OF THE CHANGED NETS
nets = text[text.index("\nNETS"):text.index("END NETS")]
for block in re.split(r"\n\s*-\s+", nets)[1:]:
    if block.split()[0] not in changed:
        continue
    for segment in re.split(r"\b(?:ROUTED|NEW)\b", block)[1:]:
        points = []
        for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", segment.split("RECT")[0]):
            previous = points[-1] if points else (None, None)
            points.append((previous[0] if x == "*" else float(x) / units_per_um,
                           previous[1] if y == "*" else float(y) / units_per_um))
        if len(points) > 1:
            top.shapes(layers["wire"]).insert(db.DPath([db.DPoint(*point) for point in points], 0.6))

top.shapes(layers["die"]).insert(db.DBox(*die))

# DRAWING
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(False)
view.cellview(index).layout().assign(layout)
view.select_cell(view.cellview(index).layout().cell("txpc").cell_index(), index)
colours = {"die": 0x000000, "macro": macro_colour, "spare": spare_colour, "wire": wire_colour, "used": used_colour}
for name, layer in layers.items():
    props = lay.LayerPropertiesNode()
    props.source = "%d/0@%d" % (layout.get_info(layer).layer, index + 1)
    props.fill_color = colours[name]
    props.frame_color = colours[name]
    props.dither_pattern = 1 if name == "die" else 0
    props.width = 1
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()
view.save_image(target, 1000, 500)
print("wrote", target)
