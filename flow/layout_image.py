# Layout picture

import glob
import os

import klayout.db as db
import klayout.lay as lay

# Take def_file and png_file from the command line (klayout -rd).
platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
units = {
    "u_window": "#d04040",
    "u_cmd": "#e09030",
    "u_hfilter": "#40a040",
    "u_rowfile": "#9040c0",
    "u_vfilter": "#3070d0",
    "u_apb_regs": "#a07050",
    "u_cfg_shadow": "#c0a000",
    "u_bus_pipe": "#20b0b0",
    "other": "#909090",
    "banks": "#404040",
}

# read the placed layout
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.path.join(platform, "asap7_tech_1x_201209.lef")] + sorted(
    glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_220121a.lef"))
) + [os.path.join(platform, "fakeram_256x64.lef")]
config.read_lef_with_def = False
config.instance_property_name = 1
placed = db.Layout()
placed.read(def_file, options)
print(f"Read {def_file}")

# Take each cell's size from its LEF, because its layout view may be empty.
sizes = {}
for lef in config.lef_files:
    macro = None
    with open(lef) as text:
        for line in text:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = db.Box(0, 0, round(float(words[1]) / placed.dbu), round(float(words[3]) / placed.dbu))

# Draw each cell as a box in the colour of its unit, leaving out the filler
# cells of a finished layout.
picture = db.Layout()
picture.dbu = placed.dbu
top = picture.create_cell("rpr")
layers = {unit: picture.layer(index + 1, 0, unit) for index, unit in enumerate(units)}
outline = picture.layer(100, 0, "outline")
count = 0
for inst in placed.top_cell().each_inst():
    name = inst.property(1)
    if name is None:
        continue
    if inst.cell.name not in sizes or inst.cell.name.startswith("FILLER"):
        continue
    box = sizes[inst.cell.name].transformed(inst.trans)
    if inst.cell.name.startswith("fakeram"):
        unit = "banks"
    else:
        unit = name.split("/")[0] if "/" in name else "other"
        unit = unit if unit in layers else "other"
    top.shapes(layers[unit]).insert(box)
    count += 1
die = placed.top_cell().bbox()
edge = round(0.3 / placed.dbu)
for box in (
    db.Box(die.left, die.bottom, die.right, die.bottom + edge),
    db.Box(die.left, die.top - edge, die.right, die.top),
    db.Box(die.left, die.bottom, die.left + edge, die.top),
    db.Box(die.right - edge, die.bottom, die.right, die.top),
):
    top.shapes(outline).insert(box)
print(f"Drew {count} cells")

# Frame the row file fence, taken from the DEF's REGIONS section.
fence = picture.layer(101, 0, "fence")
with open(def_file) as text:
    for line in text:
        words = line.replace("(", " ").replace(")", " ").split()
        if len(words) >= 6 and words[0] == "-" and words[1] == "rowfile_fence":
            x0, y0, x1, y1 = (int(word) for word in words[2:6])
            for box in (
                db.Box(x0, y0, x1, y0 + edge),
                db.Box(x0, y1 - edge, x1, y1),
                db.Box(x0, y0, x0 + edge, y1),
                db.Box(x1 - edge, y0, x1, y1),
            ):
                top.shapes(fence).insert(box)
            print(f"Framed the row file fence ({x0} {y0}) ({x1} {y1})")

# Render the picture.
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(picture, False)
for unit, layer in layers.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layer}/0"
    properties.source_layer_index = layer
    properties.fill_color = int(units[unit][1:], 16)
    properties.frame_color = int(units[unit][1:], 16)
    properties.dither_pattern = 0
    properties.name = unit
    view.insert_layer(view.end_layers(), properties)
properties = lay.LayerPropertiesNode()
properties.source_layer_index = outline
properties.fill_color = 0x000000
properties.frame_color = 0x000000
properties.dither_pattern = 0
view.insert_layer(view.end_layers(), properties)
properties = lay.LayerPropertiesNode()
properties.source_layer_index = fence
properties.fill_color = 0x9040c0
properties.frame_color = 0x9040c0
properties.dither_pattern = 0
view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(png_file, 900, 600)
print(f"Wrote {png_file}")
