# Layout picture

import sys

import klayout.db as db
import klayout.lay as lay

tsv_file, png_file = sys.argv[1], sys.argv[2]

# Colour each unit's cells on a layer of its own
units = ["u_ingress", "u_cdc_fifo", "u_config", "u_batch_table", "u_sorter", "u_request_banks",
         "u_packetizer", "u_element_map", "u_scatter", "u_return_banks", "u_result"]
colours = [0xe6194b, 0x3cb44b, 0xffe119, 0x4363d8, 0xf58231, 0x911eb4, 0x42d4f4, 0xf032e6,
           0xbfef45, 0xfabed4, 0x469990]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("alderney_ave")
die_layer = layout.layer(1, 0)
macro_layer = layout.layer(2, 0)
other_layer = layout.layer(3, 0)
unit_layers = [layout.layer(10 + index, 0) for index in range(len(units))]

# Add one box per instance
count = 0
with open(tsv_file) as handle:
    for line in handle:
        kind, name, x0, y0, x1, y1 = line.rstrip("\n").split("\t")
        box = db.Box(int(x0), int(y0), int(x1), int(y1))
        if kind == "die":
            top.shapes(die_layer).insert(box)
            continue
        if kind == "macro":
            top.shapes(macro_layer).insert(box)
            continue
        target = other_layer
        for index, unit in enumerate(units):
            if name.startswith(unit):
                target = unit_layers[index]
                break
        top.shapes(target).insert(box)
        count += 1
print(f"picture: {count} cells")

view = lay.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.max_hier()


def add_layer(layer, colour, dither, frame=None):
    node = lay.LayerPropertiesNode()
    node.source = f"{layer}/0@1"
    node.fill_color = colour
    node.frame_color = colour if frame is None else frame
    node.dither_pattern = dither
    view.insert_layer(view.end_layers(), node)


add_layer(1, 0xffffff, 1, 0x000000)
add_layer(3, 0xa0a0a0, 0)
for index in range(len(units)):
    add_layer(10 + index, colours[index], 0)
add_layer(2, 0x606060, 0, 0x000000)
view.zoom_fit()

print(f"picture: writing {png_file}")
view.save_image(png_file, 1600, 440)
