import sys

import klayout.db as db
import klayout.lay as lay

rectangles, image = sys.argv[1:3]

# later entries are drawn on top
colours = {
    "die": 0x000000, "tap": 0xc0c0c0, "logic": 0x8c9cac,
    "config0": 0xe8a060, "config1": 0x70b070, "config2": 0x6090d0, "config3": 0xc070c0,
    "gate": 0x404040, "switch": 0xd02020, "user": 0x008080, "pulse": 0xffd000,
    "hole": 0x600000, "pin": 0x000000,
}
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("efpga_tile")
layers = {name: layout.layer(index + 1, 0, name) for index, name in enumerate(colours)}

with open(rectangles) as lines:
    for line in lines:
        kind, *box = line.split()
        box = db.Box(*map(int, box))
        if kind == "die":
            # an outline of 0.2 um
            for edge in (db.Box(box.left, box.bottom, box.right, box.bottom + 200),
                         db.Box(box.left, box.top - 200, box.right, box.top),
                         db.Box(box.left, box.bottom, box.left + 200, box.top),
                         db.Box(box.right - 200, box.bottom, box.right, box.top)):
                top.shapes(layers[kind]).insert(edge)
        else:
            top.shapes(layers[kind]).insert(box)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, True)
view.max_hier()
view.add_missing_layers()
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current().dup()
    colour = 0xff000000 | colours[node.source_name]
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 0
    view.set_layer_properties(iterator, node)
    iterator.next()
view.zoom_fit()
view.save_image(image, 600, 600)
