import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

build = os.environ.get("BUILD_DIR", "build/txpc")
source = sys.argv[1] if len(sys.argv) > 1 else build + "/final.def"
target = sys.argv[2] if len(sys.argv) > 2 else "doc/txpc_layout.png"
platform = os.environ["FLOW_HOME"] + "/platforms/asap7/lef/"

# UNITS AND COLOURS
units = [
    ("u_input_port", 0x9e9e9e), ("u_fir", 0x1f77b4), ("u_input_buffer", 0x17becf),
    ("u_timing_control", 0xd62728), ("u_interpolator", 0xff7f0e), ("u_nco", 0x2ca02c),
    ("u_rotator", 0x98df8a), ("u_output_buffer", 0x9467bd), ("u_coef_store", 0x8c564b),
    ("u_core_regs", 0xe377c2), ("u_apb", 0xbcbd22), ("u_cmd_handshake", 0xbcbd22),
]
other_colour = 0xd0d0d0
macro_colour = 0x303030
spare_colour = 0x000000
spare_margin = 1.0                 # um drawn round each spare group, or it is lost at this scale

# CELL SIZES FROM THE LEFS
sizes = {}
for name in ("asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
             "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x64.lef", "fakeram7_128x64.lef"):
    master = None
    for line in open(platform + name):
        words = line.split()
        if words[:1] == ["MACRO"]:
            master = words[1]
        elif words[:1] == ["SIZE"] and master:
            sizes[master] = (float(words[1]), float(words[3]))

# PLACED COMPONENTS
text = open(source).read()
units_per_um = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(v) / units_per_um for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
pattern = re.compile(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (\S+) (\S+) \) (\S+)", re.S)

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("txpc")
layers = {}
for index, (prefix, colour) in enumerate(units + [("other", other_colour), ("macro", macro_colour), ("die", 0),
                                                  ("spare", spare_colour)]):
    layers.setdefault(prefix, layout.layer(index + 1, 0))


def unit_of(instance, master):
    if instance.startswith(("spare_", "revision_tie_partner_")):
        return "spare"
    if master in ("fakeram_256x64", "fakeram7_128x64"):
        return "macro"
    for prefix, _ in units:
        if instance.replace("\\", "").startswith(prefix):
            return prefix
    return "other"


for entry in section.split(";"):
    match = pattern.search(entry)
    if not match:
        continue
    instance, master, x, y, orient = match.groups()
    if master.startswith(("FILLER", "DECAP", "TAPCELL")) or master not in sizes:
        continue
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    left = float(x) / units_per_um
    bottom = float(y) / units_per_um
    box = db.DBox(left, bottom, left + width, bottom + height)
    unit = unit_of(instance, master)
    if unit == "spare":
        box = box.enlarged(spare_margin, spare_margin)
    top.shapes(layers[unit]).insert(box)

top.shapes(layers["die"]).insert(db.DBox(*die))

# DRAWING
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(False)
view.cellview(index).layout().assign(layout)
view.select_cell(view.cellview(index).layout().cell("txpc").cell_index(), index)
for prefix, layer in layers.items():
    props = lay.LayerPropertiesNode()
    props.source = "%d/0@%d" % (layout.get_info(layer).layer, index + 1)
    colour = dict(units).get(prefix, {"other": other_colour, "spare": spare_colour}.get(prefix, macro_colour))
    props.fill_color = colour
    props.frame_color = colour if prefix != "die" else 0x000000
    props.dither_pattern = 0 if prefix != "die" else 1
    props.width = 1
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()
view.save_image(target, 1000, 500)
print("wrote", target)
