import sys

import klayout.lay as lay

# Routing layers of the partition (GDS layer, colour), lowest first. Cell
# layers and M1 are left out, because at this scale they hide the wiring.
COLOURS = {20: 0x4a90d9, 30: 0xd94a4a, 40: 0x3fa34d, 50: 0xe89b2e, 60: 0x8e5bb5}


def main(gds_path, png_path, width):
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-visible", "false")
    index = view.load_layout(gds_path, False)
    view.active_cellview_index = index
    view.add_missing_layers()

    layer = view.begin_layers()
    while not layer.at_end():
        node = layer.current().dup()
        colour = COLOURS.get(node.source_layer) if node.source_datatype == 0 else None
        node.visible = colour is not None
        if colour is not None:
            node.fill_color = colour
            node.frame_color = colour
            node.dither_pattern = 0
        view.set_layer_properties(layer, node)
        layer.next()

    view.max_hier()
    view.zoom_fit()
    bounds = view.cellview(index).layout().top_cell().dbbox()
    height = int(width * bounds.height() / bounds.width())
    view.save_image(png_path, width, height)


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2], int(sys.argv[3]) if len(sys.argv) > 3 else 1200)
