#!/usr/bin/env python3
"""Picture of a GDS with the kit's layer colours."""

import argparse
import sys

import klayout.lay as lay


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--layers", required=True, help="KLayout layer properties (.lyp)")
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--hide", nargs="*", default=[], help="layer names left out, such as Metal1")
    args = parser.parse_args()

    view = lay.LayoutView()
    view.load_layout(args.gds, True)
    view.load_layer_props(args.layers)
    view.max_hier()
    view.zoom_fit()

    # Hidden layers
    hidden = 0
    iterator = view.begin_layers()
    while not iterator.at_end():
        node = iterator.current()
        # Labels, texts and metal fill are left out too, since at this scale they only cover
        # the wires and the floorplan
        if node.name.endswith((".text", ".label", ".filler")) or any(
                node.name.startswith(name + ".") or node.name == name for name in args.hide):
            node.visible = False
            hidden += 1
        iterator.next()

    box = view.active_cellview().cell.bbox()
    height = max(1, round(args.width * box.height() / box.width()))
    view.save_image(args.png, args.width, height)
    print(f"gds_picture: {args.png}, {args.width} x {height} px, {hidden} layers hidden")


if __name__ == "__main__":
    sys.exit(main())
