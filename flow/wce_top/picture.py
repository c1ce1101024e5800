import sys

import klayout.db as db
import klayout.lay as lay

# Boxes in um, one a line, "GROUP x0 y0 x1 y1", as for flow/common/layout_png.py.
# Here each group keeps its own colour, so that a heat map reads the same
# whichever levels it contains. Groups are drawn in this order.
COLOURS = {
    "die": 0x000000,
    "partitions": 0x9e9e9e,
    "macros": 0x1f77b4,
    "other": 0xc7c7c7,
    "merge": 0x9467bd,
    "release": 0xe377c2,
    "window": 0xd62728,
    "coalescer": 0x2ca02c,
    "config_status": 0xff7f0e,
    "busy": 0x2ca02c,
    "high": 0xff7f0e,
    "overflow": 0xd62728,
}


def main(boxes_path, png_path, width):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    layers = {name: layout.layer(number, 0, name) for number, name in enumerate(COLOURS)}
    with open(boxes_path) as boxes:
        for line in boxes:
            group, *corners = line.split()
            box = db.DBox(*map(float, corners))
            if group == "die":
                corners = [box.p1, db.DPoint(box.left, box.top), box.p2, db.DPoint(box.right, box.bottom), box.p1]
                top.shapes(layers[group]).insert(db.DPath(corners, 0.2))
            else:
                top.shapes(layers[group]).insert(box)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-visible", "false")
    index = view.show_layout(layout, False)
    view.active_cellview_index = index
    view.select_cell(top.cell_index(), index)
    view.add_missing_layers()
    colours = list(COLOURS.values())
    layer = view.begin_layers()
    while not layer.at_end():
        node = layer.current().dup()
        node.fill_color = colours[node.source_layer]
        node.frame_color = 0x404040 if node.source_layer in (1, 2) else colours[node.source_layer]
        node.dither_pattern = 0
        view.set_layer_properties(layer, node)
        layer.next()
    view.max_hier()
    view.zoom_fit()
    bounds = top.dbbox()
    view.save_image(png_path, width, int(width * bounds.height() / bounds.width()))


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2], int(sys.argv[3]))
