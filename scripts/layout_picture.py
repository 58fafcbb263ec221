#!/usr/bin/env python3
"""Layout picture

Draws the boxes that layout_boxes.tcl writes (die, macros, flops, other cells) to a small PNG.
A hardened block can be drawn with its own contents, from the boxes of its own layout.
usage: layout_picture.py BOXES.txt OUT.png [SIZE] [MASTER=BLOCK_BOXES.txt ...]
"""
import sys

import klayout.db as db
import klayout.lay as lay

COLOURS = {"die": 0x404040, "macro": 0x3060c0, "flop": 0xc03030, "cell": 0x30a050}


def read_boxes(path):
    with open(path) as handle:
        for line in handle:
            kind, *fields = line.split()
            yield kind, [int(number) for number in fields[:4]], fields[4:]


def outline(x0, y0, x1, y1, width):
    points = [db.Point(x0, y0), db.Point(x1, y0), db.Point(x1, y1), db.Point(x0, y1), db.Point(x0, y0)]
    return db.Path(points, width)


def placed(box, die, orient, origin):
    # Map a box of the block onto its instance, mirrored as the orientation says
    x0, y0, x1, y1 = box
    width, height = die[2] - die[0], die[3] - die[1]
    if orient in ("MY", "R180"):
        x0, x1 = width - x1, width - x0
    if orient in ("MX", "R180"):
        y0, y1 = height - y1, height - y0
    return db.Box(origin[0] + x0, origin[1] + y0, origin[0] + x1, origin[1] + y1)


def main():
    boxes, out = sys.argv[1], sys.argv[2]
    size = int(sys.argv[3]) if len(sys.argv) > 3 and "=" not in sys.argv[3] else 800
    blocks = dict(argument.split("=", 1) for argument in sys.argv[3:] if "=" in argument)

    # build a flat layout with one layer for each kind
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    layers = {kind: layout.layer(number, 0) for number, kind in enumerate(COLOURS, 1)}
    contents = {}
    for master, path in blocks.items():
        print(f"layout_picture: reading {path} for {master}")
        contents[master] = list(read_boxes(path))
    print(f"layout_picture: reading {boxes}")
    for kind, (x0, y0, x1, y1), extra in read_boxes(boxes):
        if kind == "die":
            top.shapes(layers[kind]).insert(outline(x0, y0, x1, y1, 400))
        elif kind == "macro" and extra and extra[0] in contents:
            # draw the block's own die outline and contents in place of a filled box
            inner = contents[extra[0]]
            die = next(numbers for inner_kind, numbers, _ in inner if inner_kind == "die")
            for inner_kind, numbers, _ in inner:
                if inner_kind != "die":
                    top.shapes(layers[inner_kind]).insert(placed(numbers, die, extra[1], (x0, y0)))
            top.shapes(layers["die"]).insert(outline(x0, y0, x1, y1, 300))
        else:
            top.shapes(layers[kind]).insert(db.Box(x0, y0, x1, y1))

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
