import pya

# Run as: klayout -zz -r save_picture.py -rd layout=FILE -rd picture=FILE.png -rd platform=DIR
# A DEF is read with the kit's LEF and cell GDS, so that placed cells show their own layout.
platform = globals()["platform"]
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [f"{platform}/lef/asap7_tech_1x_201209.lef"] + [
    f"{platform}/lef/asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in ("L", "R", "SL")]
config.macro_layout_files = [
    f"{platform}/gds/asap7sc7p5t_28_{flavour}_220121a.gds" for flavour in ("L", "R", "SL")]
config.read_lef_with_def = False
config.layer_map = pya.LayerMap.from_string("\n".join(
    f"M{index} : {number}/0" for index, number in ((1, 19), (2, 20), (3, 30), (4, 40), (5, 50))))
config.produce_obstructions = False
config.produce_blockages = False

# LAYERS
# Cell outlines and the five routing layers only, in plain colours, because the kit's own layer
# properties wash the picture out at this scale.
LAYERS = [
    ("outline", 100, 0, 0x606060, 1),
    ("M1", 19, 0, 0x4060ff, 5),
    ("M2", 20, 0, 0xff4040, 5),
    ("M3", 30, 0, 0x40d040, 5),
    ("M4", 40, 0, 0xe0c020, 5),
    ("M5", 50, 0, 0xe040e0, 5),
]

view = pya.LayoutView()
view.load_layout(globals()["layout"], options, True)
view.clear_layers()
for name, layer, datatype, colour, pattern in LAYERS:
    node = pya.LayerPropertiesNode()
    node.name = name
    node.source = f"{layer}/{datatype}@1"
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = pattern
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.zoom_fit()
view.save_image(globals()["picture"], 1600, 1600)
print(f"save_picture: wrote {globals()['picture']}")
