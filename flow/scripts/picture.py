#!/usr/bin/env python3
"""Picture of a streamed layout."""
import argparse

import klayout.db as db
import klayout.lay as lay


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--layers", required=True, help="KLayout layer properties")
    parser.add_argument("--width", type=int, default=800)
    parser.add_argument("--show", nargs="*", default=[], help="GDS layers to show, as layer/datatype; default all")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    # Load the layout with the kit's colours, every level of the hierarchy shown
    view = lay.LayoutView()
    view.load_layout(args.gds)
    view.load_layer_props(args.layers)
    view.max_hier()

    # Show only the named layers, in colours of their own, since the kit's metals are all near white
    if args.show:
        palette = ["#4f81bd", "#c0504d", "#9bbb59", "#f79646", "#8064a2", "#d8d8d8"]
        wanted = [tuple(int(part) for part in text.split("/")) for text in args.show]
        layer = view.begin_layers()
        while not layer.at_end():
            properties = layer.current()
            source = (properties.source_layer, properties.source_datatype)
            properties.visible = source in wanted
            if source in wanted:
                colour = int(palette[wanted.index(source) % len(palette)][1:], 16)
                properties.fill_color = colour
                properties.frame_color = colour
                properties.dither_pattern = 1
            view.set_layer_properties(layer, properties)
            layer.next()
    view.zoom_fit()

    # Size the picture to the die's aspect
    box = view.active_cellview().cell.dbbox()
    height = max(1, round(args.width * box.height() / box.width()))
    view.save_image(args.output, args.width, height)
    print(f"picture: wrote {args.output}, {args.width} x {height} px")


if __name__ == "__main__":
    main()
