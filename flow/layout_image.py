# Layout picture

# Run as: klayout -zz -rd layout_def=FILE.def -rd png=FILE.png [-rd extra_lefs=A.lef,B.lef]
#   [-rd size=WIDTHxHEIGHT] -r flow/layout_image.py
import os

import klayout.db as db
import klayout.lay as lay

lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
lefs = ["asap7_tech_1x_201209.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
        "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
        "fakeram_256x128.lef", "fakeram7_128x64.lef", "fakeram7_64x28.lef"]

# Read the DEF with its LEFs
options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = [os.path.join(lef_dir, name) for name in lefs]
if globals().get("extra_lefs"):
    options.lefdef_config.lef_files += [os.path.abspath(name) for name in extra_lefs.split(",")]
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.macro_resolution_mode = 1
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.load_layout(layout_def, options, True)
layout = view.cellview(0).layout()

# Show cell outlines, supply straps and reserved M6 bands only
shown = {"OUTLINE": "#203080", "M5": "#30a030", "M6": "#c08020", "M6.BLK": "#f0d0d0",
         "M9": "#a0a0a0"}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    name = layout.get_info(properties.layer_index()).name
    properties.visible = name in shown
    if name in shown:
        properties.fill_color = int(shown[name][1:], 16)
        properties.frame_color = int(shown[name][1:], 16)
        properties.dither_pattern = 1 if name == "OUTLINE" else 0
    view.set_layer_properties(layer, properties)
    layer.next()

view.max_hier()
view.zoom_fit()
width, height = (int(value) for value in globals().get("size", "1600x1000").split("x"))
view.save_image(png, width, height)
print(f"image: {png}")
