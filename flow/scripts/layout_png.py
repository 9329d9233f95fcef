import os
import pya

# INPUTS
# Run as: klayout -zz -r layout_png.py -rd def_file=... -rd png_file=...
platform_dir = os.environ["FLOW_HOME"] + "/platforms/ihp-sg13g2"
sram_dir = os.environ["PDK_ROOT"] + "/ihp-sg13g2/libs.ref/sg13g2_sram/lef"
lef_files = [platform_dir + "/lef/sg13g2_tech.lef", platform_dir + "/lef/sg13g2_stdcell.lef"]
lef_files += sorted(os.path.join(sram_dir, name) for name in os.listdir(sram_dir) if name.endswith(".lef"))

# LEF AND DEF
# The kit's layer map gives the DEF shapes their GDS layers, so that the
# kit's layer properties colour them.
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lef_files
config.read_lef_with_def = False
config.map_file = platform_dir + "/sg13g2.map"
config.produce_cell_outlines = True
config.macro_resolution_mode = 1
options.lefdef_config = config
layout = pya.Layout()
layout.read(def_file, options)

# PICTURE
# Cell and macro outlines filled, the die outline hollow, TopMetal1 straps
# and the port shapes. The dense lower grid layers are left out so that the
# placement stays readable.
drawn = [
    ("126/0@1", 0xe8d8a0, 1),
    ("189/4@1 #1..*", 0x5070c0, 0),
    ("189/4@1 #0..0", 0x202020, 1),
    ("10/2@1", 0xd00000, 0),
    ("30/2@1", 0xd00000, 0),
]

# A routed layout is filled with cells, so its picture shows the signal
# wires over pale cell outlines instead (-rd routed=1).
if globals().get("routed", "0") == "1":
    drawn = [
        ("189/4@1 #1..*", 0xd8dce8, 0),
        ("189/4@1 #0..0", 0x202020, 1),
        ("10/0@1", 0x40a040, 0),
        ("30/0@1", 0xc04040, 0),
        ("50/0@1", 0x4060c0, 0),
        ("67/0@1", 0xd09020, 0),
    ]
view = pya.LayoutView()
view.load_layout(def_file, options, "", True)
view.clear_layers()
for source, colour, pattern in drawn:
    properties = pya.LayerPropertiesNode()
    properties.source = source
    properties.fill_color = properties.frame_color = colour
    properties.dither_pattern = pattern
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(png_file, 1650, 1100)
