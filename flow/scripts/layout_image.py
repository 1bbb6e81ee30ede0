import glob
import os

import pya

platform = os.environ["PLATFORM_DIR"]
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] + [
    lef for lef in os.environ["CELL_LEFS"].split()
]
config.macro_resolution_mode = 1
config.read_lef_with_def = False

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
view.add_missing_layers()

# Supply rails and straps would hide the placement, so only cell pins, macro
# bodies, partition pins and the outline are drawn.
# The picture of the power grid names its own layers.
shown = tuple(globals().get("layers", "M1.PIN M4.OBS M5.PIN OUTLINE").split())
layers = view.begin_layers()
while not layers.at_end():
    props = layers.current()
    props.visible = props.source.split()[0] in shown
    view.set_layer_properties(layers, props)
    layers.next()

top = view.cellview(0).layout().top_cell()
box = top.bbox()
view.zoom_fit()
pixels = int(globals().get("size", "1600"))
view.save_image(image_file, pixels, int(pixels * box.height() / box.width()))
