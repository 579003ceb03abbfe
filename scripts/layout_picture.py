#!/usr/bin/env python3
"""Draw a routed GDS as a PNG, for the README and the run records."""

import argparse
import os
import sys

import klayout.db as db
import klayout.lay as lay

# signal layers drawn, in the kit's GDS numbering
# The supply mesh on M8 and M9 would cover the whole block, so it is left out.
SHOWN = {"M2": (20, 0), "M3": (30, 0), "M4": (40, 0), "M5": (50, 0), "M6": (60, 0), "M7": (70, 0)}
COLORS = {(20, 0): 0x3060c0, (30, 0): 0x30a050, (40, 0): 0xd08020, (50, 0): 0xc03040, (60, 0): 0x40c0d0,
          (70, 0): 0xe0d040}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("png")
    parser.add_argument("--lyp", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7",
                                                      "KLayout", "asap7.lyp"))
    parser.add_argument("--width", type=int, default=1600)
    arguments = parser.parse_args()

    if not os.path.isfile(arguments.gds):
        sys.exit(f"layout_picture: no GDS at {arguments.gds}")
    if not os.path.isfile(arguments.lyp):
        sys.exit(f"layout_picture: no layer properties at {arguments.lyp}; set FLOW_HOME")

    view = lay.LayoutView()
    view.load_layout(arguments.gds, 0)
    view.load_layer_props(arguments.lyp)
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.max_hier()
    view.zoom_fit()

    layout = view.cellview(0).layout()
    kept = {}
    for number, datatype in SHOWN.values():
        index = layout.find_layer(number, datatype)
        if index is not None:
            kept[index] = COLORS[(number, datatype)]
    if not kept:
        sys.exit("layout_picture: none of the drawn layers is in the GDS")
    shown = 0
    iterator = view.begin_layers()
    while not iterator.at_end():
        properties = iterator.current()
        visible = properties.layer_index() in kept
        properties.visible = visible
        if visible:
            properties.dither_pattern = 0
            properties.fill_color = kept[properties.layer_index()]
            properties.frame_color = kept[properties.layer_index()]
        shown += visible
        view.set_layer_properties(iterator, properties)
        iterator.next()

    box = layout.top_cell().dbbox()
    height = int(arguments.width * box.height() / box.width())
    view.save_image(arguments.png, arguments.width, height)
    print(f"layout_picture: {arguments.png}, {arguments.width} x {height} pixels, {shown} layers drawn")


if __name__ == "__main__":
    main()
