# Capelin-RPE layout picture

import os
import sys

import klayout.lay as lay


def main():
    gds_file, png_file = sys.argv[1], sys.argv[2]
    width = 800
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

    # Show the layout with the platform's layer colours, cells drawn to their full depth
    view = lay.LayoutView()
    view.load_layout(gds_file, True)
    view.load_layer_props(os.path.join(platform, "KLayout", "asap7.lyp"))
    view.max_hier()

    # Show the routing metals M2 to M7 alone. The cells' device, implant and boundary layers cover
    # the whole core, and the chip grid on M8 and M9 covers the rest.
    shown = (20, 30, 40, 50, 60, 70)
    layers = view.begin_layers()
    while not layers.at_end():
        props = layers.current().dup()
        if props.source_layer not in shown or props.source_datatype != 0:
            props.visible = False
            view.set_layer_properties(layers, props)
        layers.next()
    view.zoom_fit()

    # Size the picture to the die, the long edge vertical
    box = view.box()
    height = int(width * box.height() / box.width())
    view.save_image(png_file, width, height)
    print(f"picture: wrote {png_file}, {width} x {height} pixels")


if __name__ == "__main__":
    main()
