"""Draws the routed GDS as a PNG: M2 to M7 wires, M8 and M9 straps hollow.

usage: python3 routed_picture.py GDS PNG [WIDTH]
"""
import sys

import klayout.db as db
import klayout.lay as lay

# GDS layer, colour, dither (0 solid, 1 hollow)
LAYERS = [
    (20, 0x9ecae1, 0), (30, 0x6baed6, 0), (40, 0x74c476, 0), (50, 0xfd8d3c, 0),
    (60, 0xe6550d, 0), (70, 0x756bb1, 0), (80, 0x636363, 1), (90, 0x252525, 1),
]
BOUNDARY = 100


def main(gds, png, width=1600):
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-visible", "false")
    index = view.load_layout(gds, False)
    view.clear_layers()
    for number, colour, dither in LAYERS:
        props = lay.LayerPropertiesNode()
        props.source = f"{number}/0@{index + 1}"
        props.fill_color = colour
        props.frame_color = colour
        props.dither_pattern = dither
        view.insert_layer(view.end_layers(), props)
    props = lay.LayerPropertiesNode()
    props.source = f"{BOUNDARY}/0@{index + 1}"
    props.frame_color = 0x000000
    props.dither_pattern = 1
    view.insert_layer(view.end_layers(), props)
    # Wires and vias lie in the top cell, so the cells' own shapes stay hidden
    view.min_hier_levels = 0
    view.max_hier_levels = 1
    view.zoom_fit()
    box = view.cellview(index).cell.dbbox()
    height = int(width * box.height() / max(box.width(), 1e-6))
    view.save_image(png, width, height)


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2], int(sys.argv[3]) if len(sys.argv) > 3 else 1600)
