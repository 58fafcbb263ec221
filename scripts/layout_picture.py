#!/usr/bin/env python3
"""Layout picture

Draws the boxes that layout_boxes.tcl writes (die, macros, flops, other cells) to a small PNG.
usage: layout_picture.py BOXES.txt OUT.png [SIZE]
"""
import sys

import klayout.db as db
import klayout.lay as lay

COLOURS = {"die": 0x404040, "macro": 0x3060c0, "flop": 0xc03030, "cell": 0x30a050}


def main():
    boxes, out = sys.argv[1], sys.argv[2]
    size = int(sys.argv[3]) if len(sys.argv) > 3 else 800

    # build a flat layout with one layer for each kind
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    layers = {kind: layout.layer(number, 0) for number, kind in enumerate(COLOURS, 1)}
    print(f"layout_picture: reading {boxes}")
    with open(boxes) as handle:
        for line in handle:
            kind, *numbers = line.split()
            x0, y0, x1, y1 = (int(number) for number in numbers)
            shape = db.Box(x0, y0, x1, y1)
            if kind == "die":
                top.shapes(layers[kind]).insert(db.Path([db.Point(x0, y0), db.Point(x1, y0), db.Point(x1, y1),
                                                         db.Point(x0, y1), db.Point(x0, y0)], 400))
            else:
                top.shapes(layers[kind]).insert(shape)

    # draw each kind in its colour
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.active_cellview().cell = top
    for kind, colour in COLOURS.items():
        props = lay.LayerPropertiesNode()
        props.source = f"{list(COLOURS).index(kind) + 1}/0@1"
        props.fill_color = colour
        props.frame_color = colour
        props.dither_pattern = 0 if kind != "die" else 1
        view.insert_layer(view.end_layers(), props)
    view.max_hier()
    view.zoom_fit()
    view.save_image(out, size, size)
    print(f"layout_picture: wrote {out}")


if __name__ == "__main__":
    main()
