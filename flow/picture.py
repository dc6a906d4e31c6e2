import os
import klayout.db as db
import klayout.lay as lay

platform = os.environ["FLOW_HOME"] + "/platforms/asap7/lef/"
build = os.environ.get("BUILD_DIR", "build/txpc")

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.read_lef_with_def = False
config.lef_files = [platform + name for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x64.lef",
    "fakeram7_128x64.lef")]

view = lay.LayoutView()
view.load_layout(build + "/placed.def", options, True)
view.max_hier()
view.zoom_fit()
view.save_image("doc/txpc_placed.png", 1600, 800)
