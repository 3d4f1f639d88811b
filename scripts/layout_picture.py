"""Picture of the block's GDS for the README, drawn with KLayout's layout view."""

import argparse
import os

import klayout.db as db
import klayout.lay as lay

# Layers drawn, bottom to top: GDS layer, colour
LAYERS = [
    (30, "#4a90d9"),   # M3
    (40, "#50b050"),   # M4, also the memories' pins
    (50, "#d9a030"),   # M5
    (60, "#c04040"),   # M6
    (70, "#9050c0"),   # M7
    (90, "#b0b0b0"),   # M9 straps
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=560)
    args = parser.parse_args()

    view = lay.LayoutView()
    index = view.load_layout(args.gds, False)
    layout = view.cellview(index).layout()
    view.clear_layers()
    for number, colour in LAYERS:
        node = lay.LayerPropertiesNode()
        node.source = f"{number}/0@{index + 1}"
        node.fill_color = node.frame_color = int(colour[1:], 16)
        node.dither_pattern = 0
        node.transparent = True
        view.insert_layer(view.end_layers(), node)

    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.max_hier()
    view.zoom_fit()
    box = layout.top_cell().bbox().to_dtype(layout.dbu)
    height = int(args.width * box.height() / box.width())
    view.save_image(args.png, args.width, height)
    if not os.path.exists(args.png):
        raise SystemExit(f"no picture written to {args.png}")


if __name__ == "__main__":
    main()
