# ============================================================================
# layout_picture.py  Picture of the routed block from its GDS
# ============================================================================

import os

import klayout.db as db
import klayout.lay as lay

gds = os.environ["PICTURE_GDS"]
png = os.environ["PICTURE_PNG"]
layer_properties = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/KLayout/asap7.lyp")

view = lay.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(layer_properties)
# Upper metals only, in plain colours, so that the macro row and the
# straps stay readable at this size
colours = {"40/0": 0xd04040, "50/0": 0x4060d0, "60/0": 0x40a040, "70/0": 0xd0a020,
           "235/0": 0xffffff}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    source = properties.source.split("@")[0]
    properties.visible = source in colours
    if source in colours:
        properties.fill_color = colours[source]
        properties.frame_color = colours[source]
        properties.dither_pattern = 5
    layer.next()
view.max_hier()
view.zoom_fit()
view.save_image(png, 1400, 320)
