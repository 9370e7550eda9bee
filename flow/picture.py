# ----------------------------------------------------------------------
# picture.py
# Small PNG of the final layout
# ----------------------------------------------------------------------

import klayout.lay as lay

view = lay.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(layers)
view.set_config("background-color", "#000000")
view.set_config("text-visible", "false")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")

# The wiring on M2 to M4 and the macro outlines only: the straps above
# would hide the rest, and cell insides read as a grey mass at this size.
shown = {20: "#2050d0", 30: "#20a040", 40: "#d03030", 235: "#ffffff"}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    source = properties.source_layer, properties.source_datatype
    properties.visible = source[1] == 0 and source[0] in shown
    if properties.visible:
        properties.fill_color = properties.frame_color = int(shown[source[0]][1:], 16)
        properties.dither_pattern = 1 if source[0] == 235 else 0
    view.set_layer_properties(layer, properties)
    layer.next()

view.min_hier_levels = 0
view.max_hier_levels = 1
view.zoom_fit()
view.save_image(out, int(width), int(width) // 2)
print(f"picture: wrote {out}")
