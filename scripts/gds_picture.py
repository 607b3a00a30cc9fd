# ==============================================================================
# gds_picture.py: PNG picture of the routed GDS
# ==============================================================================

import sys

import klayout.db as db
import klayout.lay as lay

# M2 to M7 and the macro boundary, by the kit's GDS layer numbers
LAYERS = {
    20: ("M2", "#4060c0"),
    30: ("M3", "#40a040"),
    40: ("M4", "#c08020"),
    50: ("M5", "#c04040"),
    60: ("M6", "#9040c0"),
    70: ("M7", "#20b0b0"),
}
WIDTH, HEIGHT = 1600, 1010

gds_path, picture_path = sys.argv[1], sys.argv[2]

view = lay.LayoutView()
view.load_layout(gds_path, False)
view.clear_layers()
layout = view.active_cellview().layout()

shown = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != 0 or info.layer not in LAYERS:
        continue
    name, colour = LAYERS[info.layer]
    properties = lay.LayerPropertiesNode()
    properties.source = f"{info.layer}/0@1"
    properties.name = name
    properties.fill_color = int(colour[1:], 16)
    properties.frame_color = int(colour[1:], 16)
    properties.dither_pattern = 0
    properties.transparent = False
    view.insert_layer(view.end_layers(), properties)
    shown += 1
if shown != len(LAYERS):
    sys.exit(f"gds_picture: {shown} of {len(LAYERS)} routing layers found in {gds_path}")

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# Only the top cell's own shapes: the routes and the grid, with the cells and
# macros left out
view.min_hier_levels = 0
view.max_hier_levels = 1
view.set_config("cell-box-visible", "false")
view.zoom_fit()
view.save_image(picture_path, WIDTH, HEIGHT)
print(f"gds_picture: {picture_path}, {WIDTH} x {HEIGHT} pixels, layers M2 to M7")
