import sys

import klayout.db as db
import klayout.lay as lay

# Lines "colour GROUP RRGGBB" name the colours, and the boxes follow, one a
# line in um: "die x0 y0 x1 y1" first, then "GROUP x0 y0 x1 y1". Groups are
# drawn in the order of their colour lines.


def main(boxes_path, png_path, width):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("layout")
    layers = {"die": layout.layer(0, 0, "die")}
    colours = {0: 0x000000}
    with open(boxes_path) as boxes:
        for line in boxes:
            group, *corners = line.split()
            if group == "colour":
                layers[corners[0]] = layout.layer(len(layers), 0, corners[0])
                colours[len(colours)] = int(corners[1], 16)
                continue
            box = db.DBox(*map(float, corners))
            shape = db.DPath([box.p1, db.DPoint(box.left, box.top), box.p2, db.DPoint(box.right, box.bottom), box.p1], 0.1) if group == "die" else box
            top.shapes(layers[group]).insert(shape)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-visible", "false")
    index = view.show_layout(layout, False)
    view.active_cellview_index = index
    view.select_cell(top.cell_index(), index)
    view.add_missing_layers()
    layer = view.begin_layers()
    while not layer.at_end():
        node = layer.current().dup()
        colour = colours[node.source_layer]
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = 0
        view.set_layer_properties(layer, node)
        layer.next()
    view.max_hier()
    view.zoom_fit()
    bounds = top.dbbox()
    height = int(width * bounds.height() / bounds.width())
    view.save_image(png_path, width, height)


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2], int(sys.argv[3]) if len(sys.argv) > 3 else 1200)
