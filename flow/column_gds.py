import glob
import os

import klayout.db as db

# def_file, gds_file, copy_lef, copy_gds and top come from klayout -rd.
platform = os.path.expandvars("$FLOW_HOME/platforms/asap7")
copy_cell = "txpc"

# READ THE DEF
# Standard cells come from the platform's layouts and each copy from the
# block's own GDS. The LEF paths are given in full, because the technology
# file counts them from the folder of the DEF.
cell_lefs = sorted(glob.glob(f"{platform}/lef/asap7sc7p5t_28_*_1x_220121a.lef"))
cell_gds = [path for path in sorted(glob.glob(f"{platform}/gds/asap7sc7p5t_28_*_220121a.gds")) if "_SRAM_" not in path]
technology = db.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [f"{platform}/lef/asap7_tech_1x_201209.lef", *cell_lefs, os.path.abspath(copy_lef)]
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 0
lefdef.macro_layout_files = cell_gds + [os.path.abspath(copy_gds)]
layout = db.Layout()
layout.dbu = technology.dbu
layout.read(def_file, options)

# CHECKS
top_cell = layout.cell(top)
if top_cell is None:
    raise RuntimeError(f"no cell {top} in {def_file}")
copy = layout.cell(copy_cell)
if copy is None or copy.is_empty():
    raise RuntimeError(f"the copy cell {copy_cell} has no layout")
copies = sum(1 for instance in top_cell.each_inst() if instance.cell.name == copy_cell)
if copies != 4:
    raise RuntimeError(f"expected four copies of {copy_cell}, found {copies}")
missing = sorted(cell.name for cell in layout.each_cell() if cell.is_empty() and not cell.name.startswith("fakeram"))
if missing:
    raise RuntimeError(f"cells without layout: {', '.join(missing[:10])}")

top_cell.write(gds_file)
print(f"wrote {gds_file}: {copies} copies of {copy_cell}, {top_cell.child_instances()} child instances")
