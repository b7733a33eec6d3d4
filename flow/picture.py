import os
import sys

import klayout.db as db
import klayout.lay as lay

definition, picture = sys.argv[1], sys.argv[2]
platform = os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2")
sram = os.path.expandvars("$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram")

# LAYOUT
options = db.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = [
    f"{platform}/lef/sg13g2_tech.lef",
    f"{platform}/lef/sg13g2_stdcell.lef",
    f"{platform}/lef/sg13g2_io.lef",
    f"{platform}/lef/bondpad_70x70.lef",
    f"{sram}/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef",
    f"{sram}/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef",
]
options.lefdef_config.read_lef_with_def = False

# PICTURE
view = lay.LayoutView()
view.load_layout(definition, options, True)
view.load_layer_props(f"{platform}/sg13g2.lyp")
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image(picture, 1400, 1350)
