# Layout picture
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
view = pya.LayoutView()
view.load_layout(def_path, options, True)
layout = view.active_cellview().layout()

# Show cells by threshold flavour, macros, channel blockages and pins, and leave out the grid.
# The implant outlines of each cell serve as its footprint.
styles = [
    (("LVTN.OBS", "LVTP.OBS"), 0x3a9e4f, 0, False),
    (("RVTN.OBS", "RVTP.OBS"), 0x3b6fc4, 0, False),
    (("SLVTN.OBS", "SLVTP.OBS"), 0xe08a1e, 0, False),
    (("M4.OBS",), 0x9a9a9a, 0, False),
    (("PLACEMENT_BLK",), 0xc23b3b, 5, True),
    (("M4.PIN", "M5.PIN", "M6.PIN", "M7.PIN"), 0x202020, 0, True),
    (("OUTLINE",), 0x000000, 1, True),
]

# Mark the spare cells of the list that detailed placement writes
top = layout.top_cell()
spare_list = os.environ.get("IMAGE_SPARES", "")
if spare_list:
    spare_layer = layout.layer(pya.LayerInfo(2000, 0, "SPARES"))
    with open(spare_list) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            name, master, x, y = line.split()[:4]
            cell = layout.cell(master)
            if cell is None:
                sys.exit(f"layout_image: no cell {master} for {name}")
            left = round(float(x) / layout.dbu)
            bottom = round(float(y) / layout.dbu)
            top.shapes(spare_layer).insert(pya.Box(left, bottom, left + cell.bbox().width(), bottom + cell.bbox().height()))
    styles.append((("SPARES",), 0xd0021b, 0, False))

# Copy pins, blockages and the outline of the top cell to layers of their own, so
# that those of the cells stay hidden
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
view.save_image(png_path, 1000, 680)
print(f"wrote {png_path}, {os.path.getsize(png_path) // 1024} kB")
sys.stdout.flush()
