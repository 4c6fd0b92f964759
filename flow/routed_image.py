# Routed layout picture
import os
import sys

import pya

def_path = os.environ["IMAGE_DEF"]
png_path = os.environ["IMAGE_PNG"]
lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")

# Read the DEF with the kit's LEFs
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.path.join(lef_dir, name) for name in sorted(os.listdir(lef_dir))
                    if name.startswith(("asap7_tech", "asap7sc7p5t_28_", "fakeram_256x64", "fakeregfile_"))]
config.macro_resolution_mode = 1
config.produce_special_routing = False
view = pya.LayoutView()
view.load_layout(def_path, options, True)
layout = view.active_cellview().layout()

# Show the signal wires of the top cell by layer, M2 to M4 strong and M5 to M7
# pale, over the macros' outlines. The supply grid is left out, as it would
# hide the rest.
styles = [
    (("OUTLINE",), 0x000000, 1, True),
    (("M2",), 0x3b6fc4, 0, True),
    (("M3",), 0x3a9e4f, 0, True),
    (("M4",), 0xe08a1e, 0, True),
    (("M5",), 0xf2b8b8, 0, True),
    (("M6",), 0xd9c3e6, 0, True),
    (("M7",), 0xbfe6ee, 0, True),
    (("M4.OBS",), 0xe8e8e8, 0, False),
]

# Copy the top cell's shapes to layers of their own, so that those of the
# cells stay hidden
top = layout.top_cell()
view.clear_layers()
for names, colour, pattern, top_only in styles:
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.name not in names:
            continue
        if top_only:
            copy = layout.insert_layer(pya.LayerInfo(1000 + index, 0))
            top.shapes(copy).insert(top.shapes(index))
            info = layout.get_info(copy)
        node = pya.LayerPropertiesNode()
        node.source = f"{info.layer}/{info.datatype}@1"
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = pattern
        node.width = 1
        view.insert_layer(view.end_layers(), node)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(png_path, 1400, 940)
print(f"wrote {png_path}, {os.path.getsize(png_path) // 1024} kB")
sys.stdout.flush()
