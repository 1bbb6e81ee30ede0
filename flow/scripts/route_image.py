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

# Signal wiring on M2 to M5 over the macro bodies; cell internals and the
# M1 rails would cover the routing.
shown = ("M2", "M3", "M4", "M5", "M4.OBS", "OUTLINE")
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
