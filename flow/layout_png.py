import os
import sys

import klayout.db as db
import klayout.lay as lay

# python3 layout_png.py OUT.png DESIGN.def LEF... ; with CCB_PNG_ROUTED=1 the
# signal wires of M2 to M7 are drawn too, for a routed DEF
out, def_file, lefs = sys.argv[1], sys.argv[2], sys.argv[3:]
routed = os.environ.get("CCB_PNG_ROUTED") == "1"

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = [os.path.abspath(lef) for lef in lefs]
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE"
options.lefdef_config.produce_placement_blockages = True
options.lefdef_config.placement_blockage_layer = "PLACEMENT_BLK"

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(def_file, options, True)
view.max_hier()
layout = view.cellview(index).layout()

# colours by layer name, the rest hidden
colours = {
    "OUTLINE": 0x808080,
    "PLACEMENT_BLK": 0xff9900,
    "M3.PIN": 0xcc0000,
    "M4.PIN": 0xcc0000,
    "M5.PIN": 0xcc0000,
}
if routed:
    # wires faint and in one colour a layer pair, so the macros and the PHY stay readable
    colours.update({"M2": 0xb0c4de, "M3": 0x9fd5a8, "M4": 0xb0c4de, "M5": 0x9fd5a8, "M6": 0xe0b0d0, "M7": 0xe0b0d0})
view.clear_layers()
for info in layout.layer_infos():
    name = info.name if info.name else str(info)
    if name not in colours:
        continue
    props = lay.LayerPropertiesNode()
    props.source = f"{info.layer}/{info.datatype}@{index + 1}"
    props.fill_color = colours[name]
    props.frame_color = colours[name]
    props.dither_pattern = 1 if name in ("OUTLINE",) else 5
    view.insert_layer(view.end_layers(), props)

view.zoom_fit()
view.save_image(out, 900, 580)
