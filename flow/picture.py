# ============================================================================
# picture.py : KLayout picture of a placed level from its DEF
# ============================================================================

import pya

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split()
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.macro_resolution_mode = 1

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.set_config("grid-visible", "false")
view.set_config("ghost-cells-visible", "false")

# Cell outlines as hollow frames, with one grid layer over them. A routed
# level shows its signal layers in pale colours below them.
colors = {"OUTLINE": 0x3c5a78, grid_layer: 0xd08c2c}
pale = [0xc8d8c0, 0xd8c8d8, 0xc0d0e0, 0xe0d8b8, 0xd0c0c0, 0xc8c8c8]
for index, name in enumerate(globals().get("route_layers", "").split()):
    colors.setdefault(name, pale[index % len(pale)])
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    name = properties.source.split(" ")[0].split("@")[0]
    properties.visible = name in colors
    if name in colors:
        properties.frame_color = colors[name]
        properties.fill_color = colors[name]
        properties.dither_pattern = 1 if name == "OUTLINE" else 5
    layer.next()

view.max_hier()
view.zoom_fit()
view.save_image(picture, int(width), int(height))
