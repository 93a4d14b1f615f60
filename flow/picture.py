# Layout picture

import os
import pya

platform = os.environ["FLOW_HOME"] + "/platforms/ihp-sg13g2/lef/"
sram = os.environ["PDK_ROOT"] + "/ihp-sg13g2/libs.ref/sg13g2_sram/lef/"

# read the placed design over the kit's LEF views
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [platform + name for name in
                    ("sg13g2_tech.lef", "sg13g2_stdcell.lef", "sg13g2_io.lef", "bondpad_70x70.lef")]
config.lef_files += [sram + name for name in sorted(os.listdir(sram))
                     if name.startswith("RM_IHPSG13_1P_") and name.endswith(".lef")]
config.macro_resolution_mode = 1

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()

# show outlines, the top metals and the cells' first metal only
shown = ("OUTLINE", "Metal1", "TopMetal1", "TopMetal2", "PLACEMENT BLOCKAGE", "BLOCKAGE")
layers = view.begin_layers()
while not layers.at_end():
    node = layers.current()
    label = (node.source + " " + node.name).lower()
    node.visible = any(word.lower() in label for word in shown)
    layers.next()
view.zoom_fit()
view.save_image(out, 1600, 1600)
print("picture: wrote " + out)
