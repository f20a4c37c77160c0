# Layout picture of a placed level
import pya

lef_files = LEF_FILES.split()

# Read the placed design with cell outlines, pins and the supply grid
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lef_files
config.read_lef_with_def = False
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.produce_blockages = False
config.produce_special_routing = True
config.produce_pins = True
config.produce_labels = False
config.produce_lef_pins = True
config.produce_obstructions = True
options.lefdef_config = config

view = pya.LayoutView()
view.load_layout(DEF_FILE, options, "", True)
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("no-stipple", "true")
view.set_config("ghost-cells-visible", "false")

# Colour the layers: cell outlines, then the metals from M1 upwards
colours = {"OUTLINE": 0x3070ff, "M1": 0x404040, "M2": 0x806040, "M3": 0x40a040, "M4": 0xc0a000,
           "M5": 0xe04040, "M6": 0xa040e0, "M7": 0x40c0c0}
layout = view.cellview(0).layout()
view.clear_layers()
for index in layout.layer_indexes():
    info = layout.get_info(index)
    name = info.name.split(".")[0]
    if name not in colours:
        continue
    node = pya.LayerPropertiesNode()
    node.source = f"{info.layer}/{info.datatype}@1"
    node.fill_color = colours[name]
    node.frame_color = colours[name]
    node.dither_pattern = 1
    view.insert_layer(view.end_layers(), node)

view.max_hier()
view.zoom_fit()
view.save_image(PNG_FILE, 1200, 1200)
print("image: wrote " + PNG_FILE)
