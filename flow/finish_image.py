# Routed layout picture

import klayout.lay as lay

# Take gds_file and png_file from the command line (klayout -rd).
colours = {20: 0x60B0E0, 30: 0x3070D0, 40: 0xD04040, 50: 0x40A040, 60: 0xC08020, 70: 0x9040C0}

# Show the signal metals M2 to M7 over the cell outlines, without the supply
# mesh on M8 and M9, which would hide everything below it.
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(gds_file, False)
print(f"Read {gds_file}")
view.clear_layers()
# Put the cell outlines first, so that they are drawn under the metals.
outline = lay.LayerPropertiesNode()
outline.source = f"100/0@{index + 1}"
outline.fill_color = 0xC0C0C0
outline.frame_color = 0xC0C0C0
outline.dither_pattern = 1
view.insert_layer(view.end_layers(), outline)
for number, colour in colours.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/0@{index + 1}"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(png_file, 900, 600)
print(f"Wrote {png_file}")
