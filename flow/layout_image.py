import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split(",")
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE"
options.lefdef_config.produce_placement_blockages = False
options.lefdef_config.produce_via_geometry = False
options.lefdef_config.produce_special_routing = globals().get("routed") != "1"
options.lefdef_config.produce_labels = False
options.lefdef_config.produce_pin_names = False

view = pya.LayoutView()
view.load_layout(design, options, True)
view.max_hier()
for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"), ("text-visible", "false"),
                   ("ghost-cells-visible", "false"), ("cell-box-visible", "false")):
    view.set_config(key, value)

# cell outlines over the macros' obstructions, or the upper routing layers of a routed design
shown = {"OUTLINE": ("#2060c0", 1), "M4.OBS": ("#c8c8c8", 0)}
if globals().get("routed") == "1":
    shown = {"M4.OBS": ("#c8c8c8", 0), "M4": ("#40a040", 1), "M5": ("#c04040", 1), "M6": ("#4060c0", 1),
             "M7": ("#c0a020", 1)}
layers = view.begin_layers()
while not layers.at_end():
    node = layers.current()
    name = node.source.split("@")[0].split(" ")[0]
    style = shown.get(name)
    node.visible = style is not None
    if style is not None:
        node.fill_color = int(style[0][1:], 16)
        node.frame_color = int(style[0][1:], 16)
        node.dither_pattern = style[1]
    layers.next()

view.zoom_fit()
view.save_image(image, 1600, 1200)
