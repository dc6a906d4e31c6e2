import glob
import os
import re

import klayout.db as db

# def_file, gds_file and top come from klayout -rd.
platform = os.path.expandvars("$FLOW_HOME/platforms/asap7")

# MASTERS OF THE LAYOUT
with open(def_file) as handle:
    text = handle.read()
components = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
masters = set(re.findall(r"^\s*- \S+ (\S+)", components, re.M))
cell_lefs = sorted(glob.glob(f"{platform}/lef/asap7sc7p5t_28_*_1x_220121a.lef"))
macros = sorted(master for master in masters if not master.endswith(("_ASAP7_75t_R", "_ASAP7_75t_L", "_ASAP7_75t_SL")))
macro_lefs = [f"{platform}/lef/{master}.lef" for master in macros]
cell_gds = [path for path in sorted(glob.glob(f"{platform}/gds/asap7sc7p5t_28_*_220121a.gds")) if "_SRAM_" not in path]

# An SRAM is streamed from its own layout where the platform has one. The
# fakerams have none, so their cells stay empty and sign-off takes them as
# black boxes by the pins of their LEF abstract.
macro_gds = [f"{platform}/gds/{master}.gds" for master in macros if os.path.exists(f"{platform}/gds/{master}.gds")]
for master in macros:
    found = "layout" if f"{platform}/gds/{master}.gds" in macro_gds else "black box"
    print(f"{master}: {found}")

# READ THE DEF
# Layer map, units and what is produced come from the platform's technology
# file. The LEF paths are given here in full, because the technology file
# counts them from the folder of the DEF.
technology = db.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [f"{platform}/lef/asap7_tech_1x_201209.lef", *cell_lefs, *macro_lefs]
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 0
lefdef.macro_layout_files = cell_gds + macro_gds
layout = db.Layout()
layout.dbu = technology.dbu
layout.read(def_file, options)

# CHECKS
top_cell = layout.cell(top)
if top_cell is None:
    raise RuntimeError(f"no cell {top} in {def_file}")
missing = []
for cell in layout.each_cell():
    name = cell.name
    if name == top or name in macros:
        continue
    if cell.is_empty():
        missing.append(name)
if missing:
    raise RuntimeError(f"cells without layout: {', '.join(sorted(missing)[:10])}")
if top_cell.child_cells() == 0:
    raise RuntimeError("the top cell holds no instances")

top_cell.write(gds_file)
print(f"wrote {gds_file}: {len(masters)} masters, {top_cell.child_instances()} child instances")
