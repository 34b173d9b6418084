"""Picture of a finished block's GDS, metals M2 to M7, for the run records.

Usage: $PYTHON_EXE flow/scripts/gds_picture.py GDS PNG [WIDTH HEIGHT]
"""
import sys

import klayout.lay as lay

# GDS layer of each metal and its colour; M7 is drawn as an outline pattern so that the layers below show
COLOURS = {
    (20, 0): "#2060c0",
    (30, 0): "#20a040",
    (40, 0): "#c08020",
    (50, 0): "#a040a0",
    (60, 0): "#c02020",
    (70, 0): "#606060",
}


def main():
    gds, png = sys.argv[1], sys.argv[2]
    width = int(sys.argv[3]) if len(sys.argv) > 3 else 640
    height = int(sys.argv[4]) if len(sys.argv) > 4 else 1000
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.load_layout(gds, True)
    view.max_hier()
    layers = view.begin_layers()
    while not layers.at_end():
        properties = layers.current()
        key = (properties.source_layer, properties.source_datatype)
        if key in COLOURS:
            properties.visible = True
            properties.fill_color = int(COLOURS[key][1:], 16)
            properties.frame_color = properties.fill_color
            properties.dither_pattern = 1 if key == (70, 0) else 0
        else:
            properties.visible = False
        view.set_layer_properties(layers, properties)
        layers.next()
    view.zoom_fit()
    view.save_image(png, width, height)
    print(f"gds_picture: wrote {png}")


if __name__ == "__main__":
    main()
