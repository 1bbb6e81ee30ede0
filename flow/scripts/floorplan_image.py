import os
import re

import pya

# READ OPTIONS
platform = os.environ["PLATFORM_DIR"]
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] + os.environ["CELL_LEFS"].split()
config.macro_resolution_mode = 1
config.read_lef_with_def = False
config.net_property_name = "net"
config.instance_property_name = "instance"

# TOP
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# PARTITIONS
# Each partition's abstract is replaced by its own routed DEF, so that the
# SRAM bodies and the placed cells show inside it.
partitions = []
for partition_def in partition_defs.split():
    partition = pya.Layout()
    partition.read(partition_def, options)
    partitions.append(partition.top_cell().name)
    cell = layout.cell(partition.top_cell().name)
    cell.clear()
    cell.copy_tree(partition.top_cell())

# FILLERS
# Fill, decap and tap cells are removed, and the outlines of the die areas
# and the SRAMs go, so that filled outlines show where the logic is placed.
fillers = [cell.cell_index() for cell in layout.each_cell() if re.match(r"(FILLER|DECAP|TAPCELL)", cell.name)]
layout.delete_cells(fillers)
outline = layout.layer(pya.LayerInfo(31, 0, "OUTLINE"))
for cell in layout.each_cell():
    if re.match(r"(mre_|fakeram)", cell.name):
        cell.shapes(outline).clear()

# H-TREE
# The tree's wires and buffers are copied onto a layer of their own and
# widened, because an M6 wire is a tenth of a pixel wide at this scale.
htree = layout.layer(pya.LayerInfo(200, 0, "HTREE"))
htree_net = re.compile(r"clk_htree_|clk_tap_|core_clk$")
for layer in layout.layer_indexes():
    for shape in top.shapes(layer).each():
        net = shape.property("net")
        if net is not None and htree_net.match(net):
            top.shapes(htree).insert(shape.polygon.sized(300))
for instance in top.each_inst():
    name = instance.property("instance")
    if name is not None and name.startswith("htree_"):
        top.shapes(htree).insert(instance.bbox().enlarged(600, 600))

# PARTITION FRAMES
frame = layout.layer(pya.LayerInfo(201, 0, "FRAME"))
top.shapes(frame).insert(top.bbox())
for instance in top.each_inst():
    if instance.cell.name in partitions:
        box = instance.bbox()
        top.shapes(frame).insert(box)
        top.shapes(frame).insert(pya.Text(instance.property("instance"), box.left + 1500, box.top - 8000))

# LAYERS
# Cells show by their outlines and the SRAMs by their M4 obstruction. The
# supply rails and the M6 to M9 straps are not shown.
styles = {
    "OUTLINE": (0x4f6f8f, 0),
    "M4.OBS": (0xc08040, 0),
    "FRAME": (0xe0e0e0, 1),
    "HTREE": (0xff2020, 0),
}
view = pya.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.max_hier()
view.add_missing_layers()
layers = view.begin_layers()
while not layers.at_end():
    props = layers.current()
    name = props.source.split()[0]
    props.visible = name in styles
    if name in styles:
        color, dither = styles[name]
        props.fill_color = color
        props.frame_color = color
        props.dither_pattern = dither
    view.set_layer_properties(layers, props)
    layers.next()

# IMAGE
box = top.bbox()
view.zoom_fit()
pixels = int(globals().get("size", "1600"))
view.save_image(image_file, pixels, int(pixels * box.height() / box.width()))
