# ==============================================================================
# layout_image.py : small picture of the routed layout
# ==============================================================================

import pya

# Signal metals M3 to M7 only, since the M1 and M2 rails and the M8 and M9
# straps would hide the routing
metals = [(30, 0x30b030), (40, 0xd0a000), (50, 0xe04040), (60, 0xa040c0), (70, 0x00a0a0)]

view = pya.LayoutView()
view.load_layout(gds, False)
view.clear_layers()
for layer, color in metals:
    node = pya.LayerPropertiesNode()
    node.source = f"{layer}/0@1"
    node.fill_color = color
    node.frame_color = color
    node.dither_pattern = 1
    node.transparent = True
    view.insert_layer(view.end_layers(), node)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(out, 1000, 640)
print(f"layout_image: wrote {out}")
