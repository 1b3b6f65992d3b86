#!/usr/bin/env python3
# ============================================================================
# layout_picture.py : PNG picture of a streamed layout
# ============================================================================
"""Renders a GDS to a PNG with KLayout's layout view, without a display."""

import argparse
import sys

import klayout.lay as lay


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=1500)
    args = parser.parse_args()

    view = lay.LayoutView()
    view.load_layout(args.gds, True)
    view.max_hier()
    view.zoom_fit()

    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    layout = view.cellview(0).layout()
    box = layout.top_cell().bbox()
    if box.empty():
        print(f"layout picture: {args.gds} is empty")
        return 1
    height = int(args.width * box.height() / box.width())
    view.save_image(args.png, args.width, height)
    print(f"layout picture: {args.png}, {args.width} x {height} pixels")
    return 0


if __name__ == "__main__":
    sys.exit(main())
