# Layout picture from a placement dump
#
# Usage: klayout -zz -r scripts/layout_png.py -rd tsv=FILE.tsv -rd png=OUT.png [-rd width=900]
import klayout.db as db
import klayout.lay as lay

colours = [0x1f77b4, 0xff7f0e, 0x2ca02c, 0xd62728, 0x9467bd, 0x8c564b,
           0xe377c2, 0x17becf, 0xbcbd22, 0x7f7f7f, 0x393b79, 0xad494a]

# Read the dump
rows = []
with open(tsv) as dump:
    for line in dump:
        fields = line.split("\t")
        rows.append((fields[0], [float(value) for value in fields[1:5]]))

# Colour the largest named units, and the unnamed logic grey
counts = {}
for group, _ in rows:
    counts[group] = counts.get(group, 0) + 1
named = [group for group in sorted(counts, key=counts.get, reverse=True)
         if group.startswith("u_")][:len(colours)]

# Build one layer per group
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {}
for index, group in enumerate(named + ["other", "macro", "die"]):
    layers[group] = layout.layer(index + 1, 0, group)
for group, (x0, y0, x1, y1) in rows:
    key = group if group in layers else "other"
    box = db.DBox(x0, y0, x1, y1)
    if key == "die":
        corners = [db.DPoint(x0, y0), db.DPoint(x1, y0), db.DPoint(x1, y1), db.DPoint(x0, y1), db.DPoint(x0, y0)]
        top.shapes(layers[key]).insert(db.DPath(corners, 0.5))
    else:
        top.shapes(layers[key]).insert(box)

# Draw with a colour per group
view = lay.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
for index, group in enumerate(named + ["other", "macro", "die"]):
    node = lay.LayerPropertiesNode()
    node.source = f"{index + 1}/0@1"
    node.name = group
    if group == "macro":
        colour = 0x404040
    elif group == "die":
        colour = 0x000000
    elif group == "other":
        colour = 0xc0c0c0
    else:
        colour = colours[index % len(colours)]
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.max_hier()
view.zoom_fit()
picture_width = int(globals().get("width", "900"))
box = top.dbbox()
picture_height = max(100, int(picture_width * box.height() / box.width()))
view.save_image(png, picture_width, picture_height)
print(f"layout_png: wrote {png} ({picture_width} x {picture_height}), groups: {', '.join(named)}")
