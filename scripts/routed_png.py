# Routed layout picture from a GDS
#
# Usage: klayout -zz -r scripts/routed_png.py -rd gds=FILE.gds -rd png=OUT.png [-rd width=1200]
# The routing layers M2 to M7 are drawn in colour.
import klayout.db as db
import klayout.lay as lay

# ASAP7 GDS numbers of the routing layers, and their colours
metals = [("M2", 20, 0x1f77b4), ("M3", 30, 0x2ca02c), ("M4", 40, 0xff7f0e),
          ("M5", 50, 0xd62728), ("M6", 60, 0x9467bd), ("M7", 70, 0x17becf)]

layout = db.Layout()
layout.read(gds)
top = layout.top_cell()
print(f"routed_png: {gds}, top cell {top.name}")

view = lay.LayoutView()
index = view.load_layout(gds, False)
view.clear_layers()

# Draw the metals
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
for name, number, colour in metals:
    node = lay.LayerPropertiesNode()
    node.source = f"{number}/0@{index + 1}"
    node.name = name
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 0
    node.transparent = True
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()

picture_width = int(globals().get("width", "1200"))
box = top.dbbox()
picture_height = max(100, int(picture_width * box.height() / box.width()))
view.save_image(png, picture_width, picture_height)
print(f"routed_png: wrote {png} ({picture_width} x {picture_height})")
